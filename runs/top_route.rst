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
