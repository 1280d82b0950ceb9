Top power grid
==============

The whole sign-off of top-r03 failed static IR drop at 5.47% on VDD and 5.40%
on VSS against the top's 2.0%, worst at ``u_slice1`` and ``u_slice4`` on their
centre line (x = 385.7 um). We found where the drop builds from the check's
current files of that run, rebuilt the top's grid (``flow/toccoa_btu/pdn.tcl``)
and judged it with the same check. The sizing is in the plan (*Power*, *Top
grid*). The excerpts are in ``runs/signoff/toccoa_btu_ir_grid.txt``.

Cause
-----

The check gives each slice the power of its own run (99.76 mW, 142.5 mA a
rail) as one load on the instance. The analysis links that load to the centre
of each of the slice's pin shapes, which are its M6 straps (20 for VDD,
0.288 um by 246 um). So every strap carries its 7.1 mA along M6 to x = 125.2
um inside the slice. In top-r03 there were 440 V6 joins a rail on each slice,
but only the two nearest the centre line mattered. On ``u_slice1`` they stood
4.70 um west and 6.10 um east of it, and on one strap (y = 101.244 um) they
fed 3.66 and 3.05 mA into the midpoint::

  M6,380.9920,101.2440,M6,385.6950,101.2440,3.655e-03
  M6,385.6950,101.2440,M6,391.7920,101.2440,3.046e-03

That is 22.7 mV on 4.70 um of 1.32 ohm/um strap, of the slice's 38.3 mV. The
M7 strap brought about 3 mA over up to 7 um from the nearest M8 strap (8.7 mV),
and M9 to M7 with the V6 join gave the other 6.9 mV. The M9 pins are ideal
sources along their whole length, so the middle slices are not fed worse for
their place in the block. They read worse because their centre lines fell
further from an M7 strap: 3.4 um for ``u_slice0`` (35.8 mV), 4.7 um for
``u_slice1`` (38.3 mV) and 4.8 um for ``u_slice2`` (38.1 mV).

Fix
---

Three M7 pairs (0.544 um, 0.072 um apart) now stand on every column's centre
line, M8 has 1.6 um straps every 5.4 um, and the M9 pins (1.6 um, 1.04 um
apart) come at the column pitch over 12 with a VDD and a VSS strap 1.32 um
either side of each centre line. The regular M7 pairs keep their width and
spacing at the column pitch over 24, halfway between the centre lines. The
script takes the columns from the placed slices.

Check
-----

The floorplan with the grid was built with ``make -s floorplan-toccoa_btu
NUM_CORES=4`` and written with ``make def-toccoa_btu-2_floorplan``. The IR check
refuses that DEF, because the power it needs comes from extracted wires
(``extraction found no routed net``). The placed DEF (``3_place``, placed with
the new grid) is refused the same way. So we gave the check top-r03's routed
DEF with its ``SPECIALNETS`` and its VDD and VSS pins taken from the new
floorplan DEF, which has the same outline and slice placement. Splicing the old
floorplan's grid the same way gives top-r03's DEF byte for byte. Both DEFs ran
through ``signoff run signoff/toccoa_btu.toml --only ir -j 4`` with their
``-D variant``.

==========================  ==============  ==============  ===========================
Layout                      VDD             VSS             Worst instance
==========================  ==============  ==============  ===========================
top-r03 as routed           5.47%, 38.3 mV  5.40%, 37.8 mV  ``u_slice1``, ``u_slice4``
top-r03, present grid       0.76%, 5.29 mV  1.00%, 7.03 mV  ``u_slice0``, a buffer at
                                                            (316.2, 500.6) um
==========================  ==============  ==============  ===========================

With the present grid the south row's slices read 5.29 mV on VDD and the north
row's 4.23 mV, the same in all three columns, and on VSS 3.8 and 4.3 mV. On one
strap of ``u_slice0`` the joins 0.34 and 0.89 um from the midpoint now feed 4.65
and 2.47 mA, 2.1 mV on M6. The worst VSS point is now a top cell in the north
port strip, at 7.03 mV where top-r03 read 9.0 mV. The total power was 650 mW in
both runs.

pdngen reports no error. It gives 168 warnings PDN-0195, where it drops 4-cut
V6 arrays between channel pieces of the top's M6 straps and the regular M7
straps that straddle the four inner slice edges of the north row (x = 250.4,
260.5, 510.9 and 521.0 um, y = 278 to 494 um). Those M6 pieces stay joined
through the channels' M5 straps. The old grid gave none. On the spliced DEF,
``--only grid,macros`` passes (7 of 7 items each), so each supply net is in one
piece and every slice's supply pins reach it.

The platform's KLayout deck (run with 4 threads on a GDS of the floorplan's
grid from M5 to M9 with the slices' M6 pins) gives no V6, V7 or V8 spacing
marker and none on M7 to M9. It marks only V5.M6.AUX.2 (7,976), V6.M7.AUX.2
(503,328) and V7.M8.AUX.2 (2,220,435), a cut narrower than the metal above,
which every cut of a wide-strap array breaks. The old grid gives the same three
(7,976, 455,084 and 509,502).

Flow
----

The flow then ran on through placement, the clock tree and global routing with
the grid (``top-p41``, ``top-c21`` and ``top-g23``, ``NUM_CORES=4``), to see
what it costs the top's routing. Global routing
ends with no gcell edge short of free tracks (``top-g10`` had one), and M7
loses 1.4% of its resource:

==========================  ================  ================
Global route                ``top-g10``       ``top-g23``
==========================  ================  ================
M7 resource                 9,397,461         9,269,807
M7 usage, first pass        10.59%            10.75%
Edges short, last pass      1                 0
WNS, TNS (ps)               -197.2, -60,137   -215.0, -80,400
==========================  ================  ================

The first global placement is the same as ``top-p30``'s cell for cell. The
timing and routability pass, whose routing estimate sees the grid, leaves half
the cells within 1.1 um of their place in ``top-p30``, and the slacks then
differ as much as between earlier placements (-437.2 ps after detailed
placement against -119.3 ps, in the flow's reports).

Not checked
-----------

The top has not been routed in detail on this grid, so the IR figures above are
estimates on top-r03's placement and wires, which now overlap the new M7 and M8
straps. Whether the slack lost at global route comes from the grid or from the
placement's spread was not sorted out.

The check's view of a slice as a load at its pin straps' midpoints is
pessimistic against the silicon. The present grid meets it, and a grid that
met only the silicon would not pass.
