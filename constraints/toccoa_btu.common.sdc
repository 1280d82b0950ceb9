# toccoa_btu constraints shared by both modes (ps, fF)

# Clocks
create_clock -name clk -period $block_period [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]

set_clock_uncertainty -setup 25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# scan_en selects the scan path: held at 0 in the functional mode and at 1 in scan shift.
set_case_analysis $block_scan_enable [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets, counted from the mean clock arrival at the block's registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

set beam_inputs [get_ports {beam_valid beam_last beam_data*}]
set_input_delay {*}$core_outside -max 340 $beam_inputs
set_input_delay {*}$core_outside -min 0 $beam_inputs
set_output_delay {*}$core_outside -max 340 [get_ports beam_ready]
set_output_delay {*}$core_outside -min 0 [get_ports beam_ready]

set handoff_outputs [get_ports {handoff_valid handoff_data*}]
set_output_delay {*}$core_outside -max 465 $handoff_outputs
set_output_delay {*}$core_outside -min 0 $handoff_outputs
set_input_delay {*}$core_outside -max 465 [get_ports handoff_ready]
set_input_delay {*}$core_outside -min 0 [get_ports handoff_ready]

set node_inputs [get_ports {node0_req_credit node0_rsp_valid node0_rsp_data* node1_req_credit node1_rsp_valid node1_rsp_data*}]
set node_outputs [get_ports {node0_req_valid node0_req_addr* node0_rsp_ready node1_req_valid node1_req_addr* node1_rsp_ready}]
set_input_delay {*}$core_outside -max 425 $node_inputs
set_input_delay {*}$core_outside -min 0 $node_inputs
set_output_delay {*}$core_outside -max 425 $node_outputs
set_output_delay {*}$core_outside -min 0 $node_outputs

set leaf_outputs [get_ports {leaf_valid leaf_data*}]
set_output_delay {*}$core_outside -max 380 $leaf_outputs
set_output_delay {*}$core_outside -min 0 $leaf_outputs
set_input_delay {*}$core_outside -max 380 [get_ports leaf_ready]
set_input_delay {*}$core_outside -min 0 [get_ports leaf_ready]

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 2000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports
# Bit 143 carries the top's own chain on pclk; the slices' chains and the top's other chains run on clk.
set core_scan_ports {}
for {set bit 0} {$bit < 143} {incr bit} {
  lappend core_scan_ports "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set core_scan_inputs [get_ports -filter "direction == input" $core_scan_ports]
set core_scan_outputs [get_ports -filter "direction == output" $core_scan_ports]
set_input_delay {*}$core_outside -max $block_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $block_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max $block_scan_budget [get_ports {scan_in[143]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[143]}]
set_output_delay {*}$apb_outside -max $block_scan_budget [get_ports {scan_out[143]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[143]}]

# Resets
# rst_n and presetn are asynchronous at the pins and go straight into their synchronizers, so we bound the pin-to-synchronizer wire and leave hold out.
set_max_delay -ignore_clock_latency 847 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings
# Every value that crosses between clk and pclk is held stable and qualified by a synchronized handshake, so only its skew against the handshake is bounded.
set_max_delay -ignore_clock_latency 847 -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 847 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
