# Slice pins, all on the north edge that faces the spine
#
# West to east: beams and hand-offs (toward the block's west edge), bank 0 requests
# and responses, clock, reset, configuration and scan, bank 1, and leaf records
# (toward the east edge). The clock pin sits at the middle of the edge, where the
# top's tree branches to the slice.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

set groups {
  {bm_valid bm_last bm_data* bm_credit}
  {ho_valid ho_data* ho_credit}
  {rq0_* nrsp0_*}
  {rst_n cfg_* scan_en scan_in* scan_out* ev_*}
  {nrsp1_* rq1_*}
  {lf_valid lf_data* lf_credit}
}

set ordered {}
set count 0
foreach patterns $groups {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  lappend ordered [lsort -dictionary $names]
  incr count [llength $names]
}
if {$count + 1 != [llength [$block getBTerms]]} {
  error "pins.tcl: the groups hold $count pins besides clk, the slice has [llength [$block getBTerms]]"
}

# Pins alternate between M5 and M3 at an even pitch, with a gap of 1 um between groups.
# Each reaches five M6 pitches (0.32 um) into the die. The top enters the M5 pins
# from its M6 as well as from the spine, and a pin of the least area (0.084 um
# deep) lies under a single M6 track, where the top's vias onto neighbouring pins
# collide. The M3 pins, entered only from the spine, get the same depth.
set tech [ord::get_db_tech]
set depth [expr {5 * [[$tech findLayer M6] getPitch] / double($dbu)}]
set pin_width [dict create]
foreach layer {M3 M5} {
  dict set pin_width $layer [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
}

set margin 2.0
set gap 1.0
set pitch [expr {($die_width - 2 * $margin - ([llength $groups] - 1) * $gap) / ($count + 1)}]
set layers {M5 M3}
set track_offset {M5 0.012 M3 0.009}
set track_pitch {M5 0.048 M3 0.036}

set x $margin
set index 0
set clock_x ""
foreach names $ordered {
  foreach name $names {
    if {$clock_x eq "" && $x >= $die_width / 2} {
      set clock_x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
      place_pin -pin_name clk -layer M5 -location [list $clock_x $die_top] \
        -pin_size [list [dict get $pin_width M5] $depth] -force_to_die_boundary
      set x [expr {$x + $pitch}]
      set index 1
    }
    set layer [lindex $layers [expr {$index % 2}]]
    set offset [dict get $track_offset $layer]
    set step [dict get $track_pitch $layer]
    set on_track [expr {$offset + round(($x - $offset) / $step) * $step}]
    place_pin -pin_name $name -layer $layer -location [list $on_track $die_top] \
      -pin_size [list [dict get $pin_width $layer] $depth] -force_to_die_boundary
    set x [expr {$x + $pitch}]
    incr index
  }
  set x [expr {$x + $gap}]
}
