# Slice macros: beam table up the west side, node buffer up the east side, and the
# stack as two back-to-back pairs on the back edge between them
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
set stack_width 16.72

# Beam table, pins facing east
set y $core_bottom
foreach name $table_names {
  place_macro -macro_name $name -location [list [snap $core_left 0.432] [snap $y 0.048]] -orientation MY -exact
  set y [expr {$y + $wide_height}]
}

# Node buffer, pins facing west
set y $core_bottom
set buffer_left [expr {$core_right - $wide_width}]
foreach name $buffer_names {
  place_macro -macro_name $name -location [list [snap $buffer_left 0.432 floor] [snap $y 0.048]] -orientation R0 -exact
  set y [expr {$y + $wide_height}]
}

# Stack pairs
# Each pair stands back to back with its pins on both outer sides. The free width
# is split 3:4:3, so the channel between the pairs, which the split-and-descend
# logic uses, is the widest.
set free [expr {$buffer_left - $core_left - $wide_width - 4 * $stack_width}]
set x [expr {$core_left + $wide_width + 0.3 * $free}]
foreach {first second} $stack_names {
  set x [snap $x 0.432]
  place_macro -macro_name $first -location [list $x [snap $core_bottom 0.048]] -orientation R0 -exact
  set x [snap [expr {$x + $stack_width}] 0.432]
  place_macro -macro_name $second -location [list $x [snap $core_bottom 0.048]] -orientation MY -exact
  set x [expr {$x + $stack_width + 0.4 * $free}]
}

# Halos
foreach name [concat $table_names $buffer_names $stack_names] {
  set_macro_halo -macro_name $name -halo {2 2}
}
