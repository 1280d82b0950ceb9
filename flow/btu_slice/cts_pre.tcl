# Before the clock tree: clock wire values, SRAM clock pins off the tree

# The platform prices clock wires at 51 ohm/um, where the M4 and M5 that clock
# nets use have about 20.
set_wire_rc -clock -layer M5

# The tree builder would give the SRAMs a macro tree of their own, clocked well
# before the registers. Their clock pins leave the net here and join the
# register tree after it is built (cts_post.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend ::sram_clock_pins [$inst getName]
  $iterm disconnect
}
puts "cts_pre: [llength $::sram_clock_pins] SRAM clock pins taken off the clock net"
