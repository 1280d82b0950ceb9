# Before the clock tree: trunk to the slices, copies of spread clock gates, gated trees
source [file join [file dirname [info script]] outline.tcl]

# Trunk wires
# Trunk nets route on M6 and M7, which are free over the slices, and the estimate prices
# them on those layers. Triple width brings the wire's resistance down to that of a
# buffer's own delay over 200 to 260 um, so each trunk stage can span a whole column.
set_routing_layers -clock M6-M7
create_ndr -name CLOCK_TRUNK -width *3 -spacing *2

set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set pin_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set spine_middle [expr {([lindex $spine 0] + [lindex $spine 1]) / 2}]
set spine_entry [expr {[lindex $spine 0] + round(3 * $dbu)}]
set strip_low [expr {$north + $slice_height}]
set west_split [expr {([lindex $columns 0] + $slice_width + [lindex $columns 1]) / 2}]
set east_split [expr {([lindex $columns 1] + $slice_width + [lindex $columns 2]) / 2}]

proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setDoNotTouch 1
  return $output
}

# Slice clock pins
# Slice s stands in column s % 3, and both slices of a column have their pins at the
# same x, on either side of the spine.
set slice_pins [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "btu_slice" && [regexp {(\d+)$} [$inst getName] -> index]} {
    dict lappend slice_pins [expr {$index % 3}] $iterm
    $iterm disconnect
  }
}
set column_x {}
foreach column {0 1 2} {
  lassign [[lindex [dict get $slice_pins $column] 0] getAvgXY] found x y
  lappend column_x $x
}
set centre_x [lindex $column_x 1]

# Trunk
# The pin lies under u_slice0, so the root stands at the spine's edge straight above
# it. One stage runs to the middle of column 0 and one on to the spine's centre.
set trunk_master BUFx24_ASAP7_75t_L
set root_net [trunk_buffer clk_trunk_root $trunk_master [expr {$pin_x - $dbu}] $spine_entry $clock_net]
set west_net [trunk_buffer clk_trunk_west $trunk_master [expr {($pin_x + $centre_x) / 2}] $spine_middle $root_net]
set trunk_nets [list $clock_net $root_net $west_net]

# Column branches
# Each column gets its own buffer at the centre, so that the two long branches are
# equal in length and load. Column 1 lies at the centre and takes one BUFx12 for the
# 260 um that the other two cover.
foreach column {0 1 2} {
  set x [lindex $column_x $column]
  set net [trunk_buffer clk_trunk_centre_$column $trunk_master \
    [expr {$centre_x + (2 * $column - 2) * $dbu}] [expr {$spine_middle - 4 * $dbu}] $west_net]
  lappend trunk_nets $net
  if {$column == 1} {
    set net [trunk_buffer clk_trunk_pad_1 BUFx12_ASAP7_75t_L [expr {$x + 4 * $dbu}] [expr {$spine_middle - 6 * $dbu}] $net]
  }
  set net [trunk_buffer clk_column_$column BUFx16f_ASAP7_75t_L $x $spine_middle $net]
  foreach iterm [dict get $slice_pins $column] {
    $iterm connect $net
  }
}
foreach net $trunk_nets {
  assign_ndr -ndr CLOCK_TRUNK -net [$net getName]
}

# Clock gate copies
# Synthesis gives one gate to each enable, and the response path's stage gates drive
# 512 registers from the port strip down to the spine. Behind one gate that took about
# 300 ps, and the whole tree was balanced to it. Every gate therefore gets one copy for
# each column and for the strip or spine part of its registers, next to them.
set copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set groups [dict create]
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set column [expr {$x < $west_split ? 0 : ($x < $east_split ? 1 : 2)}]
    set region [expr {$y >= $strip_low ? "strip" : "spine"}]
    dict lappend groups $region$column [list $iterm $x $y]
  }
  set largest ""
  dict for {key members} $groups {
    if {$largest eq "" || [llength $members] > [llength [dict get $groups $largest]]} {
      set largest $key
    }
  }
  dict for {key members} $groups {
    set x_sum 0
    set y_sum 0
    foreach member $members {
      set x_sum [expr {$x_sum + [lindex $member 1]}]
      set y_sum [expr {$y_sum + [lindex $member 2]}]
    }
    set x [expr {$x_sum / [llength $members]}]
    set y [expr {$y_sum / [llength $members]}]
    if {$key eq $largest} {
      $inst setLocation $x $y
      continue
    }
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$key"]
    set net [odb::dbNet_create $block "[$gated getName]_$key"]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr copies
  }
}
global_connect
utl::info FLW 951 "Clock trunk built, $copies clock gate copies added."

# Register tap
# All of the top's registers and gates hang on one tap at the centre, fed beside the
# column branches, so that the tree below it is balanced as one. It lands about 300 ps
# after the slice pins, at the slices' mean flop arrival.
set register_net [trunk_buffer clk_registers $trunk_master [expr {$centre_x + 6 * $dbu}] [expr {$spine_middle + 5 * $dbu}] $west_net]
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] getName] ne "clk_trunk_root"} {
    $iterm disconnect
    $iterm connect $register_net
  }
}

# Gated trees first
# With -clk_nets the builder balances a tree against the trees below its gates only if
# those exist already, so the gated nets and pclk are built in a pass of their own.
# The builder took SLVT cells for their leaves, so the other flavours are kept out
# until the tree stands (cts_post.tcl lets them in again).
set ::clock_flavours [get_lib_cells {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_SL INV*_ASAP7_75t_R INV*_ASAP7_75t_SL}]
set_dont_use $::clock_flavours
set gated_nets [list [[[$block findBTerm pclk] getNet] getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

repair_clock_inverters
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $gated_nets
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [list [$register_net getName]]]]
