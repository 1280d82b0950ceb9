Runs
====

Every run of the synthesis and layout flows that was kept. Slacks are at the
slow corner for setup and the fast corner for hold, with 5% derates and 25 ps
of setup uncertainty. Before the clock tree they rest on ideal clocks and
estimated wires. Overflow and DRC counts need a global and a detailed route, and
are left empty before them. Area is that of the standard cells, without the
SRAMs and taps. Utilization counts cells and macros over the core.

========================  =========  ========  ========  =========  ========  ===  ===============
Run                       Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2), use
========================  =========  ========  ========  =========  ========  ===  ===============
btu_slice synth, 1 lane   synthesis  +7 (e)                                        11,982
btu_slice synth, 2 lanes  synthesis  +7 (e)                                        12,960
btu_slice synth, 3 lanes  synthesis  +7 (e)                                        13,808
btu_slice synth, 6 lanes  synthesis  +12 (e)                                       16,298
btu_slice place, run 1    3_place    -16.3     -120.3    -9.7                      17,355, 61%
btu_slice place, run 2    3_place    -23.7     -23.7     -8.8                      17,340, 58%
btu_slice place, run 3    3_place    +27.9     0         -12.2                     16,693, 56%
btu_slice place, run 4    3_place    +21.6     0         0.0                       17,291, 58%
btu_slice place, run 5    3_place    +24.4     0         0.0                       15,946, 55%
========================  =========  ========  ========  =========  ========  ===  ===============

(e) the synthesis estimate of the layout at its own aim. Runs 1 to 4 were placed
from an earlier state of the RTL (92,030 cells), run 5 from the RTL of the lane
copies (89,842 cells) with the settings of run 4.

Records: ``btu_slice_synth_trial.rst``, ``btu_slice_place_run1.rst`` and
``btu_slice_place_run2.rst`` (runs 2 to 4). The picture of run 5 is
``btu_slice_place_run5.png``.
