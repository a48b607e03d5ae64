# Slice partition limits for the 1.2 GHz grade (release 2.0): the slice's, with the faster functional clock and
# the static-drop share moved towards the slice

kind = "block"
kit = "asap7"

# Twice the slice, planned at 16,000 cells from its first synthesis with 16 height bins
cells = 32000

[limits]
# Slice share of the 3% static drop. The slice's grid lies on the signal layers up to M5, while the top's straps on
# M8 and M9 carry no signals and can be widened, so the faster grade gives the slice 1.2% and the top 1.8%.
ir_drop_pct = 1.2

[routing]
top_layer = "M5"
top_supply_layer = "M5"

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

# Estimated power of each 1R1W record macro
[power]
macro_mw.fakeregfile_128x64 = 1.5

# The outline of release 1.x, 169.128 x 61.56 um, so that the slice keeps its place in the top
[[goal]]
figure = "die_area_um2"
max = 10412
