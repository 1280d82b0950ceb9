=============
Design review
=============

These are the faults found by working concrete cases through the plan, before
design work (R1 to R10) and again after the changes they caused (S1 to S6).
The collector's column registers, which took the place of the merges' port
registers after the first layout, were reviewed the same way from the
requirements, the plan and the change alone (C1 to C7).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Bank 0 answers slot 3 and bank 1 answers slot 9 of one slice in the same
       cycle. Both need a write into the same single-port node-buffer macros.
       A long miss followed by a burst of in-order responses to one slice
       breaks it too.
     - high
     - A slice takes two responses per cycle into two port registers, writes
       one per cycle ahead of visit reads, and keeps a one-entry backlog.
       ``btu_node_ret`` mirrors each backlog and holds a bank only when the
       slice's backlog is full, and the banks then take turns.
     - top cache_late run (long misses, then bursts to one slice), slice
       backpressure run (bursts that fill the backlog), assertions in
       ``btu_node_ret`` (at most ``2 - b`` responses per slice per cycle) and
       ``btu_node_buf`` (the backlog never overflows)
   * - R2
     - A bank frees 16 queue entries while its lookups miss for 150 cycles,
       and returns 16 credits. The arbiter grants 16 more, so 32 tags sit in a
       16-deep FIFO and later responses go to the wrong slot.
     - high
     - A grant needs a credit and a free tag entry, and the tag FIFO is 64
       deep.
     - top cache_late run, whose cache frees queue entries long before it
       answers and reaches 64 requests outstanding. The cache model checks
       each request against a credit and the 64-tag limit, the
       ``btu_node_ret`` assertions check each response's slot and data at its
       slice, and the scoreboard compares every record with the model.
   * - R3
     - A core reset alone with 10 requests outstanding. The arbiter restarts
       with 16 credits and an empty tag FIFO while the cache still answers the
       old 10 and returns their credits. The count reaches 26, and stale nodes
       land in new beams' slots.
     - high
     - The node cache shares ``rst_n`` and drops its queued requests and
       undelivered responses. Every core port is closed during the reset,
       ``nodeb_rsp_ready`` included. S5 settles how credits start.
     - top core_reset run, a reset with 130 beams in flight and requests
       outstanding on both banks. The bench checks that every core port is
       closed, and a held second beat is offered through the reset and taken
       when the block leaves it. Slice reset run.
   * - R4
     - A slot at 12 entries pushes five survivors. The fifth wraps onto entry
       0, which must first be read out for hand-offs, so macro 0 needs three
       accesses in its two-cycle window. From 16 entries, five pushes need 10
       accesses of 8, and up to 320 hand-offs leave through the one west port.
     - high
     - Survivors that do not fit leave as hand-off jobs, farthest first,
       instead of being pushed, so overflow needs no stack read. The
       sequencer sends one ray per cycle from the job queue, outside the
       visit loop.
     - split runs of both benches (336 overflow jobs, every record against
       the model, ``ev_overflow`` counted in the slice bench), assertions in
       ``btu_split_descend`` (room for every push), ``btu_stack`` (one macro
       per entry, no read beside a write) and the stack assertions of
       ``btu_slice`` (push or pop, windows apart)
   * - R5
     - A beam with 15 visits and 17 leaf records (1.13 per visit). The east
       port takes one record per cycle, so the block reaches 0.88 visits per
       cycle instead of two. The visit loop also had no way to wait for a full
       output queue.
     - high
     - Two visits per cycle needs at most 0.5 leaf records per visit, and the
       throughput workload states its own figure. A visit starts only with
       room reserved in the output queues (see S2).
     - top workload run (1,993 visits per 1,000 cycles at 0.437 leaf records
       per visit) and dense run (993 leaf records per 1,000 cycles). The slice
       loop run (15 cycles from the input port) and the visit-loop assertions
       of ``btu_slice`` check that the wait for room stays outside the loop.
   * - R6
     - The nine macros' pin edges (left side, M4) add up to 570 um against
       515 um of slice edge away from the pins. A macro turned R90 to face the
       logic has vertical M4 rails, which the vertical M5 straps no longer
       cross.
     - high
     - The beam table and node buffer stand along the back edge and one side,
       and the stack macros stand in the interior as back-to-back pairs. Every
       macro keeps R0, MX, MY or R180.
     - ``scripts/check_floorplan.tcl`` (orientations, keep-outs, pin sides,
       routing layers) and the slice's placed layout picture of run 5
   * - R7
     - A 768-bit beam entry spans three 256-bit words from two 384-bit beats,
       so the middle macro would take two partial writes. It has no write
       mask, and the second write erases half of the first.
     - medium
     - Beat 0 waits in flops, and all three macros are written once after
       beat 1.
     - smoke and workload runs of both benches, with back-to-back beams and
       every record compared with the model
   * - R8
     - At four or five lanes a visit still takes two passes, and at any lane
       count the node buffer's write and read cap a slice at one visit every
       two cycles. Lanes above three add cells and no throughput.
     - medium
     - The plan states ``ceil(6 / LANES)`` passes and the memory cap. The
       planned size is corrected instead of adding lanes to reach a cell
       count, to about 90,000 cells per slice at three lanes.
     - trial synthesis at 1, 2, 3 and 6 lanes (run record *Slice trial
       synthesis*)
   * - R9
     - Six slices at two visits per core cycle give 11.8 events per ``pclk``
       cycle, and a synchronized toggle carries one event every two ``pclk``
       cycles, so most counts are lost. A read handshake into a core in reset
       would hang.
     - medium
     - Counters count in the core domain, and a held value crosses by request
       and acknowledge. A core-side read during a core reset ends at once with
       ``apb_pslverr``.
     - top apb run (counters against the bench's counts in traffic and when
       idle, reads overtaken by and issued into a core reset), core_reset run
       (core-side reads during the reset) and apb_reset run
   * - R10
     - Output ports looked 290 to 370 ps short, with 600 ps of insertion
       charged against the external delays.
     - low
     - Not a fault. Port budgets count from the mean clock arrival at the
       block's registers, so the block's insertion is not charged to the
       external delay.
     - the top's timing sign-off and flat timing, not yet run
   * - S1
     - Bank 0's next tags are slices 0 and 2, and bank 1's are slices 1 and 2.
       Both responses are accepted in cycle 0. In cycle 1 stage 2 is only now
       popping those tags, so ready, still derived from the heads, sees slices
       0 and 1, and both responses for slice 2 are accepted together. The
       slice's single port register keeps one, and the other slot's beam never
       ends.
     - high
     - Ready is derived from the tag of the response that can be accepted in
       the cycle. That is the entry behind the head whenever stage 1 holds a
       response of that bank whose tag is not yet popped.
     - top cache_late run (a bank held for the other in 351 cycles) and the
       ``btu_node_ret`` and ``btu_node_buf`` assertions
   * - S2
     - The leaf queue has six free places and ``leaf_ready`` is low. Visits
       start every two cycles, but their records appear about eight cycles
       later, so four visits all see room and can produce 24 records for six
       places. Hand-offs had no check at all. An overflow with a 64-ray mask,
       and another in a second slot two cycles later, lose rays.
     - high
     - At visit start a visit reserves ``max(1, leaf children)`` leaf places
       and its worst case of hand-off jobs in an 8-job queue, both counted
       against the visits in flight. The counts are decoded from the node when
       it is written, and what a visit does not use is released when it
       retires.
     - backpressure runs of both benches (long output stalls), dense and split
       runs, assertions in ``btu_out_queue`` (the leaf and job queues never
       overflow) and ``btu_split_descend`` (no visit uses more than it
       reserved)
   * - S3
     - In slot 5 the overflow rule trims the survivors so that the stack holds
       exactly 16 entries, and then a quadrant split pushes three more.
       Entries 16 to 18 map to address ``4 * 5 + 4 = 24``, which holds slot 6's
       entries 0 to 2, so slot 6 loses those subtrees. A start slot withheld
       for the split also reaches the stack about eight cycles late.
     - high
     - Quadrant entries count in the 16-entry limit, and no split happens
       without room for them. The split is decided before the visit starts,
       so its pushes share the visit's stack window.
     - split runs of both benches (64 quadrant splits, ``ev_split`` counted in
       the slice bench) and the ``btu_split_descend`` assertion that no push
       takes a slot past 16 entries
   * - S4
     - A slice starts at most one visit every two cycles and has one request
       register per bank, so the two banks' tag orders are irregular. With
       independent orders over six equally loaded slices, both heads name one
       slice in one cycle out of six and a bank is held. The block then
       reaches ``2 - 1/6 = 1.83`` visits per cycle, below 1,950 per 1,000.
     - medium
     - A slice registers both responses and writes the second a cycle later.
       ``btu_node_ret`` tracks that one-entry backlog and holds a bank only
       when it is full. Under the same assumption a bank is held in one cycle
       out of 156.
     - workload run, which must reach 1,950 visits per 1,000 cycles, and
       cache_late run
   * - S5
     - The start of credits after reset was ambiguous. If the counter starts
       at 16 and the cache leaves reset later, an early request is dropped and
       every later response of that bank goes to the wrong slot. If the cache
       sends pulses while the block is still in reset, they are lost and the
       bank is never used. If each side reads it differently, the block holds
       32 credits.
     - high
     - The block's counter starts at 0. After its own reset the cache sends
       16 pulses, only while ``nodeb_rsp_ready`` is high, and the block holds
       that ready high when it is out of reset with its tag FIFOs empty.
     - top core_reset run, with the cache model leaving reset at the pin,
       before the block. The other order is not run.
   * - S6
     - The block holds beat 0 of beam A, and the sender holds beat 1 valid,
       when the core alone is reset. After the reset A's beat 1 is taken as a
       first beat and B's beat 0 as a second, and every later beam is built
       from halves of two beams.
     - high
     - When no first beat is held, a beat with ``beam_last`` set is accepted
       and discarded. A beat with ``beam_last`` clear always starts a beam.
     - top core_reset run, with the beam driver kept running through the
       reset, and the stray beats of the backpressure and apb runs
   * - C1
     - ``lf_valid`` of a slice drives its column register's clock gate as well
       as ``valid_q``. The gate needs its enable before its own clock edge,
       which runs ahead of the 161 flops it gates by the gate and its subtree,
       while ``lf_data`` needs to reach only those flops. The valid ports'
       contexts then lie about 100 ps later than the data ports' at SS
       (estimated), and ``ho_valid`` likewise. The slice's outputs share one
       budget group, whose ports must stay within 65 ps of each other.
     - high
     - The column registers' data flops take the free clock, as the merges'
       port registers did, and their twelve clock gates are gone. The pass
       register keeps its gate, whose enable is the column register's valid
       flop. The 1,728 data flops now take every clock edge, about 1.6 mW at
       1.18 GHz by the clock-pin energy in the TT Liberty (an estimate without
       the clock tree). The register count is unchanged.
     - flat timing of the next layout and ``make budget-table`` (not yet run on
       this RTL)
   * - C2
     - The far slices' credit registers stand at the middle column
       (``g_column[1].g_pass``), so ``lf_credit`` of ``u_slice0`` and
       ``u_slice3`` and ``ho_credit`` of ``u_slice2`` and ``u_slice5`` run
       about 262 um, against about 40 um for every other slice input. The
       110 ps budget of the inputs rests on 40 um, and with these four in the
       group the budget of ``bm_*``, ``rq*_credit`` and ``cfg_*`` would be more
       than 85 ps looser than their contexts.
     - low
     - None in the RTL. A register at the far column would have to decide the
       credit there, and keeping four records in six cycles would then need a
       sixth queue entry. The rebudget from flat timing of the next layout
       shows whether the two credit ports need a budget group of their own.
     - ``make budget-table`` (not yet run on this RTL)
   * - C3
     - ``leaf_ready`` is low and the output and skid registers are full. Far
       slice ``u_slice0`` spends its four credits in cycles 0 to 3, and its
       first record is written in cycle 3 while an entry is spare, so a
       credit arrives in cycle 4 although no entry has freed. The slice then
       sends a fifth record. The interface defined ``lf_credit`` as a freed
       entry of a 4-entry queue, so a bench written from it would flag that
       record.
     - low
     - The interface defines ``lf_credit`` and ``ho_credit`` as the top being
       able to take one more record from the slice, and the plan gives the far
       queues' five entries, the early credit and its invariant.
     - slice_rate run of the top bench, and the slice's ``a_leaf_credits``
       assertion (never more than four credits) in every run
   * - C4
     - With ``Q`` records in a far slice's queue and ``O`` credits owed,
       every push, pop and credit keeps the spare entries at ``1 + O - Q`` and
       ``O <= Q``, so ``spare_q`` is 0 or 1. It was a 3-bit up and down
       counter.
     - low
     - ``spare_q`` is one flop. Assertions in ``btu_merge`` check that a pop
       that returns no credit finds no entry spare, that ``owed_q`` stays at
       most 4 and that an owed credit always has a record in the queue. Each
       was seen to fail on a broken copy.
     - every top bench run
   * - C5
     - The collector's one reset register drove column registers from the
       hand-off column 0 (x = 53 um in ``top-r03``) to the leaf column 2
       (769 um), about 715 um in one cycle, where the plan lets no reset net
       cross the whole block in a cycle.
     - low
     - The collector gets a last reset register per slice column of each
       merge (``u_reset.leaf_rst_n`` and ``u_reset.handoff_rst_n``), fed from
       the same stage as the other units' last registers, so every copy
       releases on the same edge. Each stands with its column's registers, and
       the column next to the merge end shares its copy with the queues.
     - core_reset and apb runs (core resets in traffic and when idle)
   * - C6
     - The plan's sizes (45,728 cells and 23,049 registers), its measured
       throughput (1,993) and its chain bound were those of the RTL at freeze.
       The top now has 24,125 flops on ``clk`` for its 23 ``clk`` chains, 1,049
       per chain on average, against about 1,000.
     - low
     - The plan gives the figures of this RTL with the runs that made them,
       and the chains' split between the spine and the port strip. The chains
       still exceed the bound (see *Test and clock gating* in the plan).
     - ``make synth-toccoa_btu``, the workload run, and
       ``scripts/check_floorplan.tcl`` on the next placement (not yet run on
       this RTL)
   * - C7
     - Leaf column 2's register box (x = 751.5 to 772.3 um in ``top-r03``)
       holds the whole east-end fence (755.9 to 770.9 um), so two exclusive
       fences overlap. Neither fence pattern takes the pass register's clock
       gate, which its enable can pull a pitch away from the flops it gates.
       Without the fences the placer can pull the column registers back to
       their queues, and the change gains nothing.
     - low
     - Not yet in the layout's fence script. Leaf column 2's registers are to
       join the east-end fence, and each pass register's clock gate its
       register's fence.
     - the next top placement (not yet run on this RTL)

The review also worked these cases and found them to hold: one slice alone in
each column at full rate, all six slices at once, a long port stall and its
release in the cycle a record arrives, a core reset with records in the column
and pass registers, order within a slice, round-robin fairness with queues of
four and five, scan and clock gating of the new registers, the wire lengths
along the spine, the register count and the record latencies.
