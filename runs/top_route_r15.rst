Top repairs at a higher price of area (runs r15 to r19)
=======================================================

r14, the flow of the last landing, routed with no marker but missed setup by
257.8 ps in sign-off's slack check. Its worst paths crossed about 390 um of the
spine through 13 repeaters of INVx2 to BUFx3 size, and the repair after global
routing stopped with a note (RSZ-9933) that a higher price of area
(``set_opt_config -area_per_period``) would buy more. The slices and the top's
cells leave the spine and the port strip room: the top's own cells take
16,061 um2 of the 62,900 um2 around the slices in r15.

r15 is the flow of commit ``7a21a80``, built from an empty build folder: slice
s8 again (the same final slack, +10.27 ps) and the top from synthesis, with
``tools/top_repairs.tcl`` giving the top's repairs a price of 20 (the middle
of the range that the repair suggests for a core with room) and closing
reachable ends while the worst one misses. The flow now takes that price only
from ``TOP_AREA_PRICE=20`` (below). r16 to r19 start from r15's placement.

r15
---

=========================================  ============  ============
Figure                                     r14           r15
=========================================  ============  ============
setup at placement, after legalization     +12.9 ps      +41.6 ps
setup after the tree (estimate)            -19.7 ps      +7.7 ps
setup at global route, report              -355.7 ps     -113.1 ps
setup at global route, repair's last row   -102.1 ps     -35.7 ps
markers after the further routes           0             98
markers after the routed repair            0             63
sign-off routing: markers, shorts          0, 0          69, 46
sign-off setup, func SS                    -257.8 ps     +14.4 ps
sign-off hold, FF                          -14.0 ps      -27.8 ps
slew pins over 320 ps, SS / TT / FF        90 / 66 / 44  214 / 108 / 78
flat setup, func SS                        -265.6 ps     +7.5 ps
flat hold, FF                              -1.2 ps       -27.6 ps
insertion at SS, least to most             585.6-721.0   551.0-697.9
skew across both levels, SS                135.4 ps      146.8 ps
cells (taps, fillers, decaps left out)     106,223       96,672
SLVT share of those cells                  21.2%         26.5%
=========================================  ============  ============

