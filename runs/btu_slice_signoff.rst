Slice sign-off, whole run on the final slice
============================================

We ran ``signoff run signoff/btu_slice.toml -j 4 --record`` on the routed slice
of run 15 (laid out with the scripts of commit ``da73014``; the slice's RTL and
constraints are unchanged since). It took 62 minutes and ended in SIGNOFF PASS,
with 27 checks passed and none failed. The lines it printed are kept in
``runs/signoff/btu_slice_whole.txt``, and its figures are the slice's row set in
``runs/signoff.csv``.

===============  =========================================================
Check            Result
===============  =========================================================
slack            36 items, both modes, SS and FF: +25.1 ps setup, +2.3 ps hold
clocks           pass (each SRAM clock pin on its own buffer since run 14)
rtl, equiv       pass; 146 of 48,433 compare points rest on 20,000 random
                 cycles rather than a proof
gatesim, bench   pass, visit loop 15 cycles from the slice's input port
coverage         pass, 100% of counted lines and branches
mutants          pass; survivors: ``near_q`` bit 8 of slot 37 stuck at 1, and
                 ``job_load`` stuck at 1 in ``btu_out_queue``
power, ir        pass, 99.4 mW on the workload (an estimate: the SRAM views
                 are typical only)
drc, lvs         pass on 120 of 598 windows; the kit has no LVS deck, so
                 metal and vias were traced to the cells' pins
record           N/A on this run, which wrote the figures
===============  =========================================================

The two rows that the first whole run left open in ``signoff/pending``
(``clocks`` and ``record``) are gone. The two surviving mutants are listed as
bench weaknesses in the README.
