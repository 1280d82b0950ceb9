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
# that must sit at one spot, and the logic follows its nets. The request queues and
# stages 3 and 4 find the spine's centre and their columns by themselves.
# The end fences stand back 5 um from the pins, where the port buffers go. The arbiter's
# pick and counters stay in the spine with the queues they read, where the placer would
# otherwise pull them up to their output registers in the port strip. The ready fence
# keeps the tag FIFO heads and the ready logic next to the response ports, so that
# nodeb_rsp_ready does not cross the north row twice.
set fences [list \
  west_end [list [expr {$block_west + [span 5]}] $spine_low [expr {$block_west + [span 30]}] $spine_high] {
    {^u_dispatch\.(in_|hold_|held_q|second_q|target_q|credit|total_q|ready_q|u_pick)}
    {^u_collect\.u_handoff\.(out_|skid_|u_pick)}
  } \
  east_end [list [expr {$block_east - [span 20]}] $spine_low [expr {$block_east - [span 5]}] $spine_high] {
    {^u_collect\.u_leaf\.(out_|skid_|u_pick)}
  } \
  apb [list [expr {$west_channel - [span 30]}] $spine_low $west_channel $spine_high] {
    {^u_apb_regs\.(?!cfg_|increment_q|split_q|overflow_q)}
  } \
  arbiter [list [expr {$centre - [span 15]}] $spine_low [expr {$centre + [span 15]}] $spine_high] {
    {^g_bank\[\d\]\.u_node_arb\.(u_pick|credit_q|tag_count_q)}
  } \
  ready [list [expr {$centre - [span 15]}] $strip_low [expr {$centre + [span 15]}] $strip_high] {
    {^g_bank\[\d\]\.u_node_arb\.(head_|next_)}
    {^u_node_ret\.(rsp_valid_q|ready_q|backlog_q|turn_q|running_q)}
  }]

set members [dict create]
foreach {name box patterns} $fences {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  dict set members $name [odb::dbGroup_create $region $name]
}

foreach inst [$block getInsts] {
  set inst_name [string map {\\ {}} [$inst getName]]
  set group ""
  foreach {name box patterns} $fences {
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

dict for {name group} $members {
  utl::info FLW 931 "Fence $name holds [llength [$group getInsts]] registers."
}
