# Floorplan and scan targets of one level: openroad -exit scripts/check_floorplan.tcl
# with FLOORPLAN_LEVEL set to btu_slice or toccoa_btu, and FLOORPLAN_DEF to override the placed DEF.

set level $::env(FLOORPLAN_LEVEL)
set config [file normalize flow/$level/config.mk]
if {[info exists ::env(FLOORPLAN_DEF)]} {
  set def_file $::env(FLOORPLAN_DEF)
} else {
  set def_file build/flow/$level/results/asap7/$level/base/3_place.def
}

set failures 0
proc result {name passed figure} {
  puts [format "%-5s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
  if {!$passed} {
    incr ::failures
  }
}

# Targets
# Utilization is judged on the routed slice, whose clock tree and hold buffers are in,
# and must round to the target. The block's outline ratio may stand 0.03 off.
set utilization_target 62.0
set utilization_tolerance 0.5
set ratio_target 1.6
set ratio_tolerance 0.03
set max_channel_um 12.0
# The chains of a clock may stand at most 5% over their mean length
set chain_balance 1.05
set legal_orients {R0 MX MY R180}
set keepout_um 1.0
set top_layer [dict create btu_slice M5 toccoa_btu M7]
set scan_chains [dict create btu_slice 20 toccoa_btu 24]
set sync_first_stage {_sync\.stage_q\[0\]}

# Flow settings
proc flow_setting {config name} {
  set output [exec make -s -f $::env(FLOW_HOME)/Makefile DESIGN_CONFIG=$config print-$name 2>/dev/null]
  return [string trim [lindex [split $output :] 1]]
}

if {[catch {
  set lefs [concat [flow_setting $config TECH_LEF] [flow_setting $config SC_LEF] [flow_setting $config ADDITIONAL_LEFS]]
  set min_layer [flow_setting $config MIN_ROUTING_LAYER]
  set max_layer [flow_setting $config MAX_ROUTING_LAYER]
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $def_file
} message]} {
  result read 0 $message
  exit 1
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set keepout [expr {round($keepout_um * $dbu)}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Utilization, cells and macros over the core, fill and decap excluded
proc area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}
set used 0.0
foreach inst [concat $cells $macros] {
  if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    set used [expr {$used + [area $inst]}]
  }
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
if {$level eq "btu_slice"} {
  puts [format "INFO  %-22s %.1f %% of the core as placed" utilization $utilization]
} else {
  puts [format "INFO  %-22s %.1f %% of the core, slices included" utilization $utilization]
  set ratio [expr {double([$die dx]) / [$die dy]}]
  result outline_ratio [expr {abs($ratio - $ratio_target) <= $ratio_tolerance}] \
    [format "%.2f x %.2f um, %.3f:1 (target %.1f:1 within %.2f)" [expr {[$die dx] / double($dbu)}] \
      [expr {[$die dy] / double($dbu)}] $ratio $ratio_target $ratio_tolerance]
}

# Macro orientation and keep-outs
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  set expected $legal_orients
  if {$level eq "toccoa_btu"} {
    if {([$box yMin] + [$box yMax]) / 2 < ([$die yMin] + [$die yMax]) / 2} {
      set expected R0
    } else {
      set expected MX
    }
  }
  result orientation/$name [expr {$orient in $expected}] "$orient (allowed [join $expected {, }])"

  # Keep-out: the halo where there is one, else the gap that the cut rows leave
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    set sides {0 0 0 0}
  } else {
    set sides [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  set x0 [expr {[$box xMin] - [tcl::mathfunc::max [lindex $sides 0] $keepout]}]
  set y0 [expr {[$box yMin] - [tcl::mathfunc::max [lindex $sides 1] $keepout]}]
  set x1 [expr {[$box xMax] + [tcl::mathfunc::max [lindex $sides 2] $keepout]}]
  set y1 [expr {[$box yMax] + [tcl::mathfunc::max [lindex $sides 3] $keepout]}]
  set intruders 0
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      incr intruders
    }
  }
  if {$halo eq "NULL"} {
    set figure "no halo"
  } else {
    set figure "halo [join [lmap side $sides {um $side}] { }] um"
  }
  result keepout/$name [expr {$intruders == 0}] \
    "$figure, $intruders cells within [um $keepout] um or the halo"
}

# Channels between slices within a row
if {$level eq "toccoa_btu"} {
  set rows [dict create]
  foreach inst $macros {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  dict for {y members} $rows {
    set members [lsort -integer -index 0 $members]
    for {set i 1} {$i < [llength $members]} {incr i} {
      lassign [lindex $members [expr {$i - 1}]] - left_edge left_name
      lassign [lindex $members $i] right_edge - right_name
      set gap [expr {double($right_edge - $left_edge) / $dbu}]
      result channel/$left_name-$right_name [expr {$gap > 0 && $gap <= $max_channel_um}] \
        [format "%.2f um (at most %.0f)" $gap $max_channel_um]
    }
  }
}

# Pin sides
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
      set side ""
      set nearest ""
      foreach {name distance} $distances {
        if {$nearest eq "" || $distance < $nearest} {
          set side $name
          set nearest $distance
        }
      }
      return [list $side $x $y]
    }
  }
  return {unplaced 0 0}
}

