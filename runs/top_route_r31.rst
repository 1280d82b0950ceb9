Top routes r31 to r34: the centre column's clock and the slices' crossings
==========================================================================

The configuration handshake mend in ``btu_apb_regs`` (commit ``e6d076e``)
changes only the top's netlist, so the top was laid out again from
synthesis (47,894 cells) on slice s12. r29, the layout before it, read
665.1 ps of clock insertion at SS in flat timing and failed sign-off's
port skew at SS on one dispatcher register (48.8 ps against 42.35 ps).

Cause
-----

Both came from the centre column. Its clock pins stand inside the arbiter's
fence, and the trunk script placed the trunk's end, the column cell, its
four tap cells and the strip branch there without making them members of
the fence. Legalization moves every other cell out of a fence, so these
cells ended 13 to 16 um away, on either side of it. With laypnr's timer on
sign-off's SS parasitics of r29::

  clk_column1   BUFx12f_ASAP7_75t_SL   368.5 ps  at 371.952 234.9   (pins at 387.756)
  clk_tap1_pad1 BUFx12f_ASAP7_75t_SL   400.8 ps  at 402.948 234.36
  u_slice0/clk 377.9   u_slice1/clk 384.7   u_slice2/clk 370.3

Below the centre tap, the response path's stage 4 gate drove 438 registers
at both channel mouths, 258 to 519 um, from one copy at 372 um: 185 ps
from the gate to its registers, against about 100 ps for a compact gate.

Fix
---

``flow/toccoa_btu/cts_trunk.tcl`` (commit ``44f4b86``) now puts every cell
that it places, and every clock gate copy, into the fence it lands in, and a
gate gets a copy for each half of a column's register group in the spine
(68 copies, which the equivalence check folds). The two changes were judged
at the tree on one placement, with the flow's estimates at SS:

==============================  =============  ====================
Top registers at the tree       fences only    fences and halves
==============================  =============  ====================
centre column, mean / latest    644.2 / 670.4  619.8 / 659.3
west column, latest             655.5          639.5
east column, latest             650.4          634.5
port registers over their mean  50.5 ps        44.9 ps
==============================  =============  ====================

r31 is that flow on the new netlist from the floorplan on at 8 threads. It
took 12 minutes to GDS with no router marker, and the flow's final setup
was +10.7 ps. Run again from the tree, its route gave the same databases.

======================================  ==============  ==============
Figure                                  r29             r31
======================================  ==============  ==============
insertion at SS, flat, all registers    547.1-665.1 ps  574.1-656.3 ps
latest slice flops                      664.6 ps        656.3 ps
skew across both levels at SS           117.9 ps        82.2 ps
insertion at FF, flat                   374.4-459.2 ps  390.9-450.5 ps
port skew at SS (sign-off's clocks)     48.8 ps, fail   30.7 ps, pass
sign-off setup / hold                   +37.1 / +1.5    +12.8 / +4.5
slew pins at SS / TT / FF               11 / 8 / 8      17 / 11 / 8
flat setup / hold                       +19.1 / +9.8    -8.8 / +9.8
======================================  ==============  ==============

Sign-off figures are from ``signoff run signoff/toccoa_btu.toml --only
slack,electrical`` and ``--only clocks``, where all 16 clock items passed and
the check failed only on the pending row that r29's port skew had left (``runs/signoff/toccoa_btu_r31.txt``,
``runs/signoff/toccoa_btu_layout_r31.txt``), flat figures from ``make
flat-timing-toccoa_btu`` (``runs/signoff/toccoa_btu_flat_r31.txt``).

The insertion still misses 650 ps by 6.3 ps, on slices 1 and 4, whose pins
now get the clock with the others' (371.5 to 378.5 ps) but whose flops read
7 to 8 ps later than those of the other slices in flat timing.

Setup in flat timing fails on the node response inputs into the port
strip's registers, each behind about ten hold buffers (``node0_rsp_data[139]``
to ``u_node_ret.rsp_data_q[139]``, -8.8 ps). At FF the strip's tree, which
crosses the north row and spreads over two columns, clocks these registers
73 ps after the reference register of the port delays, so hold repair pads
the inputs. In flat timing the reference is the mean over both levels'
registers, later than the top's own mean that sign-off and the flow use,
and the padding then costs setup. Sign-off's slack check passes on the same
paths (+12.8 ps).

The slew pins across the north slices
--------------------------------------

15 of the 17 pins at SS are the far ends of 2-pin nets that cross a north
slice on M7 (212 to 220 um), and two are the scan enable of two arbiter
gates on one 27-load net. Sign-off's SPEF shows that coupling decides the
crossing nets, not length or driver. All have about 3,000 ohm:

