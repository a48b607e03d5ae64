# Slice settings of the 1.2 GHz grade

source flow/cfa_slice/released_setup.tcl

# Spare groups at placement
lappend place_scripts flow/1g2/spares.tcl
source flow/1g2/spare_clocks.tcl
source flow/1g2/scan.tcl
