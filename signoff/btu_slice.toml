# Sign-off of one slice, hardened once and placed six times
include = "signoff/btu_slice.limits.toml"
design = "designs/btu_slice.json"
# The timing audit of s12 did not finish within the default time-out (60 minutes)
patience = 2

[vars]
stage = "6_final"
# Results folder of the layout flow (FLOW_VARIANT), base unless a run names another
variant = "base"

[files]
synth = "build/synth/btu_slice/btu_slice.v"
def = "build/flow/btu_slice/results/asap7/btu_slice/$variant/$stage.def"
gds = "build/flow/btu_slice/results/asap7/btu_slice/$variant/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/btu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/btu_slice.shift.sdc"]

# Port budgets of the slice's constraint set (the top registers every slice port in the spine)
[[timing.port]]
name = ["rst_n", "cfg_*", "bm_valid", "bm_last", "bm_data*", "rq0_credit", "rq1_credit", "lf_credit", "ho_credit"]
input_ns = [0.0, 0.110]

[[timing.port]]
name = ["nrsp*"]
input_ns = [0.0, 0.130]

[[timing.port]]
name = ["bm_credit", "rq0_*", "rq1_*", "lf_valid", "lf_data*", "ho_valid", "ho_data*", "ev_*"]
output_ns = [0.0, 0.070]

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.350]
modes = ["func"]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.350]
modes = ["func"]

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 2.3]
modes = ["shift"]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 2.3]
modes = ["shift"]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# Synthesis names each bit of a multi-dimensional register array by its indices, where the RTL
# reader flattens the array, so these registers find no partner by name. The equivalence check
# of the routed netlist proves both units equal to the RTL.
[[retimed]]
registers = ["u_child_test.*", "u_node_xform.*"]
reason = "register arrays named by index in the netlist and flattened in the RTL reader; proved equal by the equivalence check of the routed netlist"
