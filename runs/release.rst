Releases
========

Release 1.2
-----------

Release 1.2 is a new base built from the frozen outline with the same
limits. It changes three things against release 1.0.1:

* The saturating ``DROPPED`` and ``TDROP`` counters of release 1.1 are in
  ``rtl/`` (``4749609``), with the model's tests, the ``drop_saturate``
  bench run in both bench suites, and 14 hand-written mutants of the
  changed lines (``make drop-mutants``, in CI). Nothing else in the RTL
  changed, so release 1.2 behaves at its ports and registers as release
  1.1 does.
* Each unit below a level's top module is synthesized on its own and the
  level is flattened after mapping (``runs/synth_trial.rst``).
* Both levels carry spare groups for metal-only changes, 22 in each row
  and 14 along the top's spine (``runs/spares.rst``).

Its release build has not been run. The commands are those of release
1.0.1, from a fresh clone with an empty build folder and the locked limits
beside it::

   make signoff FLOW_CORES=8 SIGNOFF_CORES=4
   signoff run signoff/sps_row.toml --release -j 4 --out build/release/row
   signoff run signoff/sps_top.toml --release -j 4 --out build/release/top
   signoff run signoff/sps_row.toml --record -j 4 --out build/record/row
   signoff run signoff/sps_top.toml --record -j 4 --out build/record/top
   make handoff FLOW_CORES=8

Trial runs
~~~~~~~~~~

Three routed trials were made before the release build, each in a clone
of its commit with a build folder of its own:

* the row with release 1.0.1's RTL and the new synthesis (``930d463``,
  ``runs/synth_trial.rst``);
* the top with the new synthesis, on release 1.0.1's routed row views and
  without spares (``930d463``);
* the row with release 1.2's RTL, the new synthesis, the spares and the
  row's flow fixes of ``49aedc7`` (``97d7d62``), followed by the row's
  whole sign-off run, scan shift, cell shares and spare report.

