# Flat timing of the routed block and its six slices, one mode and corner a session
# FLAT_MODE (func or shift), FLAT_CORNER (slow or fast), FLAT_TOP_NETLIST, FLAT_TOP_SPEF,
# FLAT_SLICE_NETLIST, FLAT_SLICE_SPEF, FLAT_CONTEXTS (slice port report)

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

# Libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_256x128.lef

set kit_corner [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach {group date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 ""} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$date.lib$suffix
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# Both levels, linked flat
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier toccoa_btu

# Parasitics
# The top's file covers the nets of the top level. Each slice copy takes the slice's
# own file under its instance name.
read_spef $::env(FLAT_TOP_SPEF)
for {set index 0} {$index < 6} {incr index} {
  read_spef -path u_slice$index $::env(FLAT_SLICE_SPEF)
}

# Constraints
# The port budgets count from the registers' mean clock arrival, which the constraints
# measure as they are read, so the wires must be known by then.
set ::clock_tree_built 1
read_sdc constraints/toccoa_btu.$mode.sdc
set_propagated_clock [all_clocks]

# Slack
set setup [list [worst_slack -max] [total_negative_slack -max]]
set hold [list [worst_slack -min] [total_negative_slack -min]]
puts "mode $mode, corner $corner"
puts [format "  setup  WNS %8.1f ps  TNS %10.1f ps" {*}$setup]
puts [format "  hold   WNS %8.1f ps  TNS %10.1f ps" {*}$hold]
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1

# Slice port contexts
# Each slice copy's clock at its pin and at its registers, and the worst arrival
# and required times at each of its pins, for the budget table. The registers'
# clock is taken as the budgets take it: each rising-edge flop at the midpoint of
# its early and late arrival, macros left out, then the mean over the copy.
set contexts [open $::env(FLAT_CONTEXTS) w]
puts $contexts "mode $mode"
puts $contexts "corner $corner"
puts $contexts [format "period %.1f" [get_property [get_clocks clk] period]]
puts $contexts [format "slack setup %.1f hold %.1f" [lindex $setup 0] [lindex $hold 0]]

set sinks [dict create]
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {![regexp {^(u_slice\d)/} [get_full_name $pin] -> slice]} {
    continue
  }
  if {[string match fakeram* [get_property [get_property $pin instance] ref_name]]} {
    continue
  }
  set middle [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  dict lappend sinks $slice $middle
}

proc context_time {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return none
  }
  return [format %.1f $value]
}

for {set index 0} {$index < 6} {incr index} {
  set slice u_slice$index
  set middles [dict get $sinks $slice]
  set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  set clock [get_pins $slice/clk]
  puts $contexts [format "clock %s pin %s %s registers %d %.1f" $slice \
    [context_time $clock arrival_min_rise] [context_time $clock arrival_max_rise] [llength $middles] $mean]
  foreach pin [get_pins $slice/*] {
    set port [get_name $pin]
    if {$port eq "clk"} {
      continue
    }
    set times [lmap property {arrival_max arrival_min required_max required_min} { context_time $pin $property }]
    puts $contexts "port $slice $port [get_property $pin direction] $times"
  }
}
puts $contexts end
close $contexts

if {$mode ne "func"} {
  exit
}

# Clock insertion and skew
# From the block's clk pin to every flop and SRAM clock pin of both levels, nominal
# (no derates), each pin taken at the mean of its early and late rising arrival.
unset_timing_derate
set groups [dict create]
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_property [get_property $pin instance] ref_name]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set arrival [expr {($early + $late) / 2.0}]
  if {![regexp {^(u_slice\d)/} $name -> level]} {
    set level top
  }
  set kind [expr {[string match fakeram* $cell] ? "SRAM" : "flops"}]
  dict lappend groups "$level $kind" $arrival
}

proc spread {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
}

puts "clock insertion from the clk pin, no derates (pins, least, mean, most in ps)"
set all {}
foreach key [lsort [dict keys $groups]] {
  set values [dict get $groups $key]
  puts [format "  %-16s %6d  %6.1f  %6.1f  %6.1f" $key {*}[spread $values]]
  lappend all {*}$values
}
lassign [spread $all] count least mean most
puts [format "  %-16s %6d  %6.1f  %6.1f  %6.1f" all $count $least $mean $most]
puts [format "  insertion at most %.1f ps, skew across both levels %.1f ps" $most [expr {$most - $least}]]
