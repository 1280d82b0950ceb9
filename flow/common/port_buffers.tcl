# Port buffers at their pins
#
# buffer_ports puts a buffer behind each input and ahead of each output before
# global placement, which then sets it anywhere along its nets, and the repairs
# after it may size it, replace it or take it out. On slice s8, 41 output ports
# were driven from more than 100 um away (ho_data[58] by a BUFx3 at 168 um): the
# port net was a long wire behind a small buffer, so the slice's timing view gave
# that output 33.8 fF of its own load and 332 ps of slew before any load of the
# top, and the top's sign-off counted 101 pins over the slew limit at SS on such
# outputs. At the top, a repair took out the buffer on presetn.
#
# For each port that PORT_BUFFERS names (glob patterns; PORT_BUFFERS_SKIP leaves
# some out), the buffer is set next to the pin, or one is inserted there where the
# port has none of its own. The port net is then held with dont_touch, so no
# repair buffers it again or removes the buffer, and the repairs that follow
# mend the long wire behind the buffer instead, where it is timed. Sourced after
# global placement; detailed placement legalizes the new places.

set block [ord::get_db_block]
set db [ord::get_db]
set insert_master [$db findMaster $::env(PORT_BUFFER_CELL)]
if {$insert_master eq "NULL"} {
  error "port_buffers.tcl: no cell $::env(PORT_BUFFER_CELL)"
}
set core [$block getCoreArea]
set skip_patterns [expr {[info exists ::env(PORT_BUFFERS_SKIP)] ? $::env(PORT_BUFFERS_SKIP) : {}}]

# The port's own buffer: a buffer whose input (for an input port) or output (for
# an output port) is the only instance pin on the port net
proc port_buffer_own {net io} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return ""
  }
  set iterm [lindex $iterms 0]
  set inst [$iterm getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return ""
  }
  if {($io eq "INPUT" && [$iterm isInputSignal]) || ($io eq "OUTPUT" && [$iterm isOutputSignal])} {
    return $inst
  }
  return ""
}

# A cell's place next to a pin: the pin's centre, pulled inside the core
proc port_buffer_place {inst bterm core} {
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $height / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set moved 0
set inserted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || ![name_matches $name $::env(PORT_BUFFERS)]
      || [name_matches $name $skip_patterns]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set io [$bterm getIoType]
  if {$io ni {INPUT OUTPUT}} {
    error "port_buffers.tcl: port $name is $io"
  }
  set buffer [port_buffer_own $net $io]
  if {$buffer eq ""} {
    # Everything on the port net moves behind (or ahead of) a new buffer
    set inner [odb::dbNet_create $block "port_buffer_net_$inserted"]
    set buffer [odb::dbInst_create $block $insert_master "port_buffer_$inserted"]
    if {$inner eq "NULL" || $buffer eq "NULL"} {
      error "port_buffers.tcl: port_buffer_$inserted exists already"
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    if {$io eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    incr inserted
  } else {
    incr moved
  }
  port_buffer_place $buffer $bterm $core
  $net setDoNotTouch 1
}
global_connect
puts "port_buffers: $moved buffers set at their pins, $inserted inserted ([$insert_master getName])"
