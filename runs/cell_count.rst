Cell count and bitmap width
===========================

The cells were counted at the first synthesis of each level and again after
detailed placement (``make place`` targets, commit ``8752127``). Counts
leave out taps, fill and macros. Synthesis uses the slow-corner libraries,
``SYNTH_ARGS = -noabc``, LVT, RVT and SLVT.

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - synthesized
     - placed
     - macros
   * - ``sps_row`` (each of eight)
     - 22,000
     - 13,586
     - 14,866
     - 14
   * - ``sps_top`` (own cells)
     - 14,000
     - 10,173
     - 10,337
     - none
   * - design
     - about 190,000
     - 118,861
     - 129,265
     - 112

The row synthesized to 13,600 instances, of which 14 are the register
files, with 1,926 um2 of standard cells and 3,932 um2 of macros. The top's
10,181 instances include the eight rows.

At ``BITMAP_W`` = 32 the placed design has 129,265 cells and 112 macros,
which is 32% under the planned 190,000 cells. The row is 32% under its
22,000 and the top 26% under its 14,000. The design was neither padded nor
cut to close the gap.

The other widths were mapped for the row only, with Yosys and ABC on the
slow-corner RVT library before scan and buffering: 9,895 cells at 16,
11,048 at 32 and 12,611 at 64. At 64 the design would therefore reach about
146,000 placed cells, still under the plan, but with 18 macros per row and
144 in all against the 112 of the requirements. Only 32
gives 112 macros, and it stays the built value. The planned sizes in the
specification are corrected by these figures: about 15,000 cells per row
and 10,000 at the top.
