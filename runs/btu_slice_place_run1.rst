Slice placement, run 1
======================

The first full-size run took the slice from the three-lane netlist (92,030
cells) through detailed placement on a core of 240.08 x 212.22 um, the size
that the trial synthesis called for. It ended at -16.3 ps, within the -42 ps
goal, but with cells that the flow should never have used.

Cause
-----

The floorplan step repairs timing (sizing, threshold swaps, buffer removal)
before any step of the flow bars cells, so it used the small ``xp`` cells and
turned flops into RVT ones, which the scan swap then kept. Our list also barred
every ``SDF*`` cell, which stopped the repairs from sizing a scan flop once the
swap had made it one. The worst path starts at a weak flop::

    u_node_xform.stage1_product_x[1][14]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   13.58 fF   115.26 ps
    ...
    u_node_xform.stage2_offset[1][48]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    -16.31   slack (VIOLATED)

    SDFHx L 2073      SDFHx R 20233      SDFHx SL 130      INVxp R 3064
    Design area 30908 um^2 61% utilization.

Fix
---

``flow/common/dont_use.tcl`` bars the cells ahead of the floorplan's repair.
The list now bars non-LVT flops and scan flops by name and leaves the LVT scan
flops free for sizing. At 61% before the clock tree and hold buffers, the core
was too small for the 62% target, so it grew to 246.08 x 217.62 um (53,551 um2).

============================  =============  =============
Figure                        Run 1          Run 2
============================  =============  =============
Core (um)                     240.1 x 212.2  246.1 x 217.6
Setup WNS, slow (ps)          -16.3          -23.7
Setup TNS, slow (ps)          -120.3         -23.7
LVT flops (of 22,436)         2,073          22,436
SLVT share of cells           14.4%          15.4%
Utilization, with macros      61%            58%
============================  =============  =============

Slacks are from ``flow/common/report_stage.tcl`` on the saved placement, with
ideal clocks and estimated wires. Run 2 is the subject of its own record.
