Slice scan chains in leaf order, and the late gated branches (runs s9 to s11)
=============================================================================

s8 signs off but misses two of the slice's own targets: 62.8% utilization
against 62% within 0.5 points, and 80.5 ps of clock skew at SS against 60 ps.
The runs started from a copy of s8's build (synthesized netlist and layout
through placement), so each redid the layout from the clock tree on.

Causes
------

**Hold buffers on scan inputs.** s8 holds 22,208 hold buffers (cells named
``hold*``). Walking back from every flop's ``SI`` through buffers and
inverters, 14,405 of them sit on scan links. Placement stitches each chain by
location alone, before the tree exists, and 10,363 of the 18,896 links join
two flops behind different clock gates. Such a link shares its clock path only
near the root, so the scan input's hold check in the functional mode pays the
derates of both branches and their skew. Those links carried 13,778 hold
buffers (1.33 a link), the 8,533 links within one gate's branch 577. The
tree's own stage put in 14,146 hold buffers on its estimate (8,884 ends, up to
-42.1 ps), global routing 5,467 (up to -69.8 ps at ``g_operands[1]``'s scan
inputs) and the repair on extracted wires 2,582.

**The late gated branches.** The latest flops of s8 (346.6 ps at SS) are
``g_operands[1]``'s, 45 ps later than on the tree's estimate (301.4 ps).
Stage by stage from the clock pin, with extracted wires against the tree's
estimate:

=============================================  ===========  ========  ========
Net and driver                                 HPWL / wire  estimate  routed
=============================================  ===========  ========  ========
``clknet_leaf_0_clk``, BUFx12 to the gates     163 / 243    16.1 ps   47.2 ps
``clknet_0__020787_``, ``g_operands[1]``'s     174 / 262    13.3 ps   28.0 ps
``clknet_0__020711_``, ``g_hold[3]``'s         206 / 285    18.1 ps   48.8 ps
=============================================  ===========  ========  ========

All three are on M4 and M5 (the ``CLOCK_LAYERS`` of s5): 81 um M4 and 181 um
M5 for ``g_operands[1]``'s, 136 um M4 and 150 um M5 for ``g_hold[3]``'s,
which climbs in steps of M4 and M5 up to y = 177 um, 33 um north of its pins,
to get past the crowded rows above the stack macros. On these layers (about
20 ohm and 0.19 fF per um) a net's delay grows with the square of its length,
so half again as much wire about doubles or triples the stage. The gates sit
high in the tree (the tree reaches a gate 200 ps before the last register),
and each gate drives registers spread over 231 um (``g_operands[1]``) to
298 um (``g_hold[1]`` to ``[3]``), so each gated branch starts with one long
net. Global routing of s10 gave the same picture: the first global route of
the gated net of ``g_job_entry[4]`` was 172 um long (125 um spanning tree),
and after the incremental reroutes that follow the repairs 426 um. The
detours come from global routing, first and incremental, and strike whichever
long M4 and M5 clock nets cross the crowded rows.

Fixes tried
-----------

- **s9**: every clock net that ``clock_layers.tcl`` holds to M4 and M5 also
  got ``set_net_routing -max_length`` at 1.15 times its rectilinear spanning
  tree. Global routing and its repair came out exactly as in s8 (same
  overflow in every round, same -69.75 ps and 5,467 hold buffers), and a
  replay of the stage on s10 showed the same: the global router does not
  keep to the length, neither in the first route nor in the incremental
  ones. Stopped in detailed routing and dropped.
- **s10**: each clock gate whose registers span more than 120 um got copies
  (same enable and test enable) amid groups of its registers, as the top
  does (134 copies on 96 gates, in ``cts_pre.tcl``), and the chains in leaf
  order (below). The bulk of the tree came out earlier and tighter (mean
  266.4 ps, 99% of the flops within 245.2 and 291.8 ps), but one gated net,
  ``g_job_entry[4]``'s, was rerouted to 426 um and its flops came at
  354.6 ps: skew 111.2 ps. Dropped.
