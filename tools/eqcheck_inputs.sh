# Inputs that both eqcheck jobs share, sourced with netlist, root, work and lib_dir set

# Netlist, scan_out made an inner net
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head_end = text.index(");") + 2
head = re.sub(r",\s*scan_out\b", "", text[:head_end])
head = re.sub(r"\bscan_out\s*,\s*", "", head)
body, count = re.subn(r"^(\s*)output (\[\d+:0\]) scan_out;", r"\1wire \2 scan_out;", text[head_end:], count=1, flags=re.M)
if count != 1:
    sys.exit("eqcheck: no scan_out port in the netlist")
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

# Synthesis stages as hints, each given the boxes that it leaves undefined
cp -r "$root/build/synth/$top/stages" "$work/in/stages"
for stage in "$work"/in/stages/*.v; do
  cat "$work/in/ref.v.boxes" >> "$stage"
done
