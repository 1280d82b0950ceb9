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

# Netlist, scan_out made an inner net
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head_end = text.index(");") + 2
head = re.sub(r",\s*scan_out\b", "", text[:head_end])
head = re.sub(r"\bscan_out\s*,\s*", "", head)
body = re.sub(r"^(\s*)output (\[19:0\]) scan_out;", r"\1wire \2 scan_out;", text[head_end:], count=1, flags=re.M)
if "wire [19:0] scan_out;" not in body:
    sys.exit("eqcheck_slice: no scan_out port in the netlist")
open(sys.argv[2], "w").write(head + body)
PY

# Libraries
libs=""
for vt in LVT RVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120; do
    gzip -dc "$lib_dir/asap7sc7p5t_$group.lib.gz" > "$work/in/$group.lib"
    libs="$libs 'in/$group.lib',"
  done
  cp "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib" "$work/in/"
  libs="$libs 'in/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib',"
done

# Synthesis stages as hints, each given the SRAM boxes that it leaves undefined
cp -r "$root/build/synth/btu_slice/stages" "$work/in/stages"
for stage in "$work"/in/stages/*.v; do
  cat "$work/in/ref.v.boxes" >> "$stage"
done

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
