Top clock H-tree and routing
============================

The top's clock is built by ``flow/scripts/top_htree.tcl`` ahead of the
tree builder. It finds the eight partition clock pins on ``clk``, checks
that they stand in four columns of two about one axis, and places a feed
buffer at the west edge, the root at the centre of the taps (0.19 um from
the die centre), a buffer for each half and one for each column, whose
net drops north and south to the two partition pins of that column. Every
tap is 222.1 um of wire from the root. The top's own flops and clock gates
move to ``clk_top``, which a branch buffer at the root drives, and the
tree builder is given only the register nets (``-clk_nets``), so the
H-tree is not buffered again. After the tree, ``top_post_cts.tcl`` puts
delay stages ahead of the register branch until the top's registers sit
``ROW_CLOCK_INSERTION`` (205 ps, the routed row's mean flop arrival from
its clock pin at SS) after the taps.

Trials on the placed-row views
------------------------------

The first trials ran on views of the placed row, which has no clock tree.
Its clock pin then loads 1.9 pF, the taps arrived at 5.3 ns, and the
post-tree hook stopped as it should (FLW-1110). With the pin load edited
to that of a row with a tree (28 to 30 fF), the tree met its targets with
placement parasitics but not after global routing:

.. list-table::
   :header-rows: 1

   * - figure
     - placement parasitics
     - after global route
   * - tap arrival at SS
     - 367.1 to 369.0 ps (spread 1.9)
     - 230.1 to 295.9 ps (spread 65.8)
   * - tap arrival at FF
     - 288.2 to 290.1 ps (spread 1.8)
     - 150.8 to 187.2 ps (spread 36.4)
   * - top flop spread at SS
     - 40 ps
     - 40 ps
   * - port register spread at SS
     - 12.8 ps
     - 19.3 ps

Global routing stopped with GRT-0116::

   M6              644951         66059           10.24%             8 /  0 / 7818
   [ERROR GRT-0116] Global routing finished with congestion.

Every entry of the congestion report lay on a ``clk_tap`` net in the gcell
of a partition clock pin, with ``capacity:0 usage:1 overflow:1``. The
drops ran down the channels beside the partitions and reached the pins
along an M6 band, which is where the tap spread came from.

Clock pin window
----------------

The row's abstract opened M6 only 0.1 um around its clock pin. The row
now keeps a window of 2.48 by 0.35 um free of its own M6 around the pin
(``flow/scripts/row_clock_window.tcl``) and the abstract opens the same
window. On the routed row's views the top's tree placed its taps at
354.2 ps and the registers at 549.5 ps against a target of 559.2 ps, with
five delay stages (FLW-1112), but global routing still reported the same
19 gcells at one overflow each, and nothing else.

The detailed router judges pin access by the real shapes, so the top now
accepts that overflow: ``flow/scripts/top_pre_grt.tcl`` wraps
``global_route`` so that every call of the flow's stage, the incremental
ones too, carries ``-allow_congestion``. Antenna repair is skipped at the
top, since the kit has no antenna rules and that step left no routes for
the parasitics after the accepted overflow (EST-0005).

Routed top
----------

With double width in the tree's rule, five iterations of detailed routing
left 69 to 152 violations, nearly all "Rect Only" at the H-tree buffer pins
(``5_route_drc.rpt-5``), since double width is in no width table of the
kit's M2 to M5. With the rule at double spacing alone, the top was routed
again from its clock tree and detailed routing ended with no violations.
The final report then stopped on PSM-0021 (M8 and M9 without resistance),
so ``top_pre_final.tcl`` gives them the extraction rules' values, and the
GDS merge now takes the routed row's GDS.

