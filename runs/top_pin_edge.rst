Top wires at the slices' pin edges
==================================

The whole sign-off of ``top-r03`` failed routing, drc and lvs at the slices'
pin edges, and the router warned that eight slice pins were not entered half a
wire width deep::

  FAIL  routing  rules/Short/M7: 19, _024731_ and net284845 at 507.088 276.272 um, ...
  FAIL  drc      rule/V4.S.1-2-3: 260 of 'Min. spacing between V4 : 33nm' at (506.44, 276.06) ...
  FAIL  lvs      119 shorts: _001860_ to _002695_ to _002967_ to _003181_, ..., _024772_ to
                 _024780_ to net247427, _027543_ to net285560 and 114 more

The router's warning named ``u_slice4/rq1_valid`` (M3 at 486.909, 275.940 um)
first.

The suspected cause was slice metal that the abstract leaves uncovered. This
record confirms it, and describes the fix in the abstract and in the slice's
pins.

Cause
-----

The slice's LEF of run 16 obstructed M1 to M5 only up to 0.3 um below the pin
edge, so that the top's wires could reach the pins. We overlaid every shape of
run 16's GDS on M1 to M7 and the vias against the LEF's obstructions and pins
(``scripts/abstract_cover.py``). A metal shape counts as covered under an
obstruction or a pin of its own layer, a via under both of its metals.

=========  =========================  ============================
Layer      Uncovered, whole slice     Uncovered, x = 215 to 250 um
=========  =========================  ============================
M2         89                         22
M3         1,333                      212
M4         378                        90
M5         1,073                      153
V2         178                        41
V3         399                        102
V4         357                        73
all        3,807                      693
=========  =========================  ============================

The stretch of 35 um is the east end of the slice, which lies at x = 475.5 to
510.9 um in ``u_slice4`` (MX), where the router's markers were. Every
uncovered shape lies in the open strip, up to 0.3 um from the edge, and the
slice metal there belongs to 1,877 nets, 1,876 of them ports. The slice's
router uses the strip for its pin nets: M2 and M4 jogs along the edge (one M2
wire runs over 10 um of the edge, 36 nm inside it), V3 and V4 right under the
M5 pins, and the M3 and M5 wires from the pins down to the obstruction. M1,
M6 and V5 are covered.

The top saw the strip as free. In ``top-r03``'s DEF the strips of the six
slices hold 4,543 M2 and 15,680 M4 shapes of the top, 6,646 top nets have
wires where the new obstructions lie, and 10,220 pairs of a top shape and
slice metal of another net overlap (M2 2,049, M3 677, M4 7,071, M5 423).
Joined through that metal, the top's nets form 111 groups of two or more,
among them the five named shorts of the lvs report.

The picture shows 3 um of ``u_slice4``'s edge (x = 486 to 489 um): the slice's
M2 and M4 jogs in blue, its M3 and M5 in green, ``top-r03``'s wires hatched in
red (M3 and M5 in orange), the edge as a black line and the old obstruction
hatched in grey above the strip.

.. image:: top_pin_edge.png

Two of the lvs shorts, traced to their shapes:

- ``_024772_ to _024780_ to net247427``. The top net ``net247427``
  (``rebuffer247571`` to ``_057953_``) has an M4 wire at x = 495.072 to 496.104
  um, y = 276.000 to 276.024 um, inside ``u_slice4``. On the same track the
  slice has the M4 jogs of ``lf_data[58]`` and ``lf_data[66]``, which leave
  their M3 pins through V3. Those pins carry the top nets ``_024772_`` and
  ``_024780_``.
- ``_027543_ to net285560``. The M4 wire of ``net285560`` at x = 334.416 to
  337.032 um, y = 276.000 um lies on the slice's M4 jog of ``nrsp0_data[33]``
  (x = 335.280 to 337.125 um), which leaves its M5 pin through V4. The pin
  carries ``_027543_``.

All 406 markers of the five failing drc rules lie in the strips (261 at the
north row, 145 at the south row). Some of them:

================================  ==================================================================
Marker                            Shapes
================================  ==================================================================
M4.S.2 at (507.64, 276.16)        the top's M4 of ``_024822_`` starts 26 nm after the slice's M4 of
                                  ``lf_data[151]`` ends, on the same track (40 nm needed)
