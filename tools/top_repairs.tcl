# Top's repair settings, before its floorplan
source [file join [file dirname [info script]] signoff_parts.tcl]

# Price of speed
# At the stock price (1.2% of area for 1% of period far from the target) the
# repairs crossed 390 um of the spine with 13 repeaters of INVx2 to BUFx3 size,
# and the repair after global routing stopped with RSZ-9933, which names a
# higher price. The slices and the top's cells leave the spine and the port
# strip room, so the top takes 20, the middle of the range that laypnr gives
# for a core with room. Ends that can still close are closed while the worst
# one misses.
set_opt_config -area_per_period 20 -close_reachable 1
report_opt_config
