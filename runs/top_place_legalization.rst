Top placement: cells thrown far by legalization
===============================================

The first full-size placements of the top (``top-p01`` to ``top-p05``, on a
placeholder slice of 195 x 160 um) met timing after the resize step and lost it
in detailed placement. In ``top-p01`` the worst slack went from -82 ps after
repair to -661 ps after legalization, on paths such as::

  g_bank[0].u_node_arb.node_req_addr[39] -> node0_req_addr[39]
    rebuffer18602  BUFx2   35 fF  182 ps
    rebuffer19252  INVx1   35 fF  176 ps   slew 443 ps
    output1968     BUFx2   36 fF  234 ps
  slack -661.1 ps

Comparing cell positions before and after legalization showed 1,840 cells
moved more than 20 um and one 244 um. We found three causes, each with its own
fix.

Cells over the slices. The global placer stops at 10% density overflow, and at
the top that overflow sits on the slices: in ``top-p03`` 650 cells lay over
them after global placement, and legalization moved them up to 160 um into the
spine or the port strip. We set the placer's overflow target to 3%
(``GLOBAL_PLACEMENT_ARGS``), and a second setup repair runs after legalization
(``repair_legal.tcl``) on the paths that are still long.

Repair buffers inside fences. A buffer that repair adds joins the fence of the
cell that drives it, wherever it stands, and legalization then drags it back
into the fence. In ``top-p04`` one inverter went 721 um, from the west end of
the port strip to the east end of the spine. ``release_buffers.tcl`` takes such
buffers out of the fence before each legalization when they stand outside it,
and the timing-driven placer no longer buffers (``GPL_KEEP_OVERFLOW = 0``), so
that its buffers are not held in a fence either. Repair after placement does
the buffering.

Partial blockages over the channels. A blockage with a density limit covered
the tap cells at the ends of the channel rows, and legalization stopped on
the 4,744 fixed cells under it (``top-p03``). The channels now
carry soft blockages.

=========  ===========================  ==========  ==========  ===============
Run        Change                       WNS (ps)    TNS (ps)    Max move (um)
=========  ===========================  ==========  ==========  ===============
top-p01    first placement              -661        -4,998      243
top-p02    repair after legalization    -50         -551        not kept
top-p05    all fence buffers released   -241        -31,466     257
top-p08    only stray buffers released  -58         -303        94
=========  ===========================  ==========  ==========  ===============

WNS and TNS are at the slow corner with ideal clocks and the flow's placement
estimate of the wires. Runs ``top-p01`` to ``top-p05`` kept no area figure,
because their logs were overwritten by the runs after them.
