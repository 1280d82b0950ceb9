Top clock tree
==============

The tree starts at the ``clk`` pin in the south-west corner, on M7 under
``u_slice0``, and has to reach six slice clock pins (each at the middle of the
slice's spine edge) and 24,087 registers of the top's own, most of them behind
122 clock gates. The tree builder reads the slices' insertion from their
Liberty, so it balances the top's registers against the slices' flops and not
against the slice pins. At the slow corner the routed slice's view gives 329 to
393 ps late (``max_clock_tree_path``) and 264 to 328 ps early, so about 300 ps
at a sharp edge, as the slice constraints assume at the pin. The constraints are read again after the tree
is built, so the port budgets count from the registers' mean arrival, and
timing is repaired only then (``cts_post.tcl``).

Runs
----

Runs ``top-c01`` to ``top-c06`` start from the placement of ``top-p22``, the
others from ``top-p27``. Latencies are those of the builder's own report, from
the ``clk`` pin at the slow corner, and the slice sinks include their
insertion.

=========  ================================================  ================  ========  ========  =========
Run        Tree settings                                     Latency (ps)      WNS (ps)  TNS (ps)  Hold (ps)
=========  ================================================  ================  ========  ========  =========
top-c01    BUFx4 to BUFx12, root BUFx16f, skew 40 ps         531 to 885        -17.6     -401      +6.0
top-c02    BUFx12 to BUFx24, root BUFx24, skew 60 ps,        510 to 863        -10.5     -233      +4.9
           150 um between buffers, clusters of 40 in 50 um
top-c03    as top-c02, clock gates copied                    495 to 874
top-c04    as top-c02, slew 70 ps, clusters of 64            502 to 871
top-c05    as top-c01, slice insertion ignored               688 to 1,101
top-c06    own trunk of BUFx24 in the spine, tree built      see below         -355      -268,764  -403
           below the register tap and the clock gates
top-c07    as top-c02, on ``top-p27`` (spine 54 um)          435 to 790        -23.6     -198      +5.7
top-c08    as top-c07, the platform's clock wire values      435 to 790        -23.6     -198      +5.7
top-c09    as top-c07, clock wires priced as M3              435 to 790        -23.6     -198      +5.7
top-c11    own trunk on M6 and M7, gate copies, one          564 to 621        -156      -784      +6.2
           register tap (``cts_trunk.tcl``), on ``top-p29``
=========  ================================================  ================  ========  ========  =========

The latency of ``top-c11`` is from flat timing (below), not from the builder's
report.

``top-c02`` is the flow's tree. Measured on its database with the placement
estimate of the wires and no derates, the slice pins are reached at 510 to
522 ps and the top's registers at 800 to 900 ps (21,725 of them between 800
and 850 ps). The clock gates' inputs lie between 553 and 772 ps. So the top's
own registers, and with them the slices' flops, are 150 to 250 ps past the
specification's 650 ps.

Cause
-----

Every gated branch ends about 300 ps behind its gate, and the builder delays
the rest of the tree to match. The tree to the gates is ten buffers deep over
600 to 900 um of spine, about one buffer every 60 um. Bigger buffers, larger
clusters, copied gates and a looser slew limit (``top-c03``, ``top-c04``)
moved the latest register by less than 20 ps. The wire values set for clock
nets before the tree (M5 in ``top-c07``, then ``top-c08`` and ``top-c09``)
gave the same tree and the same slack to the picosecond, so the builder prices
its wires by the layers it routes them on, and the flow sets none.

``top-c06`` builds the trunk that the plan describes by hand: a BUFx24 above
``u_slice0`` in the spine, one halfway to the centre, one at the centre, a
buffer per column between its two slice pins, and a tap at the centre for the
top's registers, with the tree built only below that tap and the clock gates.
Its 190 um steps are far too long for the estimated wire, and it reached the
slice pins at 512 to 598 ps and the top's registers at 850 to 1,300 ps, so we
dropped it. A trunk of this kind needs steps of about 60 um, or wide wires on
M6 and M7 under a non-default rule.

Without the top's own wires the same netlist gives far less. Flat timing of the
``top-c02`` netlist with the slices' extracted wires and the top's nets
unannotated (``scripts/flat_timing.tcl``) reads::

  clock insertion from the clk pin, no derates (pins, least, mean, most in ps)
    top flops         24087   411.6   456.8   504.1
    u_slice0 flops    18916   496.0   515.1   547.0
    u_slice0 SRAM         9   530.2   535.2   542.5
    insertion at most 550.8 ps, skew across both levels 139.2 ps

So about 350 ps of the estimate is wire delay on the top's clock nets. With
the wires of the global route the top's registers end up 60 to 150 ps after
the slices' flops and the latest at 1,035 ps (record *Top global route*), so
the tree has to be rebuilt before detailed routing.

Own trunk
---------

We traced the slowest paths of the flow's tree and found three causes. The
builder's trunk runs along the spine in stages of 100 um or less, and at the
slow corner a BUFx24 alone takes about 31 ps, so the wire to the far column
cost about 0.5 ps per um. The pin's net crosses ``u_slice0`` for 224 um behind
the BUFx4 that the constraints put at every input, which cost 85 to 160 ps
depending on how the net was priced. And the response path's stage gates each
drive 512 registers from the port strip down to the spine, so the trees behind
them took 270 to 300 ps, and the builder delayed everything else to match.

