Port buffers at the slice's pins (slice s12, top r24), and r23
================================================================

r21 passed sign-off's routing check and setup and hold at every mode and
corner, but 101 pins stayed over the 320 ps slew limit at SS, and ``presetn``
met logic with no port buffer (``top_route_r21.rst``). Nearly all of the slew
misses were at the slices' own outputs.

r23: the flow of r22 again
--------------------------

r23 is the flow of commit ``a3a1ac3`` (unchanged at ``4d7d888``), from the tree
on r21's placement, the flow that the last landing's CI built. Its first
detailed route did not converge: after 84 minutes it stood at round 23 with
about 2,000 markers, having passed 133 at round 19, and it was stopped. r22,
the same flow but for two refactors of the scan reorder that left its counts
unchanged, had been stopped at round 8 with 456 markers. The top's detailed
route in this flow is therefore long and of uncertain length, and it took most
of the last CI run's 10,065 s.

Cause of the slew misses
------------------------

The worst pins were ``u_sliceN/ho_data[58]``, ``[49]``, ``[51]``, ``[57]``,
``[59]``, ``[61]`` and ``[80]`` in all six slices (r21, SS: 410.7 ps). The
slice's timing view gave these outputs a large load of their own and a slow
edge before any load of the top: for ``ho_data[58]`` 33.8 fF and 332 ps at the
least load of its table. 85 of the slice's 408 outputs had more than 10 fF of
their own, the worst 33.8 fF. In the routed slice s8 the port net of
``ho_data[58]`` runs 168 um from a BUFx3 at (175.7, 166.9) um to its pin at
(60.7, 207.0) um: buffer_ports had put a buffer on each port before global
placement, which then set it anywhere along its nets, and a repair had
replaced it by a rebuffer in the same place. Measured from each port's pin to
the farthest cell on its net, 41 outputs of s8 reached more than 100 um and 46
more 50 to 100 um; 98 inputs reached 50 to 100 um.

At the top, a repair after placement had removed ``presetn``'s input buffer.

Change
------

``flow/common/port_buffers.tcl``, sourced after global placement, sets the
buffer of each port that ``PORT_BUFFERS`` names next to its pin, inserts one
where the port has none of its own, and holds the port net with dont_touch, so
that no repair buffers it again or removes the buffer. The repairs then mend
the long wire behind the buffer, where it is timed inside the slice. The slice
names every port but the clock and ``scan_en`` (whose tree the scan stitch
builds), and the top names its two asynchronous resets. The change is commit
``a2ce16b``; s12 and r24 were built from it in a separate build folder, the
top from synthesis on.

Slice s12
---------

==============================================  ===========  ===========
Figure                                          s8           s12
==============================================  ===========  ===========
port_buffers at global placement                n/a          1,846 set at pins, 28 inserted
outputs reaching over 100 um from the pin       41           0
outputs within 10 um of the pin                 254          337 (69 within 25)
inputs within 10 um of the pin (a)              1,054        1,463
largest own load of an output in the view       33.8 fF      6.0 fF
slowest output edge at the least load, SS       336.8 ps     51.9 ps
outputs with over 10 fF of their own            85           0
flow's final setup / hold                       +10.3 ps     +26.3 / +9.8 ps
router markers                                  0            0
utilization (make utilization-btu_slice)        62.8%        62.8%
skew at SS (make clock-btu_slice)               80.5 ps      60.1 ps
==============================================  ===========  ===========

(a) of 1,465 inputs; the two others are ``clk`` and ``scan_en``.

The view is the one the top reads (``build/flow/btu_slice/views``). The slice
took 17 minutes from floorplan to views at 4 threads. Its whole sign-off is in
``runs/signoff/btu_slice_whole_s12.txt``.

Top r24
-------

r24 is the flow of commit ``a2ce16b`` on slice s12, from synthesis on, at 8
threads. Synthesis to GDS took 32.5 minutes, the route stage 13.5 (first
detailed route converged to 0 markers with no further call).

