Slice routing, runs 8 to 13
===========================

These runs started from the placement of run 7 (runs 8 to 10) or from a new
netlist (runs 11 to 13), and went from the clock tree to GDS in about seven
minutes each. Each mends one thing that sign-off or the equivalence check
found in the run before it.

scan_en slew (runs 8 to 10)
---------------------------

The partial sign-off of run 7 found 12 pins of the ``scan_en`` tree over the
320 ps slew limit at SS. ``cts_post.tcl`` now lifts the case analysis on
``scan_en`` for one ``repair_design`` with a 20% margin. In run 8 that repair
saw nothing, because the estimate had been made while ``scan_en`` was still
held, and a held net gets no wire. The worst pin stayed at 349 ps::

    rebuffer2324/A                        320.00  348.94  -28.94 (VIOLATED)

Estimating again once the case analysis is lifted (run 9 onwards) gives the
tree its wires, and the same pin came out at 184 ps. In run 13 the slowest pin
of the whole slice, ``scan_en`` free, is at 310 ps.

Scan port window (runs 9, 10, 12, 13)
-------------------------------------

In the functional mode the scan ports carry budgets of 640 ps, so a path from
``scan_in`` to the first flop of a chain has about 120 ps at SS between its
setup and hold limits. The clock tree spends most of that. The reference
register of the port budgets and the flops at the chain ends sit on different
branches, which are 20 to 25 ps apart at SS in one direction and about as far
at FF in the other, because one branch has more wire and the other more cells.
Hold buffers that meet hold at FF with a 10 ps margin are then too slow at SS.
The path that run 12 missed shows it (SS)::

    u_child_test.store_offset[51]$_DFFE_PP_/CLK (reference)   606.95
    640.00 1246.95 v input external delay
    hold21816/Y (BUFx4_ASAP7_75t_R)                          1324.41
    hold21817/Y (BUFx4_ASAP7_75t_R)                          1365.36
    hold49464/Y (BUFx2_ASAP7_75t_R)                          1396.44
    u_node_buf.port1_data[483]$_DFF_P_/CLK                   1418.88
    -13.28   slack (VIOLATED)

A setup margin of 5 ps (run 9) pushed the same ports into hold misses at FF
(-2.8 ps), so that margin was taken out again. Run 13 lowers the hold margin
from 10 ps to 6 ps, the least that the flat timing of the block asks for.

Stale netlist (run 11)
----------------------

The first equivalence check of a routed netlist ended with no answer, and 20
clock gates of the RTL had no partner in it. The slice netlist dated from
before the last change to the slice RTL, which added a clock gate to every slot
(``u_slot_ctrl.g_slot[*].u_slot_gate``). The slice was synthesized again from
the current RTL (89,355 cells, 103 clock gates) and laid out from the floorplan
on. Runs 1 to 10 are of the older netlist.

Chain ends (run 12)
-------------------

With the slot gates, scan chain 1 ended on a gated flop, whose clock comes
about 60 ps after the mean, and ``scan_out[1]`` missed by 23.7 ps at global
route. ``flow/btu_slice/scan_ends.tcl`` (sourced by ``cts_post.tcl``) moves the
ungated flop of such a chain that lies nearest its ``scan_out`` pin to the end
of the chain. Only chain 1 needed it. The scan shift simulation traces the
chains from the netlist, so it follows the new order.

Results
-------

=====================  ========  ========  ========  ========  ========  ========
Figure                 Run 8     Run 9     Run 10    Run 11    Run 12    Run 13
=====================  ========  ========  ========  ========  ========  ========
Netlist                old       old       old       new       new       new
Setup margin (ps)      0         5         0         0         0         0
Hold margin (ps)       10        10        10        10        10        6
Global route WNS (ps)  +0.5      +5.7      +2.4      -23.7     -19.5     -12.6
Final WNS (ps)         -3.3      +11.0     +1.7                -13.3     -2.4
Final hold, FF (ps)    +3.3      -2.8      -0.5                +5.9      -0.0
Slew misses, SS        12        0         0                   (b)       0
Router violations      0         0         0                   0         0
Standard cells (um2)   17,839    17,883    17,897              17,701    17,549
SLVT share             7.5%      9.0%      8.5%                12.0%     15.3%
=====================  ========  ========  ========  ========  ========  ========

Slacks are the flow's, from its extracted SPEF. Slew misses are counted on the
same SPEF with the case analysis on ``scan_en`` lifted. (b) not checked. Run 11
stopped at global route.
Global route in runs 11 to 13 leaves 1,100 to 1,800 gcell edges above the
capacity that it keeps back for detailed routing (the platform lowers each
layer by 25%), none short of real tracks, and detailed routing closed each time.

Run 13 is the current layout, and the views of the slice come from it. Its
checks:

=================================  ==========================================
Check                              Result
=================================  ==========================================
Equivalence to the RTL             equivalent (scan_en at 0, reset of 16 cycles)
Scan shift, 20 chains, 256 bits    intact; with chain 7 cut, 122 bits wrong
Control outputs after reset        known from cycle 8 of reset on
Insertion from clk, SS             278 to 329 ps, mean 297 ps
Skew, flops and SRAM clocks        50.9 ps at SS, 32.4 ps at FF
Utilization                        58.1% (target 62%)
SLVT share of cells                15.3%
=================================  ==========================================

The two scan inputs that still miss by a few picoseconds in the flow's own
timing (``scan_in[12]`` setup -2.4 ps, ``scan_in[0]`` hold -0.02 ps) are what
remains of the window above. The layout alone can't widen it.

Sign-off of run 13
------------------

The partial sign-off run gave placement, grid, macros, routing and electrical PASS
(the ``scan_en`` slew is mended), and slack FAIL on the window above: 6 of
39,708 endpoints miss setup in the functional mode at SS, all of them first
flops of chains fed from ``scan_in``, by 32 ps in all. Hold is met with +5.3 ps
(FF), and every other mode and corner passes. The worst path, as sign-off times
it::

    u_slot_ctrl.g_slot[13].near_q[2]$_DFF_P_/CLK (reference)   0.6223
    0.6400    1.2623 v input external delay
    hold15859/Y (BUFx2_ASAP7_75t_R)                             1.4080
    u_node_buf.port0_data[237]$_DFF_P_/CLK                      1.4281
    -0.0151   slack (VIOLATED)

The capture flop is clocked 41 ps before the reference register here, and the
five hold buffers (143 ps) are what FF asks for. Closing these six paths needs
a wider window, either a smaller functional-mode budget on the scan ports or
chains that start on registers nearer the reference in latency.

The clocks check of that run was stopped before it ended (on run 7 it had
taken over 40 minutes), so clocks is unchecked on run 13.
