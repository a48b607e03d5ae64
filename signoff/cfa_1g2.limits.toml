# Top-level limits for the 1.2 GHz grade (release 2.0): the top's, with the faster functional clock and the
# static-drop share moved towards the slice. The port budgets are those of the 1.067 GHz grade in nanoseconds, since
# they come from the neighbours' own delays and wires, which the faster grade does not shorten.

kind = "block"
kit = "asap7"

# Twice the top's own logic, planned at 49,000 cells from its first synthesis with 16 height bins
cells = 98000

[limits]
# Top share of the 3% static drop: 1.8%, with 1.2% for the slice. The top's straps on M8 and M9 carry no signals.
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Functional clock, 1.2 GHz, the LPDDR5X-9600 controller clock (data rate over eight)
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

# Scan shift, 200 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# Point stream from the adjacent DMA
[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Obstacle stream to the distant NoC bridge
[[timing.port]]
name = "ob_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clock, reset and test ports in functional mode, as in the 1.067 GHz grade
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.468]
output_ns = [0.0, 0.468]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Every port in scan shift, from the tester at 40% of the period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Estimated power of each single-port record-store macro
[power]
macro_mw.fakeram7_128x64 = 1.0

# Sustained input rate, four points per cycle
[[goal]]
figure = "bench_points_per_kcycle"
min = 4000

# End-of-batch marker to the batch's last output beat
[[goal]]
figure = "bench_drain_cycles"
max = 1100

# The outline of release 1.x, 346.68 x 173.34 um, so that the faster grade drops into the same place in the chip
[[goal]]
figure = "die_area_um2"
max = 60094
