#!/bin/sh
# eqcheck of a slice netlist against the RTL: eqcheck_slice.sh NETLIST WORK_DIR
#
# eqcheck refuses inputs in its own folder and any path through a symbolic
# link, so it runs in the real WORK_DIR and reads its inputs from WORK_DIR/in.
# Shift mode is held off (scan_en at 0), and both designs start from a reset of
# 16 cycles, the shortest that the specification allows. The RTL ties scan_out
# low while the netlist drives it from the chains, so scan_out leaves both.
set -e
netlist=$(realpath "$1")
root=$(pwd)
work=$(realpath -m "$2")
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
rm -rf "$work"
mkdir -p "$work/in"

# Reference
sources="$(sed -e 's/#.*//' rtl/files.f | xargs) tb/sram/fakeram7_64x256.sv tb/sram/fakeram_256x128.sv"
gatesyn ref --top btu_slice --remove-port scan_out -o "$work/in/ref.v" \
  --lib "$lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" \
  --blackbox fakeram7_64x256 --blackbox fakeram_256x128 \
  --findings "$work/in/findings.txt" $sources > "$work/ref.log" 2>&1

top=btu_slice
. "$root/tools/eqcheck_inputs.sh"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'btu_slice'
verilog_design2_top: 'btu_slice'
liberty_files: [${libs%,} ]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
reset: {rst_n: 0}
reset_cycles: 16
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
