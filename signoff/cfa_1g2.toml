include = "signoff/cfa_1g2.limits.toml"
design = "designs/cfa_1g2.json"
patience = 3

# The grade's slice folder and routed views
[vars]
slice_dir = "build/1g2/cfa_slice"
slice_views = "views_final"

# The grade's own synthesis and layout, in the grade's folder
[files]
synth = "build/1g2/cfa/1_synth.v"
odb = "build/1g2/cfa/6_final.odb"
gds = "build/1g2/cfa/6_final.gds"

# Modes, with the released constraints
[[mode]]
name = "func"
sdc = ["constraints/1g2/cfa.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfa.shift.sdc"]

# The grade's slice, placed four times; its own sign-off run stands for the levels check
[[macro]]
name = "cfa_slice"
lef = "$slice_dir/$slice_views/cfa_slice.lef"
gds = "$slice_dir/6_final.gds"
lib = { slow = "$slice_dir/$slice_views/cfa_slice_SS.lib", typical = "$slice_dir/$slice_views/cfa_slice_TT.lib", fast = "$slice_dir/$slice_views/cfa_slice_FF.lib" }
report = "build/signoff/cfa_slice_1g2/report.json"

# Memories, with the project's own models and the kit's views without their placeholder internal power
[[macro]]
name = "fakeregfile_128x64"
model = ["build/1g2/tb/models/fakeregfile_128x64.v"]
lib = { slow = "build/kit/fakeregfile_128x64.lib", typical = "build/kit/fakeregfile_128x64.lib", fast = "build/kit/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["build/1g2/tb/models/fakeram7_128x64.v"]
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
