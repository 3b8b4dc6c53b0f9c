Spare cell groups
=================

Both levels carry groups of spare cells for later metal-only changes. The
global placement hook (``flow/scripts/post_global_place.tcl``) runs
``flow/scripts/spare_cells.tcl`` and then the scan stitch, and detailed
placement legalizes the spares with the rest of the level. The groups'
outline comes from ``flow/scripts/spare_plan.tcl``, which the hook, the
floorplan check and the spare report share. The figures below come from
the runs of this record, all in one build folder on 4 cores:

* row placement: ``make FLOW_CORES=4 row-place row-check``, 4 min 26 s
  (the synthesis and floorplan were copied from an earlier build of the
  same design, and the stage stamps kept them)
* row clock tree: ``make FLOW_CORES=4 row-cts``, 1 min 59 s
* first top placement: ``make FLOW_CORES=4 ROW_VIEW_STAGE=place
  top-place``, 14 min 50 s with the placed row's views, synthesis and
  floorplan included
* row routing and second top placement: ``make FLOW_CORES=4 top-check``,
  105 min. Without ``ROW_VIEW_STAGE=place`` the target asks for the
  routed row's views, so it routed the row (detailed route 81 min, 0
  violations), wrote the views from ``6_final.odb`` and synthesized,
  floorplanned and placed the top again on them.
* top clock tree: ``make FLOW_CORES=4 top-cts``, 7 min 34 s

Groups
------

A group contains 17 cells and two tie cells. Every gate is the smallest
master of its function that the flow may use in the Vt of most of the
level's logic, which is RVT at both levels. ``FLOW_DONT_USE`` bars the
``xp`` and ``x1p`` sizes, so the gates are the x1 sizes, and XOR2x2 is
narrower than XOR2x1. The flop is the scan flop that ``scan_swap.tcl``
gives the design's flops.

.. list-table:: Contents of a group
   :header-rows: 1

   * - function
     - master
     - count
     - area (um2)
   * - INV
     - ``INVx1_ASAP7_75t_R``
     - 2
     - 0.087
   * - BUF
     - ``BUFx2_ASAP7_75t_R``
     - 2
     - 0.146
   * - NAND2
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 0.175
   * - NOR2
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 0.175
   * - AOI22
     - ``AOI22x1_ASAP7_75t_R``
     - 1
     - 0.146
   * - OAI22
     - ``OAI22x1_ASAP7_75t_R``
     - 1
     - 0.146
   * - AO21
     - ``AO21x1_ASAP7_75t_R``
     - 1
     - 0.087
   * - XOR2
     - ``XOR2x2_ASAP7_75t_R``
     - 1
     - 0.160
   * - OR4
     - ``OR4x1_ASAP7_75t_R``
     - 4
     - 0.408
   * - scan flop
     - ``SDFHx1_ASAP7_75t_L``
     - 1
     - 0.365
   * - tie-high, tie-low
     - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - 1 each
     - 0.087
   * - group
     -
     - 19
     - 1.983

The NAND2 inputs are tied high and every other gate input and the flop's
``D`` low, so that a NAND2 or a NOR2 can serve as an inverter with one
input moved. Gate outputs are left open. Gates, ties and the two tie nets
are ``dont_touch``. The flop is not, because the tree builder stops on a
``dont_touch`` flop (ODB-0370). Its ``CLK`` joins the net of the ``clk``
port, so the stitch that follows puts it on chain 0. Its ``SE`` joins
``scan_en`` rather than a tie, because the chain could not shift through
a flop whose enable is held. The hook also connects every spare's supply pins,
because ``global_connect`` skips ``dont_touch`` cells (ODB-0383).

Grid
----

The free area is read from the placement rows, which the floorplan cut
around each register file or row partition and its halo. Rows with equal
spans are merged into rectangles. A rectangle of width w and height h gets
nx by ny groups, one at the centre of each of nx by ny equal cells. The
farthest point of a cell from its group is a corner, w/2nx + h/2ny away
(Manhattan, the length of an ECO wire). The hook takes the fewest groups
for which that stays within ``SPARE_REACH``, 19 um. The checks allow
``SPARE_LIMIT``, 20 um, leaving a micron for the moves of detailed
placement, which legalizes each group from two rows centred on its point.

