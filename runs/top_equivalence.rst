Top equivalence after the clock tree
====================================

The equivalence check of the top (``make equivalence-toccoa_btu``, slices as
boxes) proved the routed netlist of ``top-r03`` but gave no answer on that of
``r13``. There, 309 registers of the RTL found no partner, 186 points were not
compared in full and 2,836 stayed undecided. We ran the same check on netlists
written from each saved stage of the top's run ``r15`` to find the stage that
brings this in. Each run used 3 threads, one at a time.

Stages
------

=====================  ==========================  ===========  ============
Netlist                Result                      Time         Open
=====================  ==========================  ===========  ============
synthesis              equivalent                  21 s
``2_floorplan``        refused, scan inputs open   3 s
``3_3_place_gp``       equivalent                  24 s
``3_4_place_resized``  equivalent                  22 s
``3_place``            equivalent                  26 s
``4_cts``              no answer                   13 min 41 s  272 registers
=====================  ==========================  ===========  ============

The floorplan netlist has its scan flops but no chains yet, so its open scan
inputs are refused. The chains are stitched in ``3_3_place_gp``, which passes,
and so do both setup repairs of the placement. The clock tree stage is the
first to fail. The netlist written from ``5_1_grt`` carries the same 40 copies
as ``4_cts`` and failed in the same way (with a job change, below). The one
from ``5_2_route_calls`` is the same file as ``5_1_grt``'s, byte for byte.

Cause
-----

The clock trunk (``flow/toccoa_btu/cts_trunk.tcl``) gives a clock gate one
copy, with the same enable, for each register group that its registers fall in
beyond the largest. In ``r15`` it made 40 copies. A copy is named after its
original with the group's column in database units (``_388000``, ``_650000``)
or ``_strip``. The trunk came in after ``top-r03``, whose tree had no copies.

Every copy holds a latch that the RTL lacks. The job names no reset, so the
netlist is proved from any power-up state, and from such a state a copy's latch
and its original's can differ. The registers behind the two gates then load
differently at the first clock edge, which no state of the RTL does. The
checker finds no partner for those registers, and the points that read them are
left open. In ``r15`` that was 232 registers of the RTL (bits of
``u_node_ret.g_bank[0].stage2_data_q``, ``_4809_`` in the reference, among
them) and the copies, 272 in all. The netlist does the same as its RTL in
silicon, because the latch is open while the clock is low, so a copy and its
original take the same enable before any rising edge.

To confirm this we joined each copy's output net to its original's and deleted
the copy in the ``5_1_grt`` netlist. That netlist passes in 23 s with the job
as committed. The same netlist with one AND2 cell made an OR2 fails with a
difference at ``apb_pready`` (not equivalent, 1 min 58 s), so the check still
finds a real fault. This fold is only a diagnosis. It takes the copies' enable
and clock pins on trust, so it is not a fix.

Fixes tried
-----------

========================================  ===========  ===================  ===========
Change to the job                         Netlist      Result               Time
========================================  ===========  ===================  ===========
Both resets named, held for 16 cycles     ``4_cts``    stopped, no verdict  31 min
The same, to the full budget              ``4_cts``    no answer            43 min
The same, unset registers chosen freely   ``4_cts``    no answer            42 min
Copies of clock gates allowed             ``4_cts``    no answer, 272 open  13 min 18 s
First clock cycle not compared            ``5_1_grt``  no answer, 272 open  13 min 17 s
Registers may be copied, four ticks free  ``5_1_grt``  no answer, 272 open  15 min 21 s
None, copies folded into their originals  ``5_1_grt``  equivalent           23 s
None, folded, one AND2 made an OR2        ``5_1_grt``  not equivalent       1 min 58 s
========================================  ===========  ===================  ===========