- **s11**: the chains in leaf order alone, on s8's tree. Best of the three,
  but not in the flow yet (below).

Trials on the tree alone, from s8's placement on the estimate (not routed):
``-clone_clock_gates`` made 38 copies (only with ``ICG*`` lifted from
``DONT_USE_CELLS``, where the flow keeps it), none of them of
``g_operands[1]``'s or ``g_hold[3]``'s gates; ``-distance_between_buffers
60`` put 55 ps on every flop; copies for every gate over 60 um (569) put
20 ps on every flop and 54 ps of slew. On s10's routed layout,
``repair_clock_tree -max_skew 45`` took the skew from 125.7 ps only to
118.4 ps in two rounds. Dont-touch clock nets and ``-allow_congestion`` in
global routing left s10's 426 um route as it was.

The chain order (s11)
---------------------

s11 sourced a script ``scan_order.tcl`` from ``cts_post.tcl`` once the tree
was built and before ``scan_ends.tcl``. It is not in the flow of this
landing, because it takes utilization under the band and changes the slice's
views, so the top has to be laid out again on it and both levels signed off
together. Each chain keeps its flops, so its
length and stripe, but visits them leaf net by leaf net within each half of
its stripe (the way down and the way back up). The groups follow one another
in the mean of their flops' places in the stitched order, and each group's
flops keep that order. Each scan input goes straight onto its new
predecessor's QN net, and buffers that served only old links (30) go. Links
between leaf nets fell from 12,531 to 4,142, and the chains' flop-to-flop
length grew from 39 to 61 mm; the route stage took 463 s against 386 s.
The scan shift bench and the chain tracer read the chains from the netlist,
so neither needs a change (the tracer finds 20 chains of 945 and 946 flops on
the reordered netlist).

With fewer hold buffers, the repairs after global routing also move fewer
wires, and the late branches lost less: the latest flop came at 337.7 ps
against 346.6 ps.

=================================  ========  ========  ========
Figure                             s8        s10       s11
=================================  ========  ========  ========
hold buffers, tree's stage         14,146    7,941     8,150
hold buffers, global routing       5,467     2,741     3,879
hold buffers, routed repair        2,582     5         599
hold buffers in the final layout   22,208    10,737    12,629
  of them on scan links            14,405    3,935     not counted
worst hold, global routing (ps)    -69.8     -100.2    -70.1
standard cells (um2)               17,955    17,295    17,316
utilization, routed                62.8%     61.4%     61.4%
clock insertion, SS (ps)           266.1 to  243.4 to  269.9 to
                                   346.6     354.6     337.7
clock skew, SS (ps)                80.5      111.2     67.7
clock skew, FF (ps)                          not run   57.2
setup / hold, routed repair (ps)   +10.4 /   +0.6 /    +2.8 /
                                   +10.7     +6.4      +11.2
=================================  ========  ========  ========

Sign-off's slack, electrical and clocks checks on s11
(``signoff run signoff/btu_slice.toml --only slack,electrical,clocks``):
slack passes (36 of 36 items; worst setup +8.1 ps in func at SS, worst hold
+10.7 ps at FF, both modes) and electrical passes (13 of 13). The clocks check
was stopped unfinished, so s11's clock slew and port skew are not judged.

What is still open
------------------

- **Utilization is now under the band**: 61.4% against 62% within 0.5. The
  outline was drawn for 62% with s1's cells; without the scan links' hold
  buffers the slice holds about 660 um2 less. Landing in the band again asks
  either a smaller core (the top's outline follows the slice abstract, so
  that is a decision for both levels) or a change to the target.
- **Skew**: 67.7 ps at SS against 60. The late flops are still the gated
  branches of ``g_operands[1]`` and ``g_hold[3]``, whose long M4 and M5 nets
  global routing leads round the rows above the stack macros; the 99% bulk
  of the flops lies within about 50 ps. What would hold those nets to their
  length, a gate copy scheme that global routing cannot undo, or a clock
  layer range with more room, is not found yet.
