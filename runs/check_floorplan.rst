Floorplan check on a bad placement
==================================

``scripts/check_floorplan.tcl`` holds a level's placed DEF and its flow
settings to the floorplan and scan targets. To see it fail, we copied the DEF
of ``top-p17`` and turned ``u_slice3`` from MX to R90 (``W`` in the DEF's
component line), leaving everything else as placed::

  FLOORPLAN_LEVEL=toccoa_btu FLOORPLAN_DEF=build/flow/toccoa_btu/check_demo/3_place_r90.def \
    openroad -exit scripts/check_floorplan.tcl

It exits with 1 and names three failures, all from the turned slice::

  FAIL  orientation/u_slice3   R90 (allowed MX)
  FAIL  keepout/u_slice3       halo 2.00 2.00 2.00 2.00 um, 1508 cells within 1.00 um or the halo
  FAIL  channel/u_slice3-u_slice4 38.56 um (at most 12)
  Floorplan check of toccoa_btu: 3 failures

The turned slice is 222 um wide instead of 250, so its channel to
``u_slice4`` widens to 38.56 um, and it is 250 um high, so it reaches over the
port strip and its cells. The other 44 checks still pass. On the DEF as placed every check passes, in 18 s.

A DEF that does not exist ends in ``FAIL read`` and exit 1. On the slice's
placed DEF as it stood during this work the check passes as well, with a utilization of 55.1%,
inside the accepted 54 to 62%. We accept up to 8 points under the 62% target
at placement, since the clock tree and hold repair still add cells, and fail
anything over it.