Flat timing of the routed top and row with the flow's SPEFs
(``scripts/flat_timing.sh``, excerpt in ``flat_timing_final.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit
   * - clk insertion to the flops
     - 507.7 ps
     - 367.6 ps
     - 595 ps
   * - flop skew across both levels
     - 66.3 ps
     - 96.9 ps
     - 100 ps
   * - tap spread
     - 21.7 ps
     - 22.1 ps
     - 15 ps, missed
   * - setup WNS, func
     - -30.3 ps (``scan_in[0]`` into ``u_row3``)
     - +93.4 ps
     - 0
   * - hold WNS, func
     - +14.1 ps
     - -3.6 ps (a crossing)
     - 0
   * - worst report hop hold
     - +121.8 ps between rows, +44.6 ps into the top
     - 
     - 0
   * - ``alert_data`` setup, ``hdr_dst`` hold (DR-5)
     - +251.8 ps, +86.8 ps
     - +355.2 ps, +52.4 ps
     - 0

A subset of sign-off on the routed top (``build/signoff/top_layout``:
placement, size, structure, grid, routing, LVS, parasitics, electrical,
corners, macros, clocks, sdc, constrained, exceptions and slack) passed all
but slack, which misses setup in ``func`` at SS by 9.1 ps on 33 endpoints
from ``alert_ready`` into the candidate table's alert register; hold passes
(+3.2 ps). The whole run, DRC, gatesim,
equivalence and IR were not run before this record was written.

First whole sign-off run
------------------------

``signoff run signoff/sps_top.toml`` on that routed top
(``build/signoff/top_full1``) passed 20 checks, among them gatesim,
equivalence, RTL match, power, bench, coverage, mutants, LVS and routing.
Some of those reported FAIL only because their pending rows had gone
stale. The real misses were slack (the same -9.1 ps), IR drop
(``runs/top_ir.rst``), a ``crossings`` entry for shift mode that matched
nothing because sign-off does not search that mode, and DRC in the top
grid's via stacks::

   fail rule/M6.W.2: 354 of 'Max. vertical width of M6 : 640nm' at (50.10, 179.28) in sps_top ...
   fail rule/M7.W.2: 315 of 'Max. horizontal width of M7 : 640nm' at (38.88, 195.92) in sps_top ...
   fail rule/V6.S.1-2-3: 31203 of 'Min. spacing between V6 : 45nm' at (54.42, 178.52) in sps_top ...

The shift-mode crossing entry was removed.

Straight drops and a scan entry register
----------------------------------------

Each drop ran from its column buffer along the spine on M4, down the
partition's edge on M7 and back along an M6 band to the pin, about 37 um
out of line at each end (``clk_tap0`` climbed to M7 at x = 80.976 um for
a pin at 43.856 um). The global router's guides already took that path,
and its congestion report showed why::

   violation type: Vertical congestion
        srcs: net:clk_tap0
        comment: capacity:0 usage:1 overflow:1
        bbox = (43.3200, 276.4500) - (43.8900, 277.0200) on Layer -

It counts no vertical capacity over the partitions at all, so it can never
lay a drop straight. ``top_pre_grt.tcl`` now replaces each drop's guides,
after every routing call, with the driver's and pins' own gcells and one
M7 column three gcells wide over the pins. The detailed router, which sees
the real shapes, routed all four drops as single M7 runs.

``flat_timing`` had also reported -30.3 ps from ``scan_in[0]`` into
``u_row3``: in ``func`` the port's 375 ps budget covered the whole run
from the south edge to the far partition. ``scan_stitch.tcl`` now enters
each chain through the top's register nearest its ``scan_in`` pin
(``u_header.header_count[23]``, 139 um away, for chain 0), and the long
run to the first partition is a register-to-register path.

The tree's repair also keeps a setup margin of 20 ps. The top was routed
again from synthesis (``build/flow/sps_top_next``) with no detailed-routing
violations, and flat timing read (SS, and FF where it differs):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
     - limit
   * - tap spread
     - 21.7 ps, 22.1 ps
     - 7.9 ps, 6.7 ps
     - 15 ps
   * - insertion
     - 507.7 ps
     - 488.0 ps
     - 595 ps
   * - flop skew
     - 66.3 ps, 96.9 ps
     - 80.5 ps, 39.3 ps
     - 100 ps
   * - setup WNS, func
     - -30.3 ps
     - +13.5 ps
     - 0
   * - hold WNS, func
     - +14.1 ps, -3.6 ps
     - -25.9 ps, -15.3 ps
     - 0
   * - ``alert_data`` setup, ``hdr_dst`` hold
     - +251.8 ps, +86.8 ps
     - +193.6 ps, +36.8 ps
     - 0

The new hold miss is the hop from ``u_row0`` into the top's chain input.
The drops now deliver a sharp edge, the taps arrive about 30 ps earlier
and the partitions' own insertion is 225 ps from the pin, while the top's
registers were matched with placement estimates that put the taps 120 ps
late. The top's registers sat 42 ps after the partitions' flops on
average (498.2 against 456.2 ps). Scan shift passes on this routed top
(31,981 and 547 flops).

Register match, new grid and slew margin
----------------------------------------

The post-tree hook matched the top's registers with placement estimates
that put the taps at 354 ps, where the routed taps arrive at 231 ps: the
estimator takes the H-tree's nets for signal nets at the platform's
average wire, and the clock nets at 51 ohm/um. Estimated with M7 for the
H-tree and M5 for the register trees, the placed tree read taps at
234.1 ps and registers at 508.3 ps, against 231.4 and 498.2 ps routed.
Repair and legalization after the match had also moved the registers by
61 ps. ``top_post_cts.tcl`` now repairs first and matches last, with that
estimate, and the target is the partitions' insertion measured flat
(456.2 ps mean flop arrival less 231.4 ps mean tap arrival, about 225 ps).
The hook logged::

   [INFO FLW-1112] Top clock: taps at 234.1 ps, registers at 467.2 ps for 459.5 ps, 3 delay stages.

The same run carried the new top grid (``runs/top_ir.rst``) and an
equivalence setting that holds the partitions' scan inputs at 0, since
each chain now enters through a top register. Its first whole sign-off
attempt lost the row's results (see ``runs/row_route.rst``) and also
showed two slew misses on long nets from the south ring pins. Global
route's repair now keeps a 20% slew margin (``top_pre_grt.tcl``), which
found 22 nets and buffered 21, and the top was routed again from its
clock tree (``build/flow/sps_top``, no detailed-routing violations).

.. list-table:: Flat timing, SS (FF)
   :header-rows: 1

   * - figure
     - straight drops
     - matched, new grid
     - limit
   * - tap spread
     - 7.9 (6.7) ps
     - 9.0 (6.8) ps
     - 15 ps
   * - insertion
     - 488.0 ps
     - 444.1 ps
     - 595 ps
   * - flop skew
     - 80.5 (39.3) ps
     - 50.5 (60.6) ps
     - 100 ps
   * - setup WNS, func
     - +13.5 ps
     - -5.8 ps (``alert_ready``)
     - 0
   * - hold WNS, func
     - -25.9 (-15.3) ps
     - +17.9 (+4.0) ps
     - 0
   * - hop ``u_row0`` into the top, hold
     - -25.5 (-15.3) ps
     - +48.1 (+33.7) ps
     - 0
   * - ``alert_data`` setup, ``hdr_dst`` hold
     - +193.6, +36.8 (+4.1) ps
     - +255.2, +99.8 (+52.7) ps
     - 0

The flat setup miss runs from ``alert_ready`` into the table's alert
register, whose clock arrives 67 ps before the mean arrival of the port
registers from which the flat SDC counts the 415 ps budget. Sign-off's
slack check of the top alone passes it. Scan shift passes on this top
(31,981 and 547 flops).

The flow's report of the routed top (``6_final`` with its SPEF) gives
setup +8.4 ps and hold +2.9 ps, 13,346 cells, SLVT 13.1%, and 2,523 hold
buffers, 9.15% of the top's cell area. Of those, 805 delay the ``hdr_*``
inputs to their registers: with a 0 ps minimum input delay from the port
registers' mean arrival, each needs about 30 ps at FF under OCV, and the
flow builds it from BUFx2 cells, since the platform's own delay cells
(HB*xp67) are barred with the other *xp* cells.

Rebuild over the gated row (did not route)
------------------------------------------

The top was rebuilt from synthesis on the views of the gated row
(``runs/row_clock_gates.rst``) three times, each run on 8 threads
(``build/flow/sps_top``). None reached GDS, so the top's sign-off figures
above still stand for the top built over the ungated row.

The first two runs carried two changes in the post-tree hook. Each input
port's buffer was moved beside its pin, at the pin in the first run and
3 um inside the core in the second, and the HB delay cells were freed for
hold repair alone. Global route of the second run read::

   [INFO FLW-1114] Top ports: 214 input buffers placed at their pins.
   [INFO RSZ-0032] Inserted 675 hold buffers.
   [INFO RSZ-0032] Inserted 612 hold buffers.
   hold buffers 1290, 130.2 um2, 6.64% of cell area (1,222 of them HB4xp67)

against 2,523 buffers and 9.15% in the routed top above. Both runs stopped
in detailed routing::

   [ERROR DRT-0229] genGuides_split split_indices is empty on M5.

The third run took the hook back as it was committed, and stopped in
detailed routing too, on the H-tree::

   [ERROR DRT-0218] Guide is not connected to design for net clk_tap1

So the stop does not come from the hook's changes alone. The guides of
the saved global-route databases show the cause. ``top_pre_grt.tcl`` kept
the global router's own guides around the ends of each H-tree drop and
replaced the rest. Over the gated row, those kept guides left a lone M5
guide beside a partition's M6 clock pin in the second run, and a driver
stack of M1 to M3 with no M4 or M5 in the next::

   clk_tap1  M5 129960 88350 130530 88920    (pin u_row5/clk at 129408 88656, on M6)
   clk_tap1  M1 M2 M3 128820 181830 129390 182400, nothing on M4 or M5

A fourth run kept only M6 guides at the pins and stopped on DRT-0218 again,
on the broken driver stack. The hook now replaces every guide of a drop
net: a guide on each layer from M1 to M6 in the driver's gcell, an M6 guide
in each pin's gcell, the M7 column and the M6 joins. In the fifth run
(hook as committed, global route again from the tree of the third run)
detailed routing passed its guide checks and began its iterations. It was
stopped there, unfinished, when this session ended, so the routed result
and the hook's effect on the tap spread are still to be read. The hook's
two post-tree changes stay out until the top routes.

Every run also showed a setup miss of -177 to -189 ps at global route on
the rows' ``scan_en`` pins. The gated row's Liberty asks 390 ps of setup
on ``scan_en`` against 290 ps before, because the pin now reaches the 28
register file clock gates, which are clocked ahead of the flops. The flow
SDC times ``scan_en`` at the core clock so that shift paths get hold
repair, while both sign-off modes hold it constant, so sign-off does not
time this path. It still costs repair effort and hides real misses in the
flow's worst slack.

.. list-table::
   :header-rows: 1

   * - run
     - hook
     - global route setup WNS
     - global route hold WNS
     - hold buffers
     - stop
   * - first
     - buffers at the pins, HB cells freed
     - -177.0 ps (``scan_en``)
     - +5.1 ps
     - not counted
     - DRT-0229
   * - second
     - buffers 3 um inside, HB cells freed
     - -180.3 ps (``scan_en``)
     - +5.3 ps
     - 1,290, 6.64%
     - DRT-0229
   * - third
     - post-tree hook as before
     - -189.3 ps (``scan_en``)
     - +5.1 ps
     - not counted
     - DRT-0218
   * - fourth
     - M6 guides only at the pins
     - not read
     - not read
     - not counted
     - DRT-0218
   * - fifth
     - every drop guide replaced
     - not read
     - not read
     - not counted
     - none in guide checks, stopped unfinished

Top over the gated row, routed
------------------------------

The fifth run's hook routed. The top was taken to GDS over the gated row
(``build/keep/top_s5a``, flow files of commit ``866a17f``, 8 threads, 54
minutes from global route): detailed routing ended with no violations in
40 minutes. Its flow report (``report_timing.tcl`` with the flow's SPEF)
read setup -37.4 ps at the slow corner, on the enable of a clock gate in
the alert table (``u_table.g_entry[12].u_entry.u_key_gate.u_icg/ENA``), hold
+3.8 ps at the fast corner, and 2,710 hold buffers, 9.74% of cell area.
Repair had stopped on the ``scan_en`` misses above and never reached the
clock gate. Flat timing (``build/flat/s5a``) read tap spread 11.5 ps, flop
skew 47.4 ps and insertion 444.7 ps at SS, and the port registers
of ``clk`` within 14.6 ps early and 4.7 ps late of their mean.

Sixth run: four changes
-----------------------

The sixth run (``build/keep/top_s5b``, commit ``c8c6e67``, on the row
rebuilt with the denser M5 grid) carried four changes, each at its cause:

* ``top_pdn_rails.tcl`` joins the spine's lowest VDD rail to its 97 M5
  straps (PDN-0195, see ``top_ir.rst``)::

     [INFO FLW-1134] Top grid: 97 M5 strap ends joined to the outermost rail of their net.

* The post-tree hook places each input buffer 3 um inside the core at its
  pin (214 buffers) and frees the HB delay cells for hold repair alone.
* The flow SDC bounds ``scan_en`` by the shift budget (4 ns, clock latency
  left out) instead of the core period; sign-off never times it.

It routed with no violations (detailed route 35 minutes, 8 threads).
Global route read setup +20.1 ps (the repair margin) and hold +5.1 ps.

.. list-table::
   :header-rows: 1

   * - figure (flow report, flow SPEF)
     - ``top_s5a``
     - ``top_s5b``
   * - setup WNS at SS
     - -37.4 ps (clock gate enable)
     - -10.9 ps (``alert_ready``), TNS -243 ps
   * - hold WNS at FF
     - +3.8 ps
     - +3.1 ps
   * - hold buffers
     - 2,710, 197.6 um2, 9.74%
     - 1,386, 138.6 um2, 7.05%
   * - cells, SLVT share
     - 13,511, 13.0%
     - 12,166, 13.9%

Sign-off's ``power,ir,electrical`` on ``top_s5b``
(``build/signoff/top_s5b_pie``) read the IR drop at 0.91% VDD and 0.74% VSS
against 1.5%. It counted each row with its Liberty power only, since the
row had no whole sign-off run in that build, so that figure is an
estimate. The electrical check failed on two new pins::

   fail slew/func/SS: 2 pins over; worst _13720_/B2 0.4326 ns (at most 0.32), _14521_/B 0.4326 ns (at most 0.32)

Both are loads of ``input303``, a ring input buffer now at its pin on the
south edge (169.7, 4.3), whose one net runs 152 um north to the ring node
at (173.7, 156.3) with no repeater. The placement estimate had kept it
under the limit. Flat timing (``build/flat/s5b``) missed setup by 6.1 ps
at SS (the same ``alert_ready`` paths) and hold by 6.0 ps at FF, from
``ring_in_data[15]`` into ``u_regs.u_node.frame_write``, whose clock
arrives with 165 ps of slew. The tree builder had hung the ring
registers' tree on the tree to the rows' ``ring_clk`` pins at a point in
the channel east of ``u_row6`` (``clkbuf_regs_0_`` at (252.9, 96.4)
against (241.9, 171.2) in ``top_s5a``), so a leaf buffer at (252.9, 80.2)
drove 12 registers at (170, 155). The ring clock's flop skew rose from
37.4 to 71.6 ps, and two ring port registers lay 32.4 ps after the mean
of their group (the window is 30 ps).

The ``alert_ready`` miss comes from the port path itself: the input buffer
at the pin (BUFx2, 128 ps of slew into a long wire) and a BUFx6f that
fans out to 42 of the 78 alert data enables. The budget counts from the
late arrival at the reference register (450.5 ps) while the capturing
register's early arrival is 384.6 ps: 5% derate each way on about 440 ps
of unshared clock path, with no reconvergence credit against a reference
pin.

Seventh and eighth runs
-----------------------

The seventh run (``build/logs/s5c_top_final.log``) gathered the ring
registers' tree at its registers (each buffer to the centroid of its loads,
leaves first) and repaired every net with ``repair_design
-max_wire_length 80``. That put 463 buffers on 340 nets, among them the
broadcast to the rows, and global route opened at::

   0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -472.121 | -14706.7 | -1829.4 | 115 | u_row0/upd_key[30]

Repair left -38.5 ps there, and the run was stopped in detailed routing.

The eighth run (``build/keep/top_s5d``, commit ``a8f6165``, 8 threads, 49
minutes from the tree) keeps the gathered ring tree and repeats only the
nets of the input buffers that stand at their pins, with BUFx4 repeaters in
equal lengths of at most 80 um::

   [INFO FLW-1115] Top ring clock: 16 buffers of the registers' tree moved to their loads.
   [INFO FLW-1114] Top ports: 214 input buffers placed at their pins, 77 repeaters on their nets.

Global route read setup +20.0 ps and hold +5.0 ps after repair, and
detailed routing ended with no violations.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_s5b``
     - ``top_s5d``
   * - flow setup WNS at SS
     - -10.9 ps
     - +0.4 ps (``alert_ready``)
   * - flow hold WNS at FF
     - +3.1 ps
     - +3.5 ps
   * - hold buffers
     - 1,386, 7.05%
     - 1,331, 133.2 um2, 6.78%
   * - cells, SLVT share
     - 12,166, 13.9%
     - 12,173, 14.0%
   * - flat setup, func SS
     - -6.1 ps
     - -2.1 ps (``alert_ready``)
   * - flat hold, func FF
     - -6.0 ps (ring input)
     - met
   * - tap spread, SS / FF
     - 5.1 / 4.0 ps
     - 4.9 / 3.8 ps
   * - clk flop skew, SS / FF
     - 59.6 / 70.1 ps
     - 59.5 / 69.3 ps
   * - ring_clk flop skew, SS
     - 71.6 ps
     - 44.3 ps
   * - port registers of clk, SS (early, late of their mean)
     - 27.0, 15.2 ps
     - 25.1, 12.9 ps
   * - port registers of ring_clk, SS
     - 17.5, 32.4 ps (missed)
     - 16.4, 14.0 ps

Scan shift passes on this top (``build/scan/top_s5d``): 32,053 flops on
chain 0 and 547 on chain 1.

The flat setup miss that is left (-2.1 ps at SS) is the ``alert_ready``
port path described above. Its budget counts from the late arrival at the
reference register, and the capturing register's early arrival lies about
45 ps before it under the 5% derates, with no reconvergence credit.

Whole sign-off of the eighth run
--------------------------------

``signoff run signoff/sps_top.toml -j 6 --record`` on ``top_s5d``
(``build/signoff/top``), after the row's own whole run
(``build/signoff/row``)::

   PASS  electrical   13 of 13 items passed, 700 s
   PASS  slack        30 of 30 items passed, 700 s
   PASS  power        4 of 4 items passed, 2014 s
           note: each sps_row counts with the 52.27 mW of its own run
   FAIL  clocks       14 of 16 items passed, 2108 s
           fail slew/func/TT: 63.766 ps (at most 60), ring_out_valid$_SDFF_PN0_/CLK; 4 of 2504 pins over
           fail slew/shift/TT: 63.766 ps (at most 60), ring_out_valid$_SDFF_PN0_/CLK; 4 of 2504 pins over
   PASS  ir           2 of 2 items passed, 2625 s

Worst slack from the run's reports: setup +0.4 ps (func, SS), hold +2.9 ps
(FF). The ring input slew of the earlier top is gone.

The clock slew miss comes from the gathered ring subtree. The leaf
``clknet_3_0_0_ring_clk_regs`` serves ten registers at the ring node
(about (170, 157)) and two at the south edge beside their pins,
``ring_out_valid`` at (166.3, 4.9) and the ring reset synchronizer's first
stage at (168.3, 4.1). Moved to the centroid of its loads, its buffer
stands at (176.0, 129.9) and drives 125 um to those two. The next step is
a leaf buffer of their own for the sinks that lie more than 50 um from
their leaf's centroid, judged at the tree before routing.

The run ended::

   PASS  drc          3 of 3 items passed, 4082 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail sps_row: build/signoff/row/report.json says FAIL
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL sps_top (not signed off): 27 passed; failed: clocks, levels

``levels`` reads the row run's verdict, which failed only on its stale
pending row. ``runs/signoff.csv`` now holds this run's figures (top power
423.4 mW with the rows, setup +0.4 ps).

