Slice at the 62% outline (run s1)
=================================

The slice's outline is now the one that *Slice size* in ``doc/plan.rst``
derives for 62% utilization and a block of 1.6:1: a core of 247.536 x
203.04 um (4,584 sites by 752 rows) and a slice of 251.856 x 207.36 um. Only
``DIE_AREA`` and ``CORE_AREA`` changed. The macro placement and pin scripts
find their positions from the core and die, so the stack pairs stand halfway
up the lower core and the pins spread over the slightly wider edge. Run s1 is
``make finish-btu_slice`` from an empty flow folder, 4.6 minutes on 4 threads.

==========================  ==============  ==============  ==============
Figure                      Run 16          u62 (trial)     s1
==========================  ==============  ==============  ==============
die (um)                    250.4 x 221.9   242.8 x 215.2   251.9 x 207.4
core (um2)                  53,551          50,285          50,260
utilization                 58.2%           62.1%           62.3%
setup WNS, final            +22.8 ps        +13.0 ps        +25.5 ps
hold WNS, final             +2.1 ps         +0.5 ps         +2.9 ps
router markers              0               0               0
standard cells (um2)        17,617          17,681          17,752
SLVT share of cells         8.2%            8.7%            9.5%
clock insertion, SS (ps)    265.7-306.2     251.2-297.6     270.7-326.9
clock skew, SS (ps)         40.4            46.5            56.3
clock insertion, FF (ps)    159.6-187.1                     164.0-204.0
==========================  ==============  ==============  ==============

Slacks are the flow's final report on its extracted wires. Utilization and
SLVT share are ``make utilization-btu_slice``, which now also fails a slice
more than 0.5 points off 62%. Clock figures are ``make clock-btu_slice``.
Sign-off was not run on s1.

The skew within the slice rose to 56.3 ps, close to its 60 ps limit, and the
latest flop is 20 ps later than in run 16. Both come from the tree builder on
the lower core and were not worked on in this run.

The picture shows the cells that carry their unit's name (nearly all of them
registers) by unit, without wires (``make
unit-picture-btu_slice-6_final``). The pin edge, which faces the spine, is at
the top. The slot controller and output queue stand along the pin edge, the
beam table's three SRAMs on the west side, the node buffer's two on the east
side, and the stack's four in two back-to-back pairs in the middle, with the
node transform and child test below them.

.. image:: btu_slice_route_s1.png

=====================  ======================================
Colour                 Unit
=====================  ======================================
red                    ``beat_data`` (384 cells)
green                  ``g_operands`` (323 cells)
orange                 ``u_beam_table`` (970 cells)
purple                 ``u_child_test`` (1,859 cells)
cyan                   ``u_node_buf`` (2,021 cells)
magenta                ``u_node_xform`` (1,702 cells)
lime                   ``u_out_queue`` (4,063 cells)
pink                   ``u_req_issue`` (106 cells)
teal                   ``u_slot_ctrl`` (6,081 cells)
lavender               ``u_split_descend`` (1,458 cells)
brown                  ``u_stack`` (129 cells)
=====================  ======================================
