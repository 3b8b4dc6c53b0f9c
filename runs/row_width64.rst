Row at BITMAP_W = 64
====================

The row was placed once at ``BITMAP_W`` = 64 as the flow variant ``w64``
(``make -f flow/flow.mk row-place-64``), to see that the floorplan scripts
follow the macro count. Its ``ROW_CELL_AREA`` of 2,800 um2 was set before
synthesis; the synthesis gave 2,559 um2 with the scan flops counted::

   [INFO FLW-0902] Row outline: 18 macros, 5056 um2; cells 2251 um2 + 308 um2 scan = 2559 um2 now, 2800 um2 planned (ROW_CELL_AREA).
   [INFO FLW-0903] Row outline: core 73.710 x 201.420 um (14847 um2 for 14823 um2 at 0.53), die 0 0 76.032 203.680.
   [INFO FLW-0943] Row macros: 9 words in columns of 5 and 4, bands 20.14 um wide.

The placed database passed every item of the floorplan check: 18 macros in
two banks of nine words, bank 0 in MY and bank 1 in R0, columns A to D with
B and C back to back, no cell in a macro halo, all pins on their edges, and
the top keeping 35.8% of the M6 tracks (35.7% in the least period) in the
same places for R0 and MX. Timing was not read for this variant.
