Hand-off views
==============

Release 1.2
-----------

The views of release 1.2 were written by ``make handoff FLOW_CORES=8`` in
the build of ``26f36ad`` (``runs/release.rst``), with the checkout at
``f984b3b`` (records only since ``26f36ad``), on 2026-12-28 from 00:37 to
00:48 UTC, after both levels' sign-off runs had passed. Both levels were
up to date by their stamps (``row-final: final stage kept, GDS left as it
is``), and the sha256 of both levels' ``6_final.odb`` and ``6_final.gds``
were the same before and after. The row's second ``--release`` run shared
the machine::

   handoff: inputs: build/flow/sps_row/results/asap7/sps_row/base, build/flow/sps_top/results/asap7/sps_top/base, runs build/signoff/row and build/signoff/top
   handoff: ir: sps_row from build/signoff/row: drop/VDD 0.28986 %, drop/VSS 0.32343 %
   handoff: ir: sps_top from build/signoff/top: drop/VDD 1.0104 %, drop/VSS 0.98086 %
   handoff: sdc_check_sps_row_func: setup worst slack 11.0 ps
   handoff: sdc_check_sps_row_func: hold worst slack 8.5 ps
   handoff: sdc_check_sps_row_func: 37 slacks agree with build/handoff/sps_row/timing/func_SS.rpt within 0.25 ps
   handoff: check_views: sps_row: abstract, 3 models, parasitics and netlists agree with 268 pins; clock-to-output slow 327.6 ps, typ 242.0 ps, fast 193.3 ps
   handoff: check_views: sps_top: abstract, 3 models, parasitics and netlists agree with 318 pins; clock-to-output slow 621.3 ps, typ 458.0 ps, fast 364.2 ps
   handoff: sdc_check_sps_top_func: setup worst slack 13.4 ps
   handoff: sdc_check_sps_top_func: hold worst slack 21.2 ps
   handoff: sdc_check_sps_top_func: 44 slacks agree with build/handoff/sps_top/timing/func_SS.rpt within 0.25 ps
   handoff: manifest: 57 files, 291201225 bytes, in build/handoff/MANIFEST
   handoff: views written in 671 s

The same 57 files were written as for releases 1.0.1 and 1.1. The header
and worst slack of each timing report, and both IR summaries, are in
``runs/handoff_1.2_excerpts.txt``, written by ``runs/handoff_excerpts.sh``.
Against the sign-off runs:

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off run
     - hand-off run
   * - row setup and hold, ``func`` SS
     - +11.0 ps, +8.5 ps
     - +11.0 ps, +8.5 ps
   * - row hold, ``func`` FF
     - +7.2 ps
     - +7.2 ps
   * - top setup and hold, ``func`` SS
     - +13.4 ps, +21.2 ps
     - +13.4 ps, +21.2 ps
   * - top hold, ``func`` FF
     - +7.1 ps
     - +7.1 ps
   * - flat timing ``FIGURE`` lines
     - ``build/flat`` (``flat_timing`` step)
     - the same, apart from the session times

The pin positions of ``sps_top.pins.csv`` lie in the ranges that
``doc/integration.rst`` gives for release 1.0.1. The notes below on the
standalone SDC, the checks seen to fail on bad inputs and what was not
checked hold for release 1.2's hand-off as well.

Release 1.1
-----------

The views of release 1.1 were written by ``make handoff FLOW_CORES=8
HANDOFF_JOBS=4`` on the ECO build of ``runs/eco1.rst``, with the checkout
at ``5c92907``, on 2026-12-26 from 09:27 to 09:43 UTC. Both levels of
release 1.0.1 and both ECO stages were up to date by their stamps
(``row-final: final stage kept``), so the hand-off read the ECO
databases that the sign-off runs ``build/signoff/row_eco1`` and
``build/signoff/top_eco1`` had judged. The sha256 of both ECO GDS and
ODB files were the same before and after. The top's ``--release`` run
shared the machine::

   handoff: inputs: build/eco1/flow/sps_row/results/asap7/sps_row/base, build/eco1/flow/sps_top/results/asap7/sps_top/base, runs build/signoff/row_eco1 and build/signoff/top_eco1
   handoff: ir: sps_row from build/signoff/row_eco1: drop/VDD 0.27329 %, drop/VSS 0.33557 %
   handoff: ir: sps_top from build/signoff/top_eco1: drop/VDD 1.0083 %, drop/VSS 1.0096 %
   handoff: sdc_check_sps_row_func: setup worst slack 4.9 ps
   handoff: sdc_check_sps_row_func: hold worst slack 6.0 ps
   handoff: sdc_check_sps_row_func: 37 slacks agree with build/handoff/sps_row/timing/func_SS.rpt within 0.25 ps
   handoff: check_views: sps_row: abstract, 3 models, parasitics and netlists agree with 268 pins; clock-to-output slow 291.3 ps, typ 219.4 ps, fast 178.2 ps
   handoff: check_views: sps_top: abstract, 3 models, parasitics and netlists agree with 318 pins; clock-to-output slow 613.3 ps, typ 449.7 ps, fast 355.8 ps
   handoff: sdc_check_sps_top_func: setup worst slack 10.3 ps
   handoff: sdc_check_sps_top_func: hold worst slack 16.7 ps
   handoff: sdc_check_sps_top_func: 44 slacks agree with build/handoff/sps_top/timing/func_SS.rpt within 0.25 ps
   handoff: manifest: 57 files, 274382746 bytes, in build/handoff/MANIFEST
   handoff: views written in 858 s