.. list-table:: Row grid (``SPARE_PLAN = grid``)
   :header-rows: 1

   * - rectangle
     - x (um)
     - y (um)
     - groups
     - pitch (um)
     - farthest corner (um)
   * - west band
     - 10.53 to 27.92
     - 1.08 to 136.08
     - 1 x 7
     - 19.29
     - 18.34
   * - east band
     - 46.82 to 64.21
     - 1.08 to 102.60
     - 1 x 5
     - 20.30
     - 18.85
   * - above columns C and D
     - 38.45 to 73.66
     - 102.60 to 136.08
     - 2 x 2
     - 17.60 x 16.74
     - 17.17
   * - control strip
     - 1.08 to 73.66
     - 136.08 to 162.54
     - 3 x 2
     - 24.19 x 13.23
     - 18.71

The row thus gets 22 groups. At the top (``SPARE_PLAN = spine``) only the
spine is covered, the free band between the north and south partitions,
from x = 1.08 to 343.60 um and y = 170.91 to 194.13 um (23.22 um high).
``TOP_CELL_AREA`` at ``PLACE_DENSITY`` fills 1717 / 0.60 / 23.22 = 123.2 um
of it, so the west part up to x = 124.32 um gets groups within 19 um,
nine of them 13.69 um apart (farthest corner 18.46 um). East of it the
spine holds few of the top's cells (433 in the first placed top, against
8,238 in the west part), and ``SPARE_SPINE_REACH`` of 39 um gives five groups
43.86 um apart (farthest corner 33.54 um). The checks allow 40 um there
(``SPARE_SPINE_LIMIT``). The top gets 14 groups.

Results
-------

``make row-check`` on the placed row passes every item, including the new
ones::

   PASS spare groups: 22 groups of 22 planned (5 + 7 + 4 + 6), 0 incomplete, 43.6 um2
   PASS spare reach: farthest cell 18.64 um from a group, limits 20 um; 0 cells in no zone, up to 0.0 um
   PASS placed utilization: 0.542 with 2413 um2 of cells, 0.538 without the 43.6 um2 of spares, limit 0.65

``make row-spares`` on the placed row, on the row after the clock tree
(``ROW_SPARE_ODB=.../4_cts.odb``) and on the routed row passes every
item. Its figures for the placed row::

   FIGURE sps_row.spare_groups 22
   FIGURE sps_row.spare_cells 418
   FIGURE sps_row.spare_area_um2 43.62
   FIGURE sps_row.spare_share_pct 1.81 of 2413.1 um2
   FIGURE sps_row.spare_reach_um 18.64

The clock-tree log has no ODB-0370. The tree builder found 2,605 register
sinks on ``clk`` (2,583 before), and every spare flop's clock pin ends on
a leaf net of the ``clk_regs`` tree (``clknet_leaf_*_clk_regs``, driven by
a tree buffer), 18 leaf nets for the 22 flops. The report's trace from
each spare flop through the tree's buffers reaches the ``clk`` port.

``make scan-shift-row`` on the placed row passes in 59 s::

   scan_chains: chain 0: length 3725, 3725 inversions, 3725 flops of sps_row (22 spare), blocks -
   scan_chains: chain 1: length 59, 59 inversions, 59 flops of sps_row (0 spare), blocks -
   scan_shift: PASS row in 59 s

``make scan-shift-row`` on the routed row (``6_final.odb``) passes in
48 s with the same chains.

