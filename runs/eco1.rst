Functional ECO 1: saturating drop counters
==========================================

Release 1.1 makes the two drop counters hold at 0xFFFF until a reset
clears them: ``DROPPED`` in each row (``u_regs.dropped_count``) and
``TDROP`` at the top (``u_table.dropped_count``). Every other counter keeps
wrapping. The change is made on release 1.0.1's routed databases, whose
RTL, constraints and flow scripts stay as they are
(``make signoff-1.0.1`` still builds them).

Where the change lives
----------------------

.. list-table::
   :header-rows: 1

   * - file
     - what it holds
   * - ``eco/eco1/1-rtl.patch``
     - the two changed ``if`` conditions in ``sps_row_regs.sv`` and
       ``sps_top_table.sv``
   * - ``eco/eco1/2-model.patch``
     - the reference model's two counters, and ten model tests of the
       saturation, the wrapping of every other counter and the reset
   * - ``eco/eco1/3-bench.patch``
     - the bench run ``drop_saturate``, added to both design files
   * - ``eco/apply.sh``
     - the patched copy of ``rtl``, ``tb``, ``model``, ``tests`` and
       ``designs`` in ``build/eco1/tree``
   * - ``eco/eco1/eco.tcl``, ``eco/run.sh``, ``eco/held_nets.py``,
       ``eco/route_listed.tcl``, ``eco/load_def.tcl``
     - the change on a routed database, its routing and its final report
   * - ``signoff/sps_row_eco1.toml``, ``signoff/sps_top_eco1.toml``
     - sign-off of the changed levels, with the same limits, a
       ``[frozen]`` table on release 1.0.1's database and their own goals

Netlist difference
------------------

The RTL adds a compare of the 16 count bits with 0xFFFF and gates the
increment with it. Synthesised again by the flow, the next-state cone of
the row's counter grows from 55 to 68 cells and the top's from 1,147 to
1,224 cells (the top's cone also holds the table's miss and choice
logic). ABC's result moves elsewhere too: the row's netlist has 13,668
cells against 13,513 and the top's 10,510 against 10,180, so the new
synthesis is the reference for equivalence and not a list of cells to
copy.

The change needed in each routed netlist, counted before the runs on the
build folder of ``make signoff``:

* Four OR4 gates, each low when its four count bits are all one (the
  registers give QN only), two NOR2 gates and one AO21 that ORs the full
  count into the one term of the increment enable that every enable gate
  of the cone reads. Seven cells.
* The 16 count bit nets gain a load, the enable term's net moves its
  loads in the cone to the new AO21, and seven nets are new. 24 nets.

These are the goals of both ECO configurations: 7 cells added, 24 nets
rerouted, none moved or removed. In the row the term is the QN of
``u_report.report_first``, which enters the cone at two OR gates; at the
top it is the output of the inverter after the table's choice logic,
which enters at three OR gates. The script checks that every gate of the
cone that reads the term is an OR, and stops otherwise.

The ECO script
--------------

``eco/run.sh`` runs these steps on a level's ``6_final.odb``:

#. Rank the fill gaps within 12 um of the counter by the M2 wire over
   them (``held_nets.py sites``). A first trial placed the AO21 under two
   M2 wires that stay, and its pins could not be reached without moving
   them.
#. Add the cells and nets, take out the fill cells of the best gaps,
   legalise the new cells with every other cell locked, take out the old
   wires of the 24 nets and fill the gaps again (``eco/eco1/eco.tcl``).
#. Write every other routed net as special wiring, so that the router
   keeps it, and route the 24 nets alone (``route_listed.tcl``). The
   router keeps plain spacing from special wiring but not corner
   spacing, so the router's own checker is run on the spliced result, and
   each marker on a touched net becomes a small blockage for another
   round.
#. Read the spliced DEF into the database, then the flow's final report
   and GDS merge, as ``make finish`` runs them.

A first trial with the router's stock ECO (``global_route
-start_incremental``, then ``detailed_route`` on the whole database)
reworked the whole die: 218 violations after its first pass, at 2
threads 16 minutes a pass. It was stopped.

