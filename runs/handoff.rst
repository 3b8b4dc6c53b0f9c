Hand-off views
==============

The hand-off run recorded here wrote every view of both levels from the routed
databases that the sign-off runs ``row_full6`` and ``top_full3`` judged.
The row's flow folder was already being rebuilt when the run started, and
its ``6_final.odb`` was gone, so the run read copies of both levels' final
results. They were taken from ``build/keep/sps_row_v1`` and
``build/flow/sps_top`` into ``build/handoff_dev/snapshot``, and their
sha256 match the inputs recorded by the sign-off runs (row
``037659e4979128b1``, top ``c598e52d3d0ac764``)::

   make handoff-views HANDOFF_ROW_RESULTS=build/handoff_dev/snapshot/sps_row/results \
     HANDOFF_TOP_RESULTS=build/handoff_dev/snapshot/sps_top/results \
     HANDOFF_TOP_LOGS=build/handoff_dev/snapshot/sps_top/logs \
     HANDOFF_ROW_RUN=build/signoff/row_full6 HANDOFF_TOP_RUN=build/signoff/top_ir3

It ran at the default 4 jobs, each openroad session on one thread and flat
timing last on two, while a sign-off run, a CI run and the top's flow
shared the machine::

   handoff: check_views: sps_row: abstract, 3 models, parasitics and netlists agree with 268 pins; clock-to-output slow 307.3 ps, typ 231.8 ps, fast 188.6 ps
   handoff: check_views: sps_top: abstract, 3 models, parasitics and netlists agree with 318 pins; clock-to-output slow 629.2 ps, typ 463.2 ps, fast 367.9 ps
   handoff: sdc_check_sps_top_func: 44 slacks agree with build/handoff/sps_top/timing/func_SS.rpt within 0.25 ps
   handoff: manifest: 57 files, 274093707 bytes, in build/handoff/MANIFEST
   handoff: views written in 545 s

The IR reports come from ``row_full6`` and from ``top_ir3``, the top's run
that counts each row with the 127.4 mW of the row's own run. The SPEF files
are a fresh extraction with the kit's rules. Apart from their header they
are the same as the flow's ``6_final.spef``, and the plain netlists are the
same as the flow's ``6_final.v``.

Views
-----