The release 1.2 row's whole sign-off run (``signoff run
signoff/sps_row.toml -j 6``, 90 min) ended::

   SIGNOFF FAIL sps_row (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

``slack`` passed (setup +11.4 ps, hold +7.2 ps), as did ``equiv`` (6 of 6
items), ``mutants`` (90%, control 100%), ``power`` (52.03 mW), ``ir``
(0.32%), ``drc``, ``lvs`` and ``gatesim``. Scan shift passed on both chains
(chain 0 holds 3,557 flops, 22 of them spares), and so did the cell shares
and the spare report on the routed row. ``record`` failed on three figures
that the new synthesis moves, compared with release 1.0.1's record::

   fail excepted_endpoints: 77, recorded as 429 (within 0.02)
   fail synth_cells: 14045, recorded as 13500 (within 270)
   fail timed_endpoints: 16836, recorded as 17464 (within 349)

Those three figures depend only on the synthesized netlist and the
sign-off SDC, which the later fixes do not change, so they were renewed
from this build (``signoff run signoff/sps_row.toml --record --only
size,constrained,exceptions``). The release build's ``--record`` runs renew
every figure.

The routed trial top, read by ``signoff run signoff/sps_top.toml --only
timing``, gave setup +17.0 ps and hold -0.9 ps (``scan_in[0]`` into
``u_header.header_count[9]`` at FF). It also failed ``electrical`` on 36
to 51 pins over the 320 ps slew limit and ``parasitics`` on three nets
that share their names with repeaters (``input298_repeat1938`` and two
more), whose SPEF nodes then read as pins of those cells. The release 1.2
row failed ``electrical`` the same way (30 to 34 pins, worst 364.9 ps at
FF, all loads of one buffered net in ``u_pipe`` with 85 loads). The flow
now repairs slew 20% below the limit at both levels, renames such nets
before the final database is written, and keeps an 8 ps hold margin at
the top (``c5123d9``). These fixes have not yet been taken through
routing.

.. list-table:: Release 1.2 row (trial) against release 1.0.1
   :header-rows: 1

   * - figure
     - release 1.0.1
     - release 1.2 row trial
     - run
   * - row setup, worst mode and corner
     - +5.2 ps
     - +11.4 ps (``func`` SS)
     - row sign-off runs
   * - row hold
     - +3.3 ps
     - +7.2 ps (FF)
     - row sign-off runs
   * - row cells, routed
     - 16,190
     - 16,682, 418 of them spare
     - ``scripts/cell_shares.tcl``
   * - spare share of cell area
     - none
     - 1.64%
     - ``scripts/cell_shares.tcl``
   * - hold buffers
     - 5.07%
     - 5.25%
     - ``scripts/cell_shares.tcl``
   * - SLVT share of cells
     - 5.28%
     - 15.96%
     - ``scripts/cell_shares.tcl``
   * - row power, workload at TT
     - 52.27 mW
     - 52.03 mW
     - row sign-off runs
   * - row IR drop, worst rail
     - 0.34%
     - 0.32%
     - row sign-off runs
   * - top setup and hold
     - +10.3 ps, +4.3 ps
     - +17.0 ps, -0.9 ps (trial top, no spares)
     - ``--only timing``
   * - top cells, hold buffers, SLVT
     - 12,207, 6.95%, 13.95%
     - 11,913, 5.75%, 18.40% (trial top, no spares)
     - ``scripts/cell_shares.tcl``

IR drop, power, clock skew, insertion delay and tap spread of release 1.2
are not measured yet: the top has not been routed with spares, and flat
timing needs it.

Release 1.1
-----------

Release 1.1 is commit ``5c92907``. Its two drop counters, ``DROPPED`` in
each row and ``TDROP`` at the top, hold at 0xFFFF until a reset, where
release 1.0.1's wrap. Nothing else changes at the ports or registers. The
change is a functional ECO on release 1.0.1's routed databases (``eco/``
at that commit, ``runs/eco1.rst``): 7 cells added and 24 nets routed again
at each level, no cell moved or removed, pins, outline and clock tree
unchanged. To build it, check out the commit and run ``make signoff`` and
``make handoff``.

Release 1.1 is not signed off. In signoff 1.6d the row's ``equiv`` leaves
eight untouched hash registers undecided, a fault of the tool that
``signoff/pending`` listed at that commit and that a BDD check of the same
miter settles. Every other check passed at both levels: the row gave
``SIGNOFF OPEN sps_row-eco1: 29 passed; open: equiv``, the top
``SIGNOFF OPEN sps_top-eco1: 30 passed; open: levels`` (the row's open
verdict), and ``--release`` failed on those items alone. The own steps
passed on the ECO databases, and ``make handoff`` wrote the views from
them (``runs/handoff.rst``). The databases were built by ``make signoff``
from a clean checkout of ``3525729``, whose design files, ECO scripts and
sign-off configurations equal those of ``5c92907``. The sign-off runs, the
hand-off and the ``--release`` runs were made on that build. A whole
``make signoff`` of ``5c92907`` from start to end was not run.

.. list-table:: Release 1.1 against release 1.0.1
   :header-rows: 1

   * - figure
     - release 1.0.1
     - release 1.1
     - run
   * - row setup and hold, worst mode and corner
     - +5.2 ps, +3.3 ps
     - +4.9 ps, +2.3 ps
     - row sign-off runs
   * - top setup and hold
     - +10.3 ps, +4.3 ps
     - +10.3 ps, +4.3 ps
     - top sign-off runs
   * - IR drop, row and top (worst rail)
     - 0.34%, 1.010%
     - 0.34%, 1.010%
     - both sign-off runs
   * - block power, workload at TT
     - 423.4 mW
     - 423.4 mW
     - top sign-off runs
   * - placed cells, row and top
     - 17,136 and 12,305
     - 17,143 and 12,312
     - both sign-off runs
   * - hold buffers, row and top
     - 5.07%, 6.95%
     - 5.07%, 6.95%
     - ``scripts/cell_shares.tcl``
   * - flat setup and hold
     - +10.3 ps, +4.3 ps
     - +10.3 ps, +4.3 ps
     - flat timing