Log lines of the run in the build folder of ``make signoff`` (commit
``e480fca``, release 1.0.1's databases as the closure build made them)::

   [INFO FLW-1303] ECO: term _03878_ enters the cone at 2 pins
   [INFO FLW-1304] ECO: _19267_/C now reads drop_sat_hold_y
   [INFO FLW-1304] ECO: _19224_/D now reads drop_sat_hold_y
   [INFO FLW-1309] ECO: 11 fill cells taken out (5.022 um of row)
   [INFO FLW-1307] ECO: 7 cells added, 24 nets to route: _00220_ _00257_ _00388_ ... drop_sat_hold_y
   held_nets: 17923 nets held as special wiring, 74 left to the router (24 listed, 50 without wires)
   held_nets: Corner Spacing on M2 between _00399_ and _09117_ at (34.4440, 158.9220) um
   ...
   held_nets: 5 markers on the listed nets
   held_nets: 0 markers on the listed nets
   eco: sps_row: done, build/eco1/flow/sps_row/results/asap7/sps_row/base/6_final.odb

   [INFO FLW-1303] ECO: term _08325_ enters the cone at 3 pins
   [INFO FLW-1309] ECO: 9 fill cells taken out (5.724 um of row)
   held_nets: 13051 nets held as special wiring, 26 left to the router (24 listed, 2 without wires)
   held_nets: 5 markers on the listed nets
   held_nets: 0 markers on the listed nets
   [INFO FLW-1202] Top ECO: 0 Vt swaps; worst setup 10.3 ps (slow), worst hold 4.3 ps (fast).

The nets left to the router without wires are single-pin nets (unused
register file outputs), which it does not route. Each level took 6 to 10
minutes at 3 to 4 threads.

Tests
-----

``drop_saturate`` drives every count through the ports. With agreement 1,
threshold 1 and ``alert_ready`` low, 16 keys fill the table and an epoch
advance leaves them carried, so that the table drops every report, and
every header is a first report in every row. It reads each counter over
the ring below 0xFFFF, at 0xFFFE, 0xFFFF and past it, then applies
``rst_n`` and checks that every count reads 0 and counts again. No
shortening was needed: 65,536 drops are reached in 163,305 clock cycles.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``drop_saturate`` on the patched copy (sign-off bench, row
       configuration)
     - ``PASS bench 16 of 16``; TDROP saw 75,590 drops, 10,055 of them at
       0xFFFF; each row 71,611 to 75,103
   * - the same on release 1.0.1's RTL (``make eco1-bench-base``)
     - fails: ``TDROP reads 0000 after 65536 drops, expected ffff``, and
       every row's ``DROPPED`` reads a wrapped count
   * - the model's tests on the patched copy
     - 92 passed; the ten new ones fail on the unpatched model
   * - ``make eco1-mutants``: 14 mutants of the two changed lines
     - all 14 caught, the copy without a mutant passes
   * - coverage of the changed lines (Verilator, top bench)
     - both lines and both arms of each condition covered

Branch coverage does not separate a drop that arrives at 0xFFFF from one
below it; the counts above show that case.

Results
-------

``make signoff`` ran from a fresh clone of commit ``3525729`` with an empty
build folder and the locked limits beside it, from 18:02 UTC on
2026-12-25 (``make signoff FLOW_CORES=8 SIGNOFF_CORES=4``), beside the
release 1.0.1 build of ``runs/release.rst``. It rebuilt release 1.0.1's
databases (the row's ``6_final.odb`` is byte for byte release 1.0's,
sha256 ``a3879a30f4b57951``), made the ECO at both levels with the same log
lines as the trial above, and ran the row's sign-off and own steps. The
top's ECO sign-off was stopped at 22:50, after half an hour at low
priority, to leave the machine to the release runs; the top's own steps did
not run.

Row, ``signoff run signoff/sps_row_eco1.toml`` (10,207 s at low priority)::

   PASS  frozen       4 of 4 items passed, 82 s
   OPEN  equiv        5 of 6 items passed, 4717 s
           error registers: 8 of 3790 registers' next states are undecided: u_pipe.index_cell[0], ... [open: tool: ...]
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for sps_row-eco1: run once with --record, and commit it
   SIGNOFF FAIL sps_row-eco1 (not signed off): 28 passed; failed: record; open: equiv; not applicable: antenna, rebuilt, levels, faults

Every other check passed: lock, placement, size, structure, grid, design,
lvs, electrical, parasitics, corners, slack, routing, macros, crossings,
power, exceptions, clocks, constrained, sdc, bench, coverage, rtl, gatesim
and drc. ``record`` fails because ``runs/signoff.csv`` has no figures for
``sps_row-eco1`` yet: a ``--record`` run of each ECO configuration must be
made and committed first. ``equiv`` is open on the pending row: signoff
1.6d, whose equivalence run now tries 1,000 and then 50,000 conflicts,
leaves the same eight hash registers undecided. ``scripts/equiv_bdd.sh``
decides every output of the remaining miter (3,717 outputs, 3,134 AND
nodes) in 5 s::

   equiv_bdd:   UNSATISFIABLE  Time =     0.00 sec
   equiv_bdd: points that the sign-off run left open, now decided: 8
   equiv_bdd: PASS every miter output is constant zero

The own steps on the changed row passed: ``row_equiv_bdd``,
``row_scan_shift`` (chains of 3,703 and 59 flops), ``row_cell_shares`` and
``fourstate`` on the patched RTL.

``frozen`` figures of the row, against the goals written before the first
run:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - row
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_removed``
     - 0
     - 0
   * - ``cells_added``
     - at most 7
     - 7
   * - ``nets_rerouted``
     - at most 24
     - 24
   * - ``cells_resized``
     - none set
     - 0

Row before and after, each from its sign-off run (release 1.0.1: the
second release build's ``build/signoff/row``; ECO: the run above):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - ECO 1
   * - setup, worst of every mode and corner
     - +5.2 ps
     - +4.9 ps (func, SS)
   * - hold, worst of every mode and corner
     - +3.3 ps
     - +2.3 ps (shift, FF)
   * - IR drop, worst rail
     - 0.34%
     - 0.34%
   * - power, workload at TT
     - 52.27 mW
     - 52.27 mW
   * - placed cells
     - 17,136
     - 17,143
   * - cell area
     - 2,660.4 um2
     - 2,661.1 um2
   * - wire length
     - 104,498 um
     - 104,658 um
   * - hold-buffer share of cell area (``cell_shares.tcl``)
     - 5.07%
     - 5.07%
   * - SLVT share of cells (``cell_shares.tcl``)
     - 5.28% (855 of 16,190)
     - 5.28% (855 of 16,197)

The top's ECO made the same change as in the trial: 7 cells, 24 nets, 0
markers on the touched nets after the second round, and its final
report's search found no path that needed a Vt swap (FLW-1202: worst
setup 10.3 ps at SS and hold 4.3 ps at FF, as in release 1.0.1). Its
sign-off run in this build was stopped at 22:50.

Records and sign-off runs on the same build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On 2026-12-26 the build folder above was used again, with the checkout at
``8b828ed`` (no change to the ECO or its inputs)::

   signoff run signoff/sps_row_eco1.toml --record --only bench,size,placement,routing,power,slack,constrained,exceptions -j 4 --out build/record/row_eco1
   signoff run signoff/sps_top_eco1.toml --record --only bench,size,placement,routing,power,slack,constrained,exceptions -j 3 --out build/record/top_eco1
   scripts/run_step.sh build/status-eco1 row_signoff signoff run signoff/sps_row_eco1.toml -j 4 --out build/signoff/row_eco1
   signoff run signoff/sps_row_eco1.toml --release -j 3 --out build/release/row_eco1
   signoff run signoff/sps_top_eco1.toml --record --only power -j 3 --out build/record/top_eco1_power
   scripts/run_step.sh build/status-eco1 top_signoff signoff run signoff/sps_top_eco1.toml -j 6 --out build/signoff/top_eco1
   signoff run signoff/sps_row_eco1.toml -j 8 --out build/signoff/row_eco1_rerun   # later moved to build/signoff/row_eco1

The two record runs name every check that carries a recorded figure, and
wrote the 17 figures of each configuration. The top's first record run
gave 5.30 mW, its own cells alone, because no run of the changed row on
its GDS had ended when it started, so the rows were not counted. Its
power was recorded again once the row's sign-off run had ended: 423.4 mW,
as in release 1.0.1. Both sets are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - row sign-off (01:05 to 03:44)
     - ``SIGNOFF FAIL sps_row-eco1 (not signed off): 28 passed; failed: record; open: equiv``
   * - row ``--release`` (01:05 to 03:56)
     - ``SIGNOFF FAIL sps_row-eco1 (not signed off): 28 passed; failed: equiv, record``
   * - ``row_equiv_bdd``
     - passed, every output of the remaining miter decided (8 s)
   * - row sign-off again, with the record rows gone from
       ``signoff/pending`` (04:12 to 05:30, ``--out build/signoff/row_eco1_rerun``)
     - ``SIGNOFF OPEN sps_row-eco1 (not signed off): 29 passed; open: equiv``, ``record`` 19 of 19
   * - top own steps on the ECO databases (00:55 to 01:09)
     - ``top_scan_shift`` (160 s), ``top_cell_shares`` (2 s) and
       ``flat_timing`` (659 s, 0 limits missed) passed
   * - top sign-off (02:56 to 05:05)
     - ``SIGNOFF FAIL sps_top-eco1 (not signed off): 29 passed; failed: levels, record``
   * - ``top_equiv_bdd``
     - passed (1 s); the top's ``equiv`` had passed all 6 items
   * - top ``--release`` (from 02:56)
     - stopped at 04:12: it had started before the row's run ended, so it
       could not count the rows (see below)

In both row runs ``record`` passed all 19 figure items and failed on one
item alone: the pending row ``sps_row-eco1:record`` was still in the
file when the runs started, since ``signoff`` reads ``signoff/pending``
at the start. The row was removed at 01:49, too late for these runs.
``equiv`` leaves the same eight hash registers undecided, so the row's
best verdict is ``SIGNOFF OPEN``, which the third run gave, and, with
``--release``, ``SIGNOFF FAIL``. The row's figures equal those of the run before: setup +4.9 ps,
hold +2.3 ps, IR 0.34%, 52.27 mW, and the ``frozen`` figures 0 moved, 0
removed, 7 added, 24 rerouted.

A top run takes the rows' power and the ``levels`` verdict from the row's
run that it finds when it starts. The top's sign-off and ``--release``
runs were started at 02:56, before the row's run had ended, to save
time. They found no row run on the changed GDS, so their power counts
the top's cells alone (5.30 mW), which fails ``record`` against
423.4 mW, and ``levels`` cannot pass. ``make signoff`` starts the top's
run after the row's (``signoff-eco1-top`` needs ``signoff-eco1-row``),
so the clean build does not have this fault.

Every other check of the top's run passed, among them ``equiv`` (6 of
6), ``frozen`` (pins, outline, placement and clock tree unchanged; 7
added, 24 rerouted, none moved, removed or resized), the goals (7 of 7),
``drc`` (0 violations), ``slack`` (setup +10.3 ps, hold +4.3 ps),
``mutants`` (86.7%, control 95%), ``coverage``, ``gatesim`` and ``lvs``.
``record`` failed on ``power_mw`` alone (5.2992 against 423.42), and
``levels`` with ``no run of its own has judged this GDS``. Its IR drop,
0.87% on VDD, leaves out the rows' power and is not the ECO's figure.