The same 57 files were written as for release 1.0.1. Each Liberty model
of the row gives the fast corner its own clock-to-output, since every
corner is written in a session of its own. Against release 1.0.1, 33 files
differ in size: every netlist, SPEF, GDS and timing report, both IR
summaries (the run folders' names), the standalone SDC files (their
source path), and the flat timing reports with two of their SDC files. The Liberty models and abstracts have
release 1.0.1's sizes, except the row's typical model, one byte shorter.
The header and worst slack of each timing report, and both IR summaries,
are in ``runs/handoff_1.1_excerpts.txt``, written by
``runs/handoff_excerpts.sh``, which wrote ``runs/handoff_excerpts.txt``
again from release 1.0.1's hand-off with only its first line changed. The
script stops on a missing report or on a report section without a slack
line, as it did on a copy with the slack lines of one report deleted.
Against the sign-off runs:

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off run
     - hand-off run
   * - row setup and hold, ``func`` SS
     - +4.9 ps, +6.0 ps
     - +4.9 ps, +5.9 ps
   * - top setup and hold, ``func`` SS
     - +10.3 ps, +16.7 ps
     - +10.3 ps, +16.7 ps
   * - top hold, ``func`` FF
     - +4.3 ps
     - +4.3 ps
   * - flat timing ``FIGURE`` lines
     - ``build/flat_eco1`` (``flat_timing`` step)
     - the same, apart from the session times

The rest of this record is release 1.0.1's hand-off. Its notes on the
standalone SDC, the checks seen to fail on bad inputs and what was not
checked hold for release 1.1's as well.

Release 1.0.1
-------------

The views of release 1.0.1 were written by ``make handoff FLOW_CORES=4``
in the clone of commit ``2d6fced`` that gave ``SIGNOFF PASS`` at both
levels, with and without ``--release`` (the second build of
``runs/release.rst``), on 2026-12-26 from 00:53 to 01:09 UTC. Both levels
were up to date by their stage stamps, so the hand-off read the databases
that those runs judged, and the IR reports come from the sign-off runs
``build/signoff/row`` and ``build/signoff/top``. The ECO's record runs
shared the machine::

   handoff: sdc_check_sps_row_func: setup worst slack 5.2 ps
   handoff: sdc_check_sps_row_func: hold worst slack 5.9 ps
   handoff: sdc_check_sps_row_func: 37 slacks agree with build/handoff/sps_row/timing/func_SS.rpt within 0.25 ps
   handoff: check_views: sps_row: abstract, 3 models, parasitics and netlists agree with 268 pins; clock-to-output slow 291.3 ps, typ 219.4 ps, fast 178.2 ps
   handoff: check_views: sps_top: abstract, 3 models, parasitics and netlists agree with 318 pins; clock-to-output slow 613.4 ps, typ 449.8 ps, fast 355.8 ps
   handoff: sdc_check_sps_top_func: setup worst slack 10.3 ps
   handoff: sdc_check_sps_top_func: hold worst slack 16.7 ps
   handoff: sdc_check_sps_top_func: 44 slacks agree with build/handoff/sps_top/timing/func_SS.rpt within 0.25 ps
   handoff: manifest: 57 files, 272440546 bytes, in build/handoff/MANIFEST
   handoff: views written in 921 s

The hand-off called the flow's ``finish`` at both levels, which wrote each
level's GDS again. The two GDS files differ from the ones that the
sign-off runs judged in the dates of their BGNLIB and BGNSTR records
alone, so their sha256 differs too (``runs/release.rst``). ``make handoff``
no longer rewrites a kept GDS (``f874739``).

