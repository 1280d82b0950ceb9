# Fences for the top's units along the spine and in the port strip
source [file join [file dirname [info script]] outline.tcl]

set keepout [expr {round($::env(SLICE_KEEPOUT_UM) * $dbu)}]
set spine_low [expr {[lindex $spine 0] + $keepout}]
set spine_high [expr {[lindex $spine 1] - $keepout}]
set block_west [$core xMin]
set block_east [$core xMax]
set west_channel [expr {[lindex $columns 0] + $slice_width}]
set centre [expr {($block_west + $block_east) / 2}]
set strip_low [expr {$north + $slice_height + $keepout}]
set strip_high [$core yMax]
proc span {um} {
  return [expr {round($um * [[ord::get_db_block] getDefUnits])}]
}

# The placer keeps every other cell out of a fence, and a fence that cut a unit's logic off
# the registers it reads cost 100 to 300 ps in trials. So each fence holds only registers
# that must sit at one spot, and the logic follows its nets. The request queues, the tag
# FIFO's storage and stages 3 and 4 find the spine's centre and their columns by themselves.
# The end fences stand back 5 um from the pins, where the port buffers go.
#
# At the west end the beam input registers have a fence of their own, 12 to 24 um
# from the pins, and the rest of the end's registers stand east of it. Each beam
# input needs about 40 ps of delay at FF for hold (the 5% derates on both clock
# paths, with no common path credited against the reference pin), four to five
# buffers a bit. In r15 the placer pulled the input registers to the end fence's
# west side, and the hold buffers then filled x = 5 to 10 um beyond the rows'
# room (1,431 hold buffers and 424 registers in those 5 um, 34.8 pins per um2)
# while x = 15 to 30 um stayed nearly empty. The router's markers stood there.
# The 7 um between the port buffers and the input fence, and the fence's own
# spare room, now take the hold buffers. The arbiter
# fence holds the pick, its counters and the grant register at the centre, between the
# queues they read and the request port registers in the port strip. The ready fence keeps
# the tag FIFO's registered heads and the ready mux next to the response ports.
set fences [list \
  west_in [list [list [expr {$block_west + [span 12]}] $spine_low [expr {$block_west + [span 24]}] $spine_high]] {
    {^u_dispatch\.in_}
  } \
  west_end [list [list [expr {$block_west + [span 24]}] $spine_low [expr {$block_west + [span 42]}] $spine_high]] {
    {^u_dispatch\.(hold_|held_q|second_q|target_q|credit|total_q|ready_q|send_|u_pick)}
    {^u_collect\.u_handoff\.(out_|skid_|u_pick|sent)}
    {^u_collect\.u_handoff\.g_column\[0\]\.}
    {^u_reset\.handoff_rst_n\[0\]}
  } \
  east_end [list [list [expr {$block_east - [span 20]}] $spine_low [expr {$block_east - [span 5]}] $spine_high]] {
    {^u_collect\.u_leaf\.(out_|skid_|u_pick|sent)}
    {^u_collect\.u_leaf\.g_column\[2\]\.}
    {^u_reset\.leaf_rst_n\[2\]}
  } \
  apb [list [list [expr {$west_channel - [span 40]}] $spine_low $west_channel [expr {$spine_low + [span 12]}]]] {
    {^u_apb_regs\.(?!cfg_|increment_q|split_q|overflow_q)}
  } \
  arbiter [list [list [expr {$centre - [span 15]}] $spine_low [expr {$centre + [span 15]}] $spine_high]] {
    {^g_bank\[\d\]\.u_node_arb\.(u_pick|grant_|credit_q|credit_left_q|tag_used_q|tag_room_q)}
  } \
  ready [list [list [expr {$centre - [span 15]}] $strip_low [expr {$centre + [span 15]}] $strip_high]] {
    {^g_bank\[\d\]\.u_node_arb\.u_tags\.(head_|next_|third_)}
    {^g_bank\[\d\]\.u_node_arb\.(node_req_valid|tag_in_|credit_in_q)}
    {^u_node_ret\.(rsp_valid_q|ready_q|ready_ahead_q|backlog_q|turn_q|running_q)}
  }]

# Response stage 1 takes the node data straight from the ports, so each bank's data
# registers (bits 0 to 511 for bank 0, 512 to 1023 for bank 1) stand in the port
# strip along that bank's pins (see pins.tcl), beside the ready fence. Left free,
# the placer pulled them toward stage 2 in the spine, and the port path missed setup
# by 88 ps after placement. The fences take only the strip's northern 5 um, because
# the logic of the ready fence next to them has to find room in the strip too.
set bank_span [span 240]
set response_low [expr {$strip_high - [span 5]}]
lappend fences \
  response0 [list [list [expr {$centre - $bank_span}] $response_low [expr {$centre - [span 15]}] $strip_high]] {
    {^u_node_ret\.rsp_data_q\[([0-9]|[1-9][0-9]|[1-4][0-9][0-9]|50[0-9]|51[01])\]}
  } \
  response1 [list [list [expr {$centre + [span 15]}] $response_low [expr {$centre + $bank_span}] $strip_high]] {
    {^u_node_ret\.rsp_data_q\[(51[2-9]|5[2-9][0-9]|[6-9][0-9][0-9]|10[01][0-9]|102[0-3])\]}
  }