Top own steps on the ECO databases, against release 1.0.1's second build:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - ECO 1
   * - flat setup, worst (``func`` SS)
     - +10.3 ps
     - +10.3 ps
   * - flat hold, worst (``func`` FF / ``shift`` FF)
     - +4.3 ps / +5.2 ps
     - +4.3 ps / +5.2 ps
   * - flat instances
     - 149,513
     - 149,576 (7 more in each of the nine netlists)
   * - report hop hold, worst (``u_row0`` into the top)
     - +36.1 ps at SS, +26.6 ps at FF
     - +36.2 ps at SS, +26.6 ps at FF
   * - top hold-buffer share of cell area
     - 6.95%
     - 6.95% (136.8 of 1,968.3 um2)
   * - top SLVT share of cells
     - 13.95%
     - 13.94% (1,703 of 12,214)
   * - top scan chains
     - 32,053 and 547 flops
     - 32,053 and 547 flops

The flat timing figures move by at most 0.5 ps (``func`` FF setup, 144.4
to 143.9 ps). The top's sign-off setup and hold are +10.3 ps and +4.3 ps
(record runs), as in release 1.0.1.

Top sign-off with the rows counted
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Later on 2026-12-26 the same build folder was used with the checkout at
``5c92907``. Between ``3525729`` and it only the records,
``signoff/pending``, the hand-off targets and the rule that keeps a kept
GDS changed, and the databases are built from none of them. The row's third run was moved to
``build/signoff/row_eco1``, where ``make signoff`` and ``make handoff``
look for it, and the two runs that had failed on the stale record row
and the missing row run went to ``build/signoff-superseded``. The row's
run then was the only one on the changed row's GDS (sha256
``5972d856a954``). These ran side by side, the hand-off once the top's
sign-off had ended::

   signoff run signoff/sps_top_eco1.toml -j 6 --out build/signoff/top_eco1
   signoff run signoff/sps_row_eco1.toml --release -j 4 --out build/release/row_eco1
   signoff run signoff/sps_top_eco1.toml --release -j 4 --out build/release/top_eco1
   make handoff FLOW_CORES=8 HANDOFF_JOBS=4

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - top sign-off (07:11 to 09:25)
     - ``SIGNOFF OPEN sps_top-eco1 (not signed off): 30 passed; open: levels``
   * - row ``--release`` (07:11 to 09:49)
     - ``SIGNOFF FAIL sps_row-eco1 (not signed off): 29 passed; failed: equiv``
   * - top ``--release`` (07:12 to 10:34)
     - ``SIGNOFF FAIL sps_top-eco1 (not signed off): 30 passed; failed: levels``
   * - ``make handoff`` (09:27 to 09:43)
     - 57 views in 858 s, every hand-off check passed (``runs/handoff.rst``)

