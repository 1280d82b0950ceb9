# Figures of a saved stage for the run records: REPORT_DB and REPORT_SDC, both corners
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {group date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 ""} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$date.lib$suffix
    }
  }
  foreach lib [split [string trim [expr {[info exists ::env(REPORT_LIBS_$corner)] ? $::env(REPORT_LIBS_$corner) : ""}]]] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

puts [format "setup worst slack %.1f ps, TNS %.1f ps (slow)" [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
puts [format "hold worst slack %.1f ps, TNS %.1f ps (fast)" [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end

# Cells by threshold, taps left out
set block [ord::get_db_block]
set counts {}
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[string match TAPCELL* $name]} continue
  regexp {_ASAP7_75t_(\w+)$} $name -> vt
  dict incr counts $vt
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {vt count} $counts {
  puts [format "cells_%s %d (%.1f%%)" $vt $count [expr {100.0 * $count / $total}]]
}
puts [format "cells %d, area %.0f um2" $total $area]
report_design_area
puts "placement [check_placement -verbose]"
