# Synthesis of one level with gatesyn: gatesyn tools/synth.tcl -top NAME -out DIR [options]

array set option {
  -root .
  -list rtl/files.f
  -sdc ""
  -slice_lib ""
  -vt {L R}
  -effort medium
  -threads 4
}
foreach {name value} $argv {
  if {![info exists option($name)] && $name ni {-top -out}} {
    error "synth.tcl: unknown option $name"
  }
  set option($name) $value
}
set top $option(-top)
set out $option(-out)
if {$option(-sdc) eq ""} {
  set option(-sdc) constraints/$top.func.sdc
}
file mkdir $out

# Libraries
# The first file sets the units (ps and fF), so the SRAMs' views in ns come last.
# SLVT is left to the layout's repair, which keeps its share of the cells low.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $option(-vt) {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz]
}
read_liberty [list $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram_256x128.lib]
if {$option(-slice_lib) ne ""} {
  read_liberty $option(-slice_lib)
}

# Cells
# Registers map to DFFHQN alone, which the layout swaps for its scan twin SDFH
# after the floorplan, so every other storage cell is barred. FAx1 is barred too.
# At SS it takes about 80 ps with 80 ps slews, and its chains in the node
# transform's products missed the clock by 180 ps where carry networks of plain
# gates missed by 105.
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* FAx1*}
foreach vt $option(-vt) {
  if {$vt ne "L"} {
    lappend barred DFF*_ASAP7_75t_$vt
  }
}
set_dont_use $barred
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L
set_thread_count $option(-threads)

# Sources
set sources {}
set list_file [open $option(-list)]
foreach line [split [read $list_file] \n] {
  set line [string trim [regsub {#.*} $line {}]]
  if {$line ne ""} {
    lappend sources [file join $option(-root) $line]
  }
}
close $list_file
if {$option(-slice_lib) eq "" && $top ne "btu_slice"} {
  read_rtl -top $top -blackbox btu_slice -ignore_assertions $sources
} else {
  read_rtl -top $top -ignore_assertions $sources
}

# Registers
# The sign-off check pairs registers with the RTL by name, so none is dropped or
# merged for being constant or equal.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates
# Only the RTL's own gates, whose test enable is wired to scan_en. An inferred gate
# would tie SE low and stop its registers in scan shift.
set_clock_gating -off

# Constraints
read_sdc -read_dir /opt/signoff $option(-sdc)
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -effort $option(-effort) -stages $out/stages -removed $out/removed.txt

write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/checks.txt
write_register_record $out/registers.tsv
