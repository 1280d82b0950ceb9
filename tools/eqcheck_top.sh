#!/bin/sh
# eqcheck of a top netlist against the RTL, slices as boxes: eqcheck_top.sh NETLIST WORK_DIR
#
# Each btu_slice is compared at its pins, since the slice netlist has its own
# proof. eqcheck refuses inputs in its own folder and any path through a
# symbolic link, so it runs in the real WORK_DIR and reads from WORK_DIR/in.
# scan_en is held at 0 and scan_out leaves both designs, because the RTL ties
# the top's chain outputs low. The job names no reset: with two clocks eqcheck
# counts no reset tick, so the netlist is proved from any power-up state. The
# control rule is off, as it must be with two clocks, so the clock-domain
# crossings rest on the sign-off crossing check. The clock trunk's gate copies are
# folded into their originals first, because eqcheck pairs no register behind a copy's
# extra latch when the job names no reset.
set -e
netlist=$(realpath "$1")
root=$(pwd)
work=$(realpath -m "$2")
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
rm -rf "$work"
mkdir -p "$work/in"

# Gate copies folded
python3 "$root/scripts/fold_gate_copies.py" "$netlist" "$work/folded.v"
netlist=$work/folded.v

# Reference
sources=$(sed -e 's/#.*//' rtl/files.f | xargs)
gatesyn ref --top toccoa_btu --remove-port scan_out -o "$work/in/ref.v" \
  --lib "$lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" \
  --blackbox btu_slice \
  --findings "$work/in/findings.txt" $sources > "$work/ref.log" 2>&1

top=toccoa_btu
. "$root/tools/eqcheck_inputs.sh"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'toccoa_btu'
verilog_design2_top: 'toccoa_btu'
liberty_files: [${libs%,} ]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${EQCHECK_THREADS:-3}
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