# Pin sections of the slice's edge, from its abstract. An R0 or MX slice keeps the
# abstract's x positions.
proc pin_span {master patterns} {
  set low ""
  set high ""
  foreach mterm [$master getMTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$mterm getName]]} {
        set box [$mterm getBBox]
        if {$low eq "" || [$box xMin] < $low} {
          set low [$box xMin]
        }
        if {$high eq "" || [$box xMax] > $high} {
          set high [$box xMax]
        }
        break
      }
    }
  }
  if {$low eq ""} {
    utl::error FLW 903 "No slice pin matches $patterns."
  }
  return [list $low $high]
}
set beat_pins [pin_span $slice_master {bm_*}]
set reset_pin [pin_span $slice_master rst_n]
set leaf_pins [pin_span $slice_master {lf_*}]
set handoff_pins [pin_span $slice_master {ho_*}]

# Each column's beat register stands across the spine at its two slices' beat pins
# (near the column's west corner), and each slice's reset register at its own pin.
# The long wires along the spine then run between registers.
set fence_depth [span 6]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "btu_slice" || ![regexp {(\d+)$} [$inst getName] -> index]} {
    continue
  }
  set x [[$inst getBBox] xMin]
  if {$index < 3} {
    set y0 $spine_low
    set y1 [expr {$spine_low + $fence_depth}]
  } else {
    set y0 [expr {$spine_high - $fence_depth}]
    set y1 $spine_high
  }
  set reset_x [expr {$x + ([lindex $reset_pin 0] + [lindex $reset_pin 1]) / 2}]
  set box [list [expr {$reset_x - [span 5]}] $y0 [expr {$reset_x + [span 5]}] $y1]
  lappend fences slice$index [list $box] [list "^u_reset\\.slice_rst_n\\\[$index\\\]"]

  if {$index < 3} {
    # Column 0's pins face the west end, whose logic needs the room beside its fence,
    # so that column's register stands a little further east.
    set x0 [expr {max($x + [lindex $beat_pins 0], $block_west + [span 60])}]
    set x1 [expr {max($x + [lindex $beat_pins 1] + [span 1], $x0 + [span 25])}]
    set box [list $x0 $spine_low $x1 $spine_high]
    lappend fences column$index [list $box] [list "^u_dispatch\\.g_column\\\[$index\\\]\\.(data_q|last_q|valid_q)"]

    # The collector's column registers stand between the record pins of the column's
    # two slices, with the pass register of the far column at the middle one. The
    # column next to a merge uses that merge's end fence. Column 0's leaf fence leaves
    # the spine's south 13 um to the APB registers.
    if {$index > 0} {
      set x0 [expr {max($x + [lindex $handoff_pins 0], $x1 + [span 0.5])}]
      set box [list $x0 $spine_low [expr {$x + [lindex $handoff_pins 1] + [span 1]}] $spine_high]
      lappend fences handoff$index [list $box] [list "^u_collect\\.u_handoff\\.g_column\\\[$index\\\]\\." \
        "^u_reset\\.handoff_rst_n\\\[$index\\\]"]
    }
    if {$index < 2} {
      set y0 [expr {$index == 0 ? $spine_low + [span 13] : $spine_low}]
      set box [list [expr {$x + [lindex $leaf_pins 0] - [span 1]}] $y0 [expr {$x + [lindex $leaf_pins 1] + [span 1]}] $spine_high]
      lappend fences leaf$index [list $box] [list "^u_collect\\.u_leaf\\.g_column\\\[$index\\\]\\." \
        "^u_reset\\.leaf_rst_n\\\[$index\\\]"]
    }
  }
}

set members [dict create]
foreach {name boxes patterns} $fences {
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  dict set members $name [odb::dbGroup_create $region $name]
}

foreach inst [$block getInsts] {
  set inst_name [string map {\\ {}} [$inst getName]]
  set group ""
  foreach {name boxes patterns} $fences {
    foreach pattern $patterns {
      if {$group eq "" && [regexp $pattern $inst_name]} {
        set group [dict get $members $name]
      }
    }
  }
  if {$group ne ""} {
    $group addInst $inst
  }
}

# A reset register's output is inverted on its way to its loads. Left free, the
# inverter of a slice's reset register was put over the slice by global placement and
# legalized into the port strip, 210 um from both its ends, so each fenced reset
# register's inverter joins its fence, and so does the cell that drives a slice's
# reset pin.
dict for {name group} $members {
  foreach inst [$group getInsts] {
    if {![string match *_rst_n* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm QN] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] == 1 && [string match INV* [[[lindex $loads 0] getMaster] getName]] \
      && [[lindex $loads 0] getGroup] eq "NULL"} {
      $group addInst [lindex $loads 0]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "btu_slice" || ![regexp {(\d+)$} [$inst getName] -> index]} {
    continue
  }
  set net [[$inst findITerm rst_n] getNet]
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [[$driver getMaster] getType] eq "CORE" && [$driver getGroup] eq "NULL"} {
      [dict get $members slice$index] addInst $driver
    }
  }
}

dict for {name group} $members {
  set count [llength [$group getInsts]]
  if {$count == 0} {
    utl::error FLW 932 "Fence $name holds no cell: its patterns match nothing in the netlist."
  }
  utl::info FLW 931 "Fence $name holds $count cells."
}