V4.S.1-2-3 at (506.44, 276.06)    the top's V4 of ``_024855_`` stands 24 nm from the slice's V4 under
                                  the pin of ``lf_data[142]`` (33 nm needed), and its M4 overlaps
                                  that pin's M4 jog
M5.S.2 at (482.70, 276.10)        the top's M5 of ``net227057`` ends 29 nm before the slice's M5 of
                                  ``rq1_node[18]`` begins, on the same track (40 nm needed)
================================  ==================================================================

The 25 router markers are between top nets only, within 1.5 um of
``u_slice4``'s pin edge. The top stepped its pin nets between M6 and M7 over the
edge and ran them along the strip on M2 and M4. The M3 pin of ``rq1_valid``,
one of those entered badly, was reached by a V2 via that straddles the edge.

Fix
---

The abstract now obstructs M1 to M5 over the whole die. Each signal pin keeps a
notch on its own layer, one spacing wider than the pin on either side and open
to the die edge, so that the top enters the pin in line from outside and no
other net fits beside it (``flow/btu_slice/views.tcl``). M6 and M7 stay open
between the supply pins. The LEF regenerated from run 16's database with this
change leaves nothing uncovered (``make abstract-btu_slice``: 0 shapes on every
layer). The same check fails on run 16's own LEF with the 3,807 shapes above.

Obstructing the strip takes the M2 and M4 tracks along the edge away from the
top, and in the trials below the top entered every M5 pin from M6. With pins of the least area
(0.084 um deep on M5) only one M6 track lies over them, and the vias of
neighbouring pins collide there. The pins are therefore made five M6 pitches
(0.32 um) deep on both layers (``flow/btu_slice/pins.tcl``), which puts at
least four M6 tracks over each M5 pin wherever the slice stands. They take effect with the
next slice run.

Trials on the top
-----------------

No full route of the top was run. Global routing of ``top-r03``'s placement
(``5_1_grt``) with the new abstract, on 4 threads, passed the router's pin
access step, which fails on a pin without access, and ended with no gcell edge
short of free tracks (2,215 tracks over the adjusted capacity, against 1,351
with the old abstract). As a stand-in for the detailed route, we took ``top-r03``'s routed layout, removed the wires of
the 6,656 nets that run into the new obstructions or carry one of its markers,
and routed them again (global route, a detailed route and three further calls,
and the router's finishing step, on 4 threads). The abstracts with deeper pins
were written from the new LEF by moving each pin's inner edge. They serve only
this trial, since run 16's GDS has no metal under the added depth.

===================  =========  ===================  ================  ===================
Abstract             Pins       Markers, first call  At the pin edges  After the last step
===================  =========  ===================  ================  ===================
run 16 (strip open)  as placed  73                   0 of 71           800
new                  as placed  2,857                2,658 of 2,809    5,335
new                  0.32 um    776                  662 of 767        735
new                  0.64 um    933                  692 of 928        873
===================  =========  ===================  ================  ===================

Markers at the pin edges are those of the first call's report within 0.5 um
of an edge, and the report holds a few less than the router's count.

The first row routes over the hidden metal again, so its small count means
nothing for lvs and drc. With the new abstract and deep pins, no top shape
overlaps slice metal of another net except where the deeper pins have no
metal in run 16. The markers left are at the north row's pin edges (649 of
767 in the report), 519 of them on M7. There the top's vertical M7 wires
across the north slices into the spine meet the short M7 pieces by which pin
nets step between M6 tracks (416 of those 519 pair a pin net with another
net). The further calls of this stand-in add markers as often as they
remove them, so only the first call compares well. The router's warning about
shallow pin entries named nine pins with the old abstract, five with pins
0.32 um deep and one with 0.64, all M3 pins of ``u_slice4``.

Not run, and what remains
-------------------------

- The slice was not rerun with the deeper pins, so its own route to them,
  its sign-off and its views from a routed database with them are unchecked.
- No full detailed route of the top, and no sign-off routing, drc or lvs, ran
  with the new abstract. The next full top route decides whether the north
  edges close. The stand-in above left about 650 markers there, and space for
  the top's M7 over the north slices may need work of its own.
- The own check covers shapes and vias of the slice against the LEF. It does
  not test spacing from the top's wires, which the router and sign-off do.
