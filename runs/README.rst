Runs
====

Each run below was made with ``make -f flow/flow.mk`` targets (``row-place``,
``row-timing``, ``row-check``, ``top-place``, ``top-timing``, ``top-check``)
on 8 cores. Slack is read after detailed placement with placement
parasitics and ideal clocks, in the ``func`` SDC of the level: setup at the
slow corner, hold at the fast corner. Hold is repaired only after the clock
tree, so the hold figures of placed runs are for information; the clock
tree probes use propagated clocks. Top figures rest on the
placed row's timing views, which have no clock tree, so they are estimates.

.. list-table:: Run table
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS / TNS (ps)
     - hold WNS (ps)
     - overflow
     - cells, area
   * - ``row_chain_budget`` first
     - row placed
     - -91.3 / -6141.8
     - -7.2
     - not recorded
     - 14,902, 2,362 um2
   * - ``row_chain_budget`` second
     - row placed
     - +14.5 / 0
     - -7.1
     - not recorded
     - 14,865, 2,357 um2
   * - ``row_m6_plan``
     - row placed, floorplan check passes
     - +15.0 / 0
     - -7.0
     - placer: 1.01% of tiles
     - 14,866, 2,357 um2, 53.7% of the core with macros
   * - ``row_width64``
     - row placed at ``BITMAP_W`` = 64, floorplan check passes
     - not read
     - not read
     - not read
     - 16,907, 2,662 um2
   * - ``top_grid`` first
     - top floorplan, stopped in pdngen
     - 
     - 
     - 
     - 
   * - ``top_grid`` second
     - top placed, floorplan check passes
     - +45.9 / 0
     - -0.2
     - global route probe: 0 without ``clk``
     - 10,337, 1,738 um2

``signoff run signoff/NAME.toml --early`` on each placed database gives
SIGNOFF PARTIAL at both levels, with lock, placement (taps), constrained,
sdc and exceptions passing (``build/signoff_early_row``,
``build/signoff_early_top``).

   * - ``row_cts_probe`` first
     - row clock tree, stopped in hold repair (RSZ-0060)
     - 
     - -303 before repair
     - not run
     - 
   * - ``row_cts_probe`` second
     - row clock tree with the SDC read again
     - +17.8 / 0
     - -43.2
     - not run
     - 18,717, 2,763 um2

The area column counts standard cells without taps and macros. SLVT is
8.1% of the row's cells and 15.1% of the top's.

Pictures and timing excerpts of the placed designs:
``sps_row_place.png``, ``sps_top_place.png``, ``sps_row_place_timing.txt``,
``sps_top_place_timing.txt``. In the pictures the register files are dark
blue with their pin edge in yellow, flops green, other cells grey, M6
straps red and the top's M6 bands pink.
