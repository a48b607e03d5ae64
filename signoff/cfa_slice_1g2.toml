include = "signoff/cfa_slice_1g2.limits.toml"
design = "designs/cfa_slice_1g2.json"

# The grade's own synthesis and layout, in the grade's folder
[files]
synth = "build/1g2/cfa_slice/1_synth.v"
odb = "build/1g2/cfa_slice/6_final.odb"
gds = "build/1g2/cfa_slice/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/1g2/cfa_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfa_slice.shift.sdc"]
# Port budgets: every port is registered on both sides of the boundary, so each side gets half the period in the
# functional mode. The minimum input delay is the same in both modes, because the same top registers drive the
# inputs in both and hold does not depend on the period. A top station (lane, bin bound, drain request and reset)
# changes no earlier than its clock-to-output at FF, 25 ps (SDFHx1 at its smallest load, early derate applied).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.025, 0.416]
output_ns = [0.0, 0.416]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.025, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The scan inputs come straight from the top's pins, so they get no credit and the slice repairs their hold
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.416]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.416]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 2.0]

# Record macro with the project's own model. Its Liberty is the kit's view without its placeholder internal power,
# so that power and IR count the specification's estimate for each macro (macro_mw in the limits).
[[macro]]
name = "fakeregfile_128x64"
model = ["build/1g2/tb/models/fakeregfile_128x64.v"]
lib = { slow = "build/kit/fakeregfile_128x64.lib", typical = "build/kit/fakeregfile_128x64.lib", fast = "build/kit/fakeregfile_128x64.lib" }

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chained by the flow after synthesis"

# Slice bench on the slice's own ports: it drains the beats of a label in any order, which the top never does, so
# it reaches the word read and clear enables that the top-level bench cannot tell apart
[[extra_bench]]
top = "cfa_slice_tb"
files = ["build/1g2/tb/cfa_slice_tb.sv"]
plusargs = ["+test=slice +seed=1", "+test=slice +seed=2"]