The checker's own message asks for the reset. With both resets held for 16
cycles (the shortest that the specification allows, clocks running), its
listing of what the reset sets gives all 167 clock gate latches, copies
included, as 0 after the reset. That is the case in silicon too. The run with
that reset was still searching after 31 minutes of its 60 minute budget and
was stopped to leave time for the other runs. Run again to its full budget,
it ended without an answer: its search for a relation between the registers
used up its share after 2,567 s, and the checker noted that the reset leaves
some registers unset and that the proof might hold if those were chosen after
the reset. With that option (``unset_registers: chosen_after_reset``) the
search used up its share after 2,522 s and found no relation either. The other three changes treat
copies only for registers paired one to one, let the first cycle go, or let
registers be copied with the first four cycles unseen, and none found a
partner for any of the 272. The checker's lines are in
``tools/logs/toccoa_btu_equivalence.txt``.

What was not run
----------------

- No job change decided the check. The fold below settles it instead. Without
  copies, the trees behind the response path's stage gates took 270 to 300 ps
  (``runs/top_clock_tree.rst``), so the trunk keeps them.
- ``r15`` had not finished its detailed route repair by the time of these runs,
  so no netlist from ``5_route`` or ``6_final`` was checked. They keep the
  trunk's 40 copies, and the route repair can change more.
- ``r13``'s netlist was not kept, so its 309 registers were not matched copy by
  copy against its own trunk.

Folding the copies in the check
-------------------------------

The fold is now a step of the check. ``scripts/fold_gate_copies.py`` runs on the
netlist before the checker's inputs are prepared, and folds a clock gate into
another whose name it carries with a group suffix (``_388000``, ``_strip``) only
when the netlist shows that both make the same gated clock. We require the
following of every copy:

- both cells are ICG cells with the same pins;
- ENA, SE and CLK each come from one net that the original's pin also comes
  from, through buffers and inverters with the same parity of inversions on
  both sides.

The copy's gated clock net is then joined to the original's and the copy is
deleted. A copy that fails any condition stops the check with its name and the
reason, and so does a netlist with copy-like gate names and no original for
any of them. The trace is needed after routing. In r20, 25 of the 35 copies
take their enable through buffers rather than from the original's net, every
copy has its own clock leaf, and three enables pass an odd number of inverters
on each side of the nearest common net
(``u_node_ret.g_bank[1].u_stage2_gate.u_icg_388000`` has 3 inversions from
``net388058`` and its original 1). A first version asked for an even count on
both sides, which those met one inverter further back, but r21's netlist has
two stage-2 copies whose enables and their originals' pass 3 inversions each
from their nearest common net and from no net further back, so the rule is
now the same parity, as for the clock.

We ran the check on r20's routed netlist (``6_final``) with 3 threads, then on
the same netlist with one logic cell changed, and on two bad copies of it. The
fold counted 35 copies, as many as the trunk reported adding in r20 (r15's
``4_cts`` and ``5_1_grt`` netlists give 40). The times are for the whole
script, with the checker's own wall time in parentheses.

==============================================  ==============  ===================
Netlist                                         Result          Time
==============================================  ==============  ===================
r15 ``4_cts``, before the fold                  no answer       13 min 41 s
r20 ``6_final``, 35 copies folded               equivalent      28 s (21 s)
r20, cell ``_049804_`` AND2x2 made OR2x2        not equivalent  2 min 19 s (2 min 14 s)
r20, one copy's ENA moved to another net        fold refused    2 s
r20, an inverter added before one copy's CLK    fold refused    3 s
==============================================  ==============  ===================

The proof compared all 9,596 points (425 outputs and 8,790 slice pins) with
24,363 registers on each side. The changed cell was reported at ``apb_pready``,
as in the diagnosis on r15. Both refusals named
``u_node_ret.g_bank[0].u_stage2_gate.u_icg_126000``::

   ENA (_031282_) and its original's (net395883) share no source net
   CLK has 1 inversions from clk_trunk_2_net, its original's has 0

``tests/test_fold_gate_copies.py`` keeps these two cases, a copy with no
original and a good fold, on a netlist of a few cells (pytest, under a second).
The checker's lines of these runs are in ``tools/logs/toccoa_btu_equivalence.txt``.

The fold reads buffers and inverters by their cell names (``BUF``, ``HB``,
``INV``, ``CKINV`` with pins A and Y), not from the Liberty files. The timing of
a copy against its original is left to the slack checks. The scan shift and
reset checks of r20's routed netlist were not run here.
