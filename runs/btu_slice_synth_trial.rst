Slice trial synthesis
=====================

We synthesized ``btu_slice`` at the slow corner (SS, 0.63 V, 100 C, LVT and RVT
cells, 847 ps, 25 ps uncertainty, 5% late derate) at one, two, three and six
lanes, from four copies of ``rtl/`` taken together, whose package
differed only in ``LANES``. Cell counts include the nine SRAMs. The
standard-cell column leaves out their 13,091 um2 of Liberty area.

Results
-------

================  ========  =========  =====================  ================
Lanes             Cells     Registers  Standard cells (um2)   Estimated slack
================  ========  =========  =====================  ================
1                 76,573    17,630     11,982                 +7 ps
2                 83,533    18,399     12,960                 +7 ps
3 (the RTL)       89,699    18,852     13,808                 +7 ps
6                 108,191   19,475     16,298                 +12 ps
================  ========  =========  =====================  ================

Three lanes come out at 89,700 cells, not the planned 50,000, and at 13,800 um2
of standard cells instead of 6,000. Each lane costs 6,200 to 7,000 cells. Six
lanes exceed the 100,000 cells that the sign-off configuration plans for a
slice. The slack is the tool's estimate of the layout at its own aim, so it
shows that the clock is in reach and ranks nothing.

By unit, from a build at three lanes that kept the units apart (92,303 cells,
3% more than the flat netlist) and the flat netlist's registers:

===================  =======  ====================  =========
Unit                 Cells    Standard cells (um2)  Registers
===================  =======  ====================  =========
btu_node_xform       29,611   3,816                 1,670
btu_child_test       22,074   3,112                 1,859
btu_slot_ctrl        16,298   2,887                 5,883
btu_out_queue        8,373    1,684                 4,039
btu_split_descend    6,575    895                   1,452
btu_node_buf         4,651    817                   2,019
btu_beam_table       1,959    330                   968
btu_slice (glue)     1,866    276                   about 730
btu_stack            547      79                    128
btu_req_issue        349      52                    106
===================  =======  ====================  =========

The node transform and the child-test array hold 56% of the cells. Their
products (s20 normals by s32 origins, and the p-vertex sums of every lane) are
what the lanes scale. The slot state and the output queues follow, and they
hold over half of the registers: 64 slots of a 128-bit current entry with their
depth and child counts, and 16 leaf records of 160 bits. No lane count changes
them.

Adder cells
-----------

An earlier build of the same units mapped the products onto FAx1 chains, and its
worst path (beam-table plane register to ``u_node_xform.stage1_product_x``)
missed by 183 ps through nine FAx1 of about 80 ps each. With FAx1 barred that
RTL missed by 105 ps, for 4% more area, so ``tools/synth.tcl`` bars it::

    Path from u_beam_table.beam_planes[1]$_DFF_P_/QN to u_node_xform.stage1_product_x[0][48]$_DFF_P_/D:
      starts at 17.317, arrives at 981.163, is needed at 797.884, slack -183.279
       450.749    1.7118    81.496     1  FAx1_ASAP7_75t_L (_127656_)
       500.495    1.9742    80.203     1  FAx1_ASAP7_75t_L (_137330_)

Long paths in the RTL
---------------------

That earlier RTL also held a path of 30 levels from ``u_req_issue.credits[1][1]``
to ``u_req_issue.credits[0][2]``, through nets of 61 and 48 loads, which missed
by 105 ps in the estimate. The RTL of the lane copies meets the clock in
synthesis, and
its latest path runs from ``u_child_test.g_lane[2].stage_row_select`` to
``u_child_test.out_survive``.

Not checked
-----------

The netlists were not proved against the RTL, and the lane variants were not
simulated. The RTL kept changing during the work, so the layout of run 5 was
made from a netlist of a few minutes later (89,842 cells, 18,916 registers).
