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

Release 1.2 is not signed off. Its release build, from a fresh clone of
``130209a``, passed every check and step at the row, but the top failed
``electrical``, on two ports without a port buffer and one pin 8.5 ps
over the slew limit, and ``ir``, at 1.74% against 1.5% on one rail of the
spine. The fixes (``3d41588``, ``8a64ce6``) were checked through
placement and on copies of that build's routed top, and a larger row hold
margin (``ac02fa2``) follows from its flat timing. The next release build
starts from them. ``signoff/pending`` lists the top's two misses with
their figures until a build passes them.

A build of ``89fa390`` then took those fixes through, with the status
transfer's mend and the row views' input slew limit. The row gave
``SIGNOFF PASS`` and the top met ``ir`` and kept the rows' input pins
within the slew limit, but it failed ``clocks`` and kept two ring pins of
the spine over the slew limit. Their fixes (``a7495dc``, ``5b57da0``) have
been checked through the clock tree stage only.

Build of 89fa390
~~~~~~~~~~~~~~~~

This build took the fixes of the release build below through a whole
build, together with three later changes: the status transfer keeps its
snapshot through a core reset (``0d6c570``), the row's timing views give
every input pin the kit's 320 ps transition limit (``26e5aba``), and flat
timing judges every pin's slew and reports the worst at the rows' inputs
(``89fa390``). It ran on 2026-12-27 in a fresh clone of ``89fa390`` with
an empty build folder and the locked limits beside it::

   make signoff FLOW_CORES=8 SIGNOFF_CORES=6

It is not a release build. Two faults that it found were mended in the
clone while it ran, and the bench's snapshot assertions (``7b3ef10``,
``ae2fd98``) came after it started.

Port nets in the netlist
^^^^^^^^^^^^^^^^^^^^^^^^

The row's first sign-off run failed two checks::

   FAIL  structure    4 of 6 items passed, 47 s
           fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": scan_in[0], scan_in[1]
           fail undriven: 2 undriven nets and pins not listed under [[allow]] what = "undriven": hold4468.A, hold6427.A
   FAIL  crossings    5 of 6 items passed, 521 s
           fail synchroniser/u_regs.u_config.ring_req: u_regs.u_status.core_alive: matches no crossing that an earlier entry has not taken

The database was whole: ``scan_in[0]`` was on net ``scan_in0_port``,
which drove ``hold6427/A``. The scan stitch of ``3d41588`` had moved each
``scan_in`` port to a new net of that name, and ``write_verilog`` joins an
input port only to a net of its own name (it writes an ``assign`` for an
output port, so ``scan_out`` was not hit). ``6_final.v`` therefore left
both ports unread. The scan shift simulation, which reads the netlist,
failed the same way (``FAIL chain 0 (clk), clk alone: 1813 of 3621 bits
wrong, first at cycle 3558``). The stitch now names the new net after its
port (``98c7f21``). The fixed script was copied into the clone while the
top was in global placement, before its stitch ran, so the top was
stitched by it. The row, already routed, was mended by
``eco/port_net_names.tcl`` (``78de08f``), which renamed ``scan_in0_port``
and ``scan_in1_port`` and wrote the database, DEF, netlist and SPEF again.
Its SPEF equals the flow's but for those two names, and the GDS was not
written again (sha256 ``2270fe80a290679e``).

Synthesis merges the status transfer's new ``core_alive`` flop into the
configuration transfer's identical one, so the crossing list now names
that flop once (``fae6df1``, copied into the clone). The row's sign-off
was stopped and run again on the mended database.

