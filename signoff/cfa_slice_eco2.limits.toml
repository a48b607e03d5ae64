# Slice partition limits for the spare-cell ECO of release 1.2, the same as the slice's

kind = "block"
kit = "asap7"

# Twice the slice, planned at 16,000 cells from its first synthesis with 16 height bins
cells = 32000

[limits]
# Slice share of the 3% static drop
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Functional clock, 1.067 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

# Scan shift, 200 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# Estimated power of each 1R1W record macro
[power]
macro_mw.fakeregfile_128x64 = 1.5

# Outline fixed at RTL freeze from 52% starting utilization, 169.128 x 61.56 um
[[goal]]
figure = "die_area_um2"
max = 10412
