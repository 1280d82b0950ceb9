Clock nets on M6 and M7 at global routing (top r25 and r26)
============================================================

r24 missed sign-off's setup on one scan link that carried 19 hold buffers it
did not need, all put in by the repair after global routing
(``top_route_r24.rst``).

Cause
-----

We timed r24's database after global routing at FF with the global routes'
estimates, the way that repair saw it. The link's capture register,
``u_collect.u_handoff.g_column[1].g_row[1].data_q[127]``, got the clock at
683.1 ps: its last two leaf nets read 72.5 ps (``clkbuf_leaf_25_clk_tap1_net``,
60.9 fF) and 146.8 ps (``clkbuf_leaf_30_clk_tap1_net``, 40.5 fF), against
25.6 fF on the routed leaf. The launch register got it at 414.7 ps. So the
repair saw the capture clock some 270 ps late and padded the link to match,
while after the tree (placement estimates, +53.3 ps of hold slack without
any buffer) and after routing (+237.1 ps with them) the two clocks stand
within a few picoseconds. Global routing had led those clock nets on long
ways over the lower layers, as it had the gated branch of a column's stage 4
in r15 (``top_route_r15.rst``, r16).

Change
------

Every clock net that spans 40 um or more is routed on M6 and M7, the trunk's
layers, by ``tools/clock_layers.tcl`` in ``flow/toccoa_btu/grt_layers.tcl``,
as the slice holds its own to M4 and M5. r16 had tried the same on r15's
placement and was stopped for other changes.

r25 is r24's database from the tree on with this change: global routing at
4 threads, the route stage at 8 and the last stages at 4, in a separate build
folder. r26 is the flow of the change from the floorplan on, at the thread
counts of CI (8 for placement and for the tree to GDS), on slice s12.

==============================================  ===========  ===========  ===========
Figure                                          r24          r25          r26
==============================================  ===========  ===========  ===========
clock nets held to M6 and M7                    0            278          278
hold buffers, the repair after global routing   12,968       7,670        7,670
setup, last row of the repairs at global route  +6.5 ps      -13.6 ps     -13.6 ps
route stage                                     13.5 min     10.7 min     12.8 min
markers after the routed repair                 0            0            0
flow's final setup                              +0.68 ps     +4.53 ps     +4.53 ps
sign-off setup, worst mode and corner           -34.2 ps     +12.0 ps     +12.0 ps
sign-off hold, worst mode and corner            -7.5 ps (3)  -1.3 ps (1)  -1.3 ps (1)
slew pins over 320 ps, SS / TT / FF             27/19/11     30/18/14     30/18/14
sign-off routing                                pass         not run      pass
==============================================  ===========  ===========  ===========

Sign-off figures are from ``signoff run signoff/toccoa_btu.toml --only
slack,electrical`` and ``--only routing`` at 4 threads each
(``runs/signoff/toccoa_btu_r26.txt``; r25's in
``runs/signoff/toccoa_btu_r25.txt``).

r26 reproduces r25's flow figures to the last digit: the same 278 clock nets
held, 7,670 hold buffers and the same repair rows at global routing, and
+4.53 ps in the final report; the thread counts of the global route did not
change it. From the floorplan to GDS r26 took 29.3 minutes at 8 threads.

Flat timing of r26 with both levels' extracted wires is clean: setup +3.0 ps
at func SS and hold +4.4 ps at FF, and the shift mode passes. The clock
reaches the registers at 573.2 to 663.2 ps at SS, still 13.2 ps over the
650 ps limit, with 90.0 ps of skew across both levels (r24: 685.7 ps and
112.6 ps). The routed netlist is proved equivalent (36 gate copies folded),
and the scan shift and four-state reset runs pass and fail on their planted
faults (``runs/signoff/toccoa_btu_flat_r26.txt``). The slice budget table,
regenerated from r26's flat timing, still fails (``doc/budget_table.rst``).

Sign-off reads r26 exactly as r25: setup passes at every mode and corner
(+12.0 ps at func SS), and hold misses by 1.3 ps at FF on one endpoint, from
``node1_rsp_data[319]`` to ``u_node_ret.rsp_data_q[831]``, a response input of
the kind that r24 missed on (``top_route_r24.rst``, *Why sign-off misses what
the flow met*). 30 pins are over the slew limit at SS, all in the top's own
logic, the worst the scan input of a stage 4 register at 381.9 ps. Sign-off's
routing check passes on r26 (35 minutes).

Not run
-------

The drc, lvs, ir and clocks checks were not run on r25 or r26; r24 passed lvs,
ir and clocks on the same outline.