The listing is ``build/handoff/MANIFEST`` of the run, which also gives the
sha256 and date of every source and the checkout (``cdb01f6``, with the
hand-off files not yet committed).

   ===========================  ===========  =======================================
   file                               bytes  from
   ===========================  ===========  =======================================
   flat/flat_func_ff.log              9,133  hand-off netlists and SPEF, flat timing
   flat/flat_func_ff.rpt            134,273  hand-off netlists and SPEF, flat timing
   flat/flat_func_ff.sdc            139,617  hand-off netlists and SPEF, flat timing
   flat/flat_func_ss.log              9,150  hand-off netlists and SPEF, flat timing
   flat/flat_func_ss.rpt            136,293  hand-off netlists and SPEF, flat timing
   flat/flat_func_ss.sdc            148,849  hand-off netlists and SPEF, flat timing
   flat/flat_shift_ff.log             6,606  hand-off netlists and SPEF, flat timing
   flat/flat_shift_ff.rpt           129,789  hand-off netlists and SPEF, flat timing
   flat/flat_shift_ff.sdc           140,445  hand-off netlists and SPEF, flat timing
   flat/flat_shift_ss.log             6,622  hand-off netlists and SPEF, flat timing
   flat/flat_shift_ss.rpt           131,696  hand-off netlists and SPEF, flat timing
   flat/flat_shift_ss.sdc           140,327  hand-off netlists and SPEF, flat timing
   flat/flat_timing.rpt               7,326  hand-off netlists and SPEF, flat timing
   sps_row/ir/VDD.log                   627  sign-off run row_full6
   sps_row/ir/VSS.log                   627  sign-off run row_full6
   sps_row/ir/ir.txt                    865  sign-off run row_full6
   sps_row/sps_row.FF.spef       25,426,068  row 6_final.odb
   sps_row/sps_row.SS.spef       25,426,068  row 6_final.odb
   sps_row/sps_row.TT.spef       25,426,068  row 6_final.odb
   sps_row/sps_row.budgets.csv        2,129  row 6_final.odb
   sps_row/sps_row.func.sdc           7,044  row 6_final.odb
   sps_row/sps_row.gds           23,780,166  row 6_final.gds
   sps_row/sps_row.lef               56,506  row 6_final.odb, row_abstract.tcl
   sps_row/sps_row.pg.v           4,908,463  row 6_final.odb
   sps_row/sps_row.pins.csv          14,862  row 6_final.odb
   sps_row/sps_row.shift.sdc          4,393  row 6_final.odb
   sps_row/sps_row.v              2,276,811  row 6_final.odb
   sps_row/sps_row_fast.lib         202,691  row 6_final.odb
   sps_row/sps_row_slow.lib         203,426  row 6_final.odb
   sps_row/sps_row_typ.lib          203,013  row 6_final.odb
   sps_row/timing/func_FF.rpt        52,876  row 6_final.odb
   sps_row/timing/func_SS.rpt       111,531  row 6_final.odb
   sps_row/timing/shift_FF.rpt       53,552  row 6_final.odb
   sps_row/timing/shift_SS.rpt      110,891  row 6_final.odb
   sps_top/ir/VDD.log                   627  sign-off run top_ir3
   sps_top/ir/VSS.log                   627  sign-off run top_ir3
   sps_top/ir/ir.txt                    771  sign-off run top_ir3
   sps_top/sps_top.FF.spef       29,469,791  top 6_final.odb
   sps_top/sps_top.SS.spef       29,469,791  top 6_final.odb
   sps_top/sps_top.TT.spef       29,469,791  top 6_final.odb
   sps_top/sps_top.budgets.csv        1,893  top 6_final.odb
   sps_top/sps_top.func.sdc           5,523  top 6_final.odb
   sps_top/sps_top.gds           64,875,400  top 6_final.gds
   sps_top/sps_top.lef               54,669  top 6_final.odb
   sps_top/sps_top.pg.v           8,561,286  top 6_final.odb
   sps_top/sps_top.pins.csv          16,126  top 6_final.odb
   sps_top/sps_top.shift.sdc          4,175  top 6_final.odb
   sps_top/sps_top.v              1,643,996  top 6_final.odb
   sps_top/sps_top_fast.lib         231,897  top 6_final.odb, row model
   sps_top/sps_top_slow.lib         232,300  top 6_final.odb, row model
   sps_top/sps_top_typ.lib          232,019  top 6_final.odb, row model
   sps_top/timing/func_FF.rpt        69,976  top 6_final.odb, row model
   sps_top/timing/func_SS.rpt       142,294  top 6_final.odb, row model
   sps_top/timing/shift_FF.rpt       66,065  top 6_final.odb, row model
   sps_top/timing/shift_SS.rpt      126,798  top 6_final.odb, row model
   sps_top/top_htree.log                974  top 4_1_cts.log
   sps_top/top_htree.tcl              8,115  flow/scripts/top_htree.tcl
   ===========================  ===========  =======================================

Against earlier runs
--------------------

The hand-off timing reports read the project SDCs and, at the top, the
row's hand-off models. They agree with the sign-off runs, and flat timing
agrees with ``runs/flat_timing_final.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - earlier run
     - hand-off run
   * - row setup, ``func`` SS
     - +3.0 ps (``row_full6``)
     - +3.0 ps
   * - row hold, ``func`` SS and FF
     - +7.9 ps and +6.4 ps (``row_full6``)
     - +7.9 ps and +6.4 ps
   * - top setup, ``func`` SS
     - +7.9 ps (``top_full3``)
     - +7.9 ps
   * - top hold, ``func`` SS and FF
     - +17.9 ps and +4.0 ps (``top_full3``)
     - +17.9 ps and +4.0 ps
   * - mean ``clk`` arrival at the port registers, row and top, SS
     - 243.2 ps and 411.1 ps (``row_full6``, ``top_full3``)
     - 243.2 ps and 411.1 ps
   * - flat setup at SS, hold at FF
     - -5.8 ps and +4.0 ps (``flat_timing_final.txt``)
     - -5.8 ps and +4.0 ps
   * - tap spread, flop skew, insertion at SS
     - 9.0, 50.5 and 444.1 ps (``flat_timing_final.txt``)
     - 9.0, 50.5 and 444.1 ps

Standalone SDC
--------------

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
-------------------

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
-----------

Hold at FF was not timed with the standalone SDCs, whose numbers are those
of SS. The models were not used in a chip-level run, and the netlist with
supplies was not compared with the layout by the hand-off. The H-tree
script is copied from the checkout. That it is the version the flow ran
rests on the flow's stage stamps and on the tree in the clock-tree log,
which the hand-off copies beside it. The views of the rebuilt databases
are still to be written.
