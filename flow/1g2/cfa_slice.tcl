# Slice settings of the 1.2 GHz grade

source flow/cfa_slice/released_setup.tcl

# Spare groups at placement
lappend place_scripts flow/1g2/spares.tcl
source flow/1g2/spare_clocks.tcl
source flow/1g2/scan.tcl

# Clock tree
# Pad the early leaves up to the 0.7 quantile of the arrivals, not the median, because the port budgets' skew
# limit is 5% of the period, 41.7 ps at 0.833 ns, and the input registers in_x_q and in_y_q came 46.7 ps after the
# flip-flops' mean in trial h1, while the earliest port register came 21.1 ps before it
set clock_pad_quantile 0.7

# ECO stage
# Split every net within 20 ps of the slew limit, because one pin of trial h1 read 321.2 ps at sign-off against
# the 320 ps limit after the stage had left it
set slew_split_margin 20.0
