# After the clock tree: SRAM clock pins onto the register tree, then timing repair

set block [ord::get_db_block]

# A leaf net is one that the tree drives straight from the clock port, through
# buffers and an even count of inverters, never through a clock gate.
proc ungated_leaf {net port} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [expr {$inverted % 2 == 0}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match INV* $master]} {
      incr inverted
    } elseif {![string match BUF* $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Register clock pins on leaf nets, with their places
set leaves {}
set leaf_ok {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  set name [$net getName]
  if {![dict exists $leaf_ok $name]} {
    dict set leaf_ok $name [ungated_leaf $net clk]
  }
  if {[dict get $leaf_ok $name]} {
    lassign [$iterm getAvgXY] found x y
    lappend leaves [list $x $y $net]
  }
}
if {![llength $leaves]} {
  error "cts_post: no register sits on an ungated leaf of the clock tree"
}

# Each SRAM joins the leaf net of the register nearest its clock pin.
foreach inst_name $::sram_clock_pins {
  set iterm [[$block findInst $inst_name] findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance ""
  foreach leaf $leaves {
    lassign $leaf x y net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "cts_post: %s clock on %s, %.1f um from its nearest register" \
    $inst_name [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Chain ends
source $::env(BTU_FLOW)/btu_slice/scan_ends.tcl

# Port budgets
# The constraints place the port delays at the mean clock arrival of the
# registers, which exists only now that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# scan_en tree
# scan_en is held by case analysis in both modes, so its nets get neither wires
# in the estimate nor slew, and no repair ever sees them. Sign-off still checks
# their slew. Here the hold is lifted for one repair_design with a 20% margin,
# because the routed tree came out 20% slower than its estimate.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

# Repair
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
