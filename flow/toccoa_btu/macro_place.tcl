# Slices in two rows of three around the spine
source [file join [file dirname [info script]] outline.tcl]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "btu_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] != 6} {
  utl::error FLW 901 "Expected six btu_slice instances, found [llength $slices]."
}

# South row R0 and north row MX, so every slice faces the spine with its pin edge
foreach inst $slices {
  regexp {(\d+)$} [$inst getName] -> index
  set x [lindex $columns [expr {$index % 3}]]
  if {$index < 3} {
    set y $south
    set orient R0
  } else {
    set y $north
    set orient MX
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::info FLW 902 "[$inst getName] $orient at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
}

# Channels between slices stay plain. Global placement keeps off soft blockages, and
# only legalization puts repeaters and port buffers there.
foreach row [list $south $north] {
  foreach {left right} [list [lindex $columns 0] [lindex $columns 1] [lindex $columns 1] [lindex $columns 2]] {
    set x0 [expr {double($left + $slice_width) / $dbu}]
    set x1 [expr {double($right) / $dbu}]
    set y0 [expr {double($row) / $dbu}]
    set y1 [expr {double($row + $slice_height) / $dbu}]
    create_blockage -region [list $x0 $y0 $x1 $y1] -soft
  }
}

# Channel mouths
# The north row's channels bring the north edge's wires down into the spine. In
# r27 placement packed the spine right below their mouths (95.7% of a 10 um bin
# at the east one), and the router left most of its markers there. A soft
# blockage keeps global placement out of a band below each mouth, so only
# legalization and the repairs put cells there. A partial one is refused, since
# the band holds taps.
set mouth_margin 8.0
set mouth_depth 20.0
foreach {left right} [list [lindex $columns 0] [lindex $columns 1] [lindex $columns 1] [lindex $columns 2]] {
  set x0 [expr {double($left + $slice_width) / $dbu - $mouth_margin}]
  set x1 [expr {double($right) / $dbu + $mouth_margin}]
  set y1 [expr {double($north) / $dbu}]
  set y0 [expr {$y1 - $mouth_depth}]
  create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}
