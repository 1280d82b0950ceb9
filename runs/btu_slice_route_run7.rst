Slice routing, run 7
====================

Run 7 repeated run 6 from the floorplan with the beam-table and node-buffer
macros 1.008 um apart instead of flush. It is the first routed slice without
router violations, and the first that was given to sign-off.

Cause
-----

In run 6 the three spacing violations sat where one stacked macro ends and the
next begins, on the pin edge (x = 35.37 um on the beam table, x = 214.70 um on
the node buffer). The top pin of each lower macro is only a few tracks below its
edge, and the wire that enters it breaks M4 spacing to the obstruction of the
macro above. Both shapes are fixed, so no amount of rerouting clears them.

Fix
---

``flow/btu_slice/macros.tcl`` leaves 1.008 um (21 M4 tracks) between stacked
macros. The halos of 2 um keep cells out of the gap, so nothing else changes.
Detailed routing then ended with no violation.

Sign-off
--------

The partial sign-off run (slack, electrical, clocks, placement, routing,
macros, grid) on the DEF and GDS of run 7 gave:

===========  ======  ===========================================
Check        Result  Note
===========  ======  ===========================================
placement    PASS    4 of 4
grid         PASS    7 of 7
macros       PASS    11 of 11
slack        PASS    36 of 36, worst setup +4.0 ps (func, SS), worst hold +3.0 ps (func, FF)
electrical   FAIL    12 pins over the 320 ps slew limit at SS in both modes
routing      PASS    5 of 5
===========  ======  ===========================================

The slew misses are all on one net of the ``scan_en`` tree, an ``INVx1`` that
drives eight buffers and three scan enables::

    rebuffer2324/A                          0.320000    0.334667   -0.014667 (VIOLATED)
    u_slot_ctrl.g_slot[38].node_q[29]$_DFF_P_/SE    0.320000    0.334097   -0.014097 (VIOLATED)

``scan_en`` is held by case analysis in both modes, so the flow never gave the
tree wires in its estimates nor a slew, and no repair looked at it. Runs 8 to 10
deal with that, in the record of runs 8 to 13.

==========================  =============  =============
Figure                      Run 6          Run 7
==========================  =============  =============
Gap between stacked macros  0              1.008 um
Placed WNS, slow (ps)       +35.7          +25.6
Global route WNS (ps)       -22.0          +1.0
Final WNS, TNS (ps)         -4.3, -4.3     +0.2, 0
Final hold, fast (ps)       +0.8           +3.1
Router violations           3              0
Standard cells (um2)        18,029         17,970
Utilization                 59.0%          58.9%
SLVT share of cells         7.2%           8.4%
==========================  =============  =============

Final slacks are the flow's, from its extracted SPEF.

Runs 6 and 7 were laid out from a netlist older than the slice RTL, which the
record of runs 8 to 13 explains. The picture of the routed slice is that of run
13 (``btu_slice_route_run13.png``), with the same floorplan: the beam table on
the west edge, the node buffer on the east edge and the stack pairs halfway up,
with the pins along the north edge.