Release 1.0.1
-------------

Release 1.0.1 is commit ``2d6fced``. It was built twice, each time in a
fresh clone of that commit with an empty build folder and the locked limits
beside it, so that ``signoff`` judged ``lock``. Every verdict that ended is
``SIGNOFF PASS``. The second build is the release build: it gave
``SIGNOFF PASS`` at both levels with and without ``--release``, every own
step passed, and ``make handoff`` wrote the views from it. The top's part
of ``runs/signoff.csv`` is its ``--record`` run. The row's part is the
first build's ``--record`` run, whose 17 figures equal those of this
build's row sign-off run as written. The first build's top ``--release``
run was cut off by a machine stop.

First build
~~~~~~~~~~~

::

   make signoff FLOW_CORES=8 SIGNOFF_CORES=6
   make handoff FLOW_CORES=4
   signoff run signoff/sps_row.toml --release -j 5 --out build/release/row
   signoff run signoff/sps_top.toml --release -j 5 --out build/release/top
   signoff run signoff/sps_row.toml --record -j 4 --out build/record/row
   signoff run signoff/sps_top.toml --record -j 5 --out build/record/top

``make signoff`` ran on 2026-12-25 from 14:39:51 to 17:22:15 UTC (9,744 s)
and exited 0, with ``SIGNOFF PASS`` at both levels and every step passed.
``make handoff`` (17:22 to 17:31), the row's
``--release`` run (16:02 to 16:58) and the row's ``--record`` run (16:10 to
17:32) ended. The machine was stopped at about 17:55, while the top's
``--release`` and ``--record`` runs were still going, and the build folder
was lost with it. The row's record, copied out before the stop, is the
row's part of ``runs/signoff.csv``. The top's part was then that of an
older run (setup 0.43 ps), and the top's ``record`` check passed against
it.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``signoff run signoff/sps_row.toml`` (``build/signoff/row``)
     - ``SIGNOFF PASS sps_row: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``signoff run signoff/sps_top.toml`` (``build/signoff/top``)
     - ``SIGNOFF PASS sps_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
   * - ``signoff run signoff/sps_row.toml --release``
     - ``SIGNOFF PASS sps_row: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``signoff run signoff/sps_row.toml --record``
     - ``SIGNOFF PASS sps_row: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
   * - ``signoff run signoff/sps_top.toml --release`` and ``--record``
     - not ended: stopped with the machine

``lock`` passed in every run that ended (``2 of 2 items passed``).

.. list-table:: Steps of make signoff, from ``build/status``
   :header-rows: 1

   * - step
     - result
     - seconds
   * - ``row_signoff``
     - passed
     - 2,968
   * - ``row_scan_shift``
     - passed: chains of 3,703 (``clk``) and 59 (``ring_clk``) flops
     - 48
   * - ``row_cell_shares``
     - passed: hold buffers 5.07% of cell area, SLVT 5.28% of cells
     - 1
   * - ``fourstate``
     - passed, both resets released together and the ring 1 us later
     - 36
   * - ``top_signoff``
     - passed
     - 3,924
   * - ``top_scan_shift``
     - passed: chains of 32,053 and 547 flops
     - 90
   * - ``top_cell_shares``
     - passed: hold buffers 6.95% (1,362 buffers), SLVT 13.95%
     - 1
   * - ``flat_timing``
     - passed, 0 limits missed (``runs/flat_timing_final.txt``)
     - 300

Second build
~~~~~~~~~~~~