Ninth run: the release build
----------------------------

Two changes went into the top for this run (commit ``cb1c8d8``), and the
run itself is the release build: ``make signoff FLOW_CORES=8
SIGNOFF_CORES=4`` in a fresh clone of that commit, with an empty build
folder (``runs/release.rst``).

The post-tree hook now splits a ring clock leaf whose registers reach more
than 50 um from their centroid. Its registers are cut in two groups by
two-means, and a copy of the leaf buffer, fed from the leaf's own input
net, drives the far group, so the tree keeps its depth. The tree builder's
dummy loads stay on the leaf. Only the leaf of the eighth run's miss was
split::

   [INFO FLW-1116] Top ring clock: clkbuf_3_0_0_ring_clk_regs split, 2 registers at (169.5, 5.8) on clkbuf_3_0_0_ring_clk_regs_split.

The copy is made with odb, and the next incremental repair then stopped on
``EST-0104 inconsistent parasitics state``. The hook estimates the
parasitics again after the split and again before the repeaters are
inserted, and the ``global_connect`` of the first try was replaced by
connecting the copy's two supply pins.

The flow SDC also gives ``alert_ready`` 430 ps of input delay in place of
415 ps. Flat timing counts the port budgets from the register nearest the
mean arrival of every register, which lies inside a row, so the 5% derates
act on more unshared clock path there than in the top alone (0.4 ps alone
and -2.1 ps flat in the eighth run). Both sign-off modes keep 415 ps.

