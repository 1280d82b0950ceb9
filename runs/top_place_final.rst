Top placement at full size
==========================

Run ``top-p17`` places the top on the measured slice abstract (250.40 x
221.94 um) as the slice flow wrote it at 02:25, and the netlist of
``top-s02``. The block is 771.39 x 508.68 um
with channels of 10.10 um. Fences hold the dispatcher's input registers and
the hand-off merge's output stage at the west end, the leaf merge's output
stage at the east end, the APB registers above the west channel, and the tag
FIFO heads with the ready logic in the port strip's middle. The global placer
aims at 3% overflow and leaves buffering to repair, and a setup repair runs
once more after legalization.

=================================  ===========  ==========
Figure                             Goal         top-p17
=================================  ===========  ==========
worst setup slack, slow corner     -42 ps       -42.6 ps
total negative slack                            -392 ps
failing endpoints                               45
standard cell area                              12,657 um2
cells and slices over the core                  88.3 %
floorplan check                    all pass     all pass
=================================  ===========  ==========

Slacks use ideal clocks, 5% derates, 25 ps of setup uncertainty and the flow's
placement estimate of the wires. The worst slack misses the goal by 0.6 ps.

Cause and fix
-------------

Before this run the worst paths went from the port register
``u_node_ret.rsp_valid_q`` down to the tag FIFO heads in the spine and back up
to ``nodeb_rsp_ready``, crossing the north row twice (``top-p16``)::

  u_node_ret.rsp_valid_q[0]/QN
    load_slew169584  BUFx12f  40.9 fF             (to the spine)
    load_slew169585  BUFx6f            181.0 ps
    ... 5 cells of ready logic ...
    load_slew185826  BUFx12f  41.0 fF             (back to the strip)
    load_slew185827  BUFx6f            181.2 ps
  node1_rsp_ready    arrival 651.6 ps, required 397.0 ps, slack -254.6 ps

The ready logic reads the port registers and the FIFO heads, and drives the
port, so we fence the heads, the port registers' valid bits and the ready
registers in 30 um at the middle of the port strip. The FIFO's storage and its
read multiplexer stay free in the spine, so the only crossing is on the path
into the heads, which has a full cycle.

=========  ========================================  ========  ==========
Run        Change                                    WNS (ps)  TNS (ps)
=========  ========================================  ========  ==========
top-p14    ends and APB fenced, earlier RTL          -78       -157
           and slice timing
top-p15    as top-p14, port buffers put back at      -88       -1,238
           their pins before repair
top-p16    ends and APB fenced                       -255      -2,137
top-p17    plus the ready fence                      -43       -392
top-p17n   no fences at all                          -74       -701
top-p18    as top-p17, two repair rounds after       -66       -1,758
           legalization
=========  ========================================  ========  ==========

Putting the port buffers back at their pins before repair (``top-p15``) and a
second repair round after legalization (``top-p18``) both made the placement
worse, so the flow does neither. Between ``top-p14`` and ``top-p16`` the RTL
of the response path and the slice's Liberty changed, and the ready logic moved
from one crossing of the north row to two.

Paths that still miss
---------------------

========  ====  =========================================================  ================
Slack     Ends  Path                                                       Cause
========  ====  =========================================================  ================
-42.6     2     ``u_reset.core_rst_n`` to ``stage4_valid_q`` of column 0   RTL
-28.4     10    request queue ``count_q`` to ``node_req_addr``             RTL, distance
-22.9     9     ``node_req_addr`` to ``node1_req_addr``                    distance
-17.9     3     arbiter ``credit_q`` to ``node_req_addr``                  RTL, distance
-15.1     9     ``scan_in`` to ``u_slice5/scan_in``                        constraint
========  ====  =========================================================  ================

One register, ``u_reset.core_rst_n``, gives the synchronous reset of every top
unit, and repair builds its net as a chain of 15 buffers across the block,
632 ps up to the last gate. A copy of the reset register per unit, as the
slices already have, would remove this path. The arbiter's grant reads all six
request queues and its credit and tag counters in the spine and loads
``node_req_addr`` in the port strip in the same cycle, and that register then
drives its pin along the strip. The scan inputs of ``u_slice5`` carry the
functional mode's budget of 340 ps over about 420 um from the east channel. These are reported as RTL and constraint items rather than mended in
the layout.

Later runs on the slice's newer views
-------------------------------------

The slice's views were written again while this work went on, with the same
LEF and new Liberty timing. On them the same settings lose the goal again, now
on the arbiter. Its pick reads the six request queues' counts in the spine and
loads ``tag_in_q``, ``node_req_addr`` and ``credit_q``, which the placer puts
in the port strip beside their pins, so the grant crosses the north row inside
one cycle. In ``top-p19`` the pick itself went up into the strip. A fence that
keeps the pick and the credit and tag counters at the spine's centre
(``top-p20``, ``top-p21``) gained 38 ps on the same netlist and stays in the
flow, but the crossing remains:

=========  ==========================================  ========  ==========
Run        Netlist and change                          WNS (ps)  TNS (ps)
=========  ==========================================  ========  ==========
top-p19    slice as black box, as ``top-p17``          -251      -14,431
top-p21    slice as black box, arbiter fence           -213      -4,466
top-p20    ``top-s02``, arbiter fence                  -131      -3,190
=========  ==========================================  ========  ==========

``top-p19`` and ``top-p21`` went through the make include's
``place-toccoa_btu`` target, as the landing checks run it, on a black-box
synthesis of their own. The worst path of ``top-p20``::

  g_bank[].u_node_arb.g_queue[].u_queue.count_q -> g_bank[].u_node_arb.tag_in_q   -130.8 ps
  g_bank[].u_node_arb.g_queue[].u_queue.count_q -> g_bank[].u_node_arb.node_req_addr  -80.0 ps (32 ends)
  u_reset.slice_rst_n -> u_slice4/rst_n                                            -83.1 ps

So the placed slack of the top rests on the arbiter's one-cycle grant across
the north row, and ``top-p17`` met it by a favourable placement rather than by
a margin. A register between the queues' pick and the outputs in the port
strip, or the grant's outputs kept in the spine, would take the crossing out
of the cycle.

Unchecked
---------

Hold was not analysed, since no clock tree is built at this stage. A trial
global route of ``top-p14`` (in a session of its own, not in the flow) gave
-360 ps and -89 ns of TNS with routed-layer estimates, led by stage 3 to stage 4
of the response path over the north row, where the repair after legalization
had then used the weak ``xp`` buffers: that step ran without the dont-use list,
which ``repair_legal.tcl`` now sets. The same trial was not repeated on
``top-p17``. The early sign-off run on the placed DEF passed the tap rule
(69,718 cells) and could not run its constraint checks, because the
configuration gives the slice's Liberty for the slow and fast corners only
and the checks want a typical one as well.

.. image:: toccoa_btu_place.png
