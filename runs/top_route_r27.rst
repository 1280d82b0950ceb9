Top routes r27 to r30: the configuration mend and the channel mouths
=====================================================================

The configuration mend in ``btu_apb_regs`` (commit ``3081cce``) changes only
the top's netlist, so the top was laid out again from synthesis. The
machine's build folder was empty at the start, so slice s12 was rebuilt too
(flow of commit ``2ca31cf``, 4 threads, 411 s). It came out with s12's
figures: final slack +26.3 ps and no marker. Sign-off's timing audit of the
slice (sdc, exceptions, constrained and clocks), which had timed out on s12
at 60 minutes, passed all four checks in 2,906 s with the audit allowed
twice that (``runs/signoff/btu_slice_audit_s12.txt``).

r27: the mend on r26's flow
---------------------------

r27 is the flow of r26 on the new netlist, from the floorplan on at 8
threads. It did not route. The repairs after global routing ended at
-43.1 ps (r26: -13.6 ps), on the response path into ``u_slice5``::

  [INFO LPN-0116] The worst path runs from u_node_ret.g_bank\[0\].g_column\[2\].stage4_data_q\[55\]$_DFF_P_/CLK
  to u_slice5/nrsp0_data[55], with slack -43.062.
  [INFO GRT-9010] 2002 gcell edges exceed the adjusted capacity by 2600 tracks; all have free tracks.

The first detailed route stopped at 180 markers after 24 rounds, the three
further calls left 140, 150 and 149, and the routed repair undid five of its
six rounds because each brought markers back. 140 markers remained, the
route stage took 80.7 minutes and the whole layout 88. Sign-off's slack and
electrical checks on r27 gave -64.7 ps setup, -8.8 ps hold at FF and 150
slew pins at SS (``runs/signoff/toccoa_btu_r27.txt``).

The markers were not spread over the spine. Of the 113 in the first call's
report, 61 lay at x = 520 to 530 um and 39 at x = 260 to 270 um, both in the
upper half of the spine (y = 230 to 261 um), right below the two channels
between the north slices. Those channels bring the north edge's wires down
into the spine, and placement had packed the spine hardest right there.
Cell area in 10 um bins along the spine after global routing:

=====================================  =========
Bin (x, y in um)                       cell area
=====================================  =========
510 to 520, 250 to 260 (east mouth)    95.7%
340 to 350, 250 to 260                 90.2%
250 to 260, 250 to 260 (west mouth)    79.1%
typical bin in the spine's north half  60 to 70%
=====================================  =========

The bin at x = 340 um is as full but gets no channel traffic, and it had no
marker.

Fix: channel mouths kept free in placement
------------------------------------------