Judged at the clock tree on the eighth run's placement, with the sign-off
SDC and placement parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - eighth run's hook
     - this hook
   * - clock slew at ``ring_out_valid`` and ``sync_meta``
     - 171 ps
     - 14 ps
   * - ``alert_ready`` into ``u_table.alert_data``
     - +1.8 ps
     - +30.8 ps
   * - worst setup and hold after the hook (flow SDC)
     - +7.3 ps, -23.2 ps
     - +7.3 ps, -23.2 ps

In the release build, global route kept the same overflow at the partition
clock pins as before (8,586 on M6), detailed routing ended with 0
violations, and the flow's SPEF gave ``alert_ready`` +11.8 ps into
``u_table.alert_data`` in the top alone.

A new setup miss
~~~~~~~~~~~~~~~~

Sign-off of the release top failed setup on one endpoint::

   fail setup/func/SS: -0.002715 ns (at least 0), u_table.waiting[0]$_SDFF_PN0_/QN to u_table.alert_data[10]$_SDFFE_PN0P_/D; 1 of 6278 endpoints miss, by 0.002715 ns in all

The path is inside the top. A hold buffer stands on it, an HB4xp67 delay
cell that hold repair placed after the tree, and at SS it costs 119 ps::

   59.5  119.2 1189.4 ^ hold2900/Y (HB4xp67_ASAP7_75t_R)
   14.0   27.8 1217.2 ^ _14494_/Y (OA21x2_ASAP7_75t_SL)
                1217.2   data arrival time
   ...
                  -2.7   slack (VIOLATED)