The runs
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - step
     - result
     - seconds
   * - ``row_signoff`` (again, from 09:29)
     - ``SIGNOFF PASS sps_row: 29 passed``: setup +11.0 ps (``func``, SS), hold +7.2 ps (FF), IR 0.32%, 52.02 mW, mutants 93.3% (control 100%)
     - 6,066
   * - ``row_scan_shift`` (again)
     - passed: chains of 3,557 and 59 flops
     - 80
   * - ``row_cell_shares``
     - passed: hold buffers 7.18% of cell area, SLVT 14.92% of cells, spares 1.61%
     - 2
   * - ``row_spares``
     - passed: 22 groups of 22, farthest logic cell 18.53 um from a group
     - 5
   * - ``fourstate``
     - passed
     - 125
   * - ``top_signoff`` (from 11:35)
     - not ended when this record was written (13:45), past 6,180 s: failed ``clocks`` (66.4 ps at TT against 60) and ``ir`` (only on the stale pending row: VDD and VSS 1.00% against 1.5%); passed the rest that had ended, among them ``slack``, ``equiv``, ``crossings``, ``lvs``, ``routing``, ``bench``, ``gatesim``, ``coverage``, ``power`` and ``rtl``; ``electrical``, ``drc`` and ``mutants`` still running
     - 
   * - ``top_scan_shift`` (run by hand beside the sign-off run)
     - passed: chains of 30,899 and 547 flops
     - 207
   * - ``top_cell_shares`` (by hand)
     - passed: hold buffers 7.38%, SLVT 16.65%, spares 1.37%
     - 
   * - ``top_spares`` (by hand)
     - passed: 14 groups of 14, farthest cell 18.45 um from a group in the west zone and 33.10 um in the east zone
     - 
   * - ``flat_timing`` (by hand)
     - missed the slew limit alone, 2 pins at SS (worst slack -59.5 ps) and 1 at FF (-26.2 ps); the rows' input pins read 208.3 ps at SS and 175.3 ps at FF; setup +11.6 ps (SS), hold +6.7 ps (FF), skew 46.7 ps and insertion 449.8 ps at SS, tap spread 5.6 ps; ``shift`` at FF still running at the record
     - 

The row's views carry the limit on all 180 input pins and buses of each
corner (``FLW-0982 Row abstract: .../sps_row_slow.lib, 180 input pins and
buses limited to 320 ps``). ``tests/slew/view_limit.sh`` holds the slow
view to the slews of the release build below: 417.7 and 384.5 ps at
``upd_key[56]`` violate it and 316.1 ps at ``ring_rst_n`` does not, while
a copy without the limit passes all three, as the old view did. Given
that stripped copy as the view, the check fails (``view_limit: FAIL 2 of
3 cases``).

The top
^^^^^^^

The top's flow ended at 11:35. Its ECO stage found setup at +8.3 ps and
made one hold Vt swap (setup +11.6 ps) and three slew swaps. With the
row's views limited, the flow's slew repair kept the broadcast within the
limit: the rows' input pins read 208.2 ps at worst
(``u_row4/upd_key[30]``, flow SPEF), against 417.7 ps in the release build
of ``130209a``. Two other pins stayed over the limit after routing, both
on the ring side of the spine, and the ECO stage's search gave::

   [INFO FLW-1210] Top ECO: place2092 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL, slew at _50_/A 391.7 -> 379.5 ps, hold 174.0 -> 171.1 ps
   [WARNING FLW-1209] Top ECO: u_ring_reset.u_sync.sync_out$_DFF_P_/D at 327.8 ps, and its driver u_ring_reset._4_ has no faster twin.

``_50_`` is the inverter before the ``ring_out_data[0]`` port buffer at
the south edge, 148 um south of its register, and the reset
synchronizer's second flop had been placed 143 um north of its first.
Placement parasitics read 198.7 and 174.8 ps at those pins, half the
routed figures, so repair by slew left both wires as they were. The
top's sign-off run also failed ``clocks``::

   FAIL  clocks       14 of 16 items passed, 2509 s
           fail slew/func/TT: 66.447 ps (at most 60), u_regs.u_node.frame_addr[3]$_DFFE_PP_/CLK; 2 of 2518 pins over

That leaf net of the ring clock reached a dummy load of the tree builder,
``clkload1``, at (252.9, 75.1), in the channel east of the spine, while
its buffer and registers sat in the spine at y 155 to 166. The clock tree
hook had moved the buffer to its registers but left the dummy load.

