Top clock trunk
===============

The flow's tree (``top-r03``) reached the slice pins at 470 to 510 ps and the
top's registers at up to 813 ps with extracted wires at SS, against 650 ps
allowed. The trunk of ``top-c11`` and ``top-c14`` met the limit on the
placement estimate, but its detailed route left 2,463 markers. Before trying a
trunk again we looked at what those markers were.

The old trunk's markers
-----------------------

The route of ``top-c14`` wrote its iteration-5 report (2,095 markers) and the
database after three further calls (``5_2_route_calls.odb``, 2,866 markers in
the log). ``drt::check_drc`` on that database gives 2,837 markers:

================================  =======  ===================================
Markers                           Count    Where
================================  =======  ===================================
on one of the six trunk nets      0        (also 0 of 2,095 at iteration 5)
on another clock net              84       the builder's nets in the spine
on signal nets only               2,753    2,120 in the spine, 627 at the north
                                           row's pin edge, 4 in the south row
================================  =======  ===================================

By rule they are end-of-line keep-outs (1,239) and end-of-line spacing (540),
shorts (515), cut spacing (296), metal spacing (160), corner spacing (68) and
cut shorts (19). By layer: M4 976, M2 609, M6 423, M7 278, M3 169, V6 149,
V3 95, M5 67, V4 55 and V5 16. They are pin access in the spine's densest
places, at x 460 to 580 um and 260 to 280 um, and M6 and M7 shorts where the
spine's wires turn into the north row's pins. The same places lead the
builder's route (``top-r03``) at the same iteration, but one 20 um square at
(560, 260) held 473 markers against 12 there. It holds 1,111 cells against
1,021, more repair buffers, and the spine copy of the bank-1 stage-2 gate with
its four tree cells stacked in one column at x 574.

So the trunk's own wires broke no rule, but their rule never applied. The
trunk's rule asked for three times the least width (0.054, 0.072 and 0.096 um on
M1 to M3, M4 and M5, M6 and M7), and none of these is in the layers'
``LEF58_WIDTHTABLE`` (M6 and M7 take 0.032, 0.16, 0.288, 0.416 and 0.544 um).
The router also wants a bar cut as wide as a wide wire. It therefore wrote all
1,413 um of the rule's wire at the least width and as ``TAPER``, without the
rule's spacing. The router's lines on this and on the markers left are in
``tools/logs/toccoa_btu_clock.txt``.

In the final database the six trunk nets have 883 um on M6 and 279 um on M7,
all at the least width, with single cuts up from M1 at every pin and 85 VIA67
where they jog between M6 and M7. The column nets and the pad net had no rule.

Design
------

The new trunk is described in *toccoa-btu*, section Clocking, with its budget.
It differs from the old in four ways. Its rule keeps the least width at twice
the spacing, which the layers allow and which the builder's own rule gives its
505 clock nets in ``top-r03``. Its stages are 128 to 131 um of BUFx12f, where
the old had up to 260 um of BUFx24 and relied on the wide wire. The branches are
of equal length, so the slices see the same wire. And the top's registers hang
on four taps of their own groups, not on one tap for the whole spine.

Choices
-------

The cell and the stage length come from a chain of equal stages from the root
to the east column's cell, built in a scratch session on ``top-c16``'s database
with the placement estimate (SS, no derates, arrival at ``u_slice2/clk``):

==============  =======  =======  =======  =======  =======
Cell            92 um    107 um   128 um   160 um   214 um
==============  =======  =======  =======  =======  =======
BUFx12f (LVT)   418.9    407.8    400.0    397.5    403.7
BUFx16f (LVT)   428.1    416.3    406.8    403.3
BUFx24 (LVT)    451.7    436.7    424.2    418.3
INVx13 (LVT)    397.8             396.5             420.5
BUFx12f (SLVT)                    370.9    371.8    381.5
==============  =======  =======  =======  =======  =======

(INVx13 at 92 and 214 um are chains of six and two.) The width of the wire
was tried by routing only the trunk nets of ``top-c16`` in a scratch session,
every other signal net removed, and extracting them. At five times the least
width (0.16 um, the next width that the table allows) the column cells' inputs
came at 318 to 324 ps, against 321 to 328 ps at the least width, so the rule
keeps the least width.

Runs
----

All runs start from the placement of ``top-p30`` (``make cts-toccoa_btu``
from the archived netlist and run 16's slice views, 4 threads). ``top-c15``
rebuilds the flow's tree and repeats ``top-c12`` to the picosecond (-169.7 ps,
-2,064 ps, +1.6 ps). The trunk runs take ``TOP_CLOCK_TRUNK=1``.

==========  ==========================================================
Run         Tree
==========  ==========================================================
``c16``     BUFx24 trunk, BUFx16f column cells, taps beside the column
            cells, strip branch from the centre
``c17``     BUFx12f, no column cells: the branches end at the slice pins
``c18``     column cells again, strip branch one stage before the
            centre, one-cell taps on the column cells' nets
``c19``     two-cell taps
``c20``     four-cell taps, the committed ``cts_trunk.tcl``
==========  ==========================================================

The figures are from ``make flat-clock-toccoa_btu-STAGE`` (both levels flat,
the slices' extracted wires from run 16, the top's wires estimated from the
placement or the global routes, no derates, from the ``clk`` pin). The routed
figures of ``top-r04`` are from the database after the further detailed routes
(``5_2_route_calls.odb``), extracted in a scratch session with the platform's
rules and the connection faults allowed, then timed by
``scripts/flat_timing.tcl``.

