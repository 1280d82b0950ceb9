Slice sign-off, first whole run
===============================

We ran ``signoff run signoff/btu_slice.toml -j 4`` on the routed slice of run 13
(laid out with the scripts of commit ``fe69923``), from commit ``0af2bd9``, with
the benches of that time. It took 68 minutes. The verdict was SIGNOFF FAIL, with 24 checks passed
and three failed. The lines it printed are kept in
``runs/signoff/btu_slice_first_whole.txt``.

===============  =======================================================
Check            Result
===============  =======================================================
slack            pass, 36 items, both modes, SS and FF: +23.6 ps setup,
                 +5.3 ps hold
electrical       pass
routing, lvs     pass (router markers none, every pin traced)
drc              pass on 120 of 598 windows, stock rules aside
equiv, gatesim   pass
power, ir        pass, 84.0 mW on the workload (an estimate, since the
                 SRAM views are typical only)
rtl              fail: 2,204 registers with no partner by name
clocks           fail: clock-pin slew 77.3 ps at TT on 89 pins, limit 60
record           error: no row in runs/signoff.csv yet
mutants          open: 24 of 30 with the benches of that time
===============  =======================================================

Causes and what followed
------------------------

The rtl check pairs registers by name. Synthesis names each bit of a
multi-dimensional register array by its indices, and the RTL reader flattens the
array, so the node transform's products and the child test's row selects found
no partner::

    only in the RTL: u_child_test.g_lane[0].stage_row_select[222]
    only in the final netlist: u_child_test.g_lane[0].stage_row_select[0][0][1]

The equivalence check proves the routed netlist equal to the RTL, so the two
units are listed under ``[[retimed]]`` in the slice's configuration, and their
outputs now rest on the check's random runs.

The slow clock pins are all flops of the node transform's first stage
(``u_node_xform.stage1_normal``), behind one clock gate. The clock-tree hooks
are being changed for them.

The mutant score was taken before the benches gained their geometry, jobs,
dense and workload runs; with those the slice catches 29 of 30 and 19 of 20
(``make ci``, mutants step). The record needs one run with ``--record`` on the
final layout.

Not checked in this run: the top, which this configuration does not cover, and
the mutant score of the current benches.
