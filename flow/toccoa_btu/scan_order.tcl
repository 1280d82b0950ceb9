# Scan chains in the order of the clock tree's leaves
#
# Placement stitches each chain by location alone, before the tree exists, and
# at the top a link then often joins flops behind different clock gates. Such
# a link shares its clock path only near the root, so the scan input's hold
# check pays the derates of both branches and their skew. In r15 the top's
# worst hold (-27.6 ps at FF, flat) was such a link, from column 2's stage 4
# into column 1's, whose gated branch ended 90 ps later. Each chain keeps its
# flops, and so its length and its stripe, but visits them leaf net by leaf
# net within each half of its stripe (the way down and the way back up). The
# groups follow one another in the mean of their flops' places in the stitched
# order, and the flops of a group keep that order among themselves. In the
# slice the same order took the links between leaves from 12,531 to 4,142.
# SCAN_CHAINS names the chains of this level, as in scan_stitch.tcl. The ends
# stay as stitched, so no flop that must not end a chain comes to end one. A
# link is followed through buffers, inverters and delay cells, the clock
# inverters among them: the repair also drives a flop's output through a
# CKINVDCx16, and in r19 three chains that passed one were left as stitched.

set block [ord::get_db_block]

# The next scan input, or the pin that leads to scan_out, behind a net through
# buffers and inverters, with the cells passed on the way
proc order_next_link {start} {
  set frontier [list [list $start "" {}]]
  set seen {}
  while {[llength $frontier]} {
    set frontier [lassign $frontier entry]
    lassign $entry net first passed
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list end [expr {$first eq "" ? $bterm : $first}] $passed]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        return [list flop $iterm $passed]
      }
      if {$pin eq "A" && [regexp {^(BUF|INV|CKINV|HB)} $master]} {
        lappend frontier [list [[$inst findITerm Y] getNet] [expr {$first eq "" ? $iterm : $first}] \
          [concat $passed [list $inst]]]
      }
    }
  }
  return {}
}

proc order_qn_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

set links_before 0
set links_after 0
set crossings_before 0
set crossings_after 0
set removed 0
set length_before 0
set length_after 0
set kept {}

proc order_length {flops} {
  set total 0
  set previous ""
  foreach flop $flops {
    lassign [$flop getLocation] x y
    if {$previous ne ""} {
      lassign $previous px py
      incr total [expr {abs($x - $px) + abs($y - $py)}]
    }
    set previous [list $x $y]
  }
  return $total
}
proc order_crossings {flops flop_leaf} {
  set total 0
  set previous ""
  foreach flop $flops {
    set leaf [dict get $flop_leaf $flop]
    if {$previous ne "" && $leaf ne $previous} {
      incr total
    }
    set previous $leaf
  }
  return $total
}
set chain_indices {}
foreach {clock first last} $::env(SCAN_CHAINS) {
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend chain_indices $chain
  }
}
foreach index $chain_indices {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  # The chain as stitched: its flops and the cells between the links
  set flops {}
  set passed_cells {}
  set net [$bterm getNet]
  while {1} {
    lassign [order_next_link $net] kind iterm passed
    if {$kind eq ""} {
      break
    }
    if {[llength $flops]} {
      set passed_cells [concat $passed_cells $passed]
    }
    if {$kind eq "end"} break
    lappend flops [$iterm getInst]
    set net [order_qn_net $block [$iterm getInst]]
  }
  if {$kind eq ""} {
    set names [lmap load [$net getITerms] {list [[$load getInst] getName] [[$load getMTerm] getName]}]
    utl::warn FLW 967 "scan_order: chain $index left as stitched, no scan input found after [llength $flops] flops behind net [$net getName] ($names)."
    lappend kept $index
    continue
  }

  # With both ends kept, a chain of one or two flops has no order to change, and
  # one flop would otherwise be linked to itself
  if {[llength $flops] < 3} {
    continue
  }

  # Leaves in the mean of their flops' places
  set leaf_flops [dict create]
  set flop_leaf [dict create]
  set leaf_sum [dict create]
  set place 0
  set half [expr {[llength $flops] / 2}]
  foreach flop $flops {
    set leaf [list [[[$flop findITerm CLK] getNet] getName] [expr {$place < $half}]]
    dict lappend leaf_flops $leaf $flop
    dict set flop_leaf $flop $leaf
    dict incr leaf_sum $leaf $place
    incr place
  }
  set ranked {}
  dict for {leaf members} $leaf_flops {
    lappend ranked [list [expr {double([dict get $leaf_sum $leaf]) / [llength $members]}] $leaf]
  }
  set order {}
  foreach entry [lsort -real -index 0 $ranked] {
    set order [concat $order [dict get $leaf_flops [lindex $entry 1]]]
  }

  # Chain ends kept
  # The first and last flops stay where the stitch put them, next to their scan
  # ports, and the links to the ports stay as they are. The path to scan_out can
  # pass a cell that also drives logic, and moving that cell's input to another
  # flop changed the function (r21, found by the equivalence check).
  set head [lindex $flops 0]
  set tail [lindex $flops end]
  set order [lsearch -all -inline -not -exact $order $head]
  set order [lsearch -all -inline -not -exact $order $tail]
  set order [concat [list $head] $order [list $tail]]
  incr length_before [order_length $flops]
  incr length_after [order_length $order]
  incr links_before [expr {[llength $flops] - 1}]
  incr links_after [expr {[llength $order] - 1}]
  incr crossings_before [order_crossings $flops $flop_leaf]
  incr crossings_after [order_crossings $order $flop_leaf]

  # Stitched again: each scan input but the first straight onto the QN net of the
  # flop before it
  foreach flop [lrange $order 1 end] {
    [$flop findITerm SI] disconnect
  }
  set net [order_qn_net $block $head]
  foreach flop [lrange $order 1 end] {
    [$flop findITerm SI] connect $net
    set net [order_qn_net $block $flop]
  }

  # Buffers and inverters that served only the old links
  foreach inst [lreverse $passed_cells] {
    set output [$inst findITerm Y]
    set output_net [$output getNet]
    if {$output_net ne "NULL" && ([llength [$output_net getITerms]] > 1 || [llength [$output_net getBTerms]])} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$output_net ne "NULL"} {
      odb::dbNet_destroy $output_net
    }
    incr removed
  }
}
set dbu [$block getDbUnitsPerMicron]
if {[llength $kept]} {
  utl::warn FLW 968 "scan_order: [llength $kept] chains left as stitched: $kept."
}
puts [format "scan_order: %d chains, %d links; %d between leaf nets before, %d after; flop to flop %.0f um before, %.0f um after; %d buffers and inverters of old links removed" \
  [llength $chain_indices] $links_after $crossings_before $crossings_after [expr {$length_before / double($dbu)}] [expr {$length_after / double($dbu)}] $removed]