The top's run counted each row with the 52.27 mW of the row's run, and
its ``record`` passed all 19 figures. ``levels`` is open with
``build/signoff/row_eco1/report.json says OPEN``, since the row's verdict
is open on the ``equiv`` tool row. ``signoff`` carries an open block into
the top's verdict without a row of the top's own, so ``signoff/pending``
needs none. ``equiv`` passed all 6 items at the top, ``frozen`` found 0
changes to pins, outline, placement and clock tree, the goals passed 7 of
7 and ``drc`` found 0 violations. The row's ``--release`` run tried the
tool row again: ``equiv`` ran 3,019 s and left the same eight
``u_pipe.index_cell`` registers undecided, and every other check passed,
``record`` 19 of 19 among them. The top's ``--release`` run passed every
check but ``levels``, which ``--release`` fails on the row's open
verdict, with the figures of the top's sign-off run.

Top before and after, each from its sign-off run (release 1.0.1: the
second release build's ``build/signoff/top``; ECO: the run above):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - ECO 1
   * - setup, worst of every mode and corner
     - +10.3 ps (func, SS)
     - +10.3 ps (func, SS)
   * - hold, worst of every mode and corner
     - +4.3 ps (FF)
     - +4.3 ps (FF)
   * - IR drop, VDD and VSS, rows at their own power
     - 1.0083% and 1.0096%
     - 1.0083% and 1.0096%
   * - power, workload at TT, rows counted
     - 423.42 mW
     - 423.42 mW
   * - placed cells
     - 12,305
     - 12,312
   * - cell area
     - 1,971.9 um2
     - 1,972.6 um2
   * - wire length
     - 163,321 um
     - 163,421 um
   * - clock latency and skew at the top's registers (``clock_latency_ns``, ``clock_skew_ns``)
     - 403.4 ps, 33.5 ps
     - 403.4 ps, 33.5 ps
   * - DRC violations (259 windows)
     - 0
     - 0

The hand-off read the same databases: the sha256 of both ECO GDS and
ODB files were the same before and after it, and its flat timing report
gave the ``FIGURE`` lines of the ``flat_timing`` step above, apart from
the session times.

Not done
--------

* SIGNOFF PASS of either ECO configuration. The row's ``equiv`` leaves
  eight untouched hash registers undecided in signoff 1.6d (tool row in
  ``signoff/pending``, retried in the row's ``--release`` run above), so
  the row's best verdict is ``SIGNOFF OPEN``, the top's ``levels``
  follows it, and ``--release`` fails at both levels.
* One ``make signoff`` from a clean checkout of the current commit, start
  to end. The clean build above ran it at ``3525729`` (flow, ECO and the
  row's steps), and its sign-off runs were made again by hand on the same
  build after the record rows were added. Going by the stage times of
  that build, a whole run takes about seven hours on this machine.
