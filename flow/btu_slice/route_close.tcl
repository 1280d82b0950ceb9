# Repair on the extracted wires after detailed routing, by the router's own commands
# The placement's repair works on estimated wires, and a few paths read up to 50 ps
# worse once the slice is routed and extracted (run s2).
orfs_write_db $::env(RESULTS_DIR)/5_2_route_calls.odb
source $::env(ROUTE_REPAIR_TCL)

# scan_en tree in SLVT
# The tree is held constant in both modes, so no repair times it, and its routed
# slew still came out over the limit at four clock gates' SE pins (s7: 322.7 ps
# against 320, behind a BUFx3 of the tree with 20 loads). Each buffer and
# inverter of the tree takes its SLVT twin, which has the same footprint and
# pins, so the wires stay as routed.
set block [ord::get_db_block]
set db [ord::get_db]
set frontier [list [[$block findBTerm scan_en] getNet]]
set swapped 0
while {[llength $frontier]} {
  set frontier [lassign $frontier net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {![regexp {^((?:BUF|INV)\w+)_ASAP7_75t_(L|R|SL)$} $name -> cell vt]} continue
    set twin [$db findMaster ${cell}_ASAP7_75t_SL]
    if {$vt ne "SL" && $twin ne "NULL"} {
      $inst setDoNotTouch 0
      $inst swapMaster $twin
      $inst setDoNotTouch 1
      incr swapped
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend frontier [$output getNet]
      }
    }
  }
}
utl::info FLW 946 "scan_en tree: $swapped buffers and inverters in SLVT."