With the routed parasitics, the worst hold path through that buffer has
+73.4 ps at FF, and the buffer gives 48.1 ps of it. The buffer was needed
with the placement estimate after the tree and is no longer needed once the
design is routed. The last repair at global route keeps a setup margin of
20 ps, but it does not take out hold buffers, so the path stayed 2.7 ps
short. Flat timing fails on the same path by the same amount, and the
``alert_ready`` path that failed before no longer appears among the
misses.

An ECO stage was tried on a copy of the release top, outside the flow: the
hold buffer was taken out, its load joined to its input net, and the
net's wire destroyed between ``global_route -start_incremental`` and
``-end_incremental``, then ``detailed_route`` with its default settings.
The router worked over the whole die and found violations everywhere,
not only at the changed net: 171 after its first pass and 163 after the
second, 35 minutes in. It was stopped as not converging. The call did not
pass the flow's own routing settings (layers, via-in-pin layers, the
router's iteration limits), which is the first thing to correct. The
ECO is not part of the flow yet, and the miss is open.

ECO stage: faster Vt on setup-short paths
-----------------------------------------

The routing ECO above was not taken further. The miss is 2.7 ps on a path
whose largest cell is a hold buffer with 119 ps at SS, so the cheaper cure
is a faster cell in the same place. The three Vt flavours of the kit's
cells have LEF macros of the same size, pins and obstructions; they differ
only in their implant layers (the kit's R, L and SL LEF files compared
with the flavour suffix taken off). A swap between them moves no cell and
no wire, so the routed database stays routed and only its GDS is merged
again.

