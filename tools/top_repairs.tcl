# Top's repair settings, before its floorplan
source [file join [file dirname [info script]] signoff_parts.tcl]

# Price of speed
# TOP_AREA_PRICE, where given, is the share of area that 1% of the period is
# worth to the repairs (the stock price is 1.2), and ends that can still close
# are closed while the worst one misses. At 20, r15 met setup in sign-off
# (+14.4 ps against r14's -257.8 ps), but the spine's west end then routed with
# 63 markers, and the route stage took 113 minutes here. The top's flow sets 20
# by default (flow/toccoa_btu/config.mk), since regions.tcl gives the west end room.
if {[info exists ::env(TOP_AREA_PRICE)] && $::env(TOP_AREA_PRICE) ne ""} {
  set_opt_config -area_per_period $::env(TOP_AREA_PRICE) -close_reachable 1
}
report_opt_config
