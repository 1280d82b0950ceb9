Top detailed route
==================

Run ``top-r03``
---------------

``top-r03`` is the committed flow rebuilt from an empty build folder on a
faster machine, 8 threads. Placement, tree and global route repeat ``top-p30``,
``top-c12`` and ``top-g10`` to the hundredth of a picosecond (-88.14, -169.72
and -197.22 ps), and the detailed route repeats ``top-r02``: 81 markers after
the first call (about 55 minutes), then 49, 44 and 25 after the further calls.

Two steps are new. After the further calls the stage saves
``5_2_route_calls.odb`` and runs the route repair hook, which repairs timing on
extracted wires and reroutes, then works on the markers. The final report now
extracts the layout with its markers kept, so the flow writes ``6_final.spef``
and the GDS (417 MB with the six slices) in one ``make finish-toccoa_btu``.

=============================  =========  ========  ===========  =========  ===========
Step                           WNS (ps)   TNS (ns)  Hold (ps)    Markers    Slew, load
=============================  =========  ========  ===========  =========  ===========
further calls, extracted       -193.9     -45.5     -15.6        25         430 pins
route repair, 4 rounds         -194.1     -46.5     -14.0        25         298 pins
flow's final report            -194.1     -45.8     7 ends fail  25         128 slew
=============================  =========  ========  ===========  =========  ===========

The repair took 10 minutes and mended slew and load limits only. Its log
gives the reason::

  [INFO RCX-0936] The wires are crowded: each round changes few cells, near by, and keeps little in hand.
  [INFO RCX-0953] The route left 766 more violation(s). Round these, 1115 cell(s) are put back as they were, with their wires; 259 stay changed.

The router's ``finish_route`` solved 33 of its windows round the markers and
gave up on 64, and left 25. The 20 M7 shorts sit where they sat in
``top-r02``, in x = 482 to 510 um just inside the south edge of ``u_slice4``
(y = 275.94 um). There every M7 track over the slice's edge carries a wire,
most of them short vertical pieces that step between M6 and M7 on their way
from the north pins down into the spine, and the slice's own pins on M3 along
the same edge take the tracks below. The router also warns that four slice
pins there (``u_slice4/lf_data[64]`` and three more) are not entered half a
wire width deep, so the merged GDS may not join them.

Two tries that did not help are not in the flow. Taking the marked nets' wires
up and routing them again from their guides, three rounds, went from 25
markers to 38, 44 and then 703. A tree built on our own trunk
(``TOP_CLOCK_TRUNK=1``, record *Top clock tree*) left 2,463 markers after the
first call of the detailed route and was dropped.

Timing
------

Flat timing of the routed top with the six slices' extracted wires
(``make flat-timing-toccoa_btu``, ``runs/signoff/toccoa_btu_flat_r03.txt``)::

  mode func, corner slow     setup  WNS   -189.8 ps  TNS   -34945.5 ps   hold  WNS   -0.2 ps
  mode func, corner fast     setup  WNS     99.7 ps                      hold  WNS  -14.0 ps  TNS -763.7 ps
  mode shift, corner slow    setup  WNS    177.8 ps                      hold  WNS   -0.2 ps
  mode shift, corner fast    setup  WNS    512.9 ps                      hold  WNS  -14.0 ps  TNS -763.6 ps

The setup misses are the slices' leaf and hand-off outputs into the collector.
From ``u_slice3``'s ``lf_data`` to ``u_collect.u_leaf.in_data_q`` the wire
takes 12 buffers and about 700 ps, half of it in BUFx2 to BUFx5 cells that the
repair could not size up in the crowded spine. The hold misses are the scan
path from the dispatcher's column registers into the response stage
(``u_dispatch.g_column[2].data_q`` to ``u_node_ret.g_bank[1].stage2_data_q``
SI) and a few ``beam_data`` inputs.

Clock insertion from the ``clk`` pin on the extracted wires, without derates,
is 708.3 to 813.0 ps at the slow corner, skew 104.8 ps across both levels
(top flops 736.2 to 813.0 ps, slice flops 708.3 to 787.8 ps), and 457.6 to
547.7 ps at the fast corner, skew 90.1 ps. Skew is within the 120 ps of the
specification, and insertion is 163 ps over its 650 ps.

Top checks on ``6_final.v`` with the six routed slices: scan shift through all
144 chains passes and fails as it must with chain 131 cut, the four-state reset
run passes and fails as it must with ``leaf_valid``'s register held, and the
equivalence check proves the netlist equal to the RTL (slices boxed). The
top's LEF and its Liberty at each corner were written from this database and
SPEF, one corner a session (``make views-toccoa_btu``).