``flow/scripts/top_eco.tcl`` is sourced by the final report's hook
(``top_pre_final.tcl``) on the routed and filled top, before the report
writes ``6_final.odb``, its netlist and the DEF that the GDS is merged
from. It extracts the routed top with the kit's rules, reads the SPEF at
both corners and then, worst endpoint first, gives the slowest cell of
each path with less than 10 ps of setup slack at the slow corner
(``TOP_ECO_SETUP_MARGIN``) its next faster twin, RVT to LVT or LVT to
SLVT. Registers are left alone, since their clock pins load the tree. A
swap that takes hold through the cell below 5 ps (``TOP_ECO_HOLD_MARGIN``),
at either corner, is taken back. An endpoint with no twin left is warned
about and left. Each swap is listed in ``reports/.../6_eco.txt``.

Trial on a copy of the release top (``/var/cache`` clone of the release
build, ``do-finish`` with the hook, then ``do-gds``)::

   [INFO FLW-1200] Top ECO: before, worst setup -2.7 ps (slow), worst hold 4.3 ps (fast).
   [INFO FLW-1201] Top ECO: hold2900 HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_L (118.9 ps in the path), endpoint u_table.alert_data[10]$_SDFFE_PN0P_/D at -2.7 ps, hold 58.5 -> 61.3 ps
   ...
   [INFO FLW-1201] Top ECO: hold2896 HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_L (110.9 ps in the path), endpoint u_table.alert_data[28]$_SDFFE_PN0P_/D at 9.5 ps, hold 56.7 -> 60.0 ps
   [INFO FLW-1202] Top ECO: 13 Vt swaps; worst setup 10.3 ps (slow), worst hold 4.3 ps (fast).

