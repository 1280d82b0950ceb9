Top global route
================

The top routes its signals on M2 to M7. Over the slices only M6 and M7 are free,
so every wire along the spine and every wire between the port strip and the
spine shares the spine's own M2 to M5 with the cells there, or climbs to M6 and
M7 over a slice. We judged each try at global route and started no detailed
route, because none of them came out with both the routes and the timing
close enough.

Runs
----

"Edges short" counts gcell edges with fewer free tracks than wires after the
router's last pass. "Kept back" is the share of each layer that global routing
leaves for detailed routing.

=========  ============================================  =========  ======  =============================
Run        Placement, tree and change                    Kept back  Edges   Where
                                                         (M2-M5,    short
                                                         M6-M7)
=========  ============================================  =========  ======  =============================
top-g01    ``top-p22`` (spine 48.6 um), ``top-c02``      25%, 25%   92      spine, x = 200 to 400 um; M7
                                                                            across the north row
top-g02    as top-g01                                    25%, 0     68      spine, M2 and M4
top-g03    as top-g01                                    15%, 0     57      west end and x = 220 um
top-g04    as top-g01                                    5%, 0      63      west end and x = 220 um
top-g05    ``top-p28``: west end fence 60 um long,       15%, 0     590     x = 228 um beside u_slice0
           APB fence 20 um
top-g06    ``top-p27``: spine 54 um, ``top-c07``         15%, 0     0       routes; reserve used on M2
                                                                            and M4 (968 tracks)
top-g07    as top-g06                                    25%, 25%   223     stopped during the passes
top-g08    as top-g06                                    25%, 0     12      0 at first, 12 after the
                                                                            repair's hold buffers
top-g09    ``top-p29``, ``top-c10``: the flow as it      15%, 0     0       routes; reserve used on M2
           stands, on the slice's newest views                              and M4
=========  ============================================  =========  ======  =============================

Setting aside less of M6 and M7 moved the shortage off those layers, but the
hot spots stayed at the spine's west end (x = 20 to 40 um) and beside the west
channel (x = 220 to 230 um). In ``top-g04`` the router counted 8% of the die
above what detailed routing can fill, up to 160% at (217.7, 279.3) um.

At the west end the 517 beam and hand-off pins, the dispatcher's 1,500
registers and the buses to every slice all cross the same 45 um of spine. At
x = 220 um the request and leaf pins of ``u_slice0`` and ``u_slice3`` meet
the APB, reset and scan wires that come up the west channel. Longer fences
(``top-p28``) only made the placement worse (-94.7 ps) and the route worse.
A spine of 54 um (``top-p27``) placed at +25.7 ps and is the first that routes,
so the flow now uses it, at 771.39 x 514.08 um (1.50:1). It still needs less
kept back than the stock quarter. With 25% on M2 to M5 (``top-g08``) the route
closed at first and ran short again once the repair after it had added its
hold buffers, so the flow keeps back 15% there and nothing on M6 and M7.

The slice was routed again while these runs went on, and its views changed in
their timing (the LEF stayed the same). Runs up to ``top-g08`` use the views
before that, and ``top-p29``, ``top-c10`` and ``top-g09`` are the flow as it
now stands, run again from the same netlist on the newest views. They placed at +15.6 ps,
gave -34.7 ps and +6.0 ps of hold after the tree, and routed globally like
``top-g06``.

Timing at global route
----------------------

``top-g06`` closes the routes but not the timing. After the tree (``top-c07``)
the slack was -23.6 ps with hold at +5.7 ps. With the global route's wires the
flow's report reads::

  wns max -208.10
  tns max -81222.61
  setup violation count 1664
  hold violation count 340
  max slew violation count 435

  1074.79 source latency u_node_ret.g_bank[1].g_column[0].stage4_data_q[7]$_DFF_P_/CLK ^
  -481.31 target latency u_slice0/clk ^

The repair after global routing added 14,700 hold buffers and took back its
setup steps, and the cell area went from 12,965 um2 after placement to
16,881 um2. ``top-g09`` reads -227.2 ps and -58,115 ps, with 1,284 setup and
472 hold violations and 382 slew violations, on 16,818 um2 of cells. The worst path is the dispatcher's beat bus, from
``u_dispatch.send_data_q[103]`` at the west end to
``u_dispatch.g_slice[5].data_q[103]`` beside ``u_slice5``, about 560 um away,
through 13 cells and about 900 ps from the register's output.

Flat timing with the slices' extracted wires and the top's estimated wires
(``scripts/flat_timing.tcl`` on the global-route netlist) shows why hold
needs so many buffers. The top's registers are clocked after the slices'
flops:

======================  ============  ============
Figure                  Slow corner   Fast corner
======================  ============  ============
setup WNS, TNS (ps)     -362, -38131  -14, -14
hold WNS, TNS (ps)      -42, -575     -84, -94423
top registers (ps)      840 to 1,035  549 to 718
slice flops (ps)        778 to 887    506 to 600
insertion, most (ps)    1,035         718
skew, both levels (ps)  257           212
======================  ============  ============

Insertion is from the ``clk`` pin without derates. The top's wires are the
layout tool's estimate, since it can't rebuild the global routes from the saved
guides, so these figures are not sign-off figures.

Open items
----------

- The clock tree. The top's registers sit 60 to 150 ps after the slices' flops
  and the whole tree is 385 ps over the specification's 650 ps. The builder
  balanced them with its own placement estimate, and the global route's wires
  make the gated leaves slower than it expected. A trunk on M6 and M7 with
  buffers about 60 um apart, built ahead of the tree, is the next try (record
  *Top clock tree*).
- The beat bus. One send register at the west end drives all six slices' beat
  registers, so the bus to ``u_slice2`` and ``u_slice5`` spans the whole
  spine in one cycle. A send register per column, or a repeater stage, is an
  RTL change that we report rather than make.
- The 435 slew violations and the hold buffers follow from the two items above
  and were not looked at on their own.
- Detailed routing, antenna repair, fill, the GDS merge with the slices' GDS,
  the top's extracted SPEF and flat timing of the routed block were not run.

.. image:: toccoa_btu_place_p29.png