Sign-off
--------

The whole sign-off of ``top-r03`` (``signoff run signoff/toccoa_btu.toml -j 6``,
2 hours 5 minutes, ``runs/signoff/toccoa_btu_whole_r03.txt``) passes 22 checks
and fails eight:

===========  ====================================================================
Check        What fails
===========  ====================================================================
routing      the router's markers at ``u_slice4``'s pin edge (19 M7 shorts, 7 more)
lvs          119 shorts in the merged GDS, among them nets at the slices' pins
drc          406 markers in five rules (260 of them V4 spacing), on 812 of 4,056
             windows, nearly all along the slices' pin edges (y = 221.7, 276 um)
slack        setup -196.9 ps (func, SS, 633 endpoints); hold -23.6 ps (FF, 74)
electrical   141 pins over the slew limit at SS
ir           5.47% static drop on VDD, 5.40% on VSS, limit 2%
gatesim      all 20 runs stop at 0.000 ns on slice assertions (cured, see below)
record       no row of the top's figures in ``runs/signoff.csv`` yet
===========  ====================================================================

The top's figures were recorded afterwards by a run of the design, size,
bench, power, slack, constrained and exceptions checks with ``--record``.

The DRC and LVS markers lie on the slices' pin edges, where the top's wires
reach the slices' pins. The slice abstract may leave metal of the slice's
GDS uncovered there, so that the router places wires and vias that only
the merged GDS shows in conflict. We have not confirmed this. The drop is
highest inside ``u_slice1`` and ``u_slice4`` at x = 385.7 um, the middle of
the block, and the top's grid was never sized against it.

The gate-level runs failed because the slice's assertions judged the
arbitrary state before the first reset: in the netlist the slice's ``rst_n``
comes from the top's reset synchronizer, which powers up high in the random
and all-ones starts. With the assertions starting at the first reset, and
the bench's leaf and hand-off monitors counting handshakes only once the
first reset has closed the ports, as the interface specifies, the top's
gate-level runs pass 20 of 20 (``--only gatesim``).

Run ``top-r02``
---------------

``top-r02`` is the first full pass of the committed flow, from an empty build
folder: placement ``top-p30`` (the grid's M6 straps 3 um inside the north
edge, the west-end fence to 40 um), the builder's tree ``top-c12``, global route
``top-g10`` with the fences removed before it, and the detailed route with up to
three further calls (``route_close.tcl``), on 8 cores.

=============================  ==========  ===========
Step                           Time        Markers
=============================  ==========  ===========
detailed route, first call     100 min     81
further calls                  5, 7, 6 min  49, 44, 25
=============================  ==========  ===========

The 21 M6 shorts at the north pins of ``top-r01`` are gone, and no marker is
left at the west-end fence. Of the 25 that stay, 20 are shorts on M7 between
signal nets in one spot, x = 482 to 510 um at y = 276.0 to 277.4 um. That is
the spine's north edge below the middle column's north slice, just west of the
east channel, where the slice's pins on the spine edge meet the buses that run
east along M7. The other five are one short each on M2, M3 and M6 and two
end-of-line keep-outs on M5::

  [INFO FLW-0942] Detailed route left 25 markers after 3 more calls.
  Violations left: 20 Short on M7, 2 Lef58EolKeepOut on M5, 1 Short on M2, 1 Short on M3, 1 Short on M6.

The final report stops at extraction, which refuses a layout with shorts::

  [ERROR RCX-0577] 44 faults of the layout; no parasitics are kept.

So the flow writes ``6_final.odb``, ``.def`` and ``.v`` but no SPEF, and the
GDS was merged by the flow's own GDS step run alone
(``make flow-toccoa_btu-do-gds``, 417 MB with the six slices). Without
parasitics there is no routed timing of the top and no flat timing. Clearing
the M7 spot needs either an ECO that reroutes those nets or fewer wires across
that edge, which was not tried in this pass.

Run ``top-r01`` takes the top from the clock tree of ``top-c10`` (placement
``top-p29``) through global and detailed routing, on M2 to M7 with 15% of M2
to M5 kept back and nothing of M6 and M7. It does not close. The router leaves
53 markers, and fill, the final report, the GDS merge and the hand-off views
of the top were not run.

Runs
----

=============================  ========  =============  ===========  ========  ========
Step                           Time      Edges short    Markers      Antenna   WNS (ps)
=============================  ========  =============  ===========  ========  ========
global route and its repair    6 min 42  0              \            0         -228.5
detailed route, first call     57 min    \              266          0
three further calls            6 min     \              58, 49, 53   0
=============================  ========  =============  ===========  ========  ========

