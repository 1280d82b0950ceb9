Top routing at the slices' pin edges and the clock trunk (runs r11 to r14)
=========================================================================

r10 routed to GDS with 1,388 router markers, 516 of them M7 shorts, and 430 of
those within 3 um of the slices' pin edges (y = 207.36 and 261.36 um). Its
slices in the centre column got the clock 40 to 55 ps after the others.

Pin access
----------

The shorts pair a net that crosses the north row on M7 with a net that enters
a slice pin. A net from the port strip to the spine runs down M7 over
``u_slice3`` to y = 261.06 um, and the net of ``u_slice3/nrsp1_data[403]``
uses the same M7 track between 261.24 and 261.42 um::

  Short  M7  (206.336, 261.237) - (206.368, 261.419)  net328504  net394450

That second net comes up the spine on M5 in line with its pin, stops 84 nm
short of the slice's edge, climbs through M6 to M7 and comes down into the pin
from above. Of the 938 M5 pins of ``u_slice3``, 936 were entered that way, and
911 of its 938 M3 pins in line (a query of r10's routed database). M5 asks
0.072 um next to metal wider than 0.025 um, and the abstract drew a wide
obstruction one minimum spacing from each side of the notch, so no wire on the
pin's track could come within 0.072 um of it. M3 has no such rule.

The abstract now draws a fence of minimum width one spacing from the pin on
each side of an M5 notch, and keeps the wide obstruction at the wide spacing
(``flow/btu_slice/views.tcl``). This is what the slice holds: its own router
kept wide metal that runs beside a pin 0.072 um off, so only minimum-width
wires on the neighbouring tracks lie nearer, under the fences. The 24 nm gaps
between fence and wide obstruction are too narrow for a wire, and
``make abstract-btu_slice`` still finds no slice shape outside the abstract.

Clock trunk
-----------

Flat with extracted wires (r10, SS), ``clk_column1/Y`` switched at 432.6 ps and
the slice pins of the centre column at 473.5 and 488.3 ps, against 16 ps of wire
from the column cell to the pins in the outer columns. Its net had 132 um of
wire against 66 um: the trunk's last cell and the centre column's cell were
both placed at the spine's centre, and legalization moved them 15.4 and
15.8 um apart. Cells of the trunk that would overlap are now set two rows
apart, and the trunk cells are SLVT (``flow/toccoa_btu/cts_trunk.tcl``).

Runs
----

r11 is the flow with both changes, from the floorplan on slice s8. r12 is r11's
placement with the input port registers on taps of one cell (below). r13 is
r11's placement with the scan_en tree repaired at 35% margin, kept as sized and
swapped to SLVT after the routed repair (``flow/toccoa_btu/scan_en_tree.tcl``).
Flat figures are from ``make flat-timing-toccoa_btu`` with both levels'
extracted wires, SS for setup and insertion, FF for hold.

==========================================  ============  ============  ============  ============  ============
Figure                                      r10           r11           r12           r13           r14
==========================================  ============  ============  ============  ============  ============
gcell edges short, global route             1             0             0             0             0
setup WNS at global route (ps)              -282.7        -341.9        -330.0        -341.4        -355.7
hold buffers, tree and global route         17,220        30,773        31,501        29,840
markers, first detailed route               1,388         139           254           5             0
markers after the routed repair             (skipped)     58            12            0             0
flat setup WNS, func SS (ps)                -201.1        -231.5        -245.1        -237.0        -265.6
flat setup TNS, func SS (ns)                -7.4          -30.1         -14.2         -15.3         -17.3
flat hold WNS, FF (ps)                      -27.8         -3.7          -9.3          +4.8          -1.2
insertion at SS, least to most (ps)         635.4-801.2   591.0-689.3   474.0-700.2   592.1-708.2   585.6-721.0
slice clock pins at SS (ps)                 431-488       371-379                     386-401       369-416
==========================================  ============  ============  ============  ============  ============

The first detailed route of r11 ran 23 rounds to 139 markers and three further
calls took it to 85, all of them in the spine's west end (x = 3 to 6 um), where
about 700 beam and hand-off pins come in on M4 and M6, the first 12 um of rows
were 94% full (3,793 of the cells there hold buffers), and the wires cross the
via stacks of the M5 strap at 5.7 um. r10 held half as many hold buffers at
global route because its repair gave up there (RSZ-9481, hold left at -3.0 ps
for the routed repair, which r10 then skipped).

r12 put the 1,409 ungated registers behind core inputs (385 of the dispatcher,
1,024 of response stage 1) on taps of one cell, to bring their clock before
the mean arrival that the input budgets count from. They came to 474 ps at
SS, over 120 ps before the other registers, so the skew across the hierarchy
rose to 226 ps, and the hold padding moved from the inputs to the paths behind
the port registers (hold buffers in the port strip 8,839 to 10,754). Sign-off
also bounds port registers to 42 ps from the mean (its port skew check), so
the idea is dropped.

r14 is the flow at its last commit: r13 with the scan chains handed to the
port strip and the spine by their longest chain (18 and 5 chains, where the
rounded shares gave 19 and 4 and chains of up to 1,108 flops that failed the
floorplan check). Its placement differs, it routes with no marker either, and
the floorplan check passes; but the trunk came out 47 ps slower to the west
column's slice pins than to the east's (369 to 416 ps), so skew across both
levels is 135.4 ps, and flat setup is -265.6 ps. The trunk's balance thus
depends on how its nets route, which the flow does not hold yet.

r13's first call ended with 5 markers and its report with none, so no further
call ran, and its repair on extracted wires left no marker (laypnr's
finish_route count). We have not found which part of its change cleared the
west end; its hold buffers are within 3% of r11's. It is the top of this pass.

What is still open
------------------

Setup misses by 237 ps at SS. The worst paths run from response stage 3 to a
column's stage 4 across two columns (``u_node_ret.g_bank[1].stage3_data_q`` in
the east column's register group to ``g_column[0].stage4_data_q`` in the
west's), and through the node arbiter's grant logic, and both have the launch
clock 86 to 120 ps after the capture clock: the gated trees below the column
taps end at up to 700 ps, against about 570 ps for the ungated ones. In r13's
worst path (``g_bank[0].stage3_data_q[463]`` to
``g_column[2].stage4_data_q[463]``, -237.0 ps) the launch clock is 95 ps after
the capture clock, and the data crosses about 390 um through 13 repeaters of
INVx2 to BUFx3 size at 40 to 118 ps each (868 ps from the register's output to
the next one's input). The repair after global routing stopped with the note
that at this slack 1% of the period was worth 1.7% of area and that a higher
price of area (``set_opt_config -area_per_period``) goes further, and the top's
cells fill little of its die. Insertion is 708.2 ps against 650 ps.
