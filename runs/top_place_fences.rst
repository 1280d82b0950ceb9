Top placement: fences for the spine's units
===========================================

The floorplan puts the dispatcher and the hand-off merge at the spine's west
end, the leaf merge at the east end, the arbiter and response stages 3 and 4 in
the middle and the APB registers near the south-west. We tried to hold these
places with placement fences (``regions.tcl``) and compared each set with a run
without fences. Only registers carry their unit's name after synthesis, so a
fence holds registers and the logic between them follows its nets. The placer
keeps every other cell out of a fence.

=========  ===========  =================================================  ========  =========
Run        Slice view   Fences                                             WNS (ps)  TNS (ps)
=========  ===========  =================================================  ========  =========
top-p06    placeholder  none                                               -53       -382
top-p07    placeholder  ends with the merges' queues, stage 3, APB         -262      -43,875
top-p07m   measured     as top-p07                                         -687      -298,109
top-p08    placeholder  ends (output stages only), stage 3, APB            -58       -303
top-p08m   measured     as top-p08                                         -371      -39,626
top-p09    measured     ends with queues, arbiter with its request         -236      -39,770
                        queues and stage 3, tag FIFO and ready logic in
                        the port strip, APB
top-p09n   measured     none                                               -87       -761
top-p10    measured     ends, stage 3, tag FIFO heads and ready logic,     -303      -23,317
                        APB
top-p10n   measured     none                                               -91       -839
top-p11    measured     ends (output stages only), APB                     -91       -1,110
top-p12    measured     as top-p11, whole arbiter and tag FIFO in the      -706      -6,391
                        port strip (210 um wide)
top-p13    measured     as top-p11, FIFO heads and ready logic in the      -207      -18,098
                        strip, placer without its own buffering
top-p13n   measured     none, placer without its own buffering             -90       -360
top-p14    measured     as top-p11, placer without its own buffering       -78       -157
top-p14n   measured     none, placer without its own buffering             -68       -174
=========  ===========  =================================================  ========  =========

Every fence in the middle of the block cost 100 to 300 ps. The arbiter lands at
the spine's centre by itself, and a fence there for stage 3 pushed it aside, so
that its pick and the multiplexer over the six request queues spread out
(``count_q -> node_req_addr`` at -303 ps in ``top-p10``). A fence that holds
the tag FIFO's heads but not its storage split the 64-entry read multiplexer
between the spine and the port strip (``tag_rd_q -> next_q`` at -397 ps in
``top-p03``). Fences around the merges' queues crowded their read multiplexers
(``count_q -> out_data`` at -262 ps in ``top-p07``).

We kept three small fences, which cost nothing measurable against the runs
without fences: the dispatcher's input registers and the hand-off merge's
output stage 5 to 30 um from the west edge, the leaf merge's output stage 5 to
20 um from the east edge, and the APB registers in the 30 um of spine above the
west channel. Without the end fences the hand-off output registers drifted
toward the middle and ``handoff_data`` missed by 53 ps (``top-p06``). Without
the APB fence the APB input registers stood in the west channel
(``top-p09n``). The per-slice
configuration and event registers of ``u_apb_regs`` stay out of that fence,
since ``cfg_ray_limit`` to ``u_slice5`` missed by 136 ps from there
(``top-p08m``). With the later RTL of ``top-s02`` the ready logic crossed the
north row twice, and a fourth small fence around the tag FIFO heads and the
ready registers then gained 212 ps (record *Top placement at full size*),
although the same fence had cost 116 ps with the earlier RTL (``top-p13``
against ``top-p13n``). A fifth fence later kept the arbiter's pick at the
spine's centre (same record).

Without fences, the rest follows the floorplan except stage 3. In ``top-p09n`` the
arbiter's pick and request queues sit at the spine's centre (x from 350 to
410 um of 771), stage 4 sits in the spine (median 265 um high, between the rows
at 222 and 271 um) and the merges' output stages sit toward their ends. Stage 3
sits beside stage 2 in the port strip, so the crossing over the north row lies
between stages 3 and 4 rather than 2 and 3. Each stage still has one crossing
at most, so the five-cycle response path keeps its timing.