The r14 column is from the last landing (``runs/top_route_r11.rst``; its slew
was read on r13's route), but for its placement, tree and the repair's figure
at global routing, which come from r20, the same flow rebuilt here (it
reproduces r14's global route report to the picosecond). Sign-off figures are
from ``signoff run signoff/toccoa_btu.toml --only routing,slack,electrical`` on
r15 (``runs/signoff/toccoa_btu_r15.txt``), flat ones from ``make flat-timing-
toccoa_btu`` (``runs/signoff/toccoa_btu_flat_r15.txt``).

Setup is met at every mode and corner, in sign-off and flat, for the first
time at the top. The worst path is still stage 3 to stage 4 of the response
path (``g_bank[0].stage3_data_q[78]`` to ``g_column[1].stage4_data_q[78]``,
+14.4 ps). The detailed placement report of the flow reads -890.2 ps, but it
is written before the hook that repairs setup from legal places
(``repair_legal.tcl``), which ends at +41.6 ps.

Three things got worse. The router leaves markers again, 52 of the 98 after
the further routes in the spine's west 20 um and 28 at the mouth of the west
channel between the north slices (x = 260 to 280 um, y = 240 to 260 um), nearly
all shorts and end-of-line spacing on M2 and M4. Sign-off's routing check
finds 69 markers and 46 shorts at x = 5.4 to 5.9 um and at 265 um, and fails.
The west 20 um of the spine held 1,875 hold buffers beside 1,023 registers.
The routed repair took its rounds back there, each bringing new markers
(RCX-0912), so 214 pins keep a slew over the limit. Hold misses by 27.8 ps at
FF on 297 scan inputs, such as ``g_column[2].stage4_data_q[225]`` into
``g_column[1].stage4_data_q[206]``. The chains are stitched by place before
the tree exists, and this link joins two gated branches whose clocks arrive
410.6 and 500.3 ps after the pin at FF. The centre column's slice pins came
41 ps after the west column's (387.5 against 346.1 ps at SS, late edge), so
skew across both levels rose to 146.8 ps.

Route time
----------

r15's detailed routing, further calls and routed repair took 113 minutes at 8
threads on a machine that was running other layouts too: 57 for the first
detailed route, which swung between 80 and 180 markers over its last 30
rounds, and 56 for the three further calls and the routed repair. r20, the
default flow, took 54 minutes for the same step. With the slice's lane and
sign-off's routing and slack checks, CI would come near its 180 minute limit,
so the flow keeps the stock price and ``TOP_AREA_PRICE=20`` reproduces r15. The
price comes back once the west end routes.

Tries from r15's placement
--------------------------

r16 put every clock net that spans 40 um or more on M6 and M7
(``tools/clock_layers.tcl``, as the slice does on M4 and M5). In r15 the gated
branch of a column's stage 4 read 136 ps at FF over 91 um on global routes,
much of it on M3 to M5, and left hold at -152 ps after global routing. r16's
global routing ended at -45.3 ps of setup and -3.5 ps of hold. It was stopped
early in detailed routing for r17.

r17 added delay cells for hold (HB1xp67 to HB4xp67, LVT and RVT, which the
platform bars with every xp cell) from the tree on. An HB4xp67 gives about
30 ps at FF for 1.4 times the area of a BUFx2, which gives about 13 ps. The
tree's hold repair put in 4,937 cells against r15's 12,882, but global routing
ended at -83.8 ps of setup and with hold at -151.7 ps on a column's stage 4,
and the first detailed route still stood at 423 markers in its third round. It
was stopped.

r18 was r17 without the clock layers. It was stopped in global routing for r19.

r19 is r18 with the scan chains put in the order of the tree's leaves after the
tree is built: each chain keeps its flops but visits them leaf net by leaf net
within each half of its stripe, as tried in the slice (runs s9 to s11). Links
between leaf nets fell from 17,205 to 2,243 on the 21 chains it reordered.
Three chains were left as stitched, because their links pass through
CKINVDCx16 cells that the walk does not follow. The tree's hold repair put in
5,164 cells, and global routing ended at -11.1 ps of setup and with hold met
(+0.004 ps). Its first detailed route stood at 454 markers after ten rounds,
against r15's 372, and it was stopped there to free the machine for r20.

=========================================  ==========  ==========  ==========
Figure                                     r15         r17         r19
=========================================  ==========  ==========  ==========
hold cells, tree's repair                  12,882      5,035       5,164
setup at global route (repair's figure)    -35.7 ps    -83.8 ps    -11.1 ps
hold at global route (repair's figure)     -151.9 ps   -151.7 ps   +0.004 ps
markers, first detailed route, round 10    372         n/a         454
=========================================  ==========  ==========  ==========

At round 10 the router's report puts 426 of r19's 454 markers in the spine's
west 20 um, against 221 of r15's 372, although r19 holds fewer cells there
(3,403 against 4,400) with fewer pins (16,685 against 20,673). The platform
bars the xp cells, the delay cells among them, to ease congestion, and r19's
west end holds 1,026 of them. The mouths of the channels between the north
slices, which held 142 of r15's markers at round 10, held none in r19, so the
leaf order took the scan links' hold buffers out of them.

The west end is where the beam inputs and hand-off outputs meet 519 pins on
the west edge, and where 1,023 registers of the dispatcher's and collector's
end fences stand within 20 um of them. Spreading those registers and their
hold cells over more of the spine, rather than cheaper hold cells, is the
next thing to try.

None of the changes of r16 to r19 is in the flow. The west end's congestion,
and with it the route's length, is the next thing to mend before the price of
20 can be the default.

r20
---

r20 is the flow of commit ``f1810c9``, the stock price again, from the
floorplan on, on slice s8 and r15's synthesized netlist. Its placement ends at
+12.9 ps after the repair from legal places, its tree at -19.7 ps on the
estimate, and its global route report reads -355.66 ps, as r14's did, so it
rebuilds r14. The figures of r14's sign-off and flat timing
(``runs/signoff/toccoa_btu_r14.txt``, ``runs/signoff/toccoa_btu_flat_r14.txt``)
therefore stand for this commit. Its first detailed route ended with no
marker after 16 rounds, no further call ran, and the routed repair left none.
Flat timing reads r14's figures to the tenth of a picosecond: -265.6 ps and
-17.3 ns of setup in func at SS, -1.2 ps of hold at FF, insertion up to
721.0 ps and 135.4 ps of skew. Its detailed routing, further calls and
routed repair took 54 minutes here, against r15's 113. Sign-off's slack check on
r20 reads r14's figures to the picosecond, -257.8 ps of setup (278 endpoints)
and -14.0 ps of hold (``runs/signoff/toccoa_btu_r20.txt``); its routing check
had not finished when this record was written.

Not run
-------

The drc, lvs, ir and clocks checks were not run on r15, and neither were the
scan shift, reset and equivalence checks of its routed netlist.
