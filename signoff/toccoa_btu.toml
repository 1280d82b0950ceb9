# Sign-off of the top with its six slices
include = "signoff/toccoa_btu.limits.toml"
design = "designs/toccoa_btu.json"
patience = 3

[vars]
stage = "6_final"
# Results folder of the layout flow (FLOW_VARIANT), base unless a run names another
variant = "base"

[files]
synth = "build/synth/toccoa_btu/toccoa_btu.v"
def = "build/flow/toccoa_btu/results/asap7/toccoa_btu/$variant/$stage.def"
gds = "build/flow/toccoa_btu/results/asap7/toccoa_btu/$variant/6_final.gds"

[[macro]]
name = "btu_slice"
lef = "build/flow/btu_slice/views/btu_slice.lef"
gds = "build/flow/btu_slice/results/asap7/btu_slice/base/6_final.gds"
lib = { slow = "build/flow/btu_slice/views/btu_slice_slow.lib", typical = "build/flow/btu_slice/views/btu_slice_typical.lib", fast = "build/flow/btu_slice/views/btu_slice_fast.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/toccoa_btu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/toccoa_btu.shift.sdc"]

# Scan ports in the functional mode, and every port in scan shift, where the
# functional ports keep their budgets
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.050]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.050]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["beam_*"]
modes = ["shift"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = ["handoff_*"]
modes = ["shift"]
input_ns = [0.0, 0.465]
output_ns = [0.0, 0.465]

[[timing.port]]
name = ["node0_*", "node1_*"]
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["leaf_*"]
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Clock-domain crossings between clk and pclk, and the asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.stage_q"]
reason = "the core reset pin is asserted asynchronously and synchronized before any use"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset.u_apb_sync.stage_q"]
reason = "the APB reset pin is asserted asynchronously and synchronized before any use"

[[crossing]]
scheme = "reset"
from = ["u_reset.core_flag_n"]
reason = "the core-in-reset flag reaches the APB side through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.config_ack_q", "u_apb_regs.config_req_q", "u_apb_regs.config_wanted_q", "u_apb_regs.read_ack_q", "u_apb_regs.read_req_q"]
reason = "four-phase request and acknowledge of the configuration update and of the counter read"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.read_index_q"]
to = ["u_apb_regs.snapshot_q"]
reason = "the counter index is held while the read request is up, and the core samples it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.snapshot_valid_q", "u_apb_regs.snapshot_q"]
to = ["u_apb_regs.read_data_q", "u_apb_regs.read_error_q"]
reason = "the snapshot is held until the request drops, and the APB side samples it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.config_hold_q"]
to = ["u_apb_regs.core_config_q"]
reason = "the configuration is held while its request is up, and the core samples it on the synchronized request"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[7]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "CONFIG has no bits there: writes ignore them and reads return 0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"
