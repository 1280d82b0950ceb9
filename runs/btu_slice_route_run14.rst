Slice clock slew, runs 14 and 15
================================

Runs 14 and 15 repeat run 13 from its placement. Run 14 puts the SRAM clocks on
buffers of their own, which clears the clock-pin slew that sign-off failed on
run 13. Run 15 also keeps the ``scan_en`` tree as it was sized, after run 14
lost it to a later repair. Run 15 is the current slice.

Clock-pin slew (run 14)
-----------------------

The sign-off of run 13 passed slack, electrical and routing, and its clocks
check found flop clock pins over ASAP7's 60 ps limit at TT, in both
modes::

    fail slew/func/TT: 77.322 ps (at most 60), u_node_xform.stage1_normal[2][0][2]$_DFF_P_/CLK; 89 of 18916 pins over
    fail slew/shift/TT: 77.322 ps (at most 60), u_node_xform.stage1_normal[2][0][2]$_DFF_P_/CLK; 89 of 18916 pins over

We timed the routed database of run 13 at TT with the flow's SPEF. Every pin
over the limit lies on one of eight leaf nets of the ungated tree, and each of
those nets also carries an SRAM clock pin. No gated net was among them.
``cts_post.tcl`` joined each SRAM clock pin to the leaf net of its nearest
register once the tree was built. The macros' Liberty gives that pin 25 fF,
against about 0.6 fF for a flop, so the leaf buffer drove close to twice the
load that the tree builder had sized it for. The four worst nets:

===================  ========  =====  =========  ==============
Net                  Driver    Loads  Load (fF)  Worst pin (ps)
===================  ========  =====  =========  ==============
clknet_leaf_204_clk  BUFx6f    23     42 to 44   77.6
clknet_leaf_210_clk  BUFx6f    31     44 to 47   72.3
clknet_leaf_93_clk   BUFx12    29     48 to 51   67.7
clknet_leaf_147_clk  BUFx12    44     52 to 57   66.9
===================  ========  =====  =========  ==============

The estimate at the clock-tree stage showed the same (133 pins over, worst
89.7 ps), so the miss was there before routing.

``cts_post.tcl`` now gives each SRAM a ``BUFx12_ASAP7_75t_L`` of its own
(``sram_clock_buffer_0`` to ``_8``). It is placed beside the leaf buffer of the
nearest register and fed from the same net as that buffer, so the SRAM keeps
the registers' depth in the tree and the leaf net keeps only the flops it was
built for. In the sign-off of run 14 the worst flop clock pin is at 34.3 ps.
The SRAM clocks now arrive about 5 ps after the mean flop arrival at SS instead
of 20 ps.

scan_en drivers (run 15)
------------------------

The partial sign-off of run 14 passed clocks, slack and routing, but failed
electrical on the ``scan_en`` tree at SS::

    fail slew/func/SS: 84 pins over; worst u_split_descend.g_hold[4].u_gate.u_icg/SE 0.3841 ns (at most 0.32), u_split_descend.w_records[1]$_DFF_P_/SE 0.3797 ns (at most 0.32)

The driver of those pins, ``rebuffer2788``, was an ``INVx11_ASAP7_75t_R`` in
the clock tree's database, as in run 13, and came out of the repair after
global routing as an ``INVx4_ASAP7_75t_R``. That repair runs with
``scan_en`` held by case analysis, sees no slew on the tree and can shrink its
cells for area. In run 13 the same repair happened to leave it an ``INVx11``.

``cts_post.tcl`` now marks every buffer and inverter of the ``scan_en`` tree
``dont_touch`` right after its own repair (1,050 cells). In run 15 the driver
stayed an ``INVx11`` and the slowest ``SE`` pin, timed with the case analysis
lifted, is at 283 ps.

Results
-------

Flop clock-pin slews are sign-off's, at TT. For run 15 we timed the routed
database on sign-off's own TT parasitics, a method that gives 77.4 ps on run 13
and 34.2 ps on run 14. SRAM clock-pin slews (TT) and ``scan_en`` slews (SS, with
the case analysis lifted) are on the flow's SPEF, except run 14's ``scan_en``
figure, which is sign-off's. Slacks are the flow's, and insertion and skew carry
no derates.

=========================================  ============  ============  ============
Figure                                     Run 13        Run 14        Run 15
=========================================  ============  ============  ============
Worst flop clock-pin slew, TT (ps)         77.3          34.3          33.3
Flop clock pins over 60 ps, TT             89            0             0
Worst SRAM clock-pin slew, TT (ps)         65.0          42.3          42.3
Worst scan_en pin slew, SS (ps)            307           384           283
Final WNS, SS (ps)                         -2.4          +26.8         +18.6
Final hold, FF (ps)                        -0.0          +5.4          +2.6
Insertion of flops, SS (ps)                278 to 329    282 to 323    281 to 331
SRAM clock arrival, SS (ps)                312 to 325    297 to 313    297 to 314
Skew, flops and SRAMs, SS / FF (ps)        50.9 / 32.4   41.9 / 33.8   49.7 / 33.5
Router violations                          0             0             0
Standard cells (um2)                       17,549        17,470        17,302
SLVT share of cells                        15.3%         8.5%          9.0%
Utilization                                58.1%         57.9%         57.6%
=========================================  ============  ============  ============

Global routing left about 1,500 gcell edges above the capacity that it keeps
back for detailed routing in both runs, none short of real tracks.

The timing repairs after the tree land differently in each run, and the setup
slack at SS moved with them. In runs 14 and 15 the worst setup path runs
between registers (into ``u_node_xform``), not from a scan input. Run 15 was
laid out after the functional-mode budget of the slice's scan ports went from
560 ps to 350 ps, and its timing from the clock tree on uses that budget. Runs
13 and 14 and the sign-off of run 14 used 560 ps.

Checks of run 15
----------------

=================================  ==========================================
Check                              Result
=================================  ==========================================
Equivalence to the RTL             equivalent (scan_en at 0, reset of 16 cycles)
Scan shift, 20 chains, 256 bits    intact; with chain 7 cut, 122 bits wrong
Control outputs after reset        known from cycle 8 of reset on
Sign-off electrical                PASS (``scan_en`` worst 283 ps by our timing)
Sign-off slack                     PASS, setup +25.1 ps (SS), hold +2.3 ps (FF)
Sign-off routing                   PASS
Sign-off clocks                    no result (see below)
=================================  ==========================================

The partial sign-off of run 15 (clocks, slack, electrical and routing) had not
finished its clocks check when this record was written. On run 14, whose tree
was built by the same steps, that check passed after 48 minutes::

    PASS  clocks       10 of 10 items passed, 2909 s
    slew/func/TT: 34.295 ps (at most 60), u_slot_ctrl.g_slot[32].node_q[2]$_DFF_P_/CLK; 0 of 18916 pins over

The clocks check of run 15 is therefore open, as are the sign-off checks that
were not run on runs 14 and 15, among them lvs, equiv, rtl, gatesim, power, ir
and drc. The ``rtl`` check also failed on run 13.
