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
* top placement: ``make FLOW_CORES=4 ROW_VIEW_STAGE=place top-place``,
  14 min 50 s with the placed row's views, synthesis and floorplan
  included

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
port and its ``SE`` the net of ``scan_en``, so the stitch that follows
puts it on chain 0. The hook also connects every spare's supply pins,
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
spine holds few of the top's cells (433 in the placed top, against 8,238
in the west part), and ``SPARE_SPINE_REACH`` of 39 um gives five groups
43.86 um apart (farthest corner 33.54 um). The checks allow 40 um there
(``SPARE_SPINE_LIMIT``). The top gets 14 groups.

Results
-------

``make row-check`` on the placed row passes every item, including the new
ones::

   PASS spare groups: 22 groups of 22 planned (5 + 7 + 4 + 6), 0 incomplete, 43.6 um2
   PASS spare reach: farthest cell 18.64 um from a group, limits 20 um; 0 cells in no zone, up to 0.0 um
   PASS placed utilization: 0.542 with 2413 um2 of cells, 0.538 without the 43.6 um2 of spares, limit 0.65

``make row-spares`` on the placed row and on the row after the clock tree
(``ROW_SPARE_ODB=.../4_cts.odb``) passes every item. Its figures for the
placed row::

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

On the placed top, the floorplan check (``make -f flow/flow.mk
top-check-odb`` on a copy of ``3_place.odb``) passes every item, and
``make top-spares`` passes::

   spare_report: sps_top: PASS reach: zone (1.1, 170.9) to (124.3, 194.1): 8238 cells, farthest 18.24 um from a group (...), limit 20 um
   spare_report: sps_top: PASS reach: zone (124.3, 170.9) to (343.6, 194.1): 433 cells, farthest 32.62 um from a group (place1537), limit 40 um
   spare_report: sps_top: 1686 cells in no zone, farthest 199.7 um from a group (output394), not judged
   FIGURE sps_top.spare_groups 14
   FIGURE sps_top.spare_area_um2 27.76
   FIGURE sps_top.spare_share_pct 1.57 of 1768.3 um2

The stitch put the top's 14 spare flops on chain 0, which links 2,442 of
the top's flops (2,428 in the earlier build).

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

Faults found on the way
-----------------------

The first clock-tree run showed ODB-0383 for every spare gate and tie, and
its database had 792 of the spares' 836 supply pins on no net. The spares
were created after the floorplan's ``global_connect``, and later calls
skip ``dont_touch`` cells. The hook now connects the supply pins itself,
and the report fails on an unconnected one. That database was kept as
``build/spares/unpowered_4_cts.odb``, and the report fails on it::

   spare_report: sps_row: FAIL supplies: supply pins on no net: 792, first spare_00_or4_0/VDD

The first run of ``make spares-bad`` made only seven of its nine faulty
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

``tests/shares/bad_input.sh`` on the row after the clock tree also renames
buffers as spares, and the shares check fails with a spare share of 5.65%
against 3%. Run on the earlier build's placed row, which has no spares,
the floorplan check fails with ``FAIL spare groups`` (0 of 22).

Not checked
-----------

At the top, 1,686 cells lie off the spine and are not judged: 248 are
within 20 um of a group, 529 within 40 um, 836 within 80 um and 73 further
away, the last mostly port buffers and repeaters at the south edge. The
cells in the central channel between ``u_row5`` and ``u_row6`` (the ring
node's registers) are among those 40 to 80 um away. The top was not run
through its clock tree here, so that its spare flops join ``clk_top`` with
the top's own registers rests on ``top_htree.tcl``, which moves every
non-partition clock pin of ``clk`` there. No level with spares has been
routed, signed off or run through scan shift at the top, and no
metal-only change has been made.
