# Further detailed routes from the wires already laid
# At the top the first call stops with a few hundred markers where the fences in the
# spine meet the pins of their registers, because its count no longer falls there.
# Each further call starts from those wires and only reroutes around the markers.
proc route_markers {report} {
  if {![file exists $report]} {
    return -1
  }
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# They cleared a few dozen markers (top-r03: 81 to 25) but not a thousand (r08:
# 1,548 after the first call, then 1,922 and 1,797 within the next), so they run
# only from 500 markers down.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set calls 0
while {[route_markers $report] > 0 && [route_markers $report] <= 500 && $calls < 3} {
  incr calls
  utl::info FLW 941 "Detailed route again ($calls) from [route_markers $report] markers."
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
}
utl::info FLW 942 "Detailed route left [route_markers $report] markers after $calls more calls."

# Repair on the extracted wires and the last markers, by the router's own commands
# From more than 500 markers the repair takes back most of its rounds among them,
# and on r09 (1,359 markers) it and the marker search after it left nets
# unrouted, which stops the stage. The route then stays as the calls left it.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_calls.odb
if {[route_markers $report] <= 500} {
  # Sign-off's extraction reads the top's wires lighter than the flow's (r27:
  # 627.5 against 673.0 pF), so short paths come out faster there, and on the same
  # parasitics its timer found 150 pins over the slew limit at SS where the flow's
  # found 116. The repair therefore works to 6 ps more hold uncertainty and a slew
  # limit 15% under the library's, and the SDC's values come back after it.
  set_clock_uncertainty -hold 14 [get_clocks {clk pclk}]
  set_max_transition 272 [current_design]
  source $::env(ROUTE_REPAIR_TCL)
  set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]
  set_max_transition 320 [current_design]
} else {
  utl::warn FLW 943 "No repair on extracted wires: [route_markers $report] markers."
}

# scan_en tree in SLVT
# No repair times the tree, which is held constant in both modes. Each buffer and
# inverter takes its SLVT twin, of the same footprint and pins, so the wires stay.
source [file join [file dirname [info script]] scan_en_tree.tcl]
set swapped 0
foreach inst [scan_en_tree_cells] {
  if {[regexp {^((?:BUF|INV)\w+)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> cell]} {
    set twin [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
    if {$twin ne "NULL"} {
      $inst setDoNotTouch 0
      $inst swapMaster $twin
      $inst setDoNotTouch 1
      incr swapped
    }
  }
}
utl::info FLW 966 "scan_en tree: $swapped buffers and inverters in SLVT."
