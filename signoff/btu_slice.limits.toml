# btu_slice: one of the six identical slices of toccoa-btu, hardened once.
kind = "block"
kit = "asap7"
cells = 100000              # twice the planned 50,000 synthesized cells at three child-test lanes

[limits]
ir_drop_pct = 1.0           # the slice's share of the 3% static drop per rail; the top takes 2.0

[routing]
top_layer = "M5"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.847
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[power]
macro_mw = { fakeram7_64x256 = 3.0, fakeram_256x128 = 5.0 }

[[goal]]
figure = "die_area_um2"     # the slice outline at 62% utilization (cells and macros over the core), 1% allowed for the grid
max = 52800
