include = "signoff/cfa_eco2.limits.toml"
design = "designs/cfa_eco1.json"
patience = 3

# The spare slice's folder and routed views
[vars]
slice_dir = "build/cfa_slice_eco2"
slice_views = "views_final"

# Release 1.1's synthesis, since the spares change no function, and the spare stage's database on 1.1's top
[files]
synth = "build/cfa_eco1/1_synth.v"
odb = "build/cfa_eco2/6_final.odb"
gds = "build/cfa_eco2/6_final.gds"

# Modes, with the released constraints
[[mode]]
name = "func"
sdc = ["constraints/cfa.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfa.shift.sdc"]

# Hardened slice with its spares, placed four times; its own spare run stands for the levels check
[[macro]]
name = "cfa_slice"
lef = "$slice_dir/$slice_views/cfa_slice.lef"
gds = "$slice_dir/6_final.gds"
lib = { slow = "$slice_dir/$slice_views/cfa_slice_SS.lib", typical = "$slice_dir/$slice_views/cfa_slice_TT.lib", fast = "$slice_dir/$slice_views/cfa_slice_FF.lib" }
report = "build/signoff/cfa_slice_eco2/report.json"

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

# Frozen: release 1.1's top, with only the spare groups, their tie cells and tie nets added. The spare
# flip-flops and clock gates are new clock-tree sinks by name, although their clock pins are tied low and no clock reaches them.
[frozen]
start = "build/cfa_eco1/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "spare flip-flops and clock gates with their clock pins tied low, which the clock-tree comparison counts as added sinks"

# Spare stage's targets on the frozen figures
# 44 groups of ten spare cells and two tie cells
[[goal]]
figure = "cells_added"
max = 528

# No cell of the release moves, is resized or is taken out (fill aside)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The 88 tie nets, and the released nets that the detailed router moves off the new cells' pins: a new cell's pins
# need access from M2, where a released wire may pass over the fill that it replaces. Trial p2 moved 450 such nets,
# and the bound leaves room for the router's other choices at another thread count.
[[goal]]
figure = "nets_rerouted"
max = 800

# Faults that only the bench's later reset checks catch, so that each is seen failing: ob_tvalid low at R1 but
# reloaded at R2 in a mid-output reset, caught by the in-reset check of ob_tvalid at R2; and one stale beat offered two
# edges after a reset ends, caught by the check of ob_tvalid before a new batch
[[fault]]
patch = "tests/faults/tvalid_after_r1.patch"
fails = "bench:run/test=reset"

[[fault]]
patch = "tests/faults/beat_after_r1.patch"
fails = "bench:run/test=reset"
