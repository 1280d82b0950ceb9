=======================
Integrating toccoa-btu
=======================

toccoa-btu is a hard block of 775.872 um by 484.92 um (1.6:1), long east-west,
with six hardened ``btu_slice`` partitions of 251.856 um by 207.36 um inside.
The outline follows from the slice's size at 62% utilization (*toccoa-btu*,
section Slice size). The GPU
places one per shader cluster. Its ports, records and registers are
specified in *toccoa-btu interface*.


Pins and edges
==============

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Ports
     - Clock
     - External delay
   * - west
     - beams in, hand-offs out, toward the shader cores
     - ``beam_*``, ``handoff_*``
     - ``clk``
     - 340 ps beams, 465 ps hand-offs
   * - north
     - node cache banks 0 and 1
     - ``node0_*``, ``node1_*``
     - ``clk``
     - 425 ps
   * - east
     - leaf records, toward the triangle units
     - ``leaf_*``
     - ``clk``
     - 380 ps
   * - south
     - APB, resets, scan
     - ``apb_*``, ``rst_n``, ``pclk``, ``presetn``, ``scan_*``
     - ``pclk`` for APB
     - 2.0 ns for APB
   * - south-west corner
     - core clock
     - ``clk``
     -
     -

External delays count from the mean clock arrival at the block's registers,
so the chip's tree must bring the neighbouring blocks' registers to that same
point. Every input goes into a register after one buffer, except
``leaf_ready`` and ``handoff_ready``, which drive the enables of their port's
output and skid registers. Every output comes from a register, or from
registers through a few gates, through one buffer. The block is characterized with a BUFx4 (LVT) driver and a 10 fF load
at every port.

The block routes signals on M1 to M7 and uses M8 and M9 for its power mesh,
which leaves no layer for chip signals over it.


Clocks and resets
=================

``clk`` runs at 847 ps in functional mode and 5 ns in scan shift. ``pclk`` runs
at 5 ns in both and is asynchronous to ``clk``. The block's insertion delay
from the ``clk`` pin is at most 650 ps (planned 600), with at most 120 ps of
skew across its registers.

``rst_n`` and ``presetn`` are active low and may be asserted asynchronously.
The block synchronizes both, so the clocks must run during a reset. ``rst_n``
must stay low for at least 16 ``clk`` cycles and ``presetn`` for at least 4
``pclk`` cycles. The block's core ports follow ``rst_n`` from the fifth ``clk``
edge after it changes, while the node cache follows the pin at once, so a
shorter core reset could lose the cache's first credits. Each can be used alone. A core reset leaves APB usable, and an
APB reset leaves the traffic running with the default configuration. The
node cache must take ``rst_n`` as its own reset.


Node cache
==========

Each bank takes 48-bit requests without a ready, against credits, and returns
512-bit nodes in request order on a valid/ready port. The block's credit count
is 0 after a core reset, and after its own reset the cache sends 16 credit
pulses per bank, only while ``nodeb_rsp_ready`` is high. The cache then returns
a credit for every queue entry it frees, holds a response while ready is low,
and drops its queue on ``rst_n``. The block keeps at most 64 requests
outstanding per bank, and it reaches two visits per cycle only when each bank
answers within about 62 cycles. *toccoa-btu interface*, section Node cache,
gives the full contract.


Power
=====

``VDD`` and ``VSS`` are pins on the block's M9 straps, over an M8 and M9 mesh
that covers the whole block. The chip's grid lands on them. The static IR drop
limit of 3% per rail counts from these pins, 1.0% within the slices and 2.0%
in the top, so any drop in the chip's grid above them must be budgeted
separately. The SRAMs count 3 mW for each of the 30 ``fakeram7_64x256`` and
5 mW for each of the 24 ``fakeram_256x128``, 210 mW in all. Cell power comes
from the throughput workload.


Scan
====

.. list-table::
   :header-rows: 1

   * - Ports
     - Use
   * - ``scan_en``
     - 0 in functional mode, 1 to shift
   * - ``scan_in[119:0]``, ``scan_out[119:0]``
     - 20 chains per slice, bits ``20s`` to ``20s + 19`` for ``u_slice<s>``
   * - ``scan_in[142:120]``, ``scan_out[142:120]``
     - the top's 23 chains on ``clk``
   * - ``scan_in[143]``, ``scan_out[143]``
     - the top's chain on ``pclk``

