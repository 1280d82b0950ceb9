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

# SRAM clock buffers
# An SRAM clock pin loads 25 fF, as much as about 40 flops, and on a leaf net
# sized for its registers it took their clock pins to 78 ps of slew at TT. Each
# SRAM therefore gets a buffer of its own beside the leaf buffer of its nearest
# register, fed from the same net, so that it keeps the registers' depth in the
# tree and leaves their net as the tree builder sized it.
set sram_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set sram_index 0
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

  set leaf_buffer ""
  foreach leaf_iterm [$best getITerms] {
    if {[$leaf_iterm isOutputSignal]} {
      set leaf_buffer [$leaf_iterm getInst]
    }
  }
  if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    error "cts_post: [$best getName] is not driven by a buffer, so $inst_name can't share its feed"
  }
  set feed [[$leaf_buffer findITerm A] getNet]

  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$sram_index]
  set net [odb::dbNet_create $block sram_clock_$sram_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}[$leaf_buffer getLocation]
  $buffer setPlacementStatus PLACED
  incr sram_index

  puts [format "cts_post: %s clock from %s beside %s, %.1f um from its nearest register" \
    $inst_name [$buffer getName] [$leaf_buffer getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
global_connect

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
# their slew. Here the hold is lifted for one repair_design with a 35% margin,
# because the routed tree came out up to 31% slower than its estimate (s3: 334.9
# ps routed at clock gates' SE pins that this repair had held under 256 ps).
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 35 -cap_margin 35
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

# Every later repair sees scan_en held again and may shrink its drivers for
# area. One INVx11 of the tree came back from global routing as an INVx4, with
# 84 pins over the limit, so the buffers and inverters of the tree are
# dont_touch from here on.
set frontier [list [[$block findBTerm scan_en] getNet]]
set scan_en_cells 0
while {[llength $frontier]} {
  set frontier [lassign $frontier net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match {[BI][UN][FV]*} [[$inst getMaster] getName]]} continue
    if {[$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    incr scan_en_cells
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend frontier [$output getNet]
      }
    }
  }
}
puts "cts_post: $scan_en_cells buffers and inverters of the scan_en tree kept as sized"

# Repair
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
