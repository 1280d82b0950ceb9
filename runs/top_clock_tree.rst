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
=========  ================================================  ================  ========  ========  =========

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
the tree has to be rebuilt before detailed routing. The flow keeps
``top-c02``'s settings until then.
