include = "signoff/cfa_eco1.limits.toml"
design = "designs/cfa_eco1.json"
patience = 3

# The released slice's routed views
[vars]
slice_views = "views_final"

# The patched sources' synthesis, and the ECO stage's database on the released top
[files]
synth = "build/cfa_eco1/1_synth.v"
odb = "build/cfa_eco1/6_final.odb"
gds = "build/cfa_eco1/6_final.gds"

# Modes, with the released constraints
[[mode]]
name = "func"
sdc = ["constraints/cfa.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfa.shift.sdc"]

# Hardened slice, placed four times, unchanged by the ECO, so its released run stands for the levels check
[[macro]]
name = "cfa_slice"
lef = "build/cfa_slice/$slice_views/cfa_slice.lef"
gds = "build/cfa_slice/6_final.gds"
lib = { slow = "build/cfa_slice/$slice_views/cfa_slice_SS.lib", typical = "build/cfa_slice/$slice_views/cfa_slice_TT.lib", fast = "build/cfa_slice/$slice_views/cfa_slice_FF.lib" }
report = "build/signoff/cfa_slice/report.json"

# Memories, with the project's own models and the kit's views without their placeholder internal power
[[macro]]
name = "fakeregfile_128x64"
model = ["build/cfa_eco1/src/tb/models/fakeregfile_128x64.v"]
lib = { slow = "build/kit/fakeregfile_128x64.lib", typical = "build/kit/fakeregfile_128x64.lib", fast = "build/kit/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["build/cfa_eco1/src/tb/models/fakeram7_128x64.v"]
lib = { slow = "build/kit/fakeram7_128x64.lib", typical = "build/kit/fakeram7_128x64.lib", fast = "build/kit/fakeram7_128x64.lib" }

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chained by the flow after synthesis"

# Reserved lane bits
[[allow]]
what = "unread_input"
names = ["pt_tdata[55]", "pt_tdata[56]", "pt_tdata[57]", "pt_tdata[58]", "pt_tdata[59]", "pt_tdata[119]", "pt_tdata[120]", "pt_tdata[121]", "pt_tdata[122]", "pt_tdata[123]", "pt_tdata[183]", "pt_tdata[184]", "pt_tdata[185]", "pt_tdata[186]", "pt_tdata[187]", "pt_tdata[247]", "pt_tdata[248]", "pt_tdata[249]", "pt_tdata[250]", "pt_tdata[251]"]
reason = "bits 59 to 55 of every lane belong to no lane format, and the interface specification (Lane formats) has them ignored"

# Frozen: the released top, with only the ECO's own cells and wires added. The fillers taken out under the new
# cells need no entry, since the check does not count fill as placement.
[frozen]
start = "build/cfa/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# The ECO's own targets on the frozen figures
# One AND gate in front of ob_tvalid's D and one repeater for every 90 um of the 354 um from the rst_n pin
[[goal]]
figure = "cells_added"
max = 5

# No cell of release 1.0 moves, is resized or is taken out (fill aside)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The seven nets whose pins the ECO changes, and at most three neighbours that the detailed router may move to clear
# its violations (one in trial e1)
[[goal]]
figure = "nets_rerouted"
max = 10
