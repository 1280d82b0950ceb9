#!/bin/sh
# Kit cell models for every threshold that the netlist uses: cell_models.sh OUT_DIR
#
# The kit ships RVT models alone, and each file repeats the same sequential
# primitives. The copies are renamed for LVT and SLVT, and every primitive goes
# into primitives.v once.
set -e
out=$1
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"
rm -f "$out"/*.v

awk '/^[[:space:]]*primitive/ { inside = 1; keep = !($2 in seen); seen[$2] = 1 }
     inside && keep { print }
     /^[[:space:]]*endprimitive/ { inside = 0 }' \
  "$models"/asap7sc7p5t_*_RVT_TT_*.v > "$out/primitives.v"

for file in "$models"/asap7sc7p5t_*_RVT_TT_*.v; do
  name=$(basename "$file" .v)
  for vt in R L SL; do
    sed -e '/^[[:space:]]*primitive/,/^[[:space:]]*endprimitive/d' \
        -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" > "$out/${name}_$vt.v"
  done
done
