Surviving mutants, reset order and refused splits
=================================================

The whole sign-off runs (slice run 16, top ``top-r03``) left five surviving
mutants, two in the slice and three at the top. Each was taken apart to see
what it changes and whether a port can see it. The same work added the two
tests that the benches lacked: a core reset where the node cache leaves reset
after the block, and a quadrant split that the stack has no room for.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 24 34 34

   * - Mutant
     - Change
     - What it does at the ports
     - Outcome
   * - slice 20
     - ``btu_slot_ctrl.sv:305``, ``near_q`` bit 8 of slot 37 stuck at 1
     - Nothing. A slot's near distance goes only into the quadrant entries it
       pushes and into its own next entry, through bits 112 to 127 of the stack
       entries, and no decision reads it.
     - Proved unseen: ``scripts/register_cone.py designs/btu_slice.json
       'u_slot_ctrl.g_slot[37].near_q'`` passes (16 bits reach 2,448 net bits,
       the four stack macros' read bits 112 to 127, and none of the 391 output
       bits). The same script fails on mutant 0 of that line (``level_q`` of
       slot 10), with a path to ``lf_data[149]``.
   * - slice 106
     - ``btu_out_queue.sv:322``, ``ray_beam`` reloaded in every cycle
     - Nothing while the head job's queue entry stays put, which holds as long
       as no visit writes jobs past the queue's room.
     - Proved equal at the ports of ``btu_out_queue`` under that condition,
       which the unit's own ``a_job_room`` assertion checks in every bench run:
       ``formal/prove.sh formal/out_queue_miter.sby rtl/btu_out_queue.sv
       formal/slice_106.sed`` (sby, abc ``&scorr`` and ``pdr``, PASS in
       114 s). Without the condition the miter fails at step 9, and with it
       the job fails on mutant 99 (``job_done`` inverted, caught by run
       ``smoke``) at step 7.
   * - top 11
     - ``btu_slice.sv:261``, reset value of ``visit_at[TEST_AT:CONTEXT_AT+1]``
       with bit 0 set
     - Nothing. The child tests run one phantom pass two cycles after every
       reset. A real pass needs a response, a visit start and a context read
       out of reset first, so it starts at least six cycles after the phantom
       one and overwrites every result before a visit reads them.
     - Open: neither proof tried was decided (*Mutant 11* below).
   * - top 96
     - ``btu_node_buf.sv:45``, ``port0_valid`` of ``u_slice2`` without reset
     - Nothing under the specification's reset rule. The top's response
       register toward a slice takes the same registered reset as the slice,
       so a response can sit at the slice port only in the first cycle of a
       slice reset. The mutant then writes it into the node buffer in the
       second cycle. The rest of the reset clears the slot states, and the
       node buffer entry and the slot's leaf and job needs are written again by
       that slot's next response before anything reads them.
     - Open, with no proof run. A one-cycle reset would show it, but
       ``rst_n`` must stay low for 16 cycles, so no legal stimulus of the top
       can. A proof has to follow the node buffer's contents, because with the
       macros cut at their pins the two designs differ at the write port.
   * - top 102
     - ``btu_sync.sv:20``, ``u_config_req_sync`` with one stage
     - The core takes a CONFIG value one ``clk`` cycle earlier. The
       acknowledge still reaches the APB side on the same ``pclk`` edge,
       because both designs raise it within 2.6 ns of the request, inside one
       5 ns ``pclk`` period, so STATUS reads the same.
     - Open, and not equivalent. The specification lets entries written
       before STATUS bit 1 reads 0 use either configuration, so no check made
       from it can tell the one cycle. The lost stage matters for
       metastability, which no RTL simulation shows. Sign-off's crossings check
       was not run on this mutant.

Mutant 11
---------

No proof of mutant 11 was decided, so it stays open. Two were tried.

``formal/slice_miter.sby`` builds a Yosys miter of ``btu_slice`` against the
mutant copy from ``formal/top_11.sed``. Both copies keep every unit, the nine
macros are cut at their pins (their read data is shared and their inputs are
compared like the outputs), ``scan_en`` is held at 0 and both start from zeros.
``formal/gates_to_enables.py`` turns each clock gate into an enable of the
registers it clocks, which is what the cell does when the inputs change just
after a rising edge, so the proof takes one step per cycle. The miter holds
36,308 registers and 665,868 AND nodes, and after abc's ``&scorr`` the pdr
search ran for 40 minutes without an answer and was stopped. The
search is too weak at this size rather than near a proof: on a mutant that is
not equivalent (the reset value of ``beat_valid`` inverted,
``formal/slice_beat.sed``) it had found nothing after 24 minutes, while the
same job with the bounded engine ``abc bmc3`` shows the difference in the
second step, in one second. The slice bench does not catch that mutant either
(every run passes with it). The stray beat after a reset is either a second
beat, which the slice drops, or a first beat, which the bench's next first beat
replaces. Only a lone second beat right after a reset would pair with it. It is
not one of the drawn mutants.

The equivalence checker, given the RTL and a gate-level copy of the mutant,
in its mode where both designs start from a 16-cycle reset, ended INCONCLUSIVE
after its 1,800 s budget with 11,980 compare points undecided. Its diagnosis
named ``visit_at[3]`` as the one point that differs.

Bench additions
---------------

*Refused split (slice bench, run ``refused``).* Under one configuration a
beam can never meet a refused split, because its root is whole-tile and splits
at depth 0, and every later entry is a quadrant. The refusal needs the limits
to change while a whole-tile beam is deep in its stack. The case set
``refused`` (``tests/gen_cases.py``) sends one beam with one ray per quadrant
through three levels of six internal children at ``quad_limit`` 0, so the
stack reaches 15 at the first level-3 node. The bench raises ``quad_limit`` to
16 once that visit's request has left, and the model, given the same change
from the fifth visit, expects 14 splits and 5 refusals (entries at depth 14 to
16 refused, 13 and less split). Every record, hand-off and ``ev_split`` pulse
matches. The RTL cover property ``c_split_refused`` counts 5 in this run and 0
in ``smoke`` and ``split`` (Verilator ``--coverage-user``). With the room term
taken out of ``split_now`` the run fails on ``a_push_room``.

*Reset order (top bench, run ``core_reset``).* The run's first reset lets the
node cache leave reset at the pin, ahead of the block. A second core reset now
follows at three quarters of the beams, with 23 and 13 requests outstanding,
and holds the cache in reset for 64 cycles after ``beam_ready`` rises. In that
time 64 beats were taken, no request left and ``nodeb_rsp_ready`` stayed high.
The traffic then finished against the model and the counters. With the cache
released together with the block, the same check fails on 28 requests sent
before the cache's first credit.

Figures
-------

``signoff run signoff/btu_slice.toml --only lock,design,bench,coverage,mutants
-j 4`` and the same for ``signoff/toccoa_btu.toml``. Lock is N/A in that
working copy, which had no copy of the locked limits to compare against.

==================  ======================  ======================
Check               slice                   top
==================  ======================  ======================
bench               pass, 10 runs (73 s)    pass, 10 runs (114 s)
coverage            100% lines, branches    100% lines, branches
mutants, all        29 of 30                29 of 30
mutants, control    19 of 20                18 of 20
survivors           20, 106                 11, 96, 102
==================  ======================  ======================

The figures match the whole runs. None of the survivors is caught, which is
what the analysis above expects. Sign-off lists them as before, because a
mutant that no run catches stays a survivor unless its own proof settles it
within about a minute.
