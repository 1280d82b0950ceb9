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

- No fix is in the repository. The routed check stays open until a job that
  the checker can decide is found, or the trunk stops copying gates. Without copies, the trees behind the response path's stage
  gates took 270 to 300 ps (``runs/top_clock_tree.rst``).
- ``r15`` had not finished its detailed route repair by the time of these runs,
  so no netlist from ``5_route`` or ``6_final`` was checked. They keep the
  trunk's 40 copies, and the route repair can change more.
- ``r13``'s netlist was not kept, so its 309 registers were not matched copy by
  copy against its own trunk.