All 13 swaps are HB4xp67 hold buffers, each on a path into
``u_table.alert_data``; the flow's extraction had given the release path
the same -2.7 ps as sign-off. The hold figure of a swap rose for some
swaps (58.5 to 61.3 ps for ``hold2900``); the next section gives the
cause, which is not the one first given here.

Judged on that copy:

.. list-table::
   :header-rows: 1

   * - figure
     - release top
     - after the ECO stage
   * - ``signoff --only slack``, setup (worst of func and shift, every corner)
     - -2.7 ps
     - +10.3 ps
   * - ``signoff --only slack``, hold
     - +4.3 ps
     - +4.3 ps
   * - flat timing, func setup at SS
     - -2.7 ps
     - +10.3 ps
   * - flat timing, hold at FF (func, shift)
     - +4.3, +5.2 ps
     - +4.3, +5.2 ps
   * - flat timing, limits missed
     - 1
     - 0

The only item that failed in the first slack run was the stale pending
row ``sps_top:slack`` itself ("nothing fails under the pending row");
with the row removed the check passed 30 of 30 items. The other checks
(DRC, LVS, power, IR and the rest) were not run on that copy; the clean
build of the whole project judges them.

The first clean build with the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff FLOW_CORES=8 SIGNOFF_CORES=6`` in a fresh clone of commit
``12e5d75`` (2026-12-25, 05:51 to 08:14 UTC). The row gave ``SIGNOFF PASS``
again (2,784 s). The top's flow made the same 13 swaps, with the same
figures, as the trial. The top's sign-off failed on three checks that had
passed on the release top::

   FAIL  lvs          6 of 7 items passed, 250 s
           fail gds/wires: 2 wires, vias or pins of the database are missing from the GDS: on M2 at 56.994 173.763 um, on M2 at 84.936 195.057 um
   FAIL  routing      5 of 18 items passed, 2262 s
           fail rules/Min_Area/M2: 10618 in build/signoff/top/routing/violations.txt: ...
   FAIL  drc          2 of 9 items passed, 3333 s
           fail rule/V1.M2.EN.2: 10372 of 'enclosure of V1 by M2 on one side : 5nm' ...
   SIGNOFF FAIL sps_top (not signed off): 26 passed; failed: routing, drc, lvs; ...

