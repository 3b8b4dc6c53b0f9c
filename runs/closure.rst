Closure build
=============

Commit ``7851a01`` was built once from a fresh clone with an empty build
folder::

   make signoff FLOW_CORES=8 SIGNOFF_CORES=6

It ran on 2026-12-25 from 08:23:58 to 10:49:08 UTC (8,710 s) and exited 0:
every step passed. This is the first build in which both levels give
``SIGNOFF PASS`` and every own check passes. ``signoff/pending`` is empty
at this commit. No ``--release`` runs or hand-off views were made from
this build. Release 1.0.1 (commit ``2d6fced``, ``runs/release.rst``) was
built afresh after it and gave the same DEF files and netlists.

The commit differs from release 1.0 (``cb1c8d8``) in the top's ECO stage
(``flow/scripts/top_eco.tcl``, sourced by ``top_pre_final.tcl``, settings
``TOP_ECO_*`` in ``flow/sps_top/config.mk``), the flat timing script's
limits on worst slack (``60516d8``), the empty pending list and records.
Every stage before the top's final report gave the release's results
again: the row's sign-off figures are the same, the ECO search made the
same 13 swaps with the same figures as the trial on the release copy, and
the top's ``6_final.def`` differs from the release's in the 13 swapped
cells' masters alone (``runs/top_route.rst``).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``signoff run signoff/sps_row.toml`` (``build/signoff/row``)
     - ``SIGNOFF PASS sps_row: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``
   * - ``signoff run signoff/sps_top.toml`` (``build/signoff/top``)
     - ``SIGNOFF PASS sps_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults``

``lock`` is not applicable in these runs ("nothing was compared"): the
clone had no reference copy of the locked limits beside it. The locked
files themselves are committed in ``signoff/`` and were read by the runs.

The ECO stage in the top's final report (``6_report.log``)::

   [INFO FLW-1200] Top ECO: before, worst setup -2.7 ps (slow), worst hold 4.3 ps (fast).
   [INFO FLW-1201] Top ECO: hold2900 HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_L (118.9 ps in the path), endpoint u_table.alert_data[10]$_SDFFE_PN0P_/D at -2.7 ps, hold 58.5 -> 61.3 ps
   ... (11 more, all HB4xp67 hold buffers into u_table.alert_data)
   [INFO FLW-1201] Top ECO: hold2896 HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_L (110.9 ps in the path), endpoint u_table.alert_data[28]$_SDFFE_PN0P_/D at 9.5 ps, hold 56.7 -> 60.0 ps
   [INFO FLW-1202] Top ECO: 13 Vt swaps; worst setup 10.3 ps (slow), worst hold 4.3 ps (fast).
   [INFO FLW-1206] Top ECO: 13 Vt swaps made in the routed database.

Steps of make signoff
---------------------

From ``build/status`` of the run:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - seconds
   * - ``row_signoff``
     - passed
     - 2,785
   * - ``row_scan_shift``
     - passed: chains of 3,703 (``clk``) and 59 (``ring_clk``) flops, 4 flushes
     - 41
   * - ``row_cell_shares``
     - passed: hold buffers 5.07% of cell area (1,822), SLVT 5.28% of cells
     - 1
   * - ``fourstate``
     - passed
     - 43
   * - ``top_signoff``
     - passed
     - 3,841
   * - ``top_scan_shift``
     - passed: chains of 32,053 and 547 flops
     - 113
   * - ``top_cell_shares``
     - passed: hold buffers 6.95% of cell area (1,362), SLVT 13.95% of cells
     - 1
   * - ``flat_timing``
     - passed, 0 limits missed
     - 331

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``sps_row``
     - ``sps_top``
   * - setup, worst of every mode and corner
     - +5.2 ps
     - +10.3 ps (func, SS)
   * - hold, worst of every mode and corner
     - +3.3 ps
     - +4.3 ps (FF)
   * - IR drop, VDD and VSS
     - 0.34% (limit 1.0%)
     - 1.008% and 1.010% (limit 1.5%)
   * - power, workload at TT
     - 52.27 mW
     - 423.4 mW with the rows
   * - worst clock pin slew
     - 28.1 ps
     - 25.2 ps (TT, limit 60)
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - mutants (control)
     - 90% (100%)
     - 86.7% (95%)
   * - coverage, lines and branches
     - 100%, 98.6%
     - 100%, 99.2%
   * - placed cells, cell area
     - 17,136, 2,660.4 um2
     - 12,305, 1,971.9 um2
   * - utilization (sign-off's figure, macros counted)
     - 56.8%
     - 80.7%
   * - die area (goal)
     - 12,237.6 um2 (12,240)
     - 125,842.4 um2 (125,850)

The top's channels are those of its floorplan settings: 10.8 um between
row partitions (``TOP_CHANNEL``) and a 21.6 um spine (``TOP_SPINE``).
The ``record`` check passed at both levels against ``runs/signoff.csv``
(within 2%); the file was not renewed with ``--record`` from this build, so
its top setup figure (0.43 ps) is older than this run's +10.3 ps.

Flat timing
-----------

``runs/flat_timing_final.txt`` holds the figures of
``build/flat/flat_timing.rpt`` of this run, both routed levels with the
flow's SPEFs:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - SS
     - FF
   * - setup, worst slack (``func``, ``shift``)
     - 0 ps
     - +10.3 ps, +247.3 ps
     - +144.4 ps, +524.6 ps
   * - hold, worst slack (``func``, ``shift``)
     - 0 ps
     - +16.7 ps, +16.7 ps
     - +4.3 ps, +5.2 ps
   * - ``clk`` insertion
     - 595 ps
     - 438.5 ps
     - 304.6 ps
   * - ``clk`` flop skew
     - 100 ps
     - 51.3 ps
     - 64.6 ps
   * - tap spread
     - 15 ps
     - 4.6 ps
     - 3.8 ps
   * - ``clk`` port registers, early and late of their mean
     - 30 ps
     - 21.3 ps, 10.4 ps
     - 19.5 ps, 11.0 ps
   * - report hops, worst hold (``u_row0`` into the top)
     - 0 ps
     - +36.1 ps
     - +26.6 ps
   * - ``ring_clk`` insertion and flop skew
     -
     - 272.3 ps, 37.9 ps
     - 177.4 ps, 34.3 ps

Not run on this build
---------------------

``signoff run --release`` at either level, ``make handoff``, and a CI run
of ``7851a01`` itself. CI ran in a fresh clone with an empty HOME at
``02cb966`` (the ECO stage's first form; CI does not run the top's final
report) and passed in 1,901 s.