Every flop is scanned, and a chain holds at most about 1,000 flops of one
clock domain and one level. In shift mode both clocks run at 5 ns. Clock gates
take their test enable from ``scan_en``, so every gated clock runs during
shift. The scan outputs are low until the chains are stitched.


Slice constraint set
====================

The six slices are one hardened block with one constraint set,
``constraints/btu_slice.func.sdc`` and ``constraints/btu_slice.shift.sdc``.
It gives each port group an input or output delay counted from the mean clock
arrival at the slice's flops, and it assumes that the clock reaches the
slice's ``clk`` pin at a fixed source latency after the block's clock pin. The
slice's layout, abstract and sign-off all come from this set, so it must hold
for every copy as placed.

The first budgets were planned from the distance between a slice's pins and
the top's registers in the spine (*toccoa-btu*, section Hierarchical timing).
They are set once more from flat timing of both levels with extracted wires.
For each port, the flat run gives its worst context over the six copies, which
is the delay that the copy's surroundings really take before or after the
pin, and each group's budget becomes the worst context of its ports plus a
20 ps margin (*toccoa-btu*, section Budgets, defines the context and the
rules). *Slice budget table* lists every port and group with its worst
context, its budget and the difference. It is generated by ``make
budget-table`` and must show every port inside its budget, no budget more than
85 ps looser than its port's worst context, and clean flat timing. The table
in this hand-off compares the first budgets with ``top-r03`` and fails. No
group meets its setup budget there. The top's registers on the slice ports do
not stand next to the pins as planned. The three worst input paths that we
traced take six to eleven cells and 390 to 580 ps from the top register's
output to the slice pin, and the top's tree reaches the slice pins at 462 to
501 ps at SS against the assumed 300 ps. The set is rebudgeted once the top
routes with its new tree and collection paths.

To place the slice somewhere else, keep its views and constraints and treat
each budget as a contract on the new parent. Every input must arrive within
its ``-max`` after the slice's mean flop clock and no earlier than its
``-min``, every output must be given the time that its ``-max`` and ``-min``
leave, and the clock must reach the slice pin no later than the source
latency. The parent's registers must be balanced to the slice's mean flop
clock for these numbers to mean the same thing. We check a new parent the way
we check this one, with flat timing of both levels and the per-port contexts
that ``scripts/flat_timing.tcl`` writes, read against the slice's SDC by
``scripts/budget_table.tcl``. A port outside its budget needs a change in the
parent, or a new budget with the slice laid out and signed off again. A budget
looser than its context is safe for the parent, and the 85 ps rule only keeps
the slice from paying for margin that no context uses.


Hand-off views
==============

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the block with its six slices merged
   * - LEF
     - the block's abstract, and the slice abstract
   * - Liberty
     - the block at the slow, typical and fast corners
   * - netlist
     - the routed block and slice netlists
   * - SPEF
     - extracted parasitics of the top and of the slice
   * - SDC
     - the block's functional and shift constraints, and the slice
       constraint set with its budget table
   * - timing reports
     - flat timing across both levels with extracted parasitics

The SRAM views are typical only, so every timing figure through an SRAM is an
estimate.


Status
======

Nothing is signed off yet. The slice has been placed but not routed, and the
top has no layout record yet. The slice budgets are planned figures and are set
once from flat timing. The measured figures so far are these:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
     - Source
   * - workload visits per 1,000 cycles
     - at least 1,950
     - 1,980
     - ``signoff run signoff/toccoa_btu.toml --only design,bench``
   * - visit loop from the slice's input port
     - ``13 + PASSES`` (15)
     - 15
     - ``signoff run signoff/btu_slice.toml --only design,bench``
   * - slice cells at three lanes
     - none (planned 50,000)
     - 89,699
     - run record *Slice trial synthesis*
   * - top cells of its own
     - none (planned 35,000)
     - 47,938, the slices counted as one cell each
     - ``make synth-toccoa_btu``
   * - slice setup slack after placement, slow corner
     - 0 ps or more
     - +24.4 ps, an estimate on the SRAMs' typical-only model
     - run 5 in *Slice placement, run 2*
   * - slice utilization after placement
     - 62% at most
     - 55%
     - run 5 in *Slice placement, run 2*