==============================================  ===========  ===========
Figure                                          r21          r24
==============================================  ===========  ===========
setup after placement (flow)                    +11.4 ps     +37.2 ps
setup after the tree (flow)                     -76.9 ps     +19.0 ps
hold buffers, the tree's repair                 8,288        9,133
hold buffers, the repair after global routing   10,387       11,249
markers after the routed repair                 0            0
route stage                                     37.5 min     13.5 min
flow's final setup / hold                       +0.21 ps     +0.68 ps / met
sign-off routing                                pass, 0      pass, 0
sign-off setup, worst mode and corner           +4.1 ps      -34.2 ps (1 endpoint)
sign-off hold, worst mode and corner            +5.3 ps      -7.5 ps (3 endpoints)
slew pins over 320 ps, SS / TT / FF             101/70/46    27/19/11
port without a buffer                           presetn      none
sign-off clocks, port skew included             not run      pass
equivalence of the routed netlist               fails (b)    EQUIVALENT, 34 s
scan shift, 144 chains / four-state reset       not run      pass / pass
flat setup / hold (both levels extracted)       not run      -2.5 / +1.0 ps
flat insertion, most / skew across both levels  not run      685.7 / 112.6 ps
==============================================  ===========  ===========

(b) the reorder fault that r22 mends.

Sign-off figures are from ``signoff run signoff/toccoa_btu.toml --only
routing`` (38 minutes) and ``--only slack,electrical,clocks`` (96 minutes, most
of it the clocks check's timing audit), run side by side at 4 threads each (``runs/signoff/toccoa_btu_r24.txt``; flat timing, equivalence, scan and reset
in ``runs/signoff/toccoa_btu_flat_r24.txt``). Flat timing is
``make flat-timing-toccoa_btu`` (3.5 minutes), the equivalence check ``make
equivalence-toccoa_btu`` (36 clock gate copies folded), the scan and reset runs
``make scan-shift-toccoa_btu`` and ``make reset-x-toccoa_btu``; each of the last
two also failed on its planted bad copy.

The slice's outputs no longer appear among the slew misses. What is left at SS
is 27 pins in the top's own logic, the worst the SE pin of
``u_node_ret.g_bank[1].g_column[2].u_stage4_gate.u_icg`` at 379.3 ps.

Why sign-off misses what the flow met
-------------------------------------

The flow's routed repair reads laypnr's own extraction, and sign-off reads
OpenROAD's with the platform's rules and the same via resistances. We timed
r24's database at sign-off's corners with each SPEF in turn, the same libraries
and SDC:

==============================================================  ==========  ==========
Path                                                            laypnr      OpenROAD
==============================================================  ==========  ==========
setup, SS: bank 0 column 1 stage 4 register to the hand-off      +5.7 ps     -34.3 ps
register's scan input (19 hold buffers on the link)
hold, FF: ``node0_rsp_data[95]`` to ``u_node_ret.rsp_data_q``    +6.9 ps     -7.0 ps
==============================================================  ==========  ==========

In the setup path, the launch clock comes 28.0 ps later with OpenROAD's
parasitics, 12.4 ps of it on the wire from ``clk_strip_cross`` to
``clk_tap_strip_pad1`` that crosses to the north strip, and the long wire from
the stage 4 register to its first hold cell adds 25.3 ps. Both are long
resistive wires. The two extractions differ most there: laypnr's total
capacitance over the design is 670.5 pF against OpenROAD's 626.9 pF, and the
delays of long wires come out longer with OpenROAD's. The flow's margins (6 ps
of hold) do not cover that.

The scan link itself carries 19 hold buffers, about 800 ps at SS, while its
two clocks reach the registers within 1 ps of each other at SS in sign-off.
Its hold slack at FF is +270.1 ps with OpenROAD's parasitics and +237.1 ps with
laypnr's, so the routed design does not need most of those buffers, by
either extraction; all 19 were put in by the repair after global routing
(none is in the database after the tree, all are after global routing), and
the routed repair did not take them out. After the tree, with placement
estimates at FF and no hold buffer on it, the same link read +53.3 ps of hold
slack, so the repair after global routing saw a miss there that neither the
stage before nor the routed design shows; why was not found. Where else the flow
padded a link far beyond its need was not counted. So one cure is to take hold
buffers out of such links on the routed database; the hold misses need hold
cells on three response inputs. Neither is done yet: the flow has no ECO stage
on sign-off's parasitics.

Not run
-------

The drc check of r24 was started at 6 threads and stopped after 88 of its 765
windows in 40 minutes; at that pace the whole takes about six hours. A whole
sign-off was not run. Sign-off's placement, macros, grid, power, lvs, ir,
corners and parasitics checks pass on r24 (43 minutes at 6 threads; static
drop 0.88% on VDD and 0.66% on VSS against 2%, 658.3 mW, an estimate since
the SRAMs have typical views only), and antenna has
nothing to judge in this kit (``runs/signoff/toccoa_btu_r24.txt``).
