Slice clock nets on M4 and M5 (runs s4 to s7)
=============================================

s3 missed the slice's utilization (63.6% against 62% within 0.5) and its skew
(105.8 ps against 60 ps), and its sign-off failed on nine scan-enable pins.

Cause
-----

s3's logs show the extra cells of global routing's repair. The setup repair
started from -220.7 ps on the beam table's SRAM address pins, where the tree's
stage ended at +14.8 ps, finished by changing the clock tree (``RSZ-9942``),
and the hold repair then found 2,874 ends up to 140 ps short and put in 7,294
hold buffers, 9,654 with the later rounds. Timing the global route of s4 alone
at the fast corner showed where the skew came from::

  clkbuf_leaf_4_clk/Y (BUFx6f)   32.8 ps on the tree's estimate (4_1_cts)
                                174.8 ps on the global routes (5_1_grt)

That buffer drives one clock gate 1.5 um away, but its own input net
(``clknet_leaf_0_clk``, seven pins over 163 um) was routed 172 of its 245
guide pieces on M2 and M3, where the tree had been priced as M5 wire
(``set_wire_rc -clock -layer M5``). The gated branches of ``g_operands[1]`` and
``u_split_descend.g_hold[3]`` came out late, and with them their registers.
``set_routing_layers -clock M4-M5`` did not move that net: it keeps out every
clock net that reaches a clock gate.

Fixes
-----

- s4: the repairs without their noise cures, and the scan_en tree's repair at
  35% margin (the routed tree came out up to 31% slower than the 20% margin
  allowed for in s3). Otherwise as s3.
- s5: every clock net whose pins span 40 um or more (346 nets) is held to M4
  and M5 before global routing (``CLOCK_LAYERS_TCL``).
- s6: s5 with the routed tree evened out after detailed routing. The step
  changed nothing and was dropped.
- s7: s5 again in the project's build folder. Its whole sign-off ended
  SIGNOFF OPEN with only electrical open: four clock gates' SE pins at
  322.7 ps against 320 ps, still behind a BUFx3 of the scan_en tree with 20
  loads.
- s8: s7 with every buffer and inverter of the scan_en tree (1,025 cells)
  swapped to its SLVT twin after the repair on extracted wires. The twins
  have the same footprint and pins, so the wires stay as routed. Sign-off's
  electrical check passes on it.

=============================  ========  ========  ========  ========  ========
Figure                         s3        s4        s5        s6        s7
=============================  ========  ========  ========  ========  ========
hold ends, first hold repair   2,874     2,880     1,620     1,620     1,620
  after global route
worst hold there (ps)          -140.4    -151.0    -69.8     -69.8     -69.8
hold buffers of that repair    7,294     7,078     5,467     5,467     5,467
setup WNS, final (ps)          +1.2      met       met       +10.5     +10.3
router markers                 0         0         0         0         0
utilization, routed            63.6%     63.5%     62.8%     62.8%     62.8%
SLVT share of cells            9.2%      10.4%     8.8%                8.8%
clock skew, SS (ps)            105.8     114.9     80.5      80.5      80.5
latest flop clock, SS (ps)     373.2               346.6     346.6     346.6
=============================  ========  ========  ========  ========  ========

s8 has s7's figures but for 9.7% SLVT. Of its own checks, the scan shift
through all 20 chains (which fails with chain 7 cut), the four-state reset,
equivalence of the routed netlist and the abstract's cover pass, and
utilization and skew fail as above.

Figures from the flow's logs and final report, ``make utilization-btu_slice``
and ``make clock-btu_slice``. s4 to s6 ran in a build folder of their own.

What is still open
------------------

s5 to s8 still miss both targets, by less. The latest flops are the two gated
branches above, up to 58 ps after the mean of 288.5 ps, while 99% of the flops
lie within 268.6 and 318.9 ps. The tree reports 26.3 ps of skew on its own
estimate, so those branches lose about 50 ps between the tree and the routed
layout. Utilization is 0.3 points over. The repair on extracted wires puts in
about 2,600 hold buffers to keep 6 ps of hold margin (``RSZ-0032`` in the
route log), which is about 0.45% of the core.
