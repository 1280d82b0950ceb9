# Slice abstract for the top: the LEF, and the Liberty of one corner a session
#
# The views are timed without the ports' driving cell, which the timing model
# would otherwise count into every arc. With VIEW_SPEF (the routed slice) the
# clock is propagated through the built tree and the wires are extracted ones.

set corner $::env(VIEW_CORNER)
set dir $::env(VIEW_DIR)
source flow/common/views.tcl
read_cell_liberty $corner
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
read_db $::env(VIEW_DB)

set view_sdc $dir/btu_slice.view.sdc
write_view_sdc {constraints/btu_slice.func.sdc constraints/btu_slice.common.sdc} $view_sdc

set routed [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $view_sdc

if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

write_timing_model -library_name btu_slice_$corner -cell_name btu_slice $dir/btu_slice_$corner.lib
if {$corner eq "slow"} {
  # LEF
  # M1 to M5 are obstructed over the whole die, since the slice fills them up to
  # its edge: its router runs M2 and M4 jogs and drops V3 and V4 right under the
  # pins. Each signal pin keeps a notch on its own layer, one spacing wider than
  # the pin on either side and open to the die edge, so the top enters it in line
  # from outside and no other net fits in the notch. M6 and M7 stay open between
  # the supply pins for the top's wires across the slice.
  #
  # On a layer whose spacing grows with width (M4 to M7: 0.072 um next to metal
  # wider than 0.025 um), a wide obstruction beside the notch would ask 0.072 um
  # of a wire in it, so no wire could enter the pin in line: the top's router
  # then dropped a via into each M5 pin from M6 and M7, and those hops met the
  # wires crossing the slices there. The obstruction beside such a notch is
  # therefore drawn as a fence one minimum width wide, one spacing off the pin,
  # and the wide obstruction keeps the wide spacing from the pin. That is what
  # the slice holds: its own router kept any wider metal that runs beside a pin
  # that far from it, so within that distance lies only metal of minimum width on
  # the pin's neighbouring tracks, which the fences cover. The gap between fence
  # and wide obstruction is narrower than a wire with its spacings, and
  # make abstract-btu_slice finds any slice shape left in it.
  write_abstract_lef $dir/btu_slice.abstract.lef
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [$die xMax]
  set height [$die yMax]

  # Per pin box: x0 x1 bottom, and the half widths of its notch and of the
  # room kept from wide obstructions
  set notches [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set spacing [$layer getSpacing]
        set wide_spacing $spacing
        if {[$layer hasV55SpacingRules]} {
          set wide_spacing [expr {max($spacing, [$layer findV55Spacing $dbu [expr {$height - [$box yMin]}]])}]
        }
        if {[$box yMax] != $height} {
          error "views.tcl: pin [$bterm getName] is not on the north edge, which the notches assume"
        }
        dict lappend notches [$layer getName] \
          [list [$box xMin] [$box xMax] [$box yMin] $spacing $wide_spacing [$layer getWidth] [$bterm getName]]
      }
    }
  }

  set obstruction "  OBS\n"
  foreach layer {M1 M2 M3 M4 M5} {
    append obstruction "    LAYER $layer ;\n"
    set layer_notches [lsort -integer -index 0 [expr {[dict exists $notches $layer] ? [dict get $notches $layer] : {}}]]
    set bottoms [lsort -integer -unique [concat [lmap notch $layer_notches {lindex $notch 2}] $height]]
    set rects [list [list 0 0 $width [lindex $bottoms 0]]]

    # Between the notch bottoms, the rows of the die beside the notches that reach lower
    foreach y0 [lrange $bottoms 0 end-1] y1 [lrange $bottoms 1 end] {
      set x 0
      set free {}
      foreach notch $layer_notches {
        lassign $notch x0 x1 bottom spacing wide_spacing min_width name
        if {$bottom > $y0} {
          continue
        }
        lappend free [list [expr {$x0 - $spacing}] [expr {$x1 + $spacing}] $name]
        if {$x0 - $wide_spacing > $x} {
          lappend rects [list $x $y0 [expr {$x0 - $wide_spacing}] $y1]
        }
        set x [expr {max($x, $x1 + $wide_spacing)}]
        if {$wide_spacing > $spacing} {
          if {$wide_spacing - $spacing < $min_width} {
            error "views.tcl: layer $layer keeps less room from wide metal than a fence needs"
          }
          lappend rects [list [expr {$x0 - $spacing - $min_width}] $y0 [expr {$x0 - $spacing}] $y1 fence]
          lappend rects [list [expr {$x1 + $spacing}] $y0 [expr {$x1 + $spacing + $min_width}] $y1 fence]
        }
      }
      if {$x < $width} {
        lappend rects [list $x $y0 $width $y1]
      }
      # A fence must leave every notch of the row free
      foreach rect $rects {
        if {[lindex $rect 4] ne "fence" || [lindex $rect 1] != $y0} {
          continue
        }
        foreach span $free {
          lassign $span f0 f1 name
          if {[lindex $rect 0] < $f1 && [lindex $rect 2] > $f0} {
            error "views.tcl: a fence on $layer reaches into the notch of pin $name"
          }
        }
      }
    }

    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      set x0 [expr {max($x0, 0)}]
      set x1 [expr {min($x1, $width)}]
      if {$x1 > $x0 && $y1 > $y0} {
        append obstruction [format "      RECT %.3f %.3f %.3f %.3f ;\n" \
          [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
      }
    }
  }
  append obstruction "  END\n"

  set channel [open $dir/btu_slice.abstract.lef]
  set text [read $channel]
  close $channel
  regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstruction" text
  set channel [open $dir/btu_slice.lef w]
  puts -nonewline $channel $text
  close $channel
}
