Slice placement, run 2
======================

With the cell list mended, the placement met the clock after repair (+28.4 ps
at the resizer) and lost it again in legalization, which left one path at
-23.7 ps.

Cause
-----

Global placement stops at 10% overflow, so some cells still sat over the stack
macros. Repair sized the path as placed there, and legalization then moved its
cells to both sides of the macro pair, up to 20 um apart::

    cell        after repair (um)    after legalization (um)
    _135423_    164.44  21.27        145.96  21.33
    _135424_    165.54  17.93        184.30  18.90
    _135457_    165.70  19.61        184.30  19.98
    max displacement           19.7 u

The last gates of the path then drive 14 to 15 fF each::

    _135457_/Y (NAND2x1_ASAP7_75t_SL)   13.78 fF   84.16 ps
    _135459_/Y (AO32x1_ASAP7_75t_SL)    14.41 fF   81.31 ps
    -23.72   slack (VIOLATED)

Fix
---

``flow/btu_slice/repair_legal.tcl`` runs setup repair once more after
legalization, from legal places, and legalizes its changes. In run 3 that hook
repaired without the cell list, which detailed placement never sets, and its
worst endpoints ended on RVT and SLVT flops (``SDFHx1_ASAP7_75t_R``,
``SDFHx2_ASAP7_75t_SL``), so since run 4 the hook bars the cells first. The
flops of run 3 were not counted before its database was replaced.

==========================  =======  =======  =======
Figure                      Run 2    Run 3    Run 4
==========================  =======  =======  =======
Setup WNS, slow (ps)        -23.7    +27.9    +21.6
Setup TNS, slow (ps)        -23.7    0        0
Hold WNS, fast (ps)         -8.8     -12.2    0.0
LVT flops (of 22,436)       22,436   (a)      22,436
SLVT share of cells         15.4%    17.8%    12.7%
Utilization, with macros    58%      56%      58%
==========================  =======  =======  =======

(a) not counted, see above.

Run 5 placed a netlist of newer RTL (89,842 cells) with the settings of run 4
and is the current placement: +24.4 ps, no failing endpoint, SLVT 8.7%, every
flop LVT, 55% used, chains of 945 and 946 flops.

``signoff run signoff/btu_slice.toml --early`` on the DEFs of runs 4 and 5
passed lock, placement (taps), constrained and exceptions, and failed sdc only
because the configuration gives the slice's ports no budgets (``no
[[timing.port]] gives input_ns``). A scratch copy of the configuration with one
``[[timing.port]]`` row for each budget of the slice's constraints gave
``SIGNOFF PARTIAL`` on the DEF of run 4, with sdc passed (20 of 20 items). Hold
is judged with ideal clocks and matters only after the clock tree, which these
runs do not build.
