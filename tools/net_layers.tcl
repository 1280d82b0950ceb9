# Long wires of the top onto M6 and M7, ahead of global routing
#
# The spine's M2 and M4 carry the cells' own wiring and the buses along it, and
# global routing overflowed there while M6 and M7, over the slices too, stayed
# under 15% used. laypnr's set_net_routing gives each signal net whose pins span
# NET_LAYERS_MIN_UM or more the layers M6 and M7, which its routers and repairs
# keep to; the ways into pins may leave them, and buffers added later on such a
# net take the range over.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reach [expr {round($::env(NET_LAYERS_MIN_UM) * $dbu)}]
set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {$span >= $reach} {
    lappend long_nets [$net getName]
  }
}
set_net_routing -layers M6-M7 [get_nets $long_nets]
utl::info FLW 961 "Nets on M6 and M7: [llength $long_nets] of [llength [$block getNets]], each spanning $::env(NET_LAYERS_MIN_UM) um or more."
