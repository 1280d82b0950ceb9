# Scan chain ends on the ungated tree
#
# A chain that ends on a flop behind a clock gate launches scan_out about 60 ps
# after the mean clock arrival that the port budgets count from, and missed the
# functional-mode budget by up to 24 ps. Each such chain takes its ungated flop
# nearest the scan_out pin out of its place and ends on it.
# Sourced from cts_post.tcl, which defines ungated_leaf, once the tree is built.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The scan input that a net reaches through buffers and inverters, or the
# scan_out port. For the port comes the pin on this net that leads to it, a
# buffer's input or the port itself, since repair may have replaced the buffer
# that stitching put there.
proc next_link {start} {
  set frontier [list [list $start ""]]
  set seen {}
  while {[llength $frontier]} {
    set frontier [lassign $frontier entry]
    lassign $entry net first
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list end [expr {$first eq "" ? $bterm : $first}]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        return [list flop $iterm]
      }
      if {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master]} {
        lappend frontier [list [[$inst findITerm Y] getNet] [expr {$first eq "" ? $iterm : $first}]]
      }
    }
  }
  return {}
}

set moved 0
set index 0
while {[set bterm [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
  # Chain order, with the net that feeds each scan input
  set flops {}
  set feeds {}
  set net [$bterm getNet]
  while {1} {
    lassign [next_link $net] kind iterm
    if {$kind eq ""} {
      error "scan_ends: chain $index breaks after [llength $flops] flops"
    }
    lappend feeds [$iterm getNet]
    if {$kind eq "end"} break
    lappend flops [$iterm getInst]
    set net [[[$iterm getInst] findITerm QN] getNet]
  }
  set end_iterm $iterm
  set last [lindex $flops end]
  if {[ungated_leaf [[$last findITerm CLK] getNet] clk]} {
    incr index
    continue
  }

  # Nearest ungated flop to the pin
  lassign [[$block findBTerm "scan_out\[$index\]"] getFirstPinLocation] found pin_x pin_y
  set best ""
  set count [llength $flops]
  for {set place 0} {$place < $count - 1} {incr place} {
    set flop [lindex $flops $place]
    if {![ungated_leaf [[$flop findITerm CLK] getNet] clk]} continue
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $place
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts "scan_ends: chain $index has no ungated flop"
    incr index
    continue
  }

  # Take the flop out of its place and put it at the end
  set flop [lindex $flops $best]
  set next_si [[lindex $flops [expr {$best + 1}]] findITerm SI]
  $next_si disconnect
  $next_si connect [lindex $feeds $best]
  set flop_si [$flop findITerm SI]
  $flop_si disconnect
  $flop_si connect [lindex $feeds end]
  $end_iterm disconnect
  $end_iterm connect [[$flop findITerm QN] getNet]
  puts [format "scan_ends: chain %d ends on %s, %.1f um from scan_out" \
    $index [$flop getName] [expr {$best_distance / double($dbu)}]]
  incr moved
  incr index
}
puts "scan_ends: $moved of $index chains end on another flop"
detailed_placement
