# Buffers and inverters of the scan_en tree

proc scan_en_tree_cells {} {
  set block [ord::get_db_block]
  set cells {}
  set seen [dict create]
  set frontier [list [[$block findBTerm scan_en] getNet]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      lappend cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
  return $cells
}