============================  ==========  ===========  ==========  ===========
Run, stage                    SS most     SS skew      FF most     FF skew
                              (ps)        (ps)         (ps)        (ps)
============================  ==========  ===========  ==========  ===========
``c16``, tree                 745.3       152.0        511.6       112.1
``c17``, tree                 848.4       248.7        603.8       206.6
``c19``, tree                 710.6       102.0        471.7       81.3
``c20``, tree                 710.6       70.4         471.7       61.8
``g19`` (``c15``), routes     1,077.1     254.4        757.7       215.8
``g20`` (``c19``), routes     808.2       159.6        550.5       129.0
``g21`` (``c20``), routes     769.3       107.7        512.2       73.4
``r04`` (``c20``), extracted  606.6       64.4         399.3       47.7
``r03`` (flow's tree)         813.0       104.8        547.7       90.1
============================  ==========  ===========  ==========  ===========

In ``c17`` the branch's last net ran 158 um to the slice pins and the tap. A
net that ends at a block's clock pin falls outside the clock layers, so it was
priced at the platform's clock wire value and put the slice pins 75 ps later.
``c18`` to ``c20`` have the same trunk and differ only in their taps. With
extracted wires in ``r04`` the trunk reaches the slice pins at 313.5 to
320.9 ps at SS (213.5 to 220.4 ps at FF), inside the plan's 330 ps. Each
slice's flops and SRAMs then span at most 41 ps, and the top's registers lie at
542 to 604 ps among the slices' 555 to 607 ps::

  clock insertion from the clk pin, no derates (pins, least, mean, most in ps)
    top flops         22938   542.1   570.7   603.9
    u_slice0 flops    18916   562.3   581.0   602.7
    u_slice4 SRAM         9   588.4   594.3   603.8
    u_slice4 flops    18916   566.2   584.9   606.6
    u_slice5 flops    18916   555.3   574.1   595.7
    insertion at most 606.6 ps, skew across both levels 64.4 ps

The placement and global-route estimates are pessimistic for the trunk: they put
the slice pins at 411 to 419 ps (``c18``) and 440 to 453 ps (``g20``), against
314 to 321 ps extracted. Flat setup in ``r04`` was -99.0 ps (TNS -1,011 ps) at
SS and flat hold -3.7 ps at FF, before the route repair, against -189.8 ps and
-14.0 ps for ``r03`` after it. At block level the worst path after global routing in
``g21`` runs from stage 4 of the response path into ``u_slice3`` at -94.8 ps.

Routing
-------

The trunk's wires route clean, checked two ways. A scratch session routed only
the 24 trunk nets of ``g21`` (all other signal nets removed, cells, grid and
slices kept) with ``global_route`` and ``detailed_route``, and
``drt::check_drc`` found no marker, with 3 um written as taper next to pins. In
the whole top's route ``r04``, ``drt::check_drc`` on ``5_2_route_calls.odb``
finds 3,974 markers and none of them on a trunk net. 92 name one of the
builder's clock nets below the taps, and 3,882 name signal nets only.

The whole top does not route, though. The first call stopped after five rounds
at 4,098 markers, three further calls left 3,991, the timing repair 4,026, and
the stage then stopped on unrouted nets (``tools/logs/toccoa_btu_clock.txt``).

The markers are the old trunk's kind in the old trunk's places: end-of-line
keep-outs and spacing (2,355, most on M2 and M4), shorts (854) and cut spacing
(409). They lie at x 260 to 280 um (1,328 in the 20 um squares there, against 1
in ``r03``) and at x 460 to 580 um. At global route the top has fewer hold
buffers than in ``r03`` (13,160 against 24,743) but more slew buffers (25,444
against 23,329), and the area at x 258 to 282 um, y 250 to 282 um holds 1,523
cells against 1,427. We have not found why both trunk trees route so much worse
than the builder's in the same places, so the flow keeps the builder's tree, and
``TOP_CLOCK_TRUNK=1`` builds the trunk.

On the 62% slice
----------------

The trunk was tried twice more on the new outline, with the collector's column
registers and the long nets on M6 and M7, each time from a placement of the
builder's flow: g22 from p38 (the old grid, slice s1) and g24 from r06's
placement (the new grid, slice s3, the new abstract). Both failed global
routing after the repair that follows its first pass:

======  ===========================================  =======================
Run     First pass of global route                   After the repair
======  ===========================================  =======================
g22     no edge short, up to 156% at (262.2, 275.9)  277 edges short at
                                                     (508.4, 264.5), failed
g24     3 edges short, up to 152% at (262.2, 285.0)  188 edges short at
                                                     (556.3, 271.3), failed
======  ===========================================  =======================

The crowded places are again the north row's pin edge at the channels, the
same as in ``r04``, and the builder's tree on the same placement (g15) closed
global route with 40 edges short. The flow keeps the builder's tree, and the
top's clock insertion stays open.

What was not checked
--------------------

- The whole top with the trunk has no clean route, so ``r04``'s extracted
  figures rest on a layout with 3,991 markers, extracted with the faults
  allowed, before the route repair.
- The gate copies change the netlist in the layout. Their equivalence to the
  RTL was not checked.
- The slice's new outline (about 251.9 by 206.8 um) was not built. The trunk
  finds its objects by query, so it follows the outline, but its stage count
  and the taps' depth were measured on the present one.
- The taps' depth of four cells and the strip branch's earlier start were set
  from the builder's trees on this placement. Another placement can change
  those trees by 20 to 30 ps.
- ``shift`` mode was not timed flat with the trunk.
