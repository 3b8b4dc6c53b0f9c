Runs
====

Each run below was made with the targets of ``flow/flow.mk`` on 8 cores.
Slack of placed runs is read with placement parasitics and ideal clocks in
the ``func`` SDC of the level, setup at the slow corner and hold at the
fast corner, so their hold figures are for information. Clock-tree runs
use propagated clocks. Routed runs give the flow's figures (its own SPEF,
``flow/scripts/report_timing.tcl``) and, where ``signoff`` was run, its
figures with its own extraction. Records: ``row_route.rst`` and
``top_route.rst`` for this stage, the others for placement.

.. list-table:: Run table
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS / TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC count
     - cells, area
   * - ``row_chain_budget`` first
     - row placed
     - -91.3 / -6141.8
     - -7.2
     - not recorded
     - 
     - 14,902, 2,362 um2
   * - ``row_chain_budget`` second
     - row placed
     - +14.5 / 0
     - -7.1
     - not recorded
     - 
     - 14,865, 2,357 um2
   * - ``row_m6_plan``
     - row placed, floorplan check passes
     - +15.0 / 0
     - -7.0
     - placer: 1.01% of tiles
     - 
     - 14,866, 2,357 um2, 53.7% of the core with macros
   * - ``row_width64``
     - row placed at ``BITMAP_W`` = 64, floorplan check passes
     - not read
     - not read
     - not read
     - 
     - 16,907, 2,662 um2
   * - ``top_grid`` first
     - top floorplan, stopped in pdngen
     - 
     - 
     - 
     - 
     - 
   * - ``top_grid`` second
     - top placed, floorplan check passes
     - +45.9 / 0
     - -0.2
     - global route probe: 0 without ``clk``
     - 
     - 10,337, 1,738 um2
   * - ``row_cts_probe`` first
     - row clock tree, stopped in hold repair (RSZ-0060)
     - 
     - -303 before repair
     - not run
     - 
     - 
   * - ``row_cts_probe`` second
     - row clock tree with the SDC read again
     - +17.8 / 0
     - -43.2
     - not run
     - 
     - 18,717, 2,763 um2
   * - ``row_route`` macro column nets
     - row clock tree, stopped in hold repair (RSZ-0060 after 3,554 buffers)
     - 
     - -130.4 at a macro pin before repair
     - 
     - 
     - 
   * - ``row_route`` first
     - row routed to GDS
     - -2.1 / -2.1 (flow); sign-off setup passes
     - -2.3 (flow); sign-off -0.5 func FF, -21.5 shift SS
     - 0
     - 0 after detailed routing; sign-off DRC passes
     - 15,702, 2,568 um2
   * - ``row_route`` second
     - row routed to GDS
     - sign-off +8.5
     - sign-off +5.9 func; -75.9 shift (exception removed)
     - 0
     - 0
     - not read
   * - ``row_route`` fourth
     - row routed to GDS, clock pin window
     - +1.3 / 0 (flow)
     - +6.0 (flow)
     - 0
     - 0
     - 16,260, 2,609 um2
   * - ``top_route`` placed-row views
     - top clock tree, global route stopped (GRT-0116)
     - -311 at SS
     - -76 at FF
     - M6 7,818 at the clock pins
     - 
     - 
   * - ``top_route`` double-width rule
     - top detailed routing stopped after five iterations
     - 
     - 
     - 19 gcells at 1
     - 69 to 152, "Rect Only" at tree buffer pins
     - 
   * - ``top_route`` routed
     - top routed to GDS
     - flat -30.3 / -1541.3 at SS; sign-off -9.1 at SS
     - flat -3.6 at FF; sign-off passes
     - 19 gcells at 1
     - 0 after detailed routing; sign-off DRC not run
     - 149,803 instances flat
   * - ``top_route`` first whole sign-off
     - top full sign-off (``build/signoff/top_full1``), SIGNOFF FAIL
     - sign-off -9.1 at SS
     - sign-off +3.2
     - 19 gcells at 1
     - sign-off: M6.W.2 354, M7.W.2 315, V6.S 31,203 in the grid's vias
     - IR 6.02% VDD, 5.90% VSS
   * - ``top_route`` straight drops
     - top routed to GDS (``build/flow/sps_top_next``)
     - flat +13.5 at SS
     - flat -25.9 at SS, -15.3 at FF
     - M6 at the clock pins, accepted
     - 0 after detailed routing
     - 150,023 instances flat
   * - ``top_route`` matched, new grid
     - top routed to GDS, stopped before sign-off (slew)
     - sign-off passes
     - sign-off passes
     - M6 at the clock pins, accepted
     - 0 after detailed routing
     - 
   * - ``top_route`` slew margin
     - top routed to GDS (``build/flow/sps_top``)
     - flow +8.4 / 0; flat -5.8 / -100.7 at SS; sign-off passes
     - flow +2.9 at FF; flat +4.0 at FF; sign-off passes
     - M6 at the clock pins, accepted
     - 0 after detailed routing
     - 13,346, 2,016 um2
   * - ``row_clock_gates`` (gated register file clocks)
     - row full sign-off ``row_v2`` at ``2e31162``
     - sign-off +2.9
     - sign-off +6.4
     - 0
     - sign-off DRC passes
     - 13,500 synthesized, 2,664 um2; SIGNOFF FAIL on IR (1.081%)
   * - ``top_route`` over the gated row, five runs
     - top global route; detailed route stopped (DRT-0229, DRT-0218) in
       four, the fifth stopped unfinished after its guide checks
     - flow -177 to -189 (``scan_en``, not timed at sign-off)
     - flow +5.1 to +5.3
     - 
     - not routed
     - 1,290 hold buffers (6.64%) with HB cells freed
   * - ``row_route`` sign-off
     - row full sign-off from a clean clone of 7e981cb
     - sign-off +3.0
     - sign-off +6.4
     - 0
     - sign-off DRC passes
     - SIGNOFF PASS
   * - ``row_clock_gates`` M5 pairs every 2.7 um (``row_m5``)
     - row routed, ``signoff --only power,ir``
     - not read
     - not read
     - 0 (detailed route)
     - 0
     - IR 0.27% VDD, 0.34% VSS (was 1.081%, 0.894%)
   * - ``top_route`` over the gated row (``top_s5a``)
     - top routed
     - -37.4 / -37.4 (clock gate enable)
     - +3.8
     - accepted at the clock pins only
     - 0
     - 13,511 cells, 2,029 um2, hold buffers 9.74%
   * - ``top_route`` sixth run (``top_s5b``)
     - top routed
     - -10.9 / -243.0 (``alert_ready``)
     - +3.1
     - accepted at the clock pins only
     - 0
     - 12,166 cells, 1,964 um2, hold buffers 7.05%
   * - ``top_route`` seventh run, repair by wire length
     - top, stopped in detailed route
     - -38.5 at global route (``u_row0/upd_key[30]``, -472.1 before repair)
     - +5.3
     - accepted at the clock pins only
     - not reached
     - 463 repair buffers on 340 nets
   * - ``top_route`` eighth run (``top_s5d``)
     - top routed
     - +0.4 / 0.0; flat -2.1 (``alert_ready``)
     - +3.5; flat met
     - accepted at the clock pins only
     - 0
     - 12,173 cells, 1,963 um2, hold buffers 6.78%
   * - ``row_clock_gates`` row whole sign-off (``build/signoff/row``)
     - row sign-off
     - sign-off +5.2
     - sign-off +3.3
     - 0
     - sign-off DRC passes
     - every check passes; ``ir`` failed only on its stale pending row
   * - ``release`` row (``runs/release.rst``)
     - row signed off, ``SIGNOFF PASS`` also with ``--release``
     - sign-off +5.2
     - sign-off +3.3
     - 0
     - 0
     - 16,190 cells, 2,619 um2, hold buffers 5.07%
   * - ``top_route`` ninth run, ``release`` top (``runs/release.rst``)
     - top routed, ``SIGNOFF FAIL`` on ``slack``
     - sign-off -2.7 / -2.7 (``u_table.alert_data[10]``); flat -2.7
     - sign-off +4.3; flat +4.3
     - accepted at the clock pins only
     - 0
     - 12,207 cells, 1,968 um2, hold buffers 6.95%
   * - ECO trial on a copy of the ``release`` top
     - stopped in detailed route, not converging
     - not reached
     - not reached
     - 
     - 171, then 163
     - one hold buffer taken out
   * - ECO stage (Vt swaps, ``flow/scripts/top_eco.tcl``) on a copy of the ``release`` top
     - top routed, final report with the ECO, GDS merged; ``signoff --only slack`` passes
     - sign-off +10.3 / 0; flat +10.3
     - sign-off +4.3; flat +4.3
     - unchanged
     - not rerun (no wire changed)
     - 12,207 cells; 13 HB4xp67 from RVT to LVT
   * - clean ``make signoff`` at ``12e5d75`` (first with the ECO stage)
     - both levels routed; row ``SIGNOFF PASS``; top ``SIGNOFF FAIL`` on routing, DRC, LVS
     - top sign-off passes slack
     - top sign-off passes slack
     - unchanged
     - about 26,000 markers: the DEF written after the ECO's extraction lost wires
     - same 13 swaps
   * - clean ``make signoff`` at ``7851a01`` (closure build, ``runs/closure.rst``)
     - both levels to GDS; ``SIGNOFF PASS`` at ``sps_row`` and ``sps_top``; every own step passes
     - sign-off row +5.2, top +10.3; flat +10.3
     - sign-off row +3.3, top +4.3; flat +4.3
     - unchanged
     - 0
     - row 16,190 cells, top 12,207 cells; 13 swaps
   * - release 1.0.1, first build: clean ``make signoff`` at ``2d6fced``, locked limits beside (``runs/release.rst``)
     - both levels to GDS; ``SIGNOFF PASS`` at both levels; row also with ``--release``; every own step passes; hand-off written; top ``--release`` cut off by a machine stop
     - sign-off row +5.2, top +10.3; flat +10.3
     - sign-off row +3.3, top +4.3; flat +4.3
     - unchanged
     - 0
     - as the closure build; same 13 swaps, guard on whole paths
   * - release 1.0.1, second build: the same commit in a fresh clone, steps of ``make signoff`` (``runs/release.rst``)
     - both levels to GDS; row ``SIGNOFF PASS``, also with ``--release``; row own steps pass; top ``SIGNOFF PASS``, also with ``--release``
     - sign-off row +5.2, top +10.3; flat +10.3
     - sign-off row +3.3, top +4.3; flat +4.3
     - unchanged
     - 0
     - row database byte for byte release 1.0's; same 13 swaps
   * - ECO 1 trial on the closure build's row (``runs/eco1.rst``), stock detailed route
     - stopped in detailed route, not converging
     - not reached
     - not reached
     - 
     - 218 after the first pass, over the whole die
     - 7 cells added
   * - ECO 1 trial on the closure build's row, other wires held, corner markers blocked
     - routed in two rounds; ``frozen``, ``routing``, ``lvs``, ``slack`` pass; ``equiv`` leaves 8 hash registers undecided
     - sign-off +4.9
     - sign-off +2.3
     - 
     - 0 after the second round (5 corner spacing markers after the first)
     - 7 cells added, 24 nets rerouted, none moved
   * - ECO 1 trial on the closure build's top, with the changed row's views
     - routed in two rounds; ``frozen``, ``equiv``, ``slack`` pass
     - sign-off +10.3
     - sign-off +4.3
     - 
     - 0 markers on the touched nets after the second round
     - 7 cells added, no Vt swap needed
   * - ECO 1, clean ``make signoff`` at ``3525729`` (``runs/eco1.rst``)
     - release 1.0.1 rebuilt, ECO at both levels; row ``SIGNOFF FAIL`` on ``record`` alone (no figures for the ECO yet), ``equiv`` open (tool); row own steps pass; top sign-off stopped
     - sign-off row +4.9; top flow +10.3
     - sign-off row +2.3; top flow +4.3
     - 
     - row 0 (router and DRC)
     - row 17,143 placed cells (+7); top +7
   * - ECO 1, records and sign-off runs on the same build (``runs/eco1.rst``)
     - ``--record`` of both ECO configurations; row ``SIGNOFF FAIL`` on a stale pending record row, then ``SIGNOFF OPEN`` (29 passed, ``equiv`` open, tool); top own steps pass; top sign-off 29 passed, failed on ``levels`` and ``record`` (power) because it started before the row's run ended and did not count the rows
     - sign-off row +4.9, top +10.3; flat +10.3
     - sign-off row +2.3, top +4.3; flat +4.3
     - 
     - row 0
     - flat 149,576 instances (+63)
   * - release 1.0.1, second build: ``make handoff`` and top ``--record`` (``runs/release.rst``)
     - hand-off written (57 files); the hand-off's GDS merge re-dated both GDS files, so the top's record run found no row run on the row's GDS (``levels`` failed, rows not counted); ``flow/flow.mk`` now keeps a kept final stage's GDS
     - top +10.3
     - top +4.3
     - unchanged
     - 0
     - as above
   * - ECO 1, top sign-off with the rows counted, ``--release`` runs and ``make handoff`` on the same build (``runs/eco1.rst``, ``runs/handoff.rst``)
     - top ``SIGNOFF OPEN`` (30 passed, ``levels`` open on the row's verdict); row ``--release`` fails on ``equiv`` alone (tool); top ``--release`` fails on ``levels`` alone; release 1.1's 57 views written
     - sign-off row +4.9, top +10.3
     - sign-off row +2.3, top +4.3
     - 
     - 0 at both levels
     - top 12,312 placed cells, 1,972.6 um2
   * - spare groups, row routed, top through its clock tree (``runs/spares.rst``)
     - floorplan check and spare report pass at both levels; no ODB-0370, every spare flop a ``clk`` leaf (``clk_top`` at the top); scan shift passes at both levels
     - row flow +10.8 (routed, SS)
     - row flow +4.0 (routed, FF)
     - 
     - row 0 after detailed routing
     - row 22 groups, 43.6 um2 (1.81% placed), farthest cell 18.64 um; top 14 groups, 27.8 um2 (1.57%)
   * - synthesis trial: row, release 1.0.1's RTL, unit-by-unit synthesis, routed (``runs/synth_trial.rst``)
     - row routed; ``signoff --only timing`` fails ``slack``
     - sign-off -5.8 / -28.2
     - sign-off -16.3 (shift, ``row_id``)
     - 0
     - 0
     - 16,859, 2,622.3 um2
   * - trial top: unit-by-unit synthesis, release 1.0.1's row views, no spares, 6 cores (``runs/release.rst``)
     - top routed; ``signoff --only timing`` fails ``slack``, ``electrical`` (slew) and ``parasitics`` (three nets named like cells)
     - sign-off +17.0
     - sign-off -0.9
     - 8,943 at the rows' clock pins, as before
     - 0
     - 11,913, 1,939.3 um2
   * - release 1.2 row trial: new RTL, unit-by-unit synthesis, spares, setup margin and strap hold repair (``runs/release.rst``)
     - row routed; its sign-off run gives ``SIGNOFF FAIL`` (27 passed; ``electrical`` on slew, ``record`` on three synthesis figures); ``slack`` passes
     - sign-off +11.4
     - sign-off +7.2
     - 0
     - 0
     - 16,682 (418 spare), 2,614.6 um2
   * - release 1.2 build of ``130209a``, ``make signoff`` from a fresh clone (``runs/release.rst``)
     - both levels routed; row ``SIGNOFF PASS`` (also ``--release``), top ``SIGNOFF FAIL`` on ``ir`` (1.74% VDD) and ``electrical`` (``scan_in`` port buffers, one slew)
     - sign-off row +4.0, top +14.4
     - sign-off row +4.7, top +4.1; flat +0.5
     - row 0; top 9,197 at the rows' clock pins
     - 0 at both levels
     - row 16,849 (418 spare), 2,665.1 um2; top 12,212 (266 spare), 1,999.3 um2
   * - placement of ``3d41588`` (``make place``, 4 cores)
     - both levels placed with a port buffer on each ``scan_in``; floorplan checks and ``signoff --early`` pass
     - 
     - 
     - 
     - 
     - 
   * - row of ``ac02fa2``: ``scan_in`` port buffers, hold margin 14 ps, 6 cores (``runs/release.rst``)
     - row routed; ``signoff --only timing`` passes, ``electrical`` included
     - sign-off +20.8
     - sign-off +8.8 (FF)
     - 
     - 0
     - 17,280 (418 spare), 2,704.4 um2 with spares; hold buffers 6.80%
   * - build of ``89fa390``, ``make signoff`` from a fresh clone, row's netlist names mended by ECO (``runs/release.rst``)
     - both levels routed; row ``SIGNOFF PASS``; top sign-off failed ``clocks`` (66.4 ps at TT) and ``ir`` on its stale pending row (1.00%), not ended at the record; flat timing misses the slew limit at 2 pins
     - sign-off row +11.0; flat +11.6 (SS)
     - sign-off row +7.2 (FF); flat +6.7 (FF)
     - 
     - row 0; top not ended
     - row 18,754 placed (13,024 logic), 2,753.2 um2; top 12,485, 2,026.5 um2 with spares
   * - top placement and clock tree trial of ``5b57da0`` on the floorplan of ``89fa390``, 4 cores (``runs/release.rst``)
     - top through the clock tree stage; synchronizer stages side by side, 57 buffers on wires over 140 um, ring leaves within 11 um
     - placed -70.5 (ideal clocks)
     - 
     - 
     - 
     - 10,659, 1,780 um2 placed

   * - build of ``558b705``, ``make signoff`` from a fresh clone, the top's steps by hand beside each other, row ``--release`` (``runs/release.rst``)
     - both levels routed; row ``SIGNOFF PASS``, with ``--release`` too; top sign-off failed ``drc`` (M5.S.2 at a row's edge) and ``record``, and ``clocks`` and ``electrical`` only on their stale pending rows; top hold buffers 8.88%; flat timing misses the port register window (40.6 ps at SS)
     - sign-off row +11.0, top +11.5; flat +0.3 (SS)
     - sign-off row +7.2, top +5.8 (FF); flat +5.8 (FF)
     - 
     - row 0; top 2 markers (259 of 1,295 windows)
     - row 18,754 placed, 2,753.2 um2; top 13,254, 2,078.3 um2 with spares
   * - top rerun of the build of ``558b705`` from placement with the chain head step (``8bb9950``), 8 cores (``runs/release.rst``)
     - top routed, no sign-off; hold buffers 7.42%; flat timing misses no limit (port registers 21.1 ps early at SS)
     - flow +15.4; flat +15.4 (SS)
     - flow +6.8 (FF); flat +6.8 (FF)
     - 
     - 
     - 12,440 cells, 1,995.4 um2 of cell area (cell shares' count)
   * - top rerun of the build of ``558b705`` from synthesis against the new abstract (``d3e0277``), 8 cores (``runs/release.rst``)
     - top routed, no sign-off; hold buffers 7.41%; flat timing misses no limit in the three modes and corners that had ended
     - flow +13.3; flat +13.4 (SS)
     - flow +7.1 (FF); flat +7.1 (FF)
     - 
     - router 0
     - 12,433 cells, 1,994.6 um2 of cell area (cell shares' count)
   * - top clock tree trial: delay buffers ahead of early register leaves (not committed), 4 cores (``runs/release.rst``)
     - top through the clock tree stage; 101 of 227 leaves delayed, 1,415 hold buffers against 860, dropped
     - 
     - 
     - 
     - 
     - 
   * - build of ``26f36ad``, ``make signoff`` from a fresh clone, the top's steps by hand beside the top's ``--release`` run, row ``--release`` twice, ``make handoff`` (``runs/release.rst``)
     - both levels routed; ``SIGNOFF PASS`` at both levels, with ``--release`` too; every own step passes; hold buffers row 7.18%, top 7.41%; flat timing misses no limit; release 1.2
     - sign-off row +11.0, top +13.4; flat +13.4 (SS)
     - sign-off row +7.2, top +7.1 (FF); flat +7.1 (FF)
     - 
     - 0 at both levels (row 36 of 136 windows, top 259 of 1,295)
     - row 17,390 cells, 2,668.2 um2; top 12,433 cells, 1,994.6 um2 (cell shares' count)

``signoff run signoff/NAME.toml --early`` on each placed database gives
SIGNOFF PARTIAL at both levels, with lock, placement (taps), constrained,
sdc and exceptions passing (``build/signoff_early_row``,
``build/signoff_early_top``).

The area column counts standard cells without taps and macros. SLVT is
8.1% of the row's cells and 15.1% of the top's.

Pictures and timing excerpts of the placed designs:
``sps_row_place.png``, ``sps_top_place.png``, ``sps_row_place_timing.txt``,
``sps_top_place_timing.txt``. In the pictures the register files are dark
blue with their pin edge in yellow, flops green, other cells grey, M6
straps red and the top's M6 bands pink. ``sps_row_spares.png`` is the
placed row of the release 1.2 row trial (``97d7d62``), with the spare
cells in magenta and a frame around each group
(``make -f flow/flow.mk row-spares-picture``).
