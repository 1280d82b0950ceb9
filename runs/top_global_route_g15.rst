Top on the 62% slice: placement fences and long nets (p34 to p40)
=================================================================

These runs lay the top out again on slice run s1 (251.856 x 207.36 um), from
p34 with the RTL of r03 and from p37 with the collector's column registers
(commit 047f871). Each changes one thing against the run before it, and each
was judged at placement or global route.

==========  =============================================  ==================  ===========================
Run         Change                                         Stage, WNS / TNS    Result
==========  =============================================  ==================  ===========================
p34         response stage 1 fenced in the strip, scan     place -33.1 / -119  meets the -42 ps goal
            bands, reset inverters fenced
g12         p34 through the tree and global route          grt -214.2 /        1,870 congested gcells,
                                                           -87,113             routes (r03 had 1,593)
p35         stage 2 fenced at the centre, stage 4 at each  place -340.5 /      leaf merge logic cut off
            column's response pins                         -30,660             its queues
p36         stage 2 fenced alone                           place -64.5 / -485  global route failed,
                                                                               283 edges short
p37         collector column registers (RTL), their        tree -73.5          after the tree's repair
            fences, no stage fences
g14         p37 through global route                       stopped             rerouting from scratch
                                                                               after repair
g15         g14 with nets of 60 um or more on M6 and M7    grt -184.1 /        40 edges short,
                                                           -17,349             completes
==========  =============================================  ==================  ===========================

Slacks are the flow's, at SS with the stock clock tree (insertion about
974 ps to the column registers).

Stages 2 to 4 of the response path
----------------------------------

With stage 1 fenced in the port strip, global placement left stage 2 over
the north row of slices, and legalization split it between the strip and the
spine. Stages 3 and 4 then spread along the spine (bank 0's column 2 stage 4
over x = 247 to 652 um), and global route of g12 missed by 214.2 ps from
``stage4_data_q`` into ``u_slice2/nrsp0_data``. Fencing the stages (p35, p36)
was tried and dropped. Fences in the spine's middle band cut the leaf merge's
queue logic off its registers (p35, -340.5 ps from ``g_queue[2]`` into
``out_data``), and stage 2 alone at the centre (p36) sent the 1,024 response
wires down over ``u_slice4`` into one stretch of the spine, where global route
failed::

  [WARNING GRT-9012] 8% of the die asks for more than detailed routing can fill,
  up to 170% near (508.4, 264.5) um. ... 283 gcell edges short of free tracks
  [ERROR GRT-0232] Routing congestion too high.

The stages stay unfenced. In g15 the worst path is no longer in the response
path.

Long nets on M6 and M7
----------------------

In g12 and g14 the spine's M2 and M4 carried the overflow while M6 and M7 were
14% used. ``tools/net_layers.tcl`` gives every signal net whose pins span
60 um or more the layers M6 and M7 before global routing (15,707 nets). On the
same placement (p37), the first global route of g15 against g14:

======  =========  =========
Layer   g14        g15
======  =========  =========
M2      1,342      904
M3      48         325
M4      1,423      801
M5      15         171
M6      0          0
total   2,828      2,201
======  =========  =========

(gcells with some overflow, from the flow's final congestion report of the
first pass). After the repair that follows global route, g14 left the die too
crowded and started the route over; g15 finished with 40 gcell edges short.

Later tries on the same questions
---------------------------------

=========  ============================================  ====================  ==========================
Run        Change against g15                            Stage, WNS / TNS      Result
=========  ============================================  ====================  ==========================
g16        laypnr's noise cures off (``-noise_cures 0``  grt -261.3 / -48,331  43,165 hold buffers in the
           of ``set_signoff_parts``)                                           tree and route stages
p38        RTL b9e2943 (collector review fixes), fences  place, floorplan      check passes, 1.600:1
           for the per-column resets and sent            check
g17        p38 with stage 2 in the strip's south 4 um    grt failed            stage 4 still spread over
           and stage 3 under the middle slice            (GRT-0116)            x = 240 to 696 um
