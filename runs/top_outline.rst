Top outline from the measured slice
===================================

The top's outline follows from the slice's abstract: three slices and two
channels across, two slices, the spine and the port strip up. ``config.mk``
reads the slice's size from its LEF, so the outline moves with the slice.

Until the slice's abstract existed, we placed the top on a placeholder of the
planned 195 x 160 um with the pins on the north edge in the slice's port order
(``top-p01`` to ``top-p08``). The first abstract measures 250.40 x 221.94 um,
so the block grows from 605 x 385 um to 771 x 509 um, still 1.5 to 1.6 times
as long as it is high. Every wire along the spine grows by the same share, and
so does the crossing over the north row between the port strip and the spine.

We also widened the spine and the port strip after the first placements. The
top came out at 46,500 cells, 23,600 of them registers, against 35,000 cells
planned (record *Top synthesis*), and at a spine of 45.4 um and a strip of
10.8 um the placer filled the channels between the slices with logic and
spread the response path's 2,000 stage 1 and 2 registers along the whole
strip. The channels now carry soft blockages, so that only legalization puts
repeaters and port buffers there.

==========================  =====================  =====================
Item                        Placeholder slice      Measured slice
==========================  =====================  =====================
slice                       195.05 x 160.11 um     250.40 x 221.94 um
channel between slices      10.15 um               10.10 um
spine                       45.36, then 48.60 um   48.60 um
port strip                  10.80, then 16.20 um   16.20 um
block                       605.45 x 376.38 um,    771.39 x 508.68 um
                            then 605.45 x 385.02
cells and slices over core  86 %                   88 %
==========================  =====================  =====================

The slices take 85% of the core, so the top's own cells fill about a third of
the spine, the strip and the channels.
