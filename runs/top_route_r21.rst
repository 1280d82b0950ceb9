The west end's hold buffers, and scan chains in leaf order (runs r21 and r22)
=============================================================================

r15 met setup at the top with the repairs' price of area at 20, but its route
left markers in the spine's west end and took 113 minutes (``top_route_r15.rst``).
We looked at what stands there before changing the flow again.

Cause
-----

Binning r15's cells after global routing by 5 um of x showed the pile-up. The
west end fence ran from 5 to 40 um, and the placer had pulled its beam input
registers (``u_dispatch.in_data_q``) against the fence's pin side. The tree's
hold repair then put 1,741 buffers on their D pins, four to five a bit, next to
them.

==========  ============  =========  ===========  ============
x (um)      hold buffers  registers  rows filled  pins per um2
==========  ============  =========  ===========  ============
0 to 5      11            0          39%          24.2
5 to 10     1,431         424        108%         34.8
10 to 15    433           423        76%          18.8
15 to 20    0             176        26%          4.9
20 to 25    0             54         8%           1.5
==========  ============  =========  ===========  ============

Each beam input needs about 40 ps at FF. The input delay of 0 counts from the
reference register's clock, taken early, and the input register's clock is
taken late, both through about 400 ps of tree with 5% derates and no common
path credited between them. A trace of ``beam_data[271]`` on r15 at FF read
+15.3 ps with its four hold buffers, which add 47.4 ps, so about -32 ps
without them. The buffers are the cure
the limits leave, so they need room. The 129 hold buffers on the same
registers' scan inputs came from links between gated branches.

Changes
-------

- The beam input registers get a fence of their own, 12 to 24 um from the
  pins, and the end's other registers stand from 24 to 42 um
  (``flow/toccoa_btu/regions.tcl``).
- The repairs' price of area is 20 by default (``TOP_AREA_PRICE``).
- The scan chains are put in the order of the tree's leaves after the tree is
  built (``flow/toccoa_btu/scan_order.tcl``). The walk now follows clock
  inverters too, so all 24 of the top's chains were reordered (r19 left three).

r21 is the flow of commit ``eff4347``, built from the floorplan on slice s8.

r21
---

==============================================  ===========  ===========
Figure                                          r15          r21
==============================================  ===========  ===========
links between leaf nets, before and after       17,205 (a)   17,901 to 2,766
hold buffers, the tree's repair                 12,882       8,288
hold buffers, the repair after global routing   n/a          10,387
setup at global route, report                   -113.1 ps    -70.2 ps
setup at global route, repair's last row        -35.7 ps     +2.8 ps
markers, first detailed route, round 10         372          198
rounds of the first detailed route to 0         not reached  27
markers after the routed repair                 63           0
route stage (detailed route and repair)         113 min      37.5 min
floorplan to GDS, 8 threads                     n/a          57 min
sign-off routing                                69 markers   pass, 0
sign-off setup, every mode and corner           +14.4 ps     +4.1 ps
sign-off hold, every mode and corner            -27.8 ps     +5.3 ps
slew pins over 320 ps, SS / TT / FF             214/108/78   101/70/46
==============================================  ===========  ===========

(a) r19, on r15's placement.

Sign-off figures are from ``signoff run signoff/toccoa_btu.toml --only
routing`` and ``--only slack,electrical``, run side by side at 4 threads each
(``runs/signoff/toccoa_btu_r21.txt``). The routing check took 42 minutes and
10.4 GB, the slack and electrical checks 24 minutes and 3.3 GB. Setup and hold
pass at every mode and corner, for the first time at the top, and the routing
check passes too. The slack check fails only on its pending row, which asks to
be removed.

The pile-up moved rather than went. After global routing, x = 10 to 15 um held
1,151 hold buffers, 240 registers and the port buffers, 102% of the rows and
45.6 pins per um2, while x = 20 to 25 um stood at 14%. Global routing put the
worst demand, 174%, near (10.3, 264.5) um. The first detailed route still
converged, most of its markers at round 10 being at the west channel's mouth
(108 of 198), where column 1's beat registers meet bank 0's response path, and
46 in the west end. Spreading the input registers over their fence, so that
their hold buffers find room between them, is written but not run.

The top's equivalence check then failed on r21's routed netlist: 1,833 points
differ, the first at ``node0_req_addr[10]``. The reorder rewired the first cell
on a chain's path to ``scan_out`` onto the new last flop, and on one chain that
cell, an inverter, also drove ``node0_req_addr[10]``. So r21 is not a valid
netlist, and its figures stand only as a guide to r22.

r22
---

r22 is the flow of commit ``b4085d5``, from the tree on r21's placement. The
reorder now keeps each chain's first and last flops, and with them the links
to the scan ports, as stitched. Its links between leaf nets came to 2,791. The
netlist written after the tree is proved equal to the RTL (30 s). Its global
route report read -113.1 ps and -692.0 ps in all (r21: -70.2 ps and
-475.6 ps), and the repair's last rows +9.0 ps of setup and +6.0 ps of hold.
Its first detailed route stood at 456 markers after eight rounds (r21: 274),
and it was stopped there at the landing, so no sign-off figure of r22 exists
yet.

Not run
-------

The drc, lvs, ir and clocks checks were not run on r21 or r22, nor flat timing
on r21. The DRC check on r20, started for the pin-edge rules, was stopped
unfinished to free the machine for r22.
