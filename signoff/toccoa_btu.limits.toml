# toccoa_btu: the top, with the dispatcher, the node-cache arbiter, the collector and six btu_slice partitions.
kind = "block"
kit = "asap7"
cells = 70000               # twice the planned 35,000 synthesized cells of the top's own logic

[limits]
ir_drop_pct = 2.0           # the top's share of the 3% static drop per rail; each slice takes 1.0

[routing]
top_layer = "M7"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.847
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["beam_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = ["handoff_*"]
modes = ["func"]
input_ns = [0.0, 0.465]
output_ns = [0.0, 0.465]

[[timing.port]]
name = ["node0_*", "node1_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["leaf_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_visits_per_kcycle"   # node visits per 1,000 cycles in the workload's steady window
min = 1950

[[goal]]
figure = "die_area_um2"     # six slices at 62% utilization, two 12 um channels, the spine and the port strip, 1% allowed for the grid
max = 380000
