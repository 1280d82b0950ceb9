Top global and detailed route without noise cures (runs g31, g32, r08, r09)
===========================================================================

Every placement of the previous pass with the collector's review fixes failed
global routing after its repair (r06, g25, g26: 172 to 230 gcell edges short),
and g30 skipped that repair at the cost of -511.1 ps.

Cause
-----

The repair after global routing in those runs put in about 12,000 buffers for
slew and load, of which the log names most as nets over the slices::

  [INFO RSZ-9972] Found 5768 net(s) into or over blocks that need sharper edges.
  [INFO RSZ-0038] Inserted 12219 buffers in 11952 nets.
  [WARNING RSZ-9976] Among hardened blocks, switching neighbours may throw wires
  with edges over 71.263. 32644 pin(s) have such ...

These are the router's cures against crosstalk, which aim at 71 ps edges on
every net among the slices. No limit asks for them: sign-off judges slew and
load against Liberty and the SDC (320 ps at SS), and its timing has no
crosstalk term. They are now off at both levels before the floorplan
(``tools/signoff_parts.tcl``), and the repair after global routing runs again.

Global route
------------

g31 is the flow of commit 40ee3a8 on slice s3, with the builder's tree from
the clock pin. g32 is the same with the clock trunk (``TOP_CLOCK_TRUNK=1``) in
a build folder of its own.

================================  =============  =============  =============
Figure                            g30            g31            g32
================================  =============  =============  =============
tree                              builder        builder        trunk
repair after global route         skipped        yes            yes
its slew and load buffers                        6,689          6,591
gcell edges short                 2              0              1
setup WNS (ps)                    -511.1         -365.6         -360.1
setup TNS (ns)                    -323.4         -135.7         -88.1
hold buffers, tree stage                         16,355         10,407
hold buffers, global route stage                 23,368         13,568
================================  =============  =============  =============

The trunk reaches its register taps at about 610 ps at SS on the global route
estimate, and the builder's trees under the taps add up to 400 ps more
(``clkbuf_leaf_0_clk_tap2_net`` to ``clkbuf_1_0__f_clk_tap2_net`` alone takes
94 ps of wire). The worst path of g32 is the hand-off collector's hop from
column 2 to the pass register of column 1, one column pitch through a chain
of INVx1 and INVx2 cells with slews up to 354 ps, 1,041 ps from one
register's output to the next one's input. Its repair ended at -81.6 ps, and the incremental route after it
brought the figure back to -360.1 ps.

Detailed route of g31 (r08)
---------------------------

r08 is the detailed route of g31. The first call ended with 1,548 markers,
where top-r03's had ended with 81, and the first further call went 865,
1,922, 1,797 over its iterations without converging, so the run was stopped.
Of the 1,922 markers of that report, 1,250 are M7 shorts, 193 M6 shorts and
179 V6 spacing faults. 1,156 lie within 1 um of y = 261 um (the north row's
pin edge) and 323 within 1 um of y = 207 um (the south row's pin edge).

Of the eight nets in four M7 shorts near the south row's edge, seven run only
between cells of the spine, such as a repair buffer's net from (483.0, 253.9)
to (395.6, 254.2) um. So the spine's own traffic is taken over the slices on
M6 and M7, and its vertical steps meet the slices' pin access at the edges,
where 1,876 pins stand on each slice's 251.856 um edge (M3 and M5
alternately, one every 0.134 um). The new abstract, which obstructs M1 to M5
up to the edge, leaves no slice metal for the router to use there as
top-r03's uncovered strip did.

Trunk on slice s7 (r09)
-----------------------

r09 is the flow of commit 16a031d from the floorplan on slice s7, with the
trunk and further detailed routes only from 500 markers down.

========================================  ==========
Figure                                    r09
========================================  ==========
setup WNS, global route (ps)              -302.5
setup TNS, global route (ns)              -31.3
gcell edges short                         1
hold buffers, tree and global route       20,211
markers after the first detailed route    1,359
  of them M7 shorts                       522
  within 3 um of the north row's edge     654
  within 3 um of the south row's edge     369
setup WNS, routed and extracted (ps)      -233.9
setup TNS, routed and extracted (ns)      -7.7
hold WNS, routed and extracted (ps)       -8.6
pins at or over slew and load limits      570
markers after the repair and finish_route 906
========================================  ==========

Of the 20,178 hold buffers counted at global route, 11,880 feed data inputs
(7,490 in the response path, most of them in the north port strip behind the
node response ports) and 7,205 feed scan inputs. The flow stopped after the
route stage: the repair on extracted wires took back and rerouted cells round
the markers, and the flow's check found nets left unrouted
(``Design has unrouted nets``), so no final database, GDS or sign-off of r09
exists. The flat clock estimate of r09's tree (``make
flat-clock-toccoa_btu-4_1_cts``) gives 642.9 to 754.0 ps of insertion at SS,
111.1 ps of skew, against 650 and 120 ps: the slices' flops are reached at
650.8 to 754.0 ps, about 390 ps at the slice pins plus 290 inside.

What is still open
------------------

The top does not route clean at this outline. The trunk and s7 brought the
first call from 1,548 markers to 1,359 and the routed setup TNS to -7.7 ns, but
three quarters of the markers stay at the slices' pin edges. The spine's load
(20,000 hold buffers, half of them behind the port strip's inputs and the scan
links between gated branches), its height, and the slices' pin count per edge
are the next things to examine.