p40        p38 with stage 4 in 30 um fences at each      place -357.8 /        request queue logic cut
           bank's response pins                          -18,078               off at the centre
=========  ============================================  ====================  ==========================

All three were dropped: the flow stays at p38's fences. The noise cures
sharpen edges that no limit asks for, but with them off the route's hold repair
grew from 4,052 to 26,321 buffers, which was not worked out further. Fences for
the response path's later stages either cut other units' logic off their
registers or concentrate the 1,024 response wires in one stretch of the north
row's edge. Stage 4's spread is the open cause of the response paths' misses.

The combination of this pass (r06 and its tries)
------------------------------------------------

r06 is the flow with everything of this pass together: the collector's review
fixes (RTL b9e2943), slice s3 with 0.32 um deep pins and the abstract that
obstructs M1 to M5 with notches, the new power grid and p38's fences. Its
global route failed, and four tries took one piece back each, from their own
placements:

=========  =======================================  ================================  ==============================
Run        Against r06                              First pass                        After the repair
=========  =======================================  ================================  ==============================
r06        (all of this pass)                       2 edges short                     212 short near (413.8, 197.2),
                                                                                      failed
g25        the grid before this pass                1 edge short                      172 short near (551.8, 267.9),
                                                                                      failed
g26        the abstract before this pass            1 edge short                      230 short near (589.4, 198.4),
                                                                                      failed
g28        slice s1 (shallow pins), new abstract    1 edge short                      routed anew from scratch,
                                                                                      stopped
g29        slice s1, abstract before this pass      3 edges short                     routed anew from scratch,
                                                                                      stopped
=========  =======================================  ================================  ==============================

g28 and g29 were stopped once the route after the repair began again from
scratch, as g14 had done. So neither the grid, nor the abstract, nor the pins'
depth alone makes the difference to g15, which closed with 40 edges short. What
r06 and all four tries share against g15 is the collector's review fixes (the
column registers' 1,728 data flops on the free clock, the per-column resets and
the registered sent events) with their fences. In every run the first pass
leaves at most 3 edges short, and the repair after it (about 13,000 buffers for
slew and capacitance and about 1,000 for hold) crowds the pin edges of the
slices at the channels.

The variants' make calls named another slice abstract on the command line, so
the top's synthesis, which depends on the slice's Liberty, ran again and
cleared the base results of r06; r06's figures come from its log.

Without the repair after global routing
---------------------------------------

g27 is r06's placement and tree through global routing with that repair
skipped (``SKIP_INCREMENTAL_REPAIR``): 2 gcell edges short, -404.6 ps and
-209.5 ns, timing left to the repair on the routed database. Its detailed
route r07 ended the router's first call with 1,202,249 markers, where top-r03's
first iteration had 74,971::

  Violations left: 751571 Short on M6, 163709 Short on M7, 80754 Cut Spacing
  on V6, 47136 Lef58EolKeepOut on M6, ...
  1046 at ( 519.11 254.39 ) - ( 531.75 260.33 ): more nets than tracks
  1005 at ( 257.65 254.13 ) - ( 262.51 259.50 ): more nets than tracks

Nearly all of them are on M6 and M7, and the worst places are where the spine
meets the two channels of the north row. The long nets that the hook gives M6
and M7 (15,707 of them) have to come down to the spine's cells and the slices'
pins at those places, which global routing counted as free. r07 was stopped,
and the hook is off in the flow (``TOP_LONG_NETS=1`` turns it on). g30 is g27
again without it: 2 gcell edges short, -511.1 ps and -323.4 ns. No detailed
route of g30 was run in this pass.

What is still open
------------------

The worst path of g15 runs between the dispatcher's column registers of
columns 1 and 2 (-184.1 ps): one column pitch through twelve ``BUFx2``
repeaters, about 840 ps. The hold miss of -112.9 ps is a scan link between
stage 4 registers of two columns. Both come with the stock clock tree, whose
974 ps of insertion is replaced by the trunk of *Clocking* in the next run.
Detailed routing was not run on these layouts.
