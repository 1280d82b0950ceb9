Slice routing, run 6
====================

The clock tree of run 5 (the placement of the previous record) came out as
planned, but its global route failed with congestion, so run 6 placed the
stack SRAMs anew and went through to the final stage.

Cause
-----

The four stack macros stood on the south edge of the core. SRAMs block M1 to M4
and the slice routes no higher than M5, so the channel between the beam table
and the first stack pair was closed on three sides. The pins of two beam-table
macros and of one stack macro face into it, and the router found 1,419 nets that
had to leave its north end through 1,325 usable tracks. The rest of the
overflow lay in the 2 um strip between the stacks and the die edge::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2             1014880        321294           31.66%             2 /  0 / 87
    M4             1101580        539467           48.97%             2 /  0 / 218

That table is from run 6. Run 5 ended with 3,280 tracks of overflow on 2,889
gcell edges, most of them in the west channel (x 35 to 70 um, y 60 to 100 um).
The router's own lines are kept in ``tools/logs/btu_slice_route.txt``.

Fix
---

``flow/btu_slice/macros.tcl`` now places the stack pairs halfway up the core
(y = 68.98 um), so each channel drains both ways and east-west wires pass below
the stacks as well as above them. The outer channels carry the pins of three
macros and the middle one of two, so the free width is split 9:7:9 in place of
3:4:3 (channels of 40.6, 31.6 and 40.6 um).

Run 6 then routed globally with no gcell edge short of real tracks. 428 edges
still exceed the capacity that the router keeps back for detailed routing (the
platform lowers every layer by 25%), most of them on M4 above the east stack
pair. Detailed routing left 3 violations, all M4 spacing at the pin edge of two
macros that stood flush on top of one another::

    violation type: Metal Spacing
        srcs: net:_019429_ inst:u_beam_table.g_macro\[0\].u_sram.u_macro
        bbox = (35.3740, 48.9600) - (35.4100, 49.0080) on Layer M4

The wire into the top pin of the lower macro runs within the spacing rule of
the macro above, and neither can move. Run 7 mends that.

Timing at the final stage missed at one port. The last flop of scan chain 0 is
behind a clock gate (``u_slot_ctrl.g_slot[19].u_entry_gate``), so its clock comes
about 60 ps after the mean arrival that the port budgets count from, and the
chain ends about 110 um from the ``scan_out`` pins::

    u_slot_ctrl.g_slot[19].node_q[7]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)  646.09
    u_slot_ctrl.g_slot[19].node_q[7]$_DFF_P_/QN                          723.99
    scan_out[0] (out)                                                    796.03
    -640.00  output external delay
    -22.01   slack (VIOLATED)

This is the path at global route. After detailed routing it ended at -4.3 ps.

========================  ==============  ==============
Figure                    Run 5           Run 6
========================  ==============  ==============
Stack pairs               south edge      halfway up
Channels (um)             33.8, 45, 33.8  40.6, 31.6, 40.6
Placed WNS, slow (ps)     +24.4           +35.7
Tree latency (ps)         304 to 331      287 to 315
Hold buffers at the tree  17,639          17,228
Global route              failed          passed
Global route WNS (ps)                     -22.0
Final WNS, TNS (ps)                       -4.3, -4.3
Final hold, fast (ps)                     +0.8
Router violations                         3
========================  ==============  ==============

Not checked
-----------

Run 6 was not given to sign-off, and its views were not written.