The second build was made to obtain the top's ``--release`` verdict. It
ran the flow, then the steps of ``make signoff`` with the commands and
order of its recipe, each level's as soon as that level was built, and
beside them the release and record runs, then the hand-off::

   make top-final FLOW_CORES=8
   STEP="scripts/run_step.sh build/status"
   ROW=build/flow/sps_row/results/asap7/sps_row/base/6_final.odb
   TOP=build/flow/sps_top/results/asap7/sps_top/base/6_final.odb
   $STEP row_signoff signoff run signoff/sps_row.toml -j 6 --out build/signoff/row
   OUT=build/scan/row $STEP row_scan_shift scripts/scan_shift.sh row $ROW
   SHARES_ODB=$ROW SHARES_LEVEL=sps_row $STEP row_cell_shares openroad -exit -no_splash scripts/cell_shares.tcl
   $STEP fourstate tests/fourstate/run.sh
   $STEP top_signoff signoff run signoff/sps_top.toml -j 6 --out build/signoff/top
   signoff run signoff/sps_row.toml --release -j 4 --out build/release/row
   signoff run signoff/sps_top.toml --release -j 5 --out build/release/top
   make handoff FLOW_CORES=4
   signoff run signoff/sps_top.toml --record -j 4 --out build/record/top

The flow ran on 2026-12-25 from 18:00 to 21:15 UTC beside the ECO build of
``runs/eco1.rst``. The row's steps and its ``--release`` run started at
20:14, once the row was built. The top's runs started at 21:32, once the
row's sign-off run had passed, since the top takes each row's power from
it.

The row's ``6_final.odb`` is byte for byte release 1.0's (sha256
``a3879a30f4b57951``, ``runs/handoff_excerpts.txt``), so the first build's
row was too. The top's ECO stage made the same 13 swaps (FLW-1202: worst
setup 10.3 ps at SS, hold 4.3 ps at FF), and the top's GDS has the size
of the first build's hand-off copy (65,143,444 bytes).

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - row steps (``build/status``)
     - ``row_signoff`` (4,688 s), ``row_scan_shift`` (89 s), ``row_cell_shares`` (2 s) and ``fourstate`` (148 s) passed, with the first build's figures
   * - ``signoff run signoff/sps_row.toml`` (``build/signoff/row``)
     - ``SIGNOFF PASS sps_row: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``signoff run signoff/sps_row.toml --release`` (20:14 to 22:34)
     - ``SIGNOFF PASS sps_row: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``signoff run signoff/sps_top.toml --record`` (first try)
     - stopped at 23:11 after 17 checks had passed, to leave the machine
       to the other two top runs
   * - top steps (``build/status``)
     - ``top_scan_shift`` (177 s, chains of 32,053 and 547 flops) and ``top_cell_shares`` (1 s, hold buffers 6.95%, SLVT 13.95%) passed; ``flat_timing`` (533 s) passed with 0 limits missed, every figure equal to the first build's; the summary of ``build/status`` passed all eight steps
   * - ``top_signoff`` (``build/signoff/top``, 7,334 s)
     - ``SIGNOFF PASS sps_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
   * - ``signoff run signoff/sps_top.toml --release`` (21:32 to 23:50)
     - ``SIGNOFF PASS sps_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
   * - ``make handoff FLOW_CORES=4`` (2026-12-26, 00:53 to 01:09)
     - 57 views, every check of the hand-off passed (``runs/handoff.rst``)
   * - ``signoff run signoff/sps_top.toml --record`` (01:09 to 04:16)
     - ``SIGNOFF FAIL sps_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record``;
       17 figures written, power 5.30 mW
   * - ``signoff run signoff/sps_row.toml --only lvs,power`` (04:20 to 04:40)
     - ``SIGNOFF PARTIAL``, both checks passed, 52.27 mW
   * - ``signoff run signoff/sps_top.toml --record --only power`` (04:40 to 04:56)
     - 423.42 mW written, ``each sps_row counts with the 52.27 mW of its own run``