Global routing ends with no gcell edge short of free tracks, but 958 tracks on
658 edges run into the share kept back on M2 and M4, as in ``top-g09``. The
repair after it added 1,877 hold buffers and still left hold at -111 ps, so
the timing figures above only show where the clock tree stands. Antenna
checks find nothing at either step, as ASAP7's technology LEF has no antenna
rules.

The first detailed route fell from 96,045 markers to about 600 by the tenth
pass and then stopped falling::

  [WARNING DRT-9910] 266 violations are left after 23 rounds; this call does not close the route.
  Violations left: 88 Lef58EolKeepOut on M2, 45 Lef58SpacingEndOfLine on M2, 37 Lef58EolKeepOut on M4, 23 Short on M6, ...
    23 at ( 29.15 252.00 ) - ( 29.98 253.41 ): more nets than tracks
    15 at ( 217.66 263.63 ) - ( 218.50 264.76 ): more nets than tracks

Further calls from the same wires (``flow/toccoa_btu/route_close.tcl``) took
that to 58 in the first call and then held between 49 and 53.

Causes
------

The markers that stay fall into two groups.

Twenty-one are shorts on M6 between north-edge pins (``node0_rsp_data``,
``node1_rsp_data``, ``node0_req_addr``) and ``VDD``, all at y = 513.7 to
514.0 um, just under the die's top edge at 514.08 um. The M6 straps of the
grid have a pitch of 5.4 um from an offset of 0.513 um, so the last ``VDD``
strap lies at 513.51 to 513.80 um and its ``VSS`` partner reaches past the
edge. The pins on M5 and M7 are entered through M6 right there, so these
shorts come from the grid and not from congestion. The fix is to stop the M6
straps short of the port strip's edge, or to move their offset, in
``pdn.tcl``. The grid is built with the floorplan, so this needs the whole
flow again from the floorplan on.

The rest lie along the east edge of the west-end fence (x = 28.9 to 30 um)
and a few at the arbiter's centre (x = 362 um) and beside the APB fence
(x = 218 to 220 um). The router calls them places with more nets than tracks,
and the cells under them are the fences' scan flops (``SDFHx1``) packed
against the fence boundary. These are a matter of the fences' density, and
the global route's own estimate points the same way (9% of the die over what
detailed routing can fill, up to 164%).

Sign-off layout checks
----------------------

The placement, macros, grid, routing and antenna checks ran on a DEF of the
detailed route (``5_2_route``), since no final stage exists. Only the macros
passed::

  FAIL  placement    check_placement: region placement (244): hold261045, hold261197 and 242 more
  FAIL  grid         2028 supply pins are on no net of their kind: scan_en_tree_0_0_buffer/VDD, ...
  FAIL  routing      3 of 13 items passed
        rules/Short/M6: 21, VDD and node0_req_addr[23] at 358.536 513.808 um, ...
        shorts: 35 shorts, net265441 to net266009 on M2 at 29.421 256.113 um, ...
  N/A   antenna      the kit has no antenna rules

The routing items are the markers above. The 244 cells that break their
region are hold buffers of the repair at global route that joined a fence
(``hold261045`` is in ``slice3``). Why the check rejects them was not found.
The grid item concerns buffers that the repair added after the grid was
connected, and the final stage's ``global_connect`` ties them, so it should
pass on a ``6_final`` DEF, which was not checked.

Unchecked
---------

- Fill, the final report with extraction and the drop analysis, the GDS merge
  with the slice's GDS, and the hand-off views of the top were not run,
  because the route did not close and the whole flow would have to be run
  again from the floorplan for the grid fix.
- The further calls ran in a session of their own on the saved detailed
  route, with the flow's settings, and not inside the flow's detailed route
  stage. The flow now names ``route_close.tcl`` after its detailed route, but
  no run has gone through the stage with it.
- Timing after detailed routing was not looked at.
- The picture below is drawn from the detailed route's DEF, as no final stage
  exists.

.. image:: toccoa_btu_route.png

Sign-off of ``top-r02`` on its layout checks alone (placement, macros, grid,
routing, slack, electrical; ``runs/signoff/toccoa_btu_layout_r02.txt``) passes
placement, grid and macros and fails routing (the markers above), slack and
electrical. Setup misses by 196.8 ps in func at SS (622 endpoints, 45.4 ns in
all, worst from ``u_slice3/lf_data`` into the collector), hold by 23.7 ps at FF
(145 endpoints), and 184 pins exceed the slew limit at SS. The picture above is
now drawn from ``top-r02``'s final DEF.
