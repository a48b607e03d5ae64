# Egress of the grade against release 1.2's

yosys -import

set released $::env(EGRESS_RELEASED)
set grade $::env(EGRESS_GRADE)
set gate_model [file dirname [info script]]/clock_gate_open.sv
foreach file [list $released/cfa_pkg.sv $released/cfa_egress.sv $grade/cfa_pkg.sv $grade/cfa_egress.sv $gate_model] {
  if {![file exists $file]} {
    puts "egress: FAIL, missing $file"
    exit 1
  }
}

# Read each design flat, with the open clock gate
puts "egress: release 1.2 from $released, grade from $grade"
read_slang --top cfa_egress $released/cfa_pkg.sv $gate_model $released/cfa_egress.sv
prep -flatten -top cfa_egress
yosys rename cfa_egress released
design -stash released
read_slang --top cfa_egress $grade/cfa_pkg.sv $gate_model $grade/cfa_egress.sv
prep -flatten -top cfa_egress
yosys rename cfa_egress grade
design -stash grade
design -copy-from released -as released released
design -copy-from grade -as grade grade

# Match registers and nets by name, then prove every match by induction over the matched registers
equiv_make released grade equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 2
equiv_induct -seq 2
select -assert-min 1000 t:\$equiv
equiv_status -assert
puts "egress: PASS, every output and register of the grade's egress equals release 1.2's"
