# Slice macros: beam table up the west side, node buffer up the east side, and the
# stack as two back-to-back pairs between them, halfway up the core
#
# The SRAMs block M1 to M4 and the slice routes no higher than M5, so nothing
# crosses them east to west. The four stack macros stacked two high would stand
# 168 um tall and leave only the top 50 um for every wire between the beam-table
# and node-buffer sides, so the pairs stand side by side, 84 um tall.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc srams {master pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# x goes onto the site and M5 grids, y onto the M4 pin tracks. Rounding is up or
# down so that neighbours never overlap and nothing leaves the core.
proc snap {value step {way ceil}} {
  set steps [expr {$value / $step}]
  set steps [expr {$way eq "ceil" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$steps * $step}]
}

set table_names [srams fakeram7_64x256 *beam_table*]
set buffer_names [srams fakeram7_64x256 *node_buf*]
set stack_names [srams fakeram_256x128 *]
if {[llength $table_names] != 3 || [llength $buffer_names] != 2 || [llength $stack_names] != 4} {
  error "macros.tcl: found [llength $table_names] beam-table, [llength $buffer_names] node-buffer and [llength $stack_names] stack macros"
}

set wide_width 33.25
set wide_height 46.8

# Stacked macros stand 1.008 um apart. Flush, the wire into the top pin of the
# lower macro broke M4 spacing to the macro above, which the router can't move.
set wide_gap 1.008
set stack_width 16.72
set stack_height 84.0

# Beam table, pins facing east
set y $core_bottom
foreach name $table_names {
  place_macro -macro_name $name -location [list [snap $core_left 0.432] [snap $y 0.048]] -orientation MY -exact
  set y [expr {$y + $wide_height + $wide_gap}]
}

# Node buffer, pins facing west
set y $core_bottom
set buffer_left [expr {$core_right - $wide_width}]
foreach name $buffer_names {
  place_macro -macro_name $name -location [list [snap $buffer_left 0.432 floor] [snap $y 0.048]] -orientation R0 -exact
  set y [expr {$y + $wide_height + $wide_gap}]
}

# Stack pairs
# Each pair stands back to back with its pins on both outer sides. The outer
# channels take the pins of a stack macro and of two beam-table or node-buffer
# macros each, the middle one those of two stack macros, so the free width is
# split 9:7:9.
# On the south edge the pairs closed the channels beside them at one end, and the
# 1,419 nets of the west channel (beam-table and stack pins) then had 1,325
# tracks out of it. Halfway up, every channel drains both ways and east-west
# wires pass below the stack as well as above it.
set free [expr {$buffer_left - $core_left - $wide_width - 4 * $stack_width}]
set x [expr {$core_left + $wide_width + 0.36 * $free}]
set stack_y [snap [expr {($core_bottom + $core_top - $stack_height) / 2}] 0.048]
foreach {first second} $stack_names {
  set x [snap $x 0.432]
  place_macro -macro_name $first -location [list $x $stack_y] -orientation R0 -exact
  set x [snap [expr {$x + $stack_width}] 0.432]
  place_macro -macro_name $second -location [list $x $stack_y] -orientation MY -exact
  set x [expr {$x + $stack_width + 0.28 * $free}]
}

# Halos
foreach name [concat $table_names $buffer_names $stack_names] {
  set_macro_halo -macro_name $name -halo {2 2}
}
