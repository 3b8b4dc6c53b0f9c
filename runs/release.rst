Release 1.0
===========

Release 1.0 is commit ``cb1c8d8``, tagged ``v1.0``. It was built once from a
fresh clone of that commit with an empty build folder::

   make signoff FLOW_CORES=8 SIGNOFF_CORES=4
   make handoff FLOW_CORES=8

``make signoff`` ran from 23:26 to 03:30 UTC (14,654 s) and exited 2,
because the top's sign-off failed. ``make handoff`` found both levels up to
date and wrote the views from the same databases. Two ``signoff run
--release`` runs, one a level, ran on the same databases beside it, with
their own output folders. A CI run of the same commit in another fresh
clone with an empty HOME, at lower priority, passed in 2,356 s.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``signoff run signoff/sps_row.toml`` (``build/signoff/row``)
     - ``SIGNOFF PASS sps_row``: 28 passed
   * - ``signoff run signoff/sps_top.toml`` (``build/signoff/top``)
     - ``SIGNOFF FAIL sps_top``: 28 passed, failed ``slack``
   * - ``signoff run signoff/sps_row.toml --release`` (``build/release/row``)
     - ``SIGNOFF PASS sps_row``: 28 passed
   * - ``signoff run signoff/sps_top.toml --release`` (``build/release/top``)
     - ``SIGNOFF FAIL sps_top``: 28 passed, failed ``slack``

The top fails on one endpoint::

   FAIL  slack        29 of 30 items passed, 891 s
           fail setup/func/SS: -0.002715 ns (at least 0), u_table.waiting[0]$_SDFF_PN0_/QN to u_table.alert_data[10]$_SDFFE_PN0P_/D; 1 of 6278 endpoints miss, by 0.002715 ns in all

Its cause, a hold buffer that the routed design no longer needs, is
described in ``runs/top_route.rst`` (ninth run) and as DR-22 in
``doc/design_review.rst``. The item was not listed in ``signoff/pending``
at the released commit, so the verdict is FAIL rather than OPEN. It is
listed now. The top's ``levels`` check read the row's run and passed, and
every other check of both levels passed, ``clocks`` among them (worst
clock pin slew 25.2 ps at TT, against 63.8 ps before the ring leaf split).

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
     - 5,386
   * - ``row_scan_shift``
     - passed: chains of 3,703 (``clk``) and 59 (``ring_clk``) flops
     - 33
   * - ``row_cell_shares``
     - passed: hold buffers 5.07% of cell area, SLVT 5.28% of cells
     - 1
   * - ``fourstate``
     - passed, both resets released together and the ring 1 us later
     - 27
   * - ``top_signoff``
     - failed (exit 1), ``slack`` as above
     - 6,837
   * - ``top_scan_shift``
     - passed: chains of 32,053 and 547 flops
     - 111
   * - ``top_cell_shares``
     - passed: hold buffers 6.95% (1,362 buffers), SLVT 13.95%
     - 2
   * - ``flat_timing``
     - exited 0, with setup -2.7 ps at SS among its figures
     - 382

The flat timing script of the released commit reported worst slack as a
figure and did not judge it, so that step exited 0 although func SS setup
is -2.7 ps, on the same path as the top's miss. The script now holds worst
setup, worst hold and every report hop to 0 ps and fails on a missed limit
(commit ``60516d8``). Run again on the release databases in ``func`` at
SS, it fails on that path alone, and the figures of the release run's other
three sessions meet the limits that it now applies.

Flat timing
-----------

``build/flat/flat_timing.rpt`` of the run, both routed levels with the
flow's SPEFs:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - SS
     - FF
   * - setup, worst slack (``func``)
     - 0 ps
     - -2.7 ps (missed)
     - +144.4 ps
   * - hold, worst slack (``func``, ``shift``)
     - 0 ps
     - +16.7 ps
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

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``sps_row``
     - ``sps_top``
   * - setup, worst of every mode and corner
     - +5.2 ps
     - -2.7 ps (func, SS)
   * - hold, worst of every mode and corner
     - +3.3 ps
     - +4.3 ps
   * - IR drop, VDD and VSS
     - 0.34% (limit 1.0%)
     - 1.008% and 1.010% (limit 1.5%)
   * - power, workload at TT
     - 52.27 mW
     - 423.4 mW with the rows
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - mutants (control)
     - 90% (100%)
     - 86.7% (95%)
   * - die area (goal)
     - 12,237.6 um2 (12,240)
     - 125,842.4 um2 (125,850)

The row's figures are the same as those of the row built at 6 threads in
the previous session (``build/signoff/row`` of that session).
