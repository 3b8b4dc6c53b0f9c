Own checks
==========

Each check that the project writes was run once on a bad input to see it
fail, as well as on the design.

.. list-table::
   :header-rows: 1

   * - check
     - on the design
     - bad input and result
   * - ``scripts/check_elaboration.sh``
     - passes: 96, 112 and 144 macros and position widths 4, 5 and 6 at
       ``BITMAP_W`` 16, 32 and 64; 24 and 48 rejected
     - ``BAD_WIDTHS=32`` (a legal width given as illegal): ``FAIL
       BITMAP_W=32 elaborated``, exit 1
   * - ``tests/fourstate/run.sh``
     - passes with both resets held 160 cycles, released together and with
       the ring 1 us later
     - ``+reset_cycles=3``: ``FAIL ring_out_valid unknown at cycle 8`` and
       on every later cycle
   * - ``scripts/check_floorplan.tcl``
     - passes on the placed row and top (``runs/row_m6_plan.rst``). Its
       spare items pass on the placed row of ``runs/spares.rst``: 22 of 22
       groups, farthest cell 18.64 um against 20
     - the row database with the strap offset error: ``FAIL M6 mirror``.
       The placed row with one spare group removed: ``FAIL spare groups``
       and ``FAIL spare reach`` (27.51 um)
   * - ``scripts/spare_report.tcl``
     - placed, clock-tree and routed row pass; placed top and top after
       its clock tree pass (``runs/spares.rst``)
     - ``tests/spares/bad_inputs.sh`` (``make spares-bad``) on the placed
       row: a missing NAND2, a gate without ``dont_touch``, a gate off
       ``VDD``, a ``dont_touch`` flop, a flop clocked by a clock gate, a
       flop taken off its chain, a group removed, a missing database and
       an unset ``SPARE_PLAN`` each fail
   * - ``model/gen_cases.py --check``
     - all nine vector files match
     - a changed vector file fails (``tests/test_model.py``)
   * - ``tb/sps_tb.sv``
     - ten runs pass (``runs/bench.rst``)
     - corrupted vectors each give ``BENCH FAIL`` (``runs/bench.rst``)
   * - ``scripts/scan_shift.sh``
     - with spares (``runs/spares.rst``): placed and routed row, chains
       of 3,725 flops (22 spares) and 59; top after its clock tree with
       the routed row, chains of 32,243 and 547. Earlier,
       routed row: chains of 3,694 (``clk``) and 59 (``ring_clk``) flops
       pass. Routed top with the routed row (``build/flow/sps_top``, each
       chain entering through a top register): chains of 31,981 and 547
       flops pass. An earlier top, placed before the stitch fix, failed on
       the net that drove ``scan_out[N]`` under the port's name
     - ``tests/scan/bad_inputs.sh``: a chain expected one flop long, a wrong
       parity, a cut SI, a cut SE, a flop moved to ``ring_clk``, a clock
       gate's SE cut and a net renamed ``scan_out[1]`` each fail
   * - ``scripts/flat_timing.sh``
     - release build: every clock-tree, hop and port-register limit met,
       setup -2.7 ps at SS (``runs/release.rst``). Since commit
       ``60516d8`` it judges worst setup, worst hold and each hop against
       0 ps and fails on a missed limit, which the release databases then
       do on that setup path. Closure build (``7851a01``,
       ``runs/closure.rst``): 0 limits missed, setup +10.3 ps at SS
     - a missing row SPEF, the row's SPEF given as the top's, a top SPEF
       without the 78 ``alert_data`` nets and a relabelled SPEF each exit 1;
       the routed top of run s5d (setup -2.1 ps) fails the new limit
   * - ``scripts/cell_shares.tcl``
     - release and closure builds: row hold buffers 5.07%, SLVT 5.28%; top
       6.95% and 13.95%, both pass. Row after the clock tree of
       ``runs/spares.rst``: hold 4.73%, SLVT 5.33%, spares 1.64%
     - ``tests/shares/bad_input.sh`` on the routed row: buffers renamed as
       hold buffers (14.2%), the wrong level, a missing database and no
       level each exit 1. On the row after the clock tree of
       ``runs/spares.rst``, buffers renamed as spares (5.65% against 3%)
       exit 1 too
   * - ``flow/stage_sync.sh``
     - on fake results in a copy: same content over new dates keeps every
       stage, a clock-tree hook change reruns from ``cts``, an RTL change
       from ``synth``; on the row in this session a floorplan hook change
       reran from ``floorplan`` and kept ``synth``
     - a missing config, a missing sourced script, a directory as an RTL
       file, a hook that fits no stage, ``openroad`` off the path and a
       missing action each exit 1 and remove nothing
   * - ``scripts/synth_trial.sh``
     - release 1.0.1's RTL against release 1.1's change, and release 1.2's
       RTL against the wrapping counters: only ``sps_row_regs`` and
       ``sps_top_table`` differ, and the nine other modules are identical
       (``runs/synth_trial.rst``)
     - the same run with ``sps_top_table`` left out of the changed modules
       fails on it (``FAIL expected identical``) and exits 1
   * - ``scripts/drop_saturate_base.sh``
     - ``drop_saturate`` fails on a copy with release 1.0.1's wrapping
       counters and the eleven other bench runs pass, so the check passes
     - a patch that only removes a comment leaves the bench passing, and a
       patch that does not apply, each exit 1
   * - ``scripts/drop_mutants.sh``
     - all 14 hand-written mutants of the hold conditions caught by
       ``drop_saturate``, and the unmutated RTL passes (in CI)
     - a trial list with an equivalent mutant and a line not in the RTL
       gives ``FAIL 1 survived, 1 not run, of 2`` and exits 1
