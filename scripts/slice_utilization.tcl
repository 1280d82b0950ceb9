# Utilization and threshold mix of a slice layout: UTIL_DB; optional UTIL_SLVT_LIMIT in percent,
# and UTIL_TARGET in percent or "none" for a layout without a utilization target

read_db $::env(UTIL_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

set area [dict create cells 0.0 taps 0.0 macros 0.0]
set counts [dict create L 0 R 0 SL 0]
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    dict set area macros [expr {[dict get $area macros] + $size}]
    incr macros
  } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  } elseif {[string match TAPCELL* $name]} {
    dict set area taps [expr {[dict get $area taps] + $size}]
  } else {
    dict set area cells [expr {[dict get $area cells] + $size}]
    regexp {_ASAP7_75t_(\w+)$} $name -> vt
    dict incr counts $vt
  }
}

set cells [tcl::mathop::+ {*}[dict values $counts]]
set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
puts [format "core %.0f um2" $core_area]
puts [format "standard cells %d, %.0f um2; taps %.0f um2; %d macros, %.0f um2" \
  $cells [dict get $area cells] [dict get $area taps] $macros [dict get $area macros]]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization %.1f%% (cells, taps and macros over the core, fill and decap left out)" $utilization]
dict for {vt count} $counts {
  puts [format "  %-4s %6d cells, %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}

set limit [expr {[info exists ::env(UTIL_SLVT_LIMIT)] ? $::env(UTIL_SLVT_LIMIT) : 28}]
set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share > $limit} {
  error [format "slice_utilization: SLVT holds %.1f%% of the cells, over %s%%" $share $limit]
}

# Utilization has to round to the target
set target [expr {[info exists ::env(UTIL_TARGET)] ? $::env(UTIL_TARGET) : 62}]
if {$target ne "none" && abs($utilization - $target) > 0.5} {
  error [format "slice_utilization: utilization %.1f%% is more than 0.5 points off the %s%% target" $utilization $target]
}
