# Block pins by edge
source [file join [file dirname [info script]] outline.tcl]

proc microns {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDefUnits]}]]
}

proc port_names {pattern {indices {}}} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} {
      continue
    }
    if {$indices eq {} || ([regexp {\[(\d+)\]$} $name -> bit] && $bit in $indices)} {
      lappend names $name
    }
  }
  return $names
}

lassign $spine spine_low spine_high
set spine_range "[microns $spine_low]-[microns $spine_high]"

# West: beams in and hand-offs out, facing the dispatcher at the spine's west end
set_io_pin_constraint -region left:$spine_range -pin_names [concat [port_names beam_*] [port_names handoff_*]]

# East: leaf records toward the triangle units
set_io_pin_constraint -region right:$spine_range -pin_names [port_names leaf_*]

# North: node traffic, bank 0 west of the middle and bank 1 east of it
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set span [expr {round(240 * $dbu)}]
set_io_pin_constraint -region top:[microns [expr {$centre - $span}]]-[microns $centre] \
  -pin_names [port_names node0_*]
set_io_pin_constraint -region top:[microns $centre]-[microns [expr {$centre + $span}]] \
  -pin_names [port_names node1_*]

# South: APB, resets and scan in the channels between the slices, where M3 and M5 are free
set margin [expr {round(1.0 * $dbu)}]
lassign $columns west_column middle_column east_column
set west_channel "[microns [expr {$west_column + $slice_width + $margin}]]-[microns [expr {$middle_column - $margin}]]"
set east_channel "[microns [expr {$middle_column + $slice_width + $margin}]]-[microns [expr {$east_column - $margin}]]"

# Slice s has scan bits 20s to 20s+19. The top's own chains are bits 120 to 143, numbered
# from west to east along the spine, so the western half comes up the west channel.
proc bit_range {first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits $bit
  }
  return $bits
}
set west_scan [concat [bit_range 0 19] [bit_range 60 79] [bit_range 120 131] 143]
set east_scan [concat [bit_range 20 59] [bit_range 80 119] [bit_range 132 142]]

set_io_pin_constraint -region bottom:$west_channel -pin_names [concat \
  [port_names apb_*] [port_names pclk] [port_names presetn] [port_names rst_n] [port_names scan_en] \
  [port_names scan_in* $west_scan] [port_names scan_out* $west_scan]]
set_io_pin_constraint -region bottom:$east_channel -pin_names [concat \
  [port_names scan_in* $east_scan] [port_names scan_out* $east_scan]]

# Clock at the south-west corner on M7, which may cross the slices
set track [expr {round(0.064 * $dbu)}]
set clock_x [expr {$west_column + round(0.016 * $dbu) + 62 * $track}]
place_pin -pin_name clk -layer M7 -location [list [microns $clock_x] 0] -pin_size {0.032 0.4}
