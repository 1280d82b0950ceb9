# Clock insertion and skew of the routed slice at one corner
# CLOCK_CORNER (slow or fast), CLOCK_DB, CLOCK_SDC, CLOCK_SPEF; optional CLOCK_SKEW_LIMIT in ps

set corner $::env(CLOCK_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set kit_corner [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach {group date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 ""} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$date.lib$suffix
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
read_spef $::env(CLOCK_SPEF)
set_propagated_clock [all_clocks]

# Insertion is counted from the slice pin, so the top's share of the latency
# goes, and the derates go too, so the figures are nominal.
set_clock_latency -source 0 [get_clocks clk]
unset_timing_derate

proc arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "slice_clock: no rising clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc spread {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# Sinks: flops and SRAM clock pins
set flop_times {}
set sram_times {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property [get_property $pin instance] ref_name]
  if {[string match fakeram* $cell]} {
    lappend sram_times [arrival $pin]
    puts [format "sram %-45s %7.1f ps" [get_full_name $pin] [lindex $sram_times end]]
  } else {
    lappend flop_times [arrival $pin]
  }
}

lassign [spread $flop_times] flop_low flop_mean flop_high
lassign [spread $sram_times] sram_low sram_mean sram_high
lassign [spread [concat $flop_times $sram_times]] all_low all_mean all_high
set skew [expr {$all_high - $all_low}]

puts "corner $corner, insertion from the clk pin, no derates"
puts [format "  flops       %5d pins  %6.1f / %6.1f / %6.1f ps (least / mean / most)" [llength $flop_times] $flop_low $flop_mean $flop_high]
puts [format "  SRAM clocks %5d pins  %6.1f / %6.1f / %6.1f ps" [llength $sram_times] $sram_low $sram_mean $sram_high]
puts [format "  skew, flops %.1f ps, flops and SRAMs %.1f ps" [expr {$flop_high - $flop_low}] $skew]

# Skew between registers joined by a path, as the timer sees it with derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
report_clock_skew -setup
report_clock_skew -hold

set limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 60}]
if {$skew > $limit} {
  error [format "slice_clock: skew %.1f ps is over %s ps" $skew $limit]
}