The first build's hand-off (2026-12-25, 17:22 to 17:31 UTC) wrote the
same 57 files. Against it, each SPEF file is 2 bytes longer, since its
``*DATE`` line names another weekday, and the flat timing report is 8
bytes longer, since its sessions took longer on the shared machine. Every
``FIGURE`` line of the flat timing report other than the session times
equals ``runs/flat_timing_final.txt``.

The SPEF files are a fresh extraction with the kit's rules. The kit has
one set of rules, so the three corners hold the same parasitics.

Views
~~~~~

The listing is ``build/handoff/MANIFEST`` of the second build's run, which also gives the
sha256 and date of every source.

   ===============================  ============  ========================================
   file                                    bytes  from
   ===============================  ============  ========================================
   ``flat/flat_func_ff.log``              10,040  hand-off netlists and SPEF, flat timing
   ``flat/flat_func_ff.rpt``             139,051  hand-off netlists and SPEF, flat timing
   ``flat/flat_func_ff.sdc``             140,769  hand-off netlists and SPEF, flat timing
   ``flat/flat_func_ss.log``              10,055  hand-off netlists and SPEF, flat timing
   ``flat/flat_func_ss.rpt``             141,199  hand-off netlists and SPEF, flat timing
   ``flat/flat_func_ss.sdc``             135,767  hand-off netlists and SPEF, flat timing
   ``flat/flat_shift_ff.log``              6,714  hand-off netlists and SPEF, flat timing
   ``flat/flat_shift_ff.rpt``            134,708  hand-off netlists and SPEF, flat timing
   ``flat/flat_shift_ff.sdc``            141,597  hand-off netlists and SPEF, flat timing
   ``flat/flat_shift_ss.log``              6,731  hand-off netlists and SPEF, flat timing
   ``flat/flat_shift_ss.rpt``            137,382  hand-off netlists and SPEF, flat timing
   ``flat/flat_shift_ss.sdc``            139,895  hand-off netlists and SPEF, flat timing
   ``flat/flat_timing.rpt``                9,355  hand-off netlists and SPEF, flat timing
   ``sps_row/ir/VDD.log``                    627  row sign-off run of the release
   ``sps_row/ir/VSS.log``                    627  row sign-off run of the release
   ``sps_row/ir/ir.txt``                     827  row sign-off run of the release
   ``sps_row/sps_row.FF.spef``        25,663,289  row 6_final.odb
   ``sps_row/sps_row.SS.spef``        25,663,289  row 6_final.odb
   ``sps_row/sps_row.TT.spef``        25,663,289  row 6_final.odb
   ``sps_row/sps_row.budgets.csv``         2,129  row 6_final.odb, project SDC
   ``sps_row/sps_row.func.sdc``            7,048  row 6_final.odb, project SDC
   ``sps_row/sps_row.gds``            25,021,058  row 6_final.gds
   ``sps_row/sps_row.lef``                56,506  row 6_final.odb
   ``sps_row/sps_row.pg.v``            4,917,879  row 6_final.odb
   ``sps_row/sps_row.pins.csv``           14,862  row 6_final.odb
   ``sps_row/sps_row.shift.sdc``           4,393  row 6_final.odb, project SDC
   ``sps_row/sps_row.v``               2,275,447  row 6_final.odb
   ``sps_row/sps_row_fast.lib``          202,665  row 6_final.odb
   ``sps_row/sps_row_slow.lib``          203,368  row 6_final.odb
   ``sps_row/sps_row_typ.lib``           202,951  row 6_final.odb
   ``sps_row/timing/func_FF.rpt``         53,131  row 6_final.odb
   ``sps_row/timing/func_SS.rpt``        111,597  row 6_final.odb
   ``sps_row/timing/shift_FF.rpt``        54,069  row 6_final.odb
   ``sps_row/timing/shift_SS.rpt``       110,549  row 6_final.odb
   ``sps_top/ir/VDD.log``                    627  top sign-off run of the release
   ``sps_top/ir/VSS.log``                    627  top sign-off run of the release
   ``sps_top/ir/ir.txt``                     783  top sign-off run of the release
   ``sps_top/sps_top.FF.spef``        28,235,873  top 6_final.odb
   ``sps_top/sps_top.SS.spef``        28,235,873  top 6_final.odb
   ``sps_top/sps_top.TT.spef``        28,235,873  top 6_final.odb
   ``sps_top/sps_top.budgets.csv``         1,893  top 6_final.odb, project SDC
   ``sps_top/sps_top.func.sdc``            5,532  top 6_final.odb, project SDC
   ``sps_top/sps_top.gds``            65,143,444  top 6_final.gds
   ``sps_top/sps_top.lef``                54,669  top 6_final.odb
   ``sps_top/sps_top.pg.v``            8,438,363  top 6_final.odb
   ``sps_top/sps_top.pins.csv``           16,126  top 6_final.odb
   ``sps_top/sps_top.shift.sdc``           4,173  top 6_final.odb, project SDC
   ``sps_top/sps_top.v``               1,565,143  top 6_final.odb
   ``sps_top/sps_top_fast.lib``          231,908  top 6_final.odb
   ``sps_top/sps_top_slow.lib``          232,302  top 6_final.odb
   ``sps_top/sps_top_typ.lib``           232,022  top 6_final.odb
   ``sps_top/timing/func_FF.rpt``         70,327  top 6_final.odb, row model
   ``sps_top/timing/func_SS.rpt``        148,655  top 6_final.odb, row model
   ``sps_top/timing/shift_FF.rpt``        68,008  top 6_final.odb, row model
   ``sps_top/timing/shift_SS.rpt``       126,373  top 6_final.odb, row model
   ``sps_top/top_htree.log``                 974  top 4_1_cts.log
   ``sps_top/top_htree.tcl``               8,115  flow/scripts/top_htree.tcl
   ===============================  ============  ========================================

