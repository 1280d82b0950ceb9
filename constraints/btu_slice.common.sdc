# btu_slice constraints shared by both modes (ps, fF)

# Clock
create_clock -name clk -period $slice_period [get_ports clk]

# Source latency assumed at the slice pin. The top's tree is planned to reach the
# pin at 330 ps, and the rebudget sets this value from the latest arrival there.
set_clock_latency -source 300 [get_clocks clk]

set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Mode
# scan_en selects the scan path: held at 0 in the functional mode and at 1 in scan shift.
set_case_analysis $slice_scan_enable [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
#
# The top registers every slice port in the spine, next to the slice's pin
# edge, so each wire is at most about 40 um (half the spine plus the spread of
# a pin group). At SS with 5% derate a DFFHQNx2 clock-to-QN takes 59 ps and a
# BUFx4 driving 40 um and a pin about 40 ps, the wire adds 5 ps, and inputs
# get 110 ps. Node responses leave one stage-4 register per slice column that
# drives both slices of the column, one more half spine and load: 130 ps.
# Outputs need the wire, the top's input buffer (35 ps) and the setup of its
# register with some margin (30 ps): 70 ps.
# Scan ports enter at the block's south edge and cross up to about 600 um of
# the top, which we allow 300 ps on top of the block's own scan budget.
# In the functional mode the scan ports are held still and only bound the
# setup of the first flops' scan inputs, so that budget is kept small.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set spine_inputs [get_ports {rst_n cfg_* bm_valid bm_last bm_data* rq0_credit rq1_credit lf_credit ho_credit}]
set_input_delay {*}$outside -max 110 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

set response_inputs [get_ports nrsp*]
set_input_delay {*}$outside -max 130 $response_inputs
set_input_delay {*}$outside -min 0 $response_inputs

set spine_outputs [get_ports {bm_credit rq0_valid rq0_node* rq0_slot* rq1_valid rq1_node* rq1_slot* lf_valid lf_data* ho_valid ho_data* ev_*}]
set_output_delay {*}$outside -max 70 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

set_input_delay {*}$outside -max $slice_scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $slice_scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
