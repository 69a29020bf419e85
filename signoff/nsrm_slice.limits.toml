# Slice partition: limits from the hand-off sheet
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram7_256x34 = 1.2, fakeram7_128x64 = 1.0 }

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.030]

# Outline: 53% utilization of the routed slice (cells, taps and SRAMs over the
# core) puts the die near 106 x 126 um with the hold cells of release 1.0, and
# near 104.5 x 124 um once those on scan hops are recovered. The range admits
# both, and any outline within half a point of 53% if every hold cell went.
[[goal]]
figure = "die_area_um2"
min = 12700.0
max = 13500.0
