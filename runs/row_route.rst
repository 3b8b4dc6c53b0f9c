Row clock tree and routing
==========================

The row was taken from placement through the clock tree, routing and GDS
three times in this record. Each run used 8 cores. Figures marked
"flow" are from ``flow/scripts/report_timing.tcl`` on the flow's own
SPEF; figures marked "sign-off" are from ``signoff run`` with its own
extraction.

Register file clocks
--------------------

With the macros' clock pins taken off the tree before
``clock_tree_synthesis`` (``flow/scripts/row_pre_cts.tcl``), the tree held
2,574 register sinks and the 16 FIFO clock gates. Before any repair the
hold misses at FF were 101 at data inputs (worst -23.5 ps, the port
registers) and 340 at scan inputs (worst -24.7 ps), and none elsewhere.
Flop arrivals at SS spread from 242 to 282 ps.

The macros were then joined again. Hung on a column net driven from a
buffer next to the column, they missed hold at 820 macro pins, worst
-130 ps::

   109.6  273.1 ^ u_pipe.g_bank[0].g_word[0].u_ram.u_macro/rclk (fakeregfile_128x64)
    50.0  321.4   library hold time
         -130.4   slack (VIOLATED)

Each macro clock pin loads 25 fF (``capacitance : 0.025`` in pF), so a
column of eight pins made a 110 ps wire. Hold repair then stopped with
RSZ-0060 after 3,554 buffers. The fix in
``flow/scripts/row_macro_clock.tcl`` gives every macro a BUFx6f beside its
clock pins and every column a BUFx12, driven from the clock port, so the
macros are clocked about 50 ps ahead of the flops at FF. Their inputs all
come straight from flops, so setup loses nothing that matters, and the
read path gains. No macro pin missed hold after that, and hold repair
inserted 1,272 buffers.

Update and chain ports
----------------------

The remaining hold repair at the ports pushed the update inputs into
setup misses (``upd_epoch`` to ``in_epoch``, -21.5 ps at SS with placement
estimates), because the row counted on 0 ps of hold at inputs that only
a flop in the top or in the neighbouring row drives. The row now counts
on 30 ps at ``rst_n``, ``upd_*`` and ``chain_in_*`` and keeps its chain
outputs for 30 ps in turn (``doc/spec.rst``, Budgets). Hold buffers fell
to 1,131 at the tree and 1,241 after global routing.

First routed row and its sign-off run
-------------------------------------

Global routing had no overflow, with M6 at 4.1% of its resources, and
detailed routing ended with no violations after 23 minutes. The whole
stage from the tree to GDS took 26 minutes.

The first full ``signoff run signoff/sps_row.toml`` (``build/signoff/row_full``,
43 minutes) passed bench, gatesim, equivalence, structure, crossings,
macros, grid, routing, antenna, LVS, DRC, clocks, power and coverage on
the routed row. It failed on:

* ``slack``: one SI hold of -0.5 ps at FF in ``func``, and hold in
  ``shift`` at the update inputs (-21.5 ps at SS), whose shift SDC still
  counted on 0 ps.
* ``electrical``: ``scan_out[0]`` and ``scan_out[1]`` had no port
  buffer, since the chains are stitched after ``buffer_ports``.
* ``exceptions``: two shift exceptions without a reason of their own and
  six that matched no path.
* ``ir``: VSS drop 1.038% against 1.0%, at
  ``u_pipe_g_bank_0_g_word_5_u_ram_u_macro_clkbuf``. The seven worst
  points were all macro clock buffers or the row-end cells beside them,
  where the M2 rails end at the macro's halo and are fed from one side.

Second and fourth runs
----------------------

The second run (from synthesis) took the shift SDC's hold contract, the
``scan_out`` buffers and a hold margin of 10 ps. Its sign-off slack
passed in ``func`` at every corner (setup +8.5 ps, hold +5.9 ps), and the
exceptions passed once the one needed shift exception came back. IR was
unchanged at 1.056%, at the same buffer. A third run, from the clock tree
with each macro clock buffer 2.5 um into the logic band, was stopped in
detailed routing, because the top's first H-tree trial then showed that
the row's clock pin needed M6 room around it (``runs/top_route.rst``), a
floorplan change.

The fourth run (from the floorplan, ``make row-final``, 24 minutes)
carries both changes. Detailed routing ended with no violations. With the
flow's SPEF, setup at SS is +1.3 ps and hold at FF +6.0 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
     - fourth run
   * - setup WNS at SS, func (flow)
     - -2.1 ps
     - 
     - +1.3 ps
   * - hold WNS at FF, func (flow)
     - -2.3 ps
     - 
     - +6.0 ps
   * - setup / hold WNS, func (sign-off)
     - 
     - +8.5 / +5.9 ps
     - 
   * - hold in shift (sign-off)
     - -21.5 ps
     - -75.9 ps with the shift crossing exception removed
     - 
   * - IR drop, VSS (sign-off)
     - 1.038%
     - 1.056%
     - 
   * - cells, area
     - 15,702, 2,568 um2
     - 
     - 16,260, 2,609 um2
   * - hold buffers
     - 1,241, 3.52% of cell area
     - 
     - 1,797, 5.02% of cell area
   * - SLVT share
     - 8.2%
     - 
     - 7.9%

Row results removed and rebuilt
-------------------------------

The top's chain entry changed ``flow/scripts/scan_stitch.tcl``, which the
row's placement also sources. The next ``make`` through the row's targets
found the hook's content changed, as ``flow/stage_sync.sh`` should, and
removed the row's results from placement on::

   stage_sync: sps_row place rerun, inputs changed, 19 files removed

The row takes the script's other branch, so it was rebuilt from placement
to GDS with the same settings and eight threads (``make -f flow/flow.mk
row-final``, no detailed-routing violations). Its views, written again
into a separate folder, are byte for byte those of the fourth routed row
(LEF, pin LEF and all three Liberty files), so the top's views and flow
results stand. The row's whole sign-off was run again on the rebuilt row
(``build/signoff/row_full6``).