``cts_trunk.tcl`` now builds the trunk before the tree. The root stands at the
spine's edge above the pin, one BUFx24 at the middle of column 0, then one
BUFx24 per column at the centre, each driving a whole column's branch, and a
BUFx16f between the two slice pins of each column. Column 1 takes a BUFx12 for
the branch it lacks. Trunk nets route on M6 and M7 (``set_routing_layers
-clock``) at three times the width and twice the spacing, which brings a
260 um stage down to about 60 ps. Every clock gate gets a copy for each column
and for the strip or spine part of its registers (26 copies), so no gated tree
spans the north row. All of the top's registers hang on one tap at the centre,
fed beside the column branches. The builder first builds the gated trees and
``pclk``, and then the tap's tree, so that it balances the tap against the
trees already standing below the gates. With several taps, or with the gated
trees built in the same pass, the gated registers came out up to 450 ps apart
from the rest. The builder took SLVT cells for the gated trees' leaves, so
the other flavours are barred until the tree stands.

Flat timing of ``top-c11`` after the tree and its repair, with the slices'
extracted wires and the top's placement estimate::

  clock insertion from the clk pin, no derates (pins, least, mean, most in ps)
    top flops         24087   563.6   588.8   619.7
    u_slice0 flops    18916   570.3   586.0   620.0
    u_slice1 flops    18916   564.5   580.1   614.1
    u_slice2 flops    18916   571.3   586.9   620.9
    insertion at most 620.9 ps, skew across both levels 57.3 ps

==========================  ============  ============  ============
Figure                      ``top-c02``   ``top-c11``   ``top-c11``
                            placement     placement     global route
==========================  ============  ============  ============
slice pins (ps)             510 to 522    278 to 295    355 to 399
top registers (ps)          800 to 900    564 to 620    669 to 915
slice flops (ps)            496 to 547    564 to 621    635 to 725
insertion, most (ps)        900           621           915
skew, both levels (ps)      139           57            280
setup WNS, TNS (ps)         -34.7, -100   -156, -784    -353, -33,058
hold after repair (ps)      +6.0          +6.2          93 ends fail
hold buffers                15,249        16,450        11,967
==========================  ============  ============  ============

The ``top-c02`` column for the placement is the builder's report and the flat
run without the top's wires, and its global-route figures are in record *Top
global route*. Insertion and skew of ``top-c11`` are from
``scripts/flat_timing.tcl`` at the slow corner, slacks from the flow's
reports. At the fast corner after the tree the insertion was 404 ps and the
skew 51 ps, and flat hold was met at both corners (+13.5 and +2.6 ps).

Open items
----------

- The tree meets the specification's 650 ps and 120 ps on the placement
  estimate only. On the global route's estimate the trunk is about 100 ps
  slower and the tap's tree up to 300 ps, although the tree is the same (the
  placement estimate on the routed database still gives 654 ps at the latest
  register). The trunk's routes lie on M6 and M7 as asked, so we suspect that
  the global route's estimate does not take the rule's triple width. The
  leaves of the tap's tree route on M2 to M4 in the spine. Moving every clock
  net to M4 to M7 (``set_net_routing`` on the database after the tree, run
  ``top-c13``) kept them there but gave -318 ps and -56,262 ps, worse than
  ``top-c11``. Only the extracted wires of a detailed route will say which
  estimate holds, and that was not run.
- Setup after the tree is worse than with the flow's old tree: stage 3 of the
  response path in the port strip to stage 4 in the spine (-156 ps, 750 ps of
  buffered wire) and stage 4 into ``u_slice2`` and ``u_slice5`` (-110 ps).
  The gate copies put these registers on different trees, 50 ps apart before
  derates. At global route the slack is better than ``top-g09`` (-353 against
  -227 ps worst, -33,058 against -58,115 ps total) but no closer to closing.
- The gate copies are a netlist change made in the layout. Equivalence of the
  netlist with them was not checked.
- The input ports' hold is repaired with about 12,000 to 16,000 buffers in
  both trees, because a minimum input delay of 0 against the mean arrival
  leaves 5% of 600 ps of derate on every port register.

The flow keeps the builder's tree for the first full pass, since the trunk has
not been through a detailed route. ``TOP_CLOCK_TRUNK=1`` on make's command line
builds ``top-c11``'s tree instead.

Routed
------

The builder's tree (``top-c12``) went through detailed routing in
``top-r03``, and flat timing on the extracted wires of both levels gives
its real figures (no derates, from the ``clk`` pin):

======================  ============  ============
Figure                  Slow corner   Fast corner
======================  ============  ============
top registers (ps)      736 to 813    471 to 548
slice flops (ps)        708 to 788    458 to 518
insertion, most (ps)    813           548
skew, both levels (ps)  105           90
======================  ============  ============

So the extracted wires are faster than the global route's estimate
(1,035 ps and 257 ps for ``top-g09``), and the skew is within the
specification's 120 ps. Insertion is still 163 ps over 650 ps. The latest
registers are the top's own, behind the gated branches of the response path.

The trunk was tried once more through routing, on the same placement
(``top-c14``, ``TOP_CLOCK_TRUNK=1``, 4 threads). It reached global route at
-182.5 ps and -34,441 ps, better than ``top-g10`` (-197.2 and -60,137), with
90 hold ends left, but the first call of the detailed route stopped after six
rounds with 2,463 markers (505 end-of-line keep-outs on M4, 320 on M2,
120 M6 and 97 M7 shorts, 104 dead ends), against 81 for the builder's tree.
The further calls raised that to 2,866. The flow keeps the builder's tree.
What those markers were is in record *Top clock trunk*.