Against release 1.0's hand-off, the same 57 files were written. Eleven
differ in size: the top's GDS (4,916 bytes more, since it now holds the
cell of ``HB4xp67_ASAP7_75t_L``, which the 13 swapped instances use), the
top's ``func`` SS timing report (its
worst slack is now positive), and the flat timing reports, which list
more since the flat timing script judges worst slack against its limit
(commit ``60516d8``). The Liberty models, abstracts, netlists and SPEF
files have the sizes of release 1.0's.

Against the release sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0.1, ``build/signoff/row`` and ``top`` against the hand-off's
own timing reports:

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off run
     - hand-off run
   * - row setup and hold, ``func`` SS
     - +5.2 ps, +6.0 ps
     - +5.2 ps, +5.9 ps
   * - top setup and hold, ``func`` SS
     - +10.3 ps, +16.7 ps
     - +10.3 ps, +16.7 ps
   * - top setup and hold, ``shift`` SS
     - +247.3 ps, +16.7 ps
     - +247.3 ps, +16.7 ps

Standalone SDC
~~~~~~~~~~~~~~

The first translation wrote each port delay as the budget plus the mean
arrival. Timed against the project SDC at SS, 36 of the row's 37 slacks
differed. The project SDC counts a budget from the register nearest the
mean, and OpenSTA takes that register's late arrival for a maximum delay
and its early one for a minimum, 21 ps either side of the mean for ``clk``
at SS. The output delays also had the sign of the arrival wrong. The
translation now writes each delay from the early or late arrival and
gives the mean in a comment, and every slack agrees within 0.25 ps.

.. list-table::
   :header-rows: 1

   * - slack of ``sps_row``, ``func`` SS
     - project SDC
     - plain mean
     - now
   * - ``chain_in_valid`` setup
     - 3.0 ps
     - 24.0 ps
     - 3.0 ps
   * - ``chain_out_data`` setup
     - 16.8 ps
     - -490.6 ps
     - 16.8 ps
   * - ``upd_key`` hold
     - 7.9 ps
     - 28.9 ps
     - 7.9 ps

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each check of the hand-off was run once on a bad input:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - ``HANDOFF_ROW_RESULTS`` at an empty folder
     - ``handoff: FAIL no file build/handoff_dev/empty/6_final.odb``, nothing
       written, exit 2
   * - the defaults, while both levels were being rebuilt
     - eight missing files listed, exit 2
   * - ``HANDOFF_TOP_RUN=build/signoff/top_full3``
     - ``handoff: ir: FAIL build/signoff/top_full3 does not count the rows
       with their own power``, exit 2
   * - a row abstract whose ``VDD`` is not ``USE POWER``, and the slow
       model in place of the fast one
     - three ``check_views`` failures, among them ``clock-to-output not
       ordered fast < typ < slow``
   * - the project SDC of the top, and a standalone SDC that drives every
       input, as the model's SDC
     - ``no clock driver line``, then ``clock port clk still has a driving
       cell``
   * - a standalone row SDC with one maximum input delay 5 ps later
     - ``3 slacks differ``

Not checked
~~~~~~~~~~~

Hold at FF was not timed with the standalone SDCs, whose numbers are those
of SS. The models were not used in a chip-level run, and the netlist with
supplies was not compared with the layout by the hand-off. The H-tree
script is copied from the checkout. That it is the version the flow ran
rests on the flow's stage stamps and on the tree in the clock-tree log,
which the hand-off copies beside it.