The first placed top passed the floorplan check (``make -f flow/flow.mk
top-check-odb`` on a copy of its ``3_place.odb``) and ``make
top-spares``. The second, placed on the routed row's views, passes both
as well::

   PASS spare groups: 14 groups of 14 planned (9 + 5), 0 incomplete, 27.8 um2
   PASS spare reach: farthest cell 33.25 um from a group, limits 20/40 um; 1621 cells in no zone, up to 199.5 um
   spare_report: sps_top: PASS reach: zone (1.1, 170.9) to (124.3, 194.1): 8263 cells, farthest 18.42 um from a group (place1947), limit 20 um
   spare_report: sps_top: PASS reach: zone (124.3, 170.9) to (343.6, 194.1): 471 cells, farthest 33.25 um from a group (_14952_), limit 40 um
   spare_report: sps_top: 1621 cells in no zone, farthest 199.5 um from a group (wire603), not judged
   FIGURE sps_top.spare_groups 14
   FIGURE sps_top.spare_area_um2 27.76
   FIGURE sps_top.spare_share_pct 1.57 of 1767.9 um2

The first placement gave 18.24 um and 32.62 um in the two zones. The
stitch put the top's 14 spare flops on chain 0, which links 2,442 of the
top's flops (2,428 in the earlier build).

In the top's clock tree the H-tree hook moved the spare flops' clock pins
to ``clk_top`` with those of the top's registers. The tree builder found
1,419 register sinks there (1,405 in the earlier build), the log has no
ODB-0370, and each of the 14 spare flops is clocked through ``clk_top``::

   spare_05_flop: clknet_leaf_37_clk_top_regs <- ... <- clk_top_regs <- clk_top <- clk_delay2855 <- ... <- clk_root <- clk_trunk <- clk

The spare report passes on the top after the tree too. ``make
scan-shift-top`` on it, with the routed row, passes in 2 min 18 s::

   scan_chains: chain 0: length 32243, 32243 inversions, 2443 flops of sps_top (14 spare), blocks u_row3,u_row7,u_row6,u_row2,u_row1,u_row5,u_row4,u_row0
   scan_shift: PASS top in 138 s

The sign-off commands of ``make early-row`` and ``early-top-placed``
(``signoff run --early``), run on copies of the placed row and the first
placed top, give ``SIGNOFF PARTIAL`` with lock, placement, exceptions,
constrained and sdc passing at both levels.

.. list-table:: Row before and after the spares
   :header-rows: 1

   * - figure
     - earlier build, no spares
     - this record
   * - instances after placement repair
     - 17,160
     - 17,582
   * - placed utilization (floorplan check)
     - 0.538
     - 0.542, 0.538 without spares
   * - flops on chain 0
     - 3,703
     - 3,725
   * - register sinks on ``clk``
     - 2,583
     - 2,605
   * - hold buffers of the clock-tree stage
     - 1,659
     - 1,693
   * - flow's worst setup and hold after the tree
     - +1.0 ps, +10.0 ps
     - 0.0 ps, +10.0 ps
   * - hold-buffer, SLVT and spare shares after the tree (``cell_shares.tcl``)
     - 4.64%, 5.29%, 0%
     - 4.73%, 5.33%, 1.64%

The starting utilization is unchanged (0.529 planned for the 2261 um2 of
``ROW_CELL_AREA``), since the outline is sized before the spares exist.

