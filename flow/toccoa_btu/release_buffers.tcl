# Cells added by repair join their driver's fence wherever they stand, and legalization would
# then drag a buffer hundreds of microns back into it. Those outside their fence leave it.
foreach group [[ord::get_db_block] getGroups] {
  set boxes [[$group getRegion] getBoundaries]
  foreach inst [$group getInsts] {
    if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set inside 0
    foreach box $boxes {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set inside 1
      }
    }
    if {!$inside} {
      $group removeInst $inst
    }
  }
}
