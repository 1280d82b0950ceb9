Slice at 62% utilization (trial u62)
====================================

Run 16 fills 58.2% of its core, against the 62% of the specification. The
outline that 62% gives is derived in ``doc/plan.rst`` (*Outlines at 62%
utilization*): a core of 238.464 x 210.87 um and a slice of 242.784 x
215.19 um. Trial ``u62`` lays out the committed slice flow at that outline,
with only the die and core areas changed on make's command line, into a
results folder of its own::

  make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/btu_slice/config.mk ... FLOW_VARIANT=u62 \
    "DIE_AREA=0 0 242.784 215.19" "CORE_AREA=2.16 2.16 240.624 213.03" finish

It took 5 minutes on 4 threads, from the netlist of run 16.

==========================  ============  ============
Figure                      Run 16        u62
==========================  ============  ============
core (um2)                  53,551        50,285
utilization                 58.2%         62.1%
setup WNS at placement      +24.4 ps      +30.3 ps
setup WNS, final            +22.8 ps      +13.0 ps
hold WNS, final             +2.1 ps       +0.5 ps
global route                0 edges short 0 edges short
router markers              0             0
standard cells (um2)        17,617        17,832 (flow), 17,681 (own count)
SLVT share of cells         8.2%          8.7%
clock insertion, SS         265.7-306.2   251.2-297.6 ps
clock skew, SS              40.4 ps       46.5 ps
==========================  ============  ============

Final slacks are the flow's own on its extracted wires; utilization, SLVT
share and clock figures are ``scripts/slice_utilization.tcl`` and
``scripts/slice_clock.tcl`` on the trial's database. Sign-off was not run on
the trial, and its views were not written.

The flow keeps run 16's outline for now. The top is laid out on the slice's
LEF, so a smaller slice moves every slice and the spine, and the top then has
to be placed and routed again (block outline 748.55 x 500.58 um). That is the
next pass, together with the top's timing work.
