Slice budgets against top-r03
=============================

We read the slice's first budgets against flat timing of the routed top
``top-r03`` with slice run 16, both with extracted wires, from the archived
databases. ``make flat-timing-toccoa_btu`` with ``TOP_FINAL`` and
``SLICE_FINAL`` on those results repeats the slacks of *Top detailed route*
(-189.8 ps setup in func at SS, -14.0 ps hold at FF) and now also writes the
per-port contexts. ``make budget-table`` on them writes *Slice budget table*
and fails, as it must while flat timing is not clean. The four flat sessions
took 1.6 minutes on 4 threads, and the table 4 seconds.

Result
------

Every group misses its setup budget by hundreds of picoseconds, and the clock
reaches the slice pins 162 to 201 ps after the source latency that the SDC
assumes (461.6 to 501.0 ps at SS). Counted by port, mode and side, 3,806
ports lie outside their budget and 1,078 hold budgets are more than 85 ps
looser than their worst context.
The functional mode follows, with ``-max`` as setup and ``-min`` as hold. The
shift mode differs only in the scan budgets.

=========================  =====  ===========  ====================================  =================
Ports                      Check  Budget (ps)  Worst context (ps)                    Over 85 ps looser
=========================  =====  ===========  ====================================  =================
``spine_inputs``, 405      setup  110          644.4 (``u_slice5/ho_credit``)        0
``spine_inputs``           hold   0            9.6                                   47
``response_inputs``, 1038  setup  130          752.8 (``u_slice3/nrsp1_data[185]``)  0
``response_inputs``        hold   0            37.0                                  396
``spine_outputs``, 391     setup  70           808.1 (``u_slice2/ho_data[70]``)      0
``spine_outputs``          hold   0            -36.2 (29 outside)                    68
``scan_in*``, 20           setup  350          483.9                                 0
``scan_out*``, 20          setup  350          609.0                                 0
clock latency              clk    300          501.0 (``u_slice5``)                  0
=========================  =====  ===========  ====================================  =================

The cause is the top's floorplan around the slice pins. The plan has the top
register every slice port next to the slice's pin edge, with about 40 um of
wire. The three worst inputs that we traced run far longer::

  u_node_ret...stage4_data_q[185]/QN    904.6  ->  u_slice3/nrsp1_data[185]  1480.4  (INV, 5 buffers)
  u_collect.u_handoff.in_credit[5]/QN   909.4  ->  u_slice5/ho_credit        1409.9  (10 buffers, INV)
  u_dispatch.g_column[1].data_q[349]/QN 898.4  ->  u_slice4/bm_data[349]     1289.1  (INV, 9 buffers)

The launching flops' late clock arrivals also lie 38 to 111 ps after the
receiving copy's mean flop clock. The outputs into the collector are the same
story in the other direction (*Top detailed route*). The spread inside each
group is as wide as the misses, from 193 ps (``rst_n``) to 644 ps among the
spine inputs, so no single budget per group can meet the 85 ps rule until the
top's boundary registers move next to the pins.

On the hold side the ``-min 0`` budgets cost the slice real cells. The
``nrsp1_data[185]`` path above passes three hold buffers inside ``u_slice3``
after its input buffer. With ``-min 0`` the slice's own timing must assume
that the bit can change at its mean clock, while in every copy it changes at
least 96.4 ps later (``u_slice4`` at FF).

Proposal from these figures
---------------------------

As an example only, the generator's proposal at a 20 ps margin, given as
``-max`` / ``-min``. It was not written into the SDC, because ``top-r03`` is
not the layout to budget from.

==========================  =======  =========  =======================
Ports                       Now      Proposed   Still over 85 ps looser
==========================  =======  =========  =======================
``spine_inputs``            110 / 0  665 / -11  403 / 135
``response_inputs``         130 / 0  773 / 17   1035 / 56
``spine_outputs``           70 / 0   829 / -57  389 / 181
``scan_in*``, func          350 / 0  629 / 47   20 / 0
``scan_out*``, func         350 / 0  629 / 130  10 / 4
``scan_*``, shift ``-max``  2300     2579
clock latency               300      521        0
==========================  =======  =========  =======================

An output budget of 829 ps in an 847 ps period would leave the slice nothing,
which shows that these contexts can't be budgeted away.

Checks of the table
-------------------

``make budget-table`` first runs the table on a doctored copy of the reports,
with one report removed, one port line removed, one line garbled, one input
moved 2,000 ps later, one input moved 5,000 ps earlier in every copy and one
setup slack made negative. It must fail with each of the six faults, and does.
We also built, with a scratch script outside the repository, a copy of the
``top-r03`` reports in which every context sits 10 ps inside its current
budget, every clock 10 ps inside the latency and every slack is positive. The
table passes it. Four edits then gave exactly four faults: ``lf_data[7]``
outside its budget, ``lf_credit`` more than 85 ps looser in every copy, the
clock of ``u_slice5`` after the latency, and a negative hold slack.

Not checked
-----------

The contexts count from the mean flop clock, as the budgets are stated, and
leave out the clock reconvergence credit that the flat paths get (32.7 to
49.5 ps on the paths above), so a budget at the worst context is that much
safer than flat timing needs. The slice's own timing counts each budget from
one reference flop near the mean, and we did not measure how far that
reference's early and late arrivals lie from the midpoint used here.