=========================  ==========  =============  ==========
Net (r31)                  slew at SS  capacitance    coupled
=========================  ==========  =============  ==========
``net346016``              363.2 ps    56.8 fF        48.5 fF
``net350225``              335.0 ps    55.9 fF        46.9 fF
``net412682``              180.6 ps    37.1 fF        15.5 fF
``net347266``              98.5 ps     25.1 fF        0.7 fF
=========================  ==========  =============  ==========

``net346016`` couples 23.5 fF to each of two other crossing nets on the next
tracks. Three ways of keeping crossing nets apart were tried in the route
stage and dropped:

- r32: twice the M7 spacing on all 1,172 nets across a slice row before
  global routing. The repair after detailed routing began at -158.1 ps with
  733 pins at or over its limits, strung 387 repeaters where wires went
  round, and ended with 69 endpoints missing setup by up to 132.5 ps
  (a stage 3 to stage 4 crossing through 15 inverters and 2 buffers).
- r33: the same spacing only on the 364 crossing nets that the flow's
  extraction found coupled for 60% of their capacitance or more, with their
  wires laid again after the first detailed route. The router took them
  round in short jogs (``net340960``: 448 um of wire for 216 um), and the
  repair ended with 84 pins past the library's slew limit, the worst 137%
  over.

- r34: no rule, but a fifth of the M7 capacity over the slices in global
  routing, to spread the crossings into the slices' empty M7 columns (on
  r31 up to 71 of the 156 tracks of a 10 um column were used over the
  crossings and none over most of each slice). Global routing failed with
  congestion (GRT-0116) and dropped the trunk's rule on many clock nets
  first.

None went to sign-off. All three stay as patches against commit
``44f4b86``, outside the flow and CI: ``runs/patches/r32_crossing_spacing.patch``,
``runs/patches/r33_crossing_respace.patch`` and
``runs/patches/r34_crossing_spread.patch`` (``git apply``, then ``make
finish-toccoa_btu``, which redoes the route stage). The slew pins stay open at 17 on r31, above r29's
11. The six attempts so far (port buffers, repair margins, a wider rule,
two wider spacings and a spread) each made the crossings worse, left them or
did not route; what is
left is taking the wire off the slice or routing the crossings apart by a
router that keeps to the rule.

Checks on r31
-------------

Sign-off's routing, lvs and ir checks pass (static drop 0.68% on VDD and
0.70% on VSS, but with the slices counted at nothing, since no whole slice
run had judged their GDS yet; with each slice at its own run's 100.9 mW, a
later ir run reads 0.88% on VDD and 0.70% on VSS,
``runs/signoff/toccoa_btu_ir_r31.txt``), and so does its early sign-off on the placed DEF (placement,
sdc, constrained, exceptions). Equivalence of the routed netlist is proved
(68 gate copies folded), scan shift through all 144 chains and the
four-state reset run pass, and the floorplan check passes on its placement.
The top's function check (bench, coverage and mutants, 29 of 30 and 18 of
20 caught, survivors 11, 97 and 103 on the lines of the earlier 11, 96 and
102) passes on commit ``e6d076e``.

Later, on the same databases (the flow of ``c66b800``), sign-off's drc check
passed at 14 threads in 52 minutes: 0 markers in the 765 of the die's 3,822
windows that it samples, beside 862,442 in the 15 rules that stock blocks
break too, which it does not judge (``runs/signoff/toccoa_btu_drc_r31.txt``).
Every other check that these runs leave out then ran in one run of 49
minutes (``runs/signoff/toccoa_btu_rest_r31.txt``): gatesim passes 24 of 24
(each bench run on the synthesized and the routed netlist, from three random
starts and all ones), and size, structure, placement, equiv, rtl, crossings,
grid, macros, power (52.6 mW at TT on the workload for the top's own cells
only, since the slices count at nothing without their own run), parasitics,
corners, sdc, constrained and exceptions pass. levels failed there, since no
whole run at the slice's level had judged the slice's GDS as rebuilt at
``2ca31cf``; record fails on figures that runs/signoff.csv holds from
top-r03 (synthesized cells, timed endpoints, and power without the slices);
goals could not measure the bench's throughput in a run without the bench.
The slice's whole sign-off on that GDS then said SIGNOFF PASS
(``runs/signoff/btu_slice_whole_s12_rebuilt.txt``), and the top's levels
check passed, with power at 657.87 mW, each slice counted at its own run's
100.9 mW, within 2% of the recorded 649.62 mW
(``runs/signoff/toccoa_btu_levels_r31.txt``). No single whole sign-off has
run on r31.