The routed row passes the spare report (farthest cell 18.65 um) and the
shares check. Its flow timing (``flow/scripts/report_timing.tcl`` with the
flow's SPEF, ``func``) is set against the earlier build's routed row:

.. list-table:: Routed row before and after the spares
   :header-rows: 1

   * - figure
     - earlier build, no spares
     - this record
   * - design cells (``cell_shares.tcl``)
     - 16,190
     - 16,248, and 418 spares
   * - hold-buffer, SLVT and spare shares
     - 5.07%, 5.28%, 0%
     - 5.21%, 5.32%, 1.63%
   * - worst setup at SS, hold at FF (flow)
     - +6.8 ps, +5.2 ps
     - +10.8 ps, +4.0 ps

Faults found on the way
-----------------------

The first clock-tree run showed ODB-0383 for every spare gate and tie, and
its database had 792 of the spares' 836 supply pins on no net. The spares
were created after the floorplan's ``global_connect``, and later calls
skip ``dont_touch`` cells. The hook now connects the supply pins itself,
and the report fails on an unconnected one. That database was kept as
``build/spares/unpowered_4_cts.odb``, and the report fails on it::

   spare_report: sps_row: FAIL supplies: supply pins on no net: 792, first spare_00_or4_0/VDD

The first run of ``make spares-bad`` made only five of its seven faulty
databases. Removing a spare stopped with ODB-0372, since a cell on a
``dont_touch`` net cannot be disconnected. The fault script now frees the
group's tie nets first, as a metal-only change must too.

Checks on bad inputs
--------------------

``make spares-bad`` (43 s) breaks group 3 of the placed row in a copy each
time and expects the named failure. All nine are rejected:

.. list-table::
   :header-rows: 1

   * - bad input
     - failure
   * - one NAND2 removed
     - ``FAIL groups``: group 3, nand2 1 of 2
   * - an OR4 without ``dont_touch``
     - ``FAIL gates dont_touch``
   * - the XOR2's ``VDD`` cut
     - ``FAIL supplies``
   * - the flop ``dont_touch``
     - ``FAIL flops free``
   * - the flop clocked from a clock gate's output
     - ``FAIL flop clocks``
   * - the flop taken out of its chain
     - ``FAIL flop chains``: on no chain
   * - the whole group removed
     - ``FAIL groups`` (21 of 22) and ``FAIL reach`` (27.51 um), and in the
       floorplan check ``FAIL spare groups`` and ``FAIL spare reach``
   * - no database
     - ``FAIL cannot read the database``
   * - ``SPARE_PLAN`` unset
     - ``FAIL plan``

``tests/shares/bad_input.sh`` now also renames buffers as spares. On the
row after the clock tree, and as ``make cell-shares-bad`` on the routed
row (9 s), the shares check fails on that input with a spare share of
5.65% against 3%, and on the four older ones as before. Run on the earlier build's placed row, which has no spares,
the floorplan check fails with ``FAIL spare groups`` (0 of 22).

Not checked
-----------

At the top, 1,621 cells of the second placement lie off the spine and
are not judged. Of the 1,686 in the first placement, 248 were within 20 um
of a group, 529 between 20 and 40 um, 836 between 40 and 80 um and 73
further away, the last mostly port buffers and repeaters at the south
edge. The cells of ``u_regs`` in the central channel between ``u_row5``
and ``u_row6``, at y = 130 to 170 um, are among those 40 to 80 um away.
In the routed top of the release 1.2 build, 1,344 cells lie off the
spine and are not judged, the farthest (``output406``) 199.8 um from a
group. No metal-only change has been made.

Release build
-------------

In the release 1.2 build of ``130209a`` (``runs/release.rst``) both levels
were routed with the spares. The spare reports of ``make signoff`` on the
final databases pass at both levels::

   spare_report: sps_row: PASS reach: zone (46.8, 1.1) to (64.2, 102.6): 3577 cells, farthest 18.66 um from a group (u_pipe._06395_), limit 20 um
   spare_report: sps_top: PASS reach: zone (1.1, 170.9) to (124.3, 194.1): 9806 cells, farthest 18.49 um from a group (u_header._0761_), limit 20 um
   spare_report: sps_top: PASS reach: zone (124.3, 170.9) to (343.6, 194.1): 1160 cells, farthest 33.31 um from a group (u_header.header_count\[2\]$_SDFFE_PN0P_), limit 40 um

No ODB-0370 appears in either tree log. Scan chain 0 holds the 22 spare
flops of the row and the 14 of the top, and scan shift passes through
every chain at both levels. The spare share of cell area is 1.64% in the
row and 1.39% at the top. The row passed sign-off with them, and the
top failed on items that do not involve them. ``sps_row_route.png`` is
that build's routed row and ``sps_top_route.png`` its routed top, with the
spare cells in magenta.

``make signoff`` and ``make handoff`` now build release 1.2. Releases 1.0.1
and 1.1 are built from their own commits.
