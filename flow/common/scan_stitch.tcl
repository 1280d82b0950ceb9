# Scan chains stitched by location, and the scan_en buffer tree
#
# SCAN_CHAINS lists, for each clock, the first and last chain it owns, as in
# "clk 0 19". The flops of a clock are cut into that many stripes of equal count
# from west to east, and each chain runs down the west half of its stripe and back
# up the east half, so it starts and ends near the pins on the north edge. Where
# the flops stand in separate bands north-south, each band is cut on its own.
# SCAN_PORT_EDGE south turns each chain over, for a level whose scan pins are on
# the south edge.
# SCAN_NOT_LAST holds name patterns of flops that must not end a chain, such as
# the first stage of a synchronizer.

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set tree_master [$db findMaster BUFx4_ASAP7_75t_L]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The port that clocks a pin, through clock gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc drives_anything {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set port [clock_port [[$inst findITerm CLK] getNet]]
    dict lappend flops $port $inst
  }
}

set from_south [expr {[info exists ::env(SCAN_PORT_EDGE)] && $::env(SCAN_PORT_EDGE) eq "south"}]
set not_last {}
if {[info exists ::env(SCAN_NOT_LAST)]} {
  set not_last $::env(SCAN_NOT_LAST)
}

foreach {clock first last} $::env(SCAN_CHAINS) {
  if {![dict exists $flops $clock]} {
    error "scan_stitch: no scan flop is clocked by $clock"
  }
  set members [dict get $flops $clock]
  dict unset flops $clock
  set chains [expr {$last - $first + 1}]

  # Bands: a stretch of more than 50 um north-south without a flop of this clock,
  # such as a row of slices between the top's spine and its port strip, splits the
  # flops into bands, and each band gets chains of its own in proportion to its
  # flops. A chain then never crosses the stretch, and no functional net of a flop
  # reaches across it to the next flop's scan input.
  set by_y {}
  foreach inst $members {
    lassign [centre $inst] x y
    lappend by_y [list $x $y $inst]
  }
  set by_y [lsort -integer -index 1 $by_y]
  set gap [expr {50 * [$block getDefUnits]}]
  set bands {}
  set band {}
  set previous ""
  foreach entry $by_y {
    if {$previous ne "" && [lindex $entry 1] - $previous > $gap} {
      lappend bands $band
      set band {}
    }
    lappend band $entry
    set previous [lindex $entry 1]
  }
  lappend bands $band
  if {[llength $bands] > $chains} {
    set bands [list $by_y]
  }

  # Each chain in turn goes to the band whose chains are longest, which keeps the
  # longest chain as short as the bands allow. Shares rounded in proportion to
  # the flops gave the port strip 4 chains of 1,107 flops against 1,037 in the
  # spine (r11), over the 5% that the floorplan check allows.
  set shares [lrepeat [llength $bands] 1]
  for {set given [llength $bands]} {$given < $chains} {incr given} {
    set longest 0
    for {set index 1} {$index < [llength $bands]} {incr index} {
      if {double([llength [lindex $bands $index]]) / [lindex $shares $index]
          > double([llength [lindex $bands $longest]]) / [lindex $shares $longest]} {
        set longest $index
      }
    }
    lset shares $longest [expr {[lindex $shares $longest] + 1}]
  }

  # Stripes of each band, numbered from west to east over all bands
  set stripes {}
  foreach band $bands share $shares {
    set band [lsort -integer -index 0 $band]
    set count [llength $band]
    for {set part 0} {$part < $share} {incr part} {
      set stripe [lrange $band [expr {$part * $count / $share}] [expr {($part + 1) * $count / $share - 1}]]
      set sum 0
      foreach entry $stripe {
        incr sum [lindex $entry 0]
      }
      lappend stripes [list [expr {$sum / max(1, [llength $stripe])}] $stripe]
    }
  }
  set stripes [lsort -integer -index 0 $stripes]
  if {[llength $bands] > 1} {
    puts "scan_stitch: $clock flops in [llength $bands] bands of [join [lmap band $bands {llength $band}] {, }], with [join $shares {, }] chains"
  }

  for {set chain 0} {$chain < $chains} {incr chain} {
    set stripe [lindex $stripes $chain 1]
    set half [expr {[llength $stripe] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 1 [lrange $stripe $half end]]
    if {$from_south} {
      set down [lreverse $down]
      set up [lreverse $up]
    }
    set order [lmap entry [concat $down $up] {lindex $entry 2}]

    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [name_matches [[lindex $order $end] getName] $not_last]} {
      set order [lreplace $order $end-1 $end [lindex $order $end] [lindex $order $end-1]]
      incr end -1
    }

    set index [expr {$first + $chain}]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $net
    }
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [output_net $block $inst]
    }

    # scan_out was tied low in the RTL; its driver gives way to a buffer from the last flop.
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        if {![drives_anything $driver]} {
          odb::dbInst_destroy $driver
        }
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    lassign [centre [lindex $order end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan_stitch: chain $index on $clock, [llength $order] flops"
  }
}
if {[dict size $flops]} {
  error "scan_stitch: flops on [dict keys $flops] belong to no chain"
}

# scan_en tree
# Repair leaves a net under case analysis alone, and scan_en is held in both modes.
# Timing-driven placement usually buffers it all the same; where the port still
# drives many loads, they are split by location into groups of at most 24, each
# behind a BUFx4 at its centre, and the buffers are grouped the same way until the
# port drives few.
proc split_by_place {members limit} {
  if {[llength $members] <= $limit} {
    return [list $members]
  }
  set xs [lmap member $members {lindex $member 0}]
  set ys [lmap member $members {lindex $member 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 $half-1] $limit] [split_by_place [lrange $sorted $half end] $limit]]
}

set root [[$block findBTerm scan_en] getNet]
while {[llength [$root getITerms]] == 1} {
  set only [lindex [$root getITerms] 0]
  set inst [$only getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    break
  }
  set root [[$inst findITerm Y] getNet]
}
set level 0
while {1} {
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre [$iterm getInst]] x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= 24} {
    break
  }
  set group_index 0
  foreach group [split_by_place $loads 24] {
    set name "scan_en_tree_${level}_$group_index"
    set leaf_net [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block $tree_master "${name}_buffer"]
    set sum_x 0
    set sum_y 0
    foreach member $group {
      lassign $member x y iterm
      $iterm disconnect
      $iterm connect $leaf_net
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $leaf_net
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr group_index
  }
  puts "scan_stitch: scan_en tree level $level, $group_index buffers"
  incr level
}