if {$level eq "toccoa_btu"} {
  set edges {
    west  {beam_* handoff_*}
    north {node0_* node1_*}
    east  {leaf_*}
    south {apb_* pclk presetn rst_n scan_*}
  }
} else {
  set edges {north *}
}
set misplaced [dict create]
set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  lassign [pin_side $bterm] side x y
  if {$name eq "clk" && $level eq "toccoa_btu"} {
    set corner_um [expr {hypot($x - [$die xMin], $y - [$die yMin]) / $dbu}]
    result pins/clk [expr {$corner_um <= 20}] [format "%.1f um from the south-west corner" $corner_um]
    continue
  }
  set expected ""
  foreach {edge patterns} $edges {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  if {$expected eq ""} {
    dict lappend misplaced "no edge given" $name
  } elseif {$side ne $expected} {
    dict lappend misplaced "$expected, found $side" $name
  } else {
    incr placed
  }
}
set wrong 0
dict for {reason names} $misplaced {
  incr wrong [llength $names]
  puts "      [llength $names] pins ($reason): [lrange $names 0 5]"
}
result pins/sides [expr {$wrong == 0}] "$placed on their specified edge, $wrong elsewhere"

# Routing layers
result layers/config [expr {$max_layer eq [dict get $top_layer $level]}] \
  "$min_layer to $max_layer (specified M1 to [dict get $top_layer $level])"
set top_level [[$tech findLayer [dict get $top_layer $level]] getRoutingLevel]
set high 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} {
      continue
    }
    if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr high
      break
    }
  }
}
result layers/signals [expr {$high == 0}] "$high pins or nets above [dict get $top_layer $level]"

# Scan chains
proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

# Next scan stops after a net, through buffers and inverters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[is_flop $inst] && $pin eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
          lappend found [list macro "[$inst getName]/$pin"]
        } elseif {[is_buffer $inst]} {
          set output [$inst findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next_nets [$output getNet]
          }
        }
      }
    }
    set nets $next_nets
  }
  return $found
}

proc clock_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        foreach pin {CLK A} {
          set input [$inst findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return unknown
}

set flops {}
foreach inst $cells {
  if {[is_flop $inst]} {
    lappend flops $inst
  }
}
set on_chain [dict create]
set chains 0
set chain_results {}
set domain_chains [dict create]
set domain_flops [dict create]
set slice_links 0
set slice_faults {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set name [$bterm getName]
  set loads [scan_loads [$bterm getNet]]
  if {[llength $loads] == 0} {
    continue
  }

  # The top passes bits 20s to 20s+19 to slice s
  if {[lindex $loads 0 0] eq "macro"} {
    regexp {\[(\d+)\]} $name -> bit
    set expected "u_slice[expr {$bit / 20}]/scan_in\[[expr {$bit % 20}]\]"
    if {[llength $loads] == 1 && [lindex $loads 0 1] eq $expected} {
      incr slice_links
    } else {
      lappend slice_faults $name
    }
    continue
  }
  set length 0
  set domains {}
  set last ""
  set end ""
  while {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop"} {
    set inst [lindex $loads 0 1]
    if {[dict exists $on_chain [$inst getName]]} {
      set end "a loop at [$inst getName]"
      break
    }
    dict set on_chain [$inst getName] $name
    incr length
    set last $inst
    set domain [clock_source [[$inst findITerm CLK] getNet]]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    set output [$inst findITerm QN]
    if {$output eq "NULL"} {
      set output [$inst findITerm Q]
    }
    set loads [scan_loads [$output getNet]]
  }
  if {$end eq ""} {
    if {[llength $loads] == 1 && [lindex $loads 0 0] eq "port"} {
      set end [lindex $loads 0 1]
    } else {
      set end "[llength $loads] scan loads"
    }
  }
  incr chains
  set good [expr {[string match scan_out* $end] && [llength $domains] == 1}]
  if {$last ne "" && [regexp $sync_first_stage [string map {\\ {}} [$last getName]]]} {
    set good 0
    append end ", last flop is a synchronizer's first stage"
  }
  lappend chain_results [list $name $good $length $domains $end]
  dict incr domain_chains $domains
  dict incr domain_flops $domains $length
}

# Chains of one clock within 5% of their mean length
foreach entry $chain_results {
  lassign $entry name good length domains end
  set bound [expr {int($chain_balance * [dict get $domain_flops $domains] / [dict get $domain_chains $domains])}]
  set good [expr {$good && $length <= $bound}]
  result chain/$name $good "$length flops on [join $domains {, }] (at most $bound), ends at $end"
}
if {$level eq "toccoa_btu"} {
  foreach inst $macros {
    regexp {(\d+)$} [$inst getName] -> index
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![regexp {^scan_out\[(\d+)\]$} $pin -> bit]} {
        continue
      }
      set expected "scan_out\[[expr {20 * $index + $bit}]\]"
      set net [$iterm getNet]
      set loads {}
      if {$net ne "NULL"} {
        set loads [scan_loads $net]
      }
      if {[llength $loads] == 1 && [lindex $loads 0 1] eq $expected} {
        incr slice_links
      } else {
        lappend slice_faults "[$inst getName]/$pin"
      }
    }
  }
  set slice_pins [expr {40 * [llength $macros]}]
  set figure "$slice_links of $slice_pins slice scan pins on their block ports"
  if {[llength $slice_faults]} {
    append figure ", wrong: [lrange $slice_faults 0 3]"
  }
  result scan/slices [expr {[llength $slice_faults] == 0 && $slice_links == $slice_pins}] $figure
}

set loose [expr {[llength $flops] - [dict size $on_chain]}]
set expected_chains [dict get $scan_chains $level]
result scan/chains [expr {$chains == $expected_chains}] "$chains chains of the level's own flops (expected $expected_chains)"
result scan/coverage [expr {$loose == 0 && [llength $flops] > 0}] \
  "[dict size $on_chain] of [llength $flops] flops on a chain"

if {$failures} {
  puts "Floorplan check of $level: $failures failures"
  exit 1
}
puts "Floorplan check of $level: all passed"
exit 0