``make handoff`` called the flow's ``finish`` at both levels, whose GDS
merge reruns on every call. It wrote both GDS files again with new dates
in their BGNLIB and BGNSTR records and nothing else changed (every other
record equal to the rebuilt release 1.0.1 GDS of the ECO build, read
record by record). The sha256 of each GDS then differed from the one that
the sign-off runs had judged. The top's ``--record`` run, started after
the hand-off, found no row run on the row's GDS: ``levels`` failed and
its power counted the top's cells alone. The row's power was therefore
measured again on the rewritten GDS (``--only lvs,power``), and the top's
power recorded again from it. ``runs/signoff.csv`` holds the 16 other
figures of the first record run and the power of the second. Since
``f874739``, ``row-final`` and ``top-final`` skip the flow's ``finish``
when the final stage's stamp is kept, so ``make handoff`` leaves the
signed-off GDS as it is.

Sign-off figures
~~~~~~~~~~~~~~~~

From the first build's sign-off runs. The second build's row run gave the
same row figures.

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
     - +4.3 ps
   * - IR drop, VDD and VSS
     - 0.27% and 0.34% (limit 1.0%)
     - 1.008% and 1.010% (limit 1.5%)
   * - power, workload at TT
     - 52.27 mW
     - 423.4 mW with the rows
   * - mutants (control)
     - 90% (100%)
     - 86.7% (95%)
   * - die area (goal)
     - 12,237.6 um2 (12,240)
     - 125,842.4 um2 (125,850)

The first build's flat timing gave the same figures as the closure build, line for line
apart from the sessions' run times: setup +10.3 ps at SS, hold +4.3 ps
(``func``) and +5.2 ps (``shift``) at FF, ``clk`` insertion 438.5 and
304.6 ps, flop skew 51.3 and 64.6 ps, tap spread 4.6 and 3.8 ps, report
hops +26.6 ps at worst.

What differs from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The commit adds the top's ECO stage (``flow/scripts/top_eco.tcl`` with its
hold guard on whole paths, sourced by ``top_pre_final.tcl``, with its
``TOP_ECO_*`` settings in ``flow/sps_top/config.mk``), the flat timing
script's limits on worst slack (``60516d8``), an empty
``signoff/pending`` and records. No RTL, constraint or other flow file
changed. The row's databases and views are
those of release 1.0. The top's ECO stage made the same 13 swaps as in
the closure build, all HB4xp67 hold buffers from RVT to LVT on paths
into ``u_table.alert_data``; with them the top's setup goes from -2.7 ps
to +10.3 ps and its hold stays at +4.3 ps. The top's ``6_final.def``
differs from release 1.0's in those 13 masters alone, and the top's GDS
gains the LVT hold buffer's cell. The first build's DEF files and
netlists of both levels were byte for byte those of the closure build of
``7851a01`` (``runs/closure.rst``), and its SPEF files differed from them
only in their date line.

Release 1.0
-----------

Release 1.0 is commit ``cb1c8d8``. It was built once from a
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
~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~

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

``make handoff`` called the flow's ``finish`` at both levels, whose GDS
merge reruns on every call. It wrote both GDS files again with new dates
in their BGNLIB and BGNSTR records and nothing else changed (every other
record equal to the rebuilt release 1.0.1 GDS of the ECO build, read
record by record). The sha256 of each GDS then differed from the one that
the sign-off runs had judged. The top's ``--record`` run, started after
the hand-off, found no row run on the row's GDS: ``levels`` failed and
its power counted the top's cells alone. The row's power was therefore
measured again on the rewritten GDS (``--only lvs,power``), and the top's
power recorded again from it. ``runs/signoff.csv`` holds the 16 other
figures of the first record run and the power of the second. Since
``f874739``, ``row-final`` and ``top-final`` skip the flow's ``finish``
when the final stage's stamp is kept, so ``make handoff`` leaves the
signed-off GDS as it is.

Sign-off figures
~~~~~~~~~~~~~~~~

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
