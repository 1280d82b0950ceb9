======================
toccoa-btu release 1.0
======================

Release 1.0 hands toccoa-btu, the beam frustum traversal unit, to chip
integration. The block is six hardened ``btu_slice`` partitions under the
``toccoa_btu`` top in ASAP7 at 847 ps, and it comes with the views that
``make handoff`` builds. The
figures marked *from the release run* are filled in from one ``make signoff``
on a clean checkout of the release commit. Every other figure here is from an
earlier run, which it names.


Commit
======

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - release commit
     - from the release run
   * - build
     - ``make signoff`` from a clean checkout, which also runs the hand-off
   * - sign-off configurations
     - ``signoff/btu_slice.toml``, ``signoff/toccoa_btu.toml``


Verdict
=======

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off verdict
     - Own checks
   * - ``btu_slice``
     - from the release run
     - from the release run
   * - ``toccoa_btu``
     - from the release run
     - from the release run

The own checks are the scan shift through every chain, the four-state reset
run, equivalence of the routed netlist, clock insertion and skew,
utilization and SLVT share, the slice abstract's cover, flat timing and the
slice budget table.


Figures
=======

The last column gives the figure as it stood before the release run, from the
run it names.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release run
     - Before, with its run
   * - slice setup slack, func, SS
     - 0
     - from the release run
     - +4.2 ps, slice s3 sign-off
   * - slice hold slack, FF
     - 0
     - from the release run
     - +6.5 ps, slice s3 sign-off
   * - top setup slack, func, SS
     - 0
     - from the release run
     - -196.9 ps, ``top-r03`` sign-off
   * - top hold slack, FF
     - 0
     - from the release run
     - -23.6 ps, ``top-r03`` sign-off
   * - flat setup and hold across both levels
     - 0
     - from the release run
     - -189.8 ps and -14.0 ps, ``top-r03`` with slice run 16
   * - clock insertion, ``clk`` pin to any flop or SRAM, SS
     - 650 ps
     - from the release run
     - 813.0 ps, ``top-r03``
   * - skew across both levels, SS
     - 120 ps
     - from the release run
     - 104.8 ps, ``top-r03``
   * - skew within a slice, SS
     - 60 ps
     - from the release run
     - 105.8 ps, slice s3
   * - slice utilization
     - 62%
     - from the release run
     - 63.6%, slice s3
   * - SLVT share of slice cells
     - 28%
     - from the release run
     - 9.2%, slice s3
   * - static IR drop, top's grid
     - 2.0%
     - from the release run
     - 5.47%, ``top-r03`` sign-off (0.76% and 1.00% estimated for the
       present grid on that layout)
   * - static IR drop, slice
     - 1.0%
     - from the release run
     - 0.79%, slice run 16 sign-off
   * - router markers, DRC, LVS of the merged top
     - none beyond a stock block's
     - from the release run
     - 25 markers, 406 DRC markers, 119 LVS shorts, ``top-r03``
   * - block outline
     - about 1.6:1, 380,000 um2
     - from the release run
     - 775.872 x 484.92 um, 1.600:1, in the floorplan of this pass (p38),
       not routed
   * - slice budgets against their worst context
     - inside, at most 85 ps looser
     - from the release run
     - every group misses setup against ``top-r03``, not yet rebudgeted
   * - visits per 1,000 cycles in the workload
     - 1,950
     - from the release run
     - 1,980, top bench, run ``workload``
   * - visit loop
     - 12 + passes = 14 cycles
     - from the release run
     - 14, slice bench, run ``loop``
   * - node response, block port to slice port register
     - 5 cycles
     - from the release run
     - 5, top bench


Open items
==========

Each open item stands in ``signoff/pending`` with its figure. At the commit
that wrote this note these were open:

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - top routing, setup, hold, slew, LVS and DRC
     - no top has been routed on this pass's outline and flow. The last
       routed top, ``top-r03``, misses them, and the cause of its LVS shorts
       and DRC markers is fixed in the slice abstract but not yet checked on
       a routed top.
   * - top global and detailed routing
     - the repair after global routing overflowed, and the first detailed
       route without it (r07) left 1.2 million markers with the long-net hook
       on, which is now off
   * - clock insertion at the top
     - the flow's tree reached 813.0 ps in ``top-r03``. The trunk that met
       650 ps (606.6 ps in ``top-r04``) has not routed on a whole top.
   * - static IR drop at the top
     - the present grid is estimated at 0.76% and 1.00% on ``top-r03``'s
       layout and has not been signed off on a routed top
   * - slice rebudget and flat timing
     - the slice budgets fail against ``top-r03``, and the set is
       rebudgeted once the top routes with its column registers
   * - slice utilization and skew
     - slice s3 fills 63.6% of its core and has 105.8 ps of skew, and why the
       deeper pins cost that was not found
   * - slice scan-enable slew
     - 9 clock gates' ``SE`` pins at 334.9 ps against 320 ps at SS in slice
       s3
   * - surviving mutants
     - five mutants survive sign-off's mutant check. The two in the slice are
       proved to change no output, and the three at the top are open (run
       record *Surviving mutants, reset order and refused splits*).
   * - CI time and the top in CI
     - CI takes the top through global routing only, and a run through
       detailed routing took 163 minutes against the aim of 30

Rows that the release run closes leave ``signoff/pending`` with it, and the
rest stay here with the release run's figures.


Views
=====

``make handoff`` builds both levels to their final stage, runs flat timing,
and writes the views into ``build/handoff/btu_slice`` and
``build/handoff/toccoa_btu``, each with a ``MANIFEST`` that names the stage
and file behind every view and the commit. ``make signoff`` runs the same
hand-off after its own checks.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - GDS
     - ``toccoa_btu.gds`` (with the six slices merged in), ``btu_slice.gds``
   * - LEF
     - ``toccoa_btu.lef``, ``btu_slice.lef``
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
   * - netlist
     - ``LEVEL.v``
   * - SPEF
     - ``LEVEL.spef``, one for every corner
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
   * - slice budget table
     - ``btu_slice/budget_table.rst``
   * - flat timing
     - ``toccoa_btu/flat_MODE_CORNER.log``

*Integrating toccoa-btu* gives the ports, budgets, clocks, resets, power,
scan and routing layers that the views stand for.
