# Longer clock nets onto the layers the tree was priced on
# The tree is built and repaired on clock wires priced as CLOCK_LAYERS. Global
# routing otherwise took some long clock nets down to M2 and M3, where one
# BUFx6f stage of the slice read 175 ps at the fast corner against 33 ps on the
# estimate (s4). set_routing_layers -clock leaves out every net that reaches a
# clock gate, so set_net_routing takes each clock net whose pins span
# CLOCK_LAYERS_MIN_UM or more (half perimeter).

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reach [expr {round($::env(CLOCK_LAYERS_MIN_UM) * $dbu)}]
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    continue
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span >= $reach} {
    lappend clock_nets [$net getName]
  }
}
if {[llength $clock_nets] == 0} {
  utl::error FLW 963 "No clock net spans $::env(CLOCK_LAYERS_MIN_UM) um; the tree is missing."
}
set_net_routing -layers $::env(CLOCK_LAYERS) [get_nets $clock_nets]
utl::info FLW 962 "Clock nets on $::env(CLOCK_LAYERS): [llength $clock_nets], each spanning $::env(CLOCK_LAYERS_MIN_UM) um or more."
