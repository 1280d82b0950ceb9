Slice with deep pins (runs s2 and s3)
=====================================

The slice's pins were made 0.32 um deep (five M6 pitches) so that the top's
vias onto neighbouring M5 pins need not share one M6 track
(``top_pin_edge.rst``), and the abstract now obstructs M1 to M5 over the whole
die with a notch at each pin. s2 is the slice flow from the floorplan with the
deeper pins and otherwise the settings of s1. s3 is s2 from detailed routing on,
with the timing repair on extracted wires after the route
(``flow/btu_slice/route_close.tcl``).

==========================  ============  ============  ============
Figure                      s1            s2            s3
==========================  ============  ============  ============
pin depth (um)              0.084         0.32          0.32
setup WNS, final            +25.5 ps      -49.4 ps      +1.2 ps
setup TNS, final            0             -1,089 ps     0
router markers              0             0             0
utilization after the tree  61.3%                       61.3%
utilization after global    62.3%                       63.3%
route
utilization, routed         62.3%         not kept      63.6%
standard cells              118,171                     127,501
SLVT share of cells         9.5%                        9.2%
clock skew, SS              56.3 ps                     105.8 ps
latest flop clock, SS       326.9 ps                    373.2 ps
==========================  ============  ============  ============

Figures from the flow's final report, ``make utilization-btu_slice`` and
``make clock-btu_slice`` (slow corner; the fast corner was not rerun because the
target stopped at the slow corner's skew). s3's skew is the same before its
route repair (105.8 ps on ``5_2_route_calls.odb``, extracted apart), so it
comes from the stages before detailed routing.

s1 and s3 agree up to the tree (58.6% placed, 61.3% after the tree). Global
route's repair then added 11,434 cells in s3 against 4,939 in s1, and the
latest flop's clock moved 46 ps later. Why the deeper pins cost that much was
not found in this pass; the logs of s1's global route were overwritten by s2
and cannot be compared line by line. s3 is the slice that the top's run r06
uses, and it misses two of the slice's own targets: utilization (63.6% against
62% within 0.5) and skew within the slice (105.8 ps against 60 ps).