``flow/toccoa_btu/macro_place.tcl`` now puts a soft blockage below each
north channel, 8 um wider than the channel on either side and 20 um deep, so
global placement keeps out of it and only legalization and the repairs put
cells there. A partial blockage at 60% was tried first (r28's first start),
and detailed placement refused it, since the band holds taps and end caps::

  [WARNING DPL-9532] 100 of them are fixed and lie under a placement blockage,
  first PHY_EDGE_ROW_960_2_Left_0. Make the blockage -soft, or leave these cells out of it.

r28 is that floorplan on r27's netlist. Global routing ended at -10.5 ps
with 1,040 gcell edges over their adjusted capacity, and the first detailed
route closed with no marker. The whole layout took 28.8 minutes at 8
threads. In sign-off, setup passed (+40.7 ps) and hold missed by 1.1 ps at
FF on one response input (``node0_rsp_data[95]``), which the routed repair
had met. 18 pins were over the slew limit at SS, among them the scan enables
of two clock gates of the response path, each at the far end of a BUFx2 that
repair had put 66 and 96 um away (``runs/signoff/toccoa_btu_r28.txt``).

r29: margins in the routed repair
---------------------------------

Sign-off's extraction reads the top's wires lighter than the flow's. On r27's
routed layout OpenROAD's extraction with the rules and via resistances that
sign-off uses gave 627.5 pF over all nets against the flow's 673.0 pF, with
the resistance within 1.3%. Lighter wires make short paths faster, which is
where hold fails. On the same parasitics (sign-off's file for SS read into
the flow's timer) the flow counted 116 slew and load violations on r27 where
sign-off counted 150 slews over the limit, so the two timers also differ on
long wires.

The routed repair therefore works to a hold uncertainty of 14 ps in place of
8 and a slew limit of 272 ps in place of 320 (``flow/toccoa_btu/route_close.tcl``),
and the SDC's values come back after it. r29 is r28's tree with that route
stage. The repair saw 506 pins over 272 ps and met both margins in two
rounds:

  [INFO RCX-0910] Routed: setup slack 21.012, total 0.000, hold slack -15.529, pins at or over limits 506.
  [INFO RCX-0911] Round 2 kept: setup slack 15.539, total 0.000, hold slack 6.055, pins at or over limits 0.

=========================================  ==========  ==========  ==========  ==========
Figure                                     r26         r27         r28         r29
=========================================  ==========  ==========  ==========  ==========
setup, last repair row at global route     -13.6 ps    -43.1 ps    -10.5 ps    -10.5 ps
markers after the first detailed route     0           180         0           0
markers after the routed repair            0           140         0           0
route stage                                12.8 min    80.7 min    21.2 min    22.7 min
flow's final setup                         +4.53 ps    -37.2 ps    +16.4 ps    +15.4 ps
sign-off setup, worst mode and corner      +12.0 ps    -64.7 ps    +40.7 ps    +37.1 ps
sign-off hold, worst mode and corner       -1.3 ps     -8.8 ps     -1.1 ps     +1.5 ps
slew pins over 320 ps, SS / TT / FF        30/18/14    150/92/78   18/9/9      11/8/8
=========================================  ==========  ==========  ==========  ==========

Sign-off figures are from ``signoff run signoff/toccoa_btu.toml --only
slack,electrical`` (``runs/signoff/toccoa_btu_r27.txt`` to ``_r29.txt``).
r28's and r29's route stages ran side by side, each at 8 threads, and r27's
beside sign-off runs, so their times are longer than on a quiet machine.

With r29 sign-off's slack check passes at every mode and corner. The 11 slew
pins left at SS are each the far end of a 2-pin net that a BUFx4 to BUFx12f
(one a CKINVDCx20) drives about 210 um straight over a north slice on M7,
where no cell can stand. The worst, ``_057824_/A``, reads 362.0 ps in
sign-off. The flow's extraction of its net is within 4% of sign-off's
(2,997 against 3,006 ohm, 54.7 against 57.0 fF), and the flow's timer puts it
under the 272 ps that the repair aims at. These stay open.

r30: wider wires across the slices
----------------------------------

r30 is r29's tree with one more change in the route stage: every signal net
whose pins lie a slice's height apart (1,076 nets) gets a rule of twice the
width on M6 and M7 before global routing. Global routing dropped the rule
on 605 of them near crowded gcells (GRT-0273), the first detailed route
closed with no marker, and the routed repair ended with 68 pins over its
272 ps aim and 39 over the library's limit. Sign-off's slack check passed
(+10.7 ps setup, +8.3 ps hold), but 39 pins were over the slew limit at SS,
worst ``_059505_/A`` at 534.3 ps (``runs/signoff/toccoa_btu_r30.txt``).
Each of the 39 nets carries the wide rule, and both extractions read it
with about twice the resistance of r29's nets (``_059505_``'s net: 6,569
ohm and 63.2 fF in sign-off's file), so the wider rule made these wires
slower, not faster. The change stays out of the flow.

The 11 slew pins of r29 therefore stay open after three attempts that each
had a cause behind them: port buffers at the slices' pins (r24), margins in
the routed repair (r29) and wider wires across the slices (r30). A mend has
to take the wire off the slice, with a repeater in the channels, or have the
flow time long wires as sign-off does.

Not checked on r27 and r28: routing, clocks, LVS, IR drop, DRC, flat timing
and equivalence, except r28's equivalence, which eqcheck proved. r29's other
checks are listed in ``runs/runs.rst`` and the README.
