Top outline and the spine's height
==================================

The specification asks for an outline of about 1.6:1. With the measured slice
(250.40 x 221.94 um) the width is fixed at 771.39 um by three slices and two
10.1 um channels, so only the spine and the port strip can bring the height
down. Before these runs they were 48.6 um and 16.2 um, which gives 508.68 um
and a ratio of 1.52. We tried four narrower pairs on the netlist of the registered arbiter
grant, each through placement with the fences of ``regions.tcl``.

=========  =================  ==========  =====  ==============  ===============================
Run        Spine, strip (um)  Height      Ratio  WNS (ps)        Result
=========  =================  ==========  =====  ==============  ===============================
top-p22    48.6, 16.2         508.68      1.52   +2.4            placed, goal met
top-p23    30.0, 12.0         486.00      1.59   -266.7 (r)      legalization 14,089 sites short
top-p24    37.8, 13.5         495.18      1.56   -220.1 (r)      legalization 714 sites short
top-p25    37.8, 13.5 (a)     495.18      1.56   -115.9 (r)      legalization 1,206 sites short
top-p26    43.2, 13.5 (a)     500.58      1.54   +29.5           placed; -256 setup and -92 hold
                                                                 after the clock tree
top-p27    54.0, 16.2         514.08      1.50   +25.7           placed, the first to route
=========  =================  ==========  =====  ==============  ===============================

(r) after the resize step, since legalization stopped. (a) with the arbiter
fence cut from the spine's full height to 20 x 10 um, so that the request
queues could close in on the centre.

At 30 um the west edge also ran out of pin slots. Its 517 beam and hand-off
pins need 61 um of edge at every second track, and only fit with every track
used.

Cause
-----

The top's own cells need about 12,700 um2, and in a narrower spine the placer
leaves hundreds of them over the slices (439 cells in ``top-p24``), which
legalization can't place. The worst path in every narrow run is the arbiter's
pick from the request queues to the grant register at the spine centre. With
no room at the centre it is spread out, and in ``top-p24`` it runs from
``count_q`` at x = 272 um west to x = 153 um, up into the port strip and back
down to ``grant_request_q`` at x = 371 um::

  g_bank[0].u_node_arb.g_queue[0].u_queue.count_q[2]/QN      (272, 232)
    load_slew254448/Y                                          (161, 246)
    rebuffer261839/Y                                           (153, 484)
    rebuffer261327/Y                                           (258, 292)
  g_bank[0].u_node_arb.grant_request_q[45]/D                   (371, 244)
    arrival 1007.7 ps, required 787.5 ps, slack -220.1 ps

Routing rules out the narrower spine as well. The global route of the
48.6 um spine (record *Top global route*) is already short of horizontal
tracks at the spine's west end and beside the west channel, so any height
taken from the spine removes tracks exactly where they are short.

Decision
--------

The spine goes the other way, to 54 um, the one wider spine that we routed,
and the outline becomes 771.39 x 514.08 um (1.50:1). Getting to 1.6 would need
about 38 um for the spine and the strip together, and that needs less logic in
the spine, mainly fewer long buses along it. The response path's 1,024 bits
for stages 3 and 4 and the request queues are the largest users. That is an
architecture change and was not attempted here.