Fixes, each checked on a trial from this build's floorplan (a clone of
the commit with this build's synthesis and floorplan copied in, 4 cores,
not routed):

* ``a7495dc``: a top-only placement hook puts each synchronizer's second
  flop beside its first and runs ``repair_design -max_wire_length 140``.
  It moved 7 second stages and inserted 57 buffers in 30 nets, one of them
  at mid-spine on the ``ring_out_data[0]`` wire. Placed setup read
  -70.5 ps against -70.2 ps in this build, on the same port path that the
  clock tree closes, with 10,659 cells and 1,780 um2 against 10,637 and
  1,775 um2. With 100 um it inserted 289 buffers in 259 nets.
* ``5b57da0``: the clock tree hook moves each ring leaf's dummy loads with
  its buffer. On the placed trial it moved 17 buffers and 4 dummy loads,
  and every ring leaf's loads then lay within 11 um of each other in x and
  13 um in y, against spans of up to 86 um and 91 um in this build.

The top's ``ir`` check met both drops with the grid fix of ``8a64ce6``
(``Percentage drop  : 1.00 %`` on VDD and VSS, against 1.5%) and failed
only on its pending row::

   FAIL  ir           2 of 3 items passed, 5618 s
           fail pending/*: nothing fails under the pending row sps_top:ir: remove the row

That row is removed. The top's own steps were started by hand while its
sign-off run was still going, since the session had to end before ``make
signoff`` would reach them. The build folder holds the rest of ``make
signoff``'s output, which was not read for this record.

Release build
~~~~~~~~~~~~~

The build ran on 2026-12-26 in a fresh clone of ``130209a`` with an empty
build folder and the locked limits beside it, so that ``signoff`` judged
``lock``::

   make signoff FLOW_CORES=8 SIGNOFF_CORES=6
   signoff run signoff/sps_row.toml --release -j 4 --out build/release/row
   signoff run signoff/sps_row.toml --record -j 3 --out build/record/row
   signoff run signoff/sps_top.toml --release -j 5 --out build/release/top
   signoff run signoff/sps_top.toml --record -j 4 --out build/record/top
   make handoff FLOW_CORES=8

Each level's ``--release`` and ``--record`` runs started beside ``make
signoff`` as soon as that level was built and, for the top, the row's
sign-off run had passed. The ``--record`` runs ran in a second clone of
the same commit that shared the build folder, so that the record checks of
``make signoff`` compared with the committed ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``signoff run signoff/sps_row.toml`` in ``make signoff``
     - ``SIGNOFF PASS sps_row: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``signoff run signoff/sps_row.toml --release`` (21:59 to 00:45)
     - ``SIGNOFF PASS sps_row: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``signoff run signoff/sps_row.toml --record`` (21:59 to 01:01)
     - ``SIGNOFF PASS sps_row: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
   * - ``signoff run signoff/sps_top.toml`` in ``make signoff``
     - ``SIGNOFF FAIL sps_top (not signed off): 28 passed; failed: ir, electrical; not applicable: frozen, antenna, rebuilt, faults``
   * - ``signoff run signoff/sps_top.toml --release`` (22:43)
     - stopped at 23:03, once ``electrical`` had failed as in the run above, to free its cores for the fixes' checks
   * - ``signoff run signoff/sps_top.toml --record`` (22:43)
     - not ended when this record was written (past ``ir`` and ``electrical``, both failed as above); the top's part of ``runs/signoff.csv`` stays release 1.0.1's, against which this build's ``record`` check passed

``lock`` passed in every run (``2 of 2 items passed``). ``record`` passed
in both sign-off runs of ``make signoff`` against the committed record,
the top's with a cell area of 2,003.5 um2 against 1,971.9 um2 (+1.6%,
within 2%). The row's ``--record`` run renewed the row's part of
``runs/signoff.csv``. The rows of the release 1.1 ECO configurations,
which this commit no longer has, were removed from it.

The top's failing items::

   FAIL  electrical   10 of 13 items passed
           fail slew/func/SS: 1 pins over; worst _59_/A 0.3285 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst _59_/A 0.3285 ns (at most 0.32)
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1]
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 1.7384 % (at most 1.5), 12.2 mV at clkbuf_leaf_61_clk_top_regs (33.21, 194.13)

.. list-table:: Steps of make signoff, from ``build/status``
   :header-rows: 1

   * - step
     - result
     - seconds
   * - ``row_signoff``
     - passed: setup +4.0 ps (``func``, SS), hold +4.7 ps (FF), IR 0.37%, 51.86 mW, mutants 90% (control 100%)
     - 5,192
   * - ``row_scan_shift``
     - passed: chains of 3,557 (``clk``, 22 spare flops) and 59 (``ring_clk``) flops
     - 95
   * - ``row_cell_shares``
     - passed: hold buffers 5.72% of cell area, SLVT 15.86% of cells, spares 1.64%
     - 3
   * - ``row_spares``
     - passed: 22 groups of 22, farthest logic cell 18.66 um from a group
     - 7
   * - ``fourstate``
     - passed, both resets released together and the ring 1 us later
     - 115
   * - ``top_signoff``
     - failed: ``ir`` and ``electrical``; setup +14.4 ps (``func``, SS), hold +4.1 ps (SS), 420.2 mW, mutants 86.7% (control 95%), DRC and LVS pass
     - 8,654
   * - ``top_scan_shift``
     - passed: chains of 30,899 (2,443 top flops, 14 spare, and eight rows) and 547 flops
     - 176
   * - ``top_cell_shares``
     - passed: hold buffers 7.12% (1,398 buffers), SLVT 17.66%, spares 1.39%
     - 2
   * - ``top_spares``
     - passed: 14 groups of 14, farthest cell 18.49 um from a group in the west zone and 33.31 um in the east zone
     - 5
   * - ``flat_timing``
     - passed, 0 limits missed: setup +14.4 ps (SS), hold +0.5 ps (FF), tap spread 4.5 ps, skew 50.4 ps and insertion 432.7 ps at SS
     - 666

The mutant survivors at both levels are those of release 1.0.1's release
runs (top 5, 19, 20, 21 and 97, row 6, 10 and 12). ``runs/bench.rst``
gives the reason for each, under the numbers of an earlier draw.

Where the time went
^^^^^^^^^^^^^^^^^^^

``make signoff`` ran from 19:37 to 01:22 UTC (20,658 s, 5.7 h) and exited
with an error for the top's sign-off step alone, against 2.7 h for
release 1.0.1's first build. Its critical path is one level after the
other:

.. list-table::
   :header-rows: 1

   * - stage
     - from, to
     - minutes
   * - row flow (detailed routing 42 min)
     - 19:37 to 20:33
     - 56
   * - top flow (global routing 12 min, detailed routing 95 min, final report with the ECO search 5 min)
     - 20:34 to 22:43
     - 128
   * - top sign-off run, 6 cores (``drc`` on 259 windows ended last, at 8,648 s)
     - 22:43 to 01:08
     - 144
   * - top steps (scan shift, shares, spares, flat timing)
     - 01:08 to 01:22
     - 14

The row's sign-off run (87 min) ran beside the top's flow and is off the
critical path. From 22:43 the top's sign-off run shared the machine with
the top's ``--release`` and ``--record`` runs and the row's, 22 threads
on 15 cores (load average 20), and it took 144 min where release 1.0.1's
took 65 min alone. The next build will start the ``--release`` and
``--record`` runs once ``make signoff`` has ended.

Port buffers on scan_in
^^^^^^^^^^^^^^^^^^^^^^^

The flow buffers the ports before global placement, and the scan stitch
runs after it, so ``scan_in[0]`` and ``scan_in[1]`` had no load when the
ports were buffered and got no buffer. In release 1.0.1 and in the trial
top each of them reached a hold buffer that hold repair had added
(``hold3649``, ``hold2827``), and the row's do in this build too
(``hold6308``, ``hold6175``). This build's top needed none, so each port
met the SI pin of its chain's head flop. The stitch now puts a BUFx2 beside
each ``scan_in`` pin at both levels, as it did for ``scan_out``
(``3d41588``). ``make place`` in a clone of that commit placed both levels
with ``scan_in0_buffer`` and ``scan_in1_buffer`` on the ports, and the
floorplan checks and ``signoff --early`` passed at both levels (27 min on 4
cores, ``make FLOW_CORES=4 ROW_VIEW_STAGE=place place``).

Slew after detailed routing
^^^^^^^^^^^^^^^^^^^^^^^^^^^

``_59_`` is an INVx1 at the south edge, driven by ``place1758`` (BUFx3,
LVT) 147 um north of it. The flow repairs slew 20% under the limit on
global-route parasitics, and nothing repairs it after detailed routing,
which left 328.5 ps at the inverter's input in sign-off's extraction. The
top's ECO stage now also gives the driver of each input pin over 290 ps
its faster Vt twin, and keeps a swap only if hold through the cell stays
above 5 ps (``3d41588``). Its search, run on this build's routed top in a
work folder of its own, read 328.5 ps at ``_59_/A`` as sign-off did and
swapped 32 drivers::

   [INFO FLW-1210] Top ECO: place1758 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL, slew at _59_/A 328.5 -> 318.2 ps, hold 186.3 -> 183.1 ps
   [INFO FLW-1211] Top ECO: 88 input pins over 290 ps, 32 drivers swapped.

Worst setup (14.4 ps) and hold (6.9 ps) did not change. ``_59_/A`` keeps
only 1.8 ps under the limit. Of the 32 swapped drivers, 31 drive row inputs
of the broadcast (``upd_key``), up to 417.7 ps at ``u_row3/upd_key[56]``
before the swaps and 384.5 ps after. The other 56 pins over 290 ps share a
driver with one of those, or have a driver with no faster twin
(``u_row3/ring_rst_n``, 316.1 ps). Every pin that stays over the limit is
a row input, which ``signoff`` does not judge: the row's Liberty view sets
no slew limit on its inputs, and its setup and hold constraints there are
scalars. Flat timing, which times through the row's netlist at those
slews, met every limit.

IR drop at the spine's top rail
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every point below 0.693 V lay on the spine's top rail (y = 194.13 um)
between x = 22 and 117 um, and the drop along it peaked at x = 33 um,
where 0.6956 V had been read in release 1.0.1. The M5 straps of the core
grid end at 193.61 um, so ``flow/scripts/top_pdn_rails.tcl`` is meant to
join the outermost rail of each net to them. At the top end two VDD rails
(193.59 and 194.13 um) lie within its reach, and it took the one that came
last in the list, the inner one, which already had its stack. The top
rail was therefore fed only from the channels. Between x = 10 and 70 um
the cells on it drew 33.0 uW in this build, 30.4 uW of it in two BUFx12
leaves of ``clk_top_regs``, against 1.0 uW in release 1.0.1. The hook now takes the outermost rail
(``8a64ce6``). Applied to a copy of this build's ``final.odb``, it joined
237 more strap ends, and signoff's own solver script from the failed run
(``ir/VDD.tcl``, pointed at the copy) read 1.01%, with the worst point on
the spine's south rail as in release 1.0.1. The copy was not routed again,
so this figure is an estimate for the next build.

Row hold in flat timing
^^^^^^^^^^^^^^^^^^^^^^^

Flat timing passed, but its worst hold at FF was +0.5 ps, inside
``u_row2`` from the report FIFO into ``chain_out_data[62]``, against +4.7
ps for the row alone at sign-off. The row's flow kept a hold margin of
10 ps, which sign-off read about 5 ps lower and flat timing another 4 ps
lower. The margin is now 14 ps (``ac02fa2``). A row built from that
commit, with the ``scan_in`` port buffers, read setup +20.8 ps and hold
+8.8 ps at FF in ``signoff run signoff/sps_row.toml --only timing``, with
``electrical`` passing, and 6.80% hold buffers against 5.72% (flow 93 min
on 6 cores beside the release runs, ``scripts/cell_shares.tcl``). Flat
timing and the top have not been run on it.

Hand-off
^^^^^^^^

``make handoff`` stopped at the row's standalone SDC::

   handoff: sdc_sps_row_func: FAIL constraints/sps_row.func.sdc:95: unparsed line: if {![info exists ::sps_flow]} {

``49aedc7`` put the row strap's hold false path in a block that the flow
skips, and ``scripts/handoff/sdc.tcl`` knew only the block for timing
views. It now keeps that block's constraints, since the standalone SDC is
the sign-off view. With that script copied into the build's clone, ``make
handoff`` wrote every view in 752 s (01:24 to 01:37), the GDS files equal
to the build's ``6_final.gds`` (sha256 ``704aeb3355a6f919`` for the top,
``b736d73176437325`` for the row), and flat timing of the hand-off views
missed no limit. Those views are of a build that is not signed off, and
``runs/handoff.rst`` still describes release 1.0.1's.

Against release 1.0.1
^^^^^^^^^^^^^^^^^^^^^

.. list-table:: Release 1.2 build of ``130209a`` against release 1.0.1
   :header-rows: 1

   * - figure
     - release 1.0.1
     - release 1.2 build
     - run
   * - row setup, worst mode and corner
     - +5.2 ps
     - +4.0 ps (``func``, SS)
     - row sign-off run
   * - row hold
     - +3.3 ps
     - +4.7 ps (FF)
     - row sign-off run
   * - top setup
     - +10.3 ps
     - +14.4 ps (``func``, SS)
     - top sign-off run
   * - top hold
     - +4.3 ps
     - +4.1 ps (SS), +6.9 ps (FF)
     - top sign-off run
   * - flat setup and hold
     - +10.3 ps, +4.3 ps
     - +14.4 ps, +0.5 ps (FF, inside ``u_row2``)
     - flat timing
   * - IR drop, row
     - 0.34%
     - 0.37%
     - row sign-off run
   * - IR drop, top (limit 1.5%)
     - 1.008% VDD, 1.010% VSS
     - 1.74% VDD (fails), 0.99% VSS
     - top sign-off run
   * - power, workload at TT
     - row 52.27 mW, block 423.4 mW
     - row 51.86 mW, block 420.2 mW
     - both sign-off runs
   * - cells, routed
     - row 16,190, top 12,207
     - row 16,849 (418 spare), top 12,212 (266 spare)
     - ``scripts/cell_shares.tcl``
   * - spare share of cell area
     - none
     - row 1.64%, top 1.39%
     - ``scripts/cell_shares.tcl``
   * - hold buffers, share of cell area
     - row 5.07%, top 6.95%
     - row 5.72%, top 7.12%
     - ``scripts/cell_shares.tcl``
   * - SLVT share of cells
     - row 5.28%, top 13.95%
     - row 15.86%, top 17.66%
     - ``scripts/cell_shares.tcl``
   * - flop skew across both levels
     - 51.3 ps SS, 64.6 ps FF
     - 50.4 ps SS, 69.2 ps FF
     - flat timing
   * - clock insertion across both levels
     - 438.5 ps SS, 304.6 ps FF
     - 432.7 ps SS, 302.4 ps FF
     - flat timing
   * - H-tree tap spread
     - 4.6 ps SS, 3.8 ps FF
     - 4.5 ps SS, 3.6 ps FF
     - flat timing
   * - port registers about their mean (``clk``, SS)
     - 21.3 ps early, 10.4 ps late
     - 27.3 ps early, 15.8 ps late
     - flat timing

The SLVT share of the row tripled with synthesis unit by unit, as in the
synthesis trial, and stays under half of its 32% limit. The row's setup
margin is 1.2 ps smaller than release 1.0.1's. The flat figures come from
the ``flat_timing`` step, which reads each level's flow SPEF.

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