Slack, IR, power, clocks, electrical and the rest passed in that run.
Cause: the stage extracted the routed design in the final report's own
session, and the report then wrote ``6_final.odb`` and the DEF from a
block that held the extraction's segments. The database grew from 72.7 to
81.9 MB and the DEF shrank from 39.5 to 30.2 MB; the GDS is merged from
that DEF. The trial copy had been judged on slack and flat timing only,
which read the netlist and parasitics, so it did not show this.

The hook now starts ``top_eco.tcl`` again as a search session of its own
(``TOP_ECO_SEARCH``): it loads ``6_1_fill.odb``, extracts it, tries the
swaps in memory and writes the list of swaps that it kept, and no
database. The final report's session then makes those swaps
(``FLW-1206``) and writes its results as before. On the trial copy, the
new ``6_final.def`` differs from the release's in 13 lines, the 13 swapped
masters, and ``signoff --only lvs`` passes 7 of 7 items
(``gds/wires`` among them).

What the hold guard read
~~~~~~~~~~~~~~~~~~~~~~~~

The guard took the output pin's ``slack_min`` before and after each swap.
A faster cell must leave a path less hold slack, yet that figure rose on
six of the 13 swaps. A probe session on the closure build's routed top
(``6_1_fill.odb`` with the stage's own extraction) read both the pin's
figure and the worst hold path through the pin at each corner, before and
after giving the cell its LVT twin:

.. list-table::
   :header-rows: 1

   * - cell
     - pin ``slack_min``, RVT to LVT
     - worst path at FF, RVT to LVT
     - worst path at SS, RVT to LVT
   * - ``hold2900``
     - 58.5 to 61.3 ps
     - 73.8 to 64.9 ps
     - 183.3 to 159.8 ps
   * - ``hold2932``
     - 56.2 to 54.4 ps
     - 63.0 to 54.4 ps
     - 162.8 to 142.2 ps
   * - ``hold2918``
     - 65.9 to 57.6 ps
     - 81.2 to 73.0 ps
     - 198.2 to 171.5 ps
   * - ``hold2988``
     - 60.6 to 54.2 ps
     - 75.9 to 69.5 ps
     - 181.5 to 161.6 ps

Each path has one endpoint, and every path figure falls with the swap. The
pin's figure is the slack at the graph vertex, which leaves out clock
reconvergence pessimism removal: the FF path through ``hold2900`` gets
15.3 ps of it (its report lists ``clock reconvergence pessimism -15.3``),
and 73.8 - 15.3 = 58.5 ps is the pin's figure before the swap. After the
swap the vertex took its worst slack from another launch path, so the
figure no longer followed the path through the cell. Neither a stale
timing update nor another corner was the cause: the slow corner's paths
have more than 140 ps, and swapping back gave the first figures again.

The guard now takes the worst hold slack of whole paths through the cell,
``find_timing_paths -path_delay min -through`` its output, at SS and at
FF, as sign-off reports them (commit ``2d6fced``). On the closure build's
top the search keeps the same 13 swaps, and every one now lowers hold
(``hold2900`` 73.8 to 64.9 ps, the lowest after a swap 54.4 ps). Run
again with ``TOP_ECO_HOLD_MARGIN`` at 70 ps, the guard takes back 12 of
them (FLW-1204) and swaps the next slowest cell of those paths instead,
which shows that it acts on the figure it reads. The release 1.0.1 build
(``runs/release.rst``) made the same 13 swaps with the new guard.
