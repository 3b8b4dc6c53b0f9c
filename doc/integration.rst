Dunedin-SPS integration
=======================

Dunedin-SPS is delivered as one hard block, ``sps_top``, built in ASAP7 for
a 1.2 GHz core clock. It contains the spine logic, the H-tree, the top power
grid and eight copies of the hardened row partition ``sps_row`` (``u_row0``
to ``u_row7``), each with 14 register-file macros. You place ``sps_top`` in
the chip as a macro, supply it from a micro-bump array over it, and connect
its signal pins on the west and south edges. This guide gives what you need
for that and names the run behind every figure. Port behaviour and the ring
registers are in ``interface.rst``.

Release 1.2 (commit ``26f36ad``) is the newest signed-off release. Both
levels gave ``SIGNOFF PASS`` in one build of that commit from a fresh
clone, with and without ``--release``, and its views come from ``make
handoff`` in the same build (``runs/release.rst``, ``runs/handoff.rst``).
Its outline, pins, supply bumps, port budgets, resets and modes are
release 1.0.1's, as described below. The section "Release 1.2 figures"
gives its measured figures, which replace release 1.0.1's where they
differ.

The other figures in this guide come from release 1.0.1 (commit
``2d6fced``), from one fresh clone of that commit: the steps of ``make
signoff``, ``signoff run --release`` and ``--record`` at both levels, and
``make handoff`` at that commit.

Release 1.1 (commit ``5c92907``) is release 1.0.1 with two saturating drop
counters, made by an ECO on its routed databases. Its pins, outline,
placement and clock tree are release 1.0.1's, and its views come from
``make handoff``. Where its figures differ from those below, the section
on functional changes gives both. It is not signed off
(see Open items).

Release 1.2 figures
-------------------

Release 1.2 has the saturating drop counters in its RTL, synthesizes each
unit on its own, and carries spare groups at both levels (see Functional
changes after release). Its pin positions in ``sps_top.pins.csv`` lie
within the ranges of the table in Outline and pins. Each figure below
comes from the build of ``26f36ad``.

.. list-table:: Release 1.2 figures
   :header-rows: 1

   * - figure
     - limit
     - release 1.2
     - release 1.0.1
     - run
   * - row power, each
     -
     - 52.0 mW (74 mA)
     - 52.3 mW
     - row sign-off
   * - block power with its rows
     -
     - 421.5 mW (602 mA, 9.4 mA a pad), 5.4 mW of the top's own cells
     - 423.4 mW
     - top sign-off
   * - row IR drop, VDD and VSS
     - 1.0%
     - 0.29% (2.03 mV), 0.32% (2.26 mV)
     - 0.27%, 0.34%
     - row sign-off
   * - top IR drop, VDD and VSS
     - 1.5%
     - 1.010% (7.07 mV), 0.981% (6.87 mV)
     - 1.008%, 1.010%
     - top sign-off
   * - ``clk`` insertion, port to the latest flop, SS and FF
     - 595 ps
     - 446.6 ps, 306.9 ps
     - 438.5 ps, 304.6 ps
     - flat timing
   * - ``clk`` flop skew across both levels, SS and FF
     - 100 ps
     - 47.9 ps, 61.2 ps
     - 51.3 ps, 64.6 ps
     - flat timing
   * - H-tree tap spread, SS and FF
     - 15 ps
     - 9.5 ps, 7.3 ps
     - 4.6 ps, 3.8 ps
     - flat timing
   * - ``clk`` mean arrival at the port registers, SS and FF
     -
     - 414.5 ps, 256.1 ps
     - 403.4 ps, 252.1 ps
     - top sign-off
   * - ``ring_clk`` insertion, SS and FF
     -
     - 284.3 ps, 187.0 ps
     - 272.3 ps, 177.4 ps
     - flat timing
   * - ``ring_clk`` mean arrival at the port registers, SS and FF
     -
     - 242.6 ps, 146.6 ps
     - 250.0 ps, 151.5 ps
     - top sign-off
   * - top setup (``func``, SS) and hold (FF)
     - 0 ps
     - +13.4 ps, +7.1 ps
     - +10.3 ps, +4.3 ps
     - top sign-off
   * - row setup (``func``, SS) and hold (FF)
     - 0 ps
     - +11.0 ps, +7.2 ps
     - +5.2 ps, +3.3 ps
     - row sign-off
   * - row clock-to-output in the timing models, slow, typ and fast
     -
     - 327.6 ps, 242.0 ps, 193.3 ps
     - 291.3 ps, 219.4 ps, 178.2 ps
     - hand-off
   * - top clock-to-output in the timing models, slow, typ and fast
     -
     - 621.3 ps, 458.0 ps, 364.2 ps
     - 613.4 ps, 449.8 ps, 355.8 ps
     - hand-off
   * - scan chain 0 (``clk``)
     -
     - 30,899 flops: two top registers (``u_table.alert_valid`` first), eight rows of 3,557, then the other top flops
     - 32,053 flops
     - ``top_scan_shift``
   * - scan chain 1 (``ring_clk``)
     -
     - 547 flops: ``ring_out_data[5]``, eight rows of 59, then the other top flops
     - 547 flops
     - ``top_scan_shift``
   * - spare groups
     -
     - 22 in each row, 14 at the top
     - none
     - ``make signoff``, spare reports

The mean arrivals are sign-off's ``clock_arrival`` figures. The rows' input pins see at most
217.6 ps of slew at SS and 185.8 ps at FF, against the 320 ps limit that
the row's timing models carry.

Outline and pins
----------------

The block is 344.736 um wide and 365.040 um high, with its origin at the
lower left corner. Its abstract (``sps_top.lef``) obstructs M1 to M9 over
the whole outline, so no routing layer is left free for the chip over the
block. The block uses M1 to M7 for signals and M8 and M9 for its grid, and
the supply pins are its M9 straps. The abstract defines no halo. No
spacing to neighbouring blocks has been checked, because no chip-level
DRC has been run.

.. list-table:: Signal pins (``sps_top.pins.csv`` of the release hand-off)
   :header-rows: 1

   * - pins
     - side
     - layer
     - position (um)
   * - ``clk``
     - west
     - M6
     - y = 182.480, on the spine axis
   * - ``rst_n``, ``alert_ready``, ``alert_valid``, ``alert_data``
     - west
     - M6
     - y = 174.800 to 190.352
   * - ``hdr_valid``, ``hdr_src``, ``hdr_dst``
     - west
     - M4
     - y = 168.636 to 196.284
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - south
     - M5
     - x = 168.300 to 175.020
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M5
     - x = 175.212 to 175.980

Power
-----

``VDD`` and ``VSS`` are 64 M9 straps each, 1.6 um wide (0.8 um at the
edge), running from y = 1.071 um to 363.969 um at a pitch of 5.346 um per
net. You supply them from
the bump array of the specification, one square array per rail. Every
16 um pad lies over three M9 straps of its own net, and sign-off feeds each
of those straps at three points under the pad, 576 points per rail
(``signoff/sps_top.bumps.toml``, written by ``scripts/bump_sources.tcl``).

.. list-table:: Supply bumps
   :header-rows: 1

   * - rail
     - first pad centre (um)
     - pitch
     - pads
     - pad size
   * - ``VDD``
     - (10.460, 22.140)
     - 42.768 um in x and y
     - 8 x 8
     - 16 um
   * - ``VSS``
     - (29.171, 43.524)
     - 42.768 um in x and y
     - 8 x 8
     - 16 um

The static IR-drop limit is 2.5% per rail at 0.7 V, shared as 1.0% inside
a partition and 1.5% at the top. Power is that of the workload bench at TT.
Currents are the power over 0.7 V.

.. list-table:: Supply current and IR drop
   :header-rows: 1

   * - level
     - power
     - current
     - limit
     - VDD drop
     - VSS drop
     - run
   * - ``sps_row``, each
     - 52.3 mW
     - 75 mA
     - 1.0% (7.0 mV)
     - 0.27%
     - 0.34% (2.35 mV)
     - release, row sign-off
   * - ``sps_top`` with its rows
     - 423.4 mW (5.3 mW of the top's own cells)
     - 605 mA, 9.4 mA a pad
     - 1.5% (10.5 mV)
     - 1.008% (7.06 mV)
     - 1.010% (7.07 mV)
     - release, top sign-off

The top's figures count each row with the power of the row's own run. The
row's VDD figure is that of the same row in the previous build
(``runs/row_clock_gates.rst``), whose layout and power are the same; the
release run reports the worse rail, VSS. Added, the two levels drop at
most 1.35% on either rail against 2.5%.

Clocks
------

``clk`` enters on the west edge at the spine axis. A feed buffer drives it
along the spine to the root of an H-tree on M7 at the die centre, which
reaches each partition's ``clk`` pin through one buffer for each half and
one for each column of two partitions. Every tap is 222.1 um of wire from
the root (``sps_top/top_htree.log``). The top's own registers hang on a
branch at the root behind delay stages.

Port budgets count from the mean clock arrival at the port registers, so
that is the arrival you time your own registers against. The ring clock
``ring_clk`` enters on the south edge and has a tree of its own. The scan
chains have no clocks of their own: in ``shift`` both ``clk`` and
``ring_clk`` run at 10 ns.

.. list-table:: Clock figures
   :header-rows: 1

   * - figure
     - limit
     - SS
     - FF
     - run
   * - ``clk`` insertion, port to the latest flop
     - 595 ps
     - 438.5 ps
     - 304.6 ps
     - release, flat timing
   * - ``clk`` flop skew across both levels
     - 100 ps
     - 51.3 ps
     - 64.6 ps
     - release, flat timing
   * - H-tree tap spread
     - 15 ps
     - 4.6 ps
     - 3.8 ps
     - release, flat timing
   * - ``clk`` mean arrival at the top's registers
     -
     - 403.4 ps
     - 252.1 ps
     - release, top sign-off
   * - ``ring_clk`` insertion
     -
     - 272.3 ps
     - 177.4 ps
     - release, flat timing
   * - ``ring_clk`` mean arrival at the top's registers
     -
     - 250.0 ps
     - 151.5 ps
     - release, top sign-off

Port budgets
------------

Each budget is the delay outside the block, counted from the mean clock
arrival at the port registers. In ``shift`` every port with a delay has
4 ns of the 10 ns period. ``sps_top.budgets.csv`` lists every port of both
modes, and ``sps_row.budgets.csv`` the partition's.

.. list-table:: Top port budgets in ``func`` (``sps_top.budgets.csv``)
   :header-rows: 1

   * - ports
     - clock
     - maximum
     - minimum
   * - ``hdr_*``, ``scan_in[0]`` (input)
     - ``clk``
     - 375 ps
     - 0 ps
   * - ``alert_ready`` (input)
     - ``clk``
     - 415 ps
     - 0 ps
   * - ``alert_valid``, ``alert_data``, ``scan_out[0]`` (output)
     - ``clk``
     - 415 ps
     - 0 ps
   * - ``ring_in_*``, ``ring_out_*``, ``scan_in[1]``, ``scan_out[1]``
     - ``ring_clk``
     - 4000 ps
     - 0 ps
   * - ``rst_n``, ``ring_rst_n`` (input)
     - none
     - 833 ps to the first synchronizer stage
     - no hold check
   * - ``scan_en`` (input)
     - none
     - held at 0
     -

Resets
------

Both resets are asynchronous and active low. Each passes a two-flop
synchronizer in the top and a registered distribution to the rows, so you
may assert and release them in any order. The core domain leaves reset at
the fourth rising edge of ``clk`` after ``rst_n`` rises, and a header is
accepted from that edge on. The ring domain leaves reset at the fourth
rising edge of ``ring_clk`` after ``ring_rst_n`` rises.

.. list-table:: Reset lengths (from the specification)
   :header-rows: 1

   * - reset
     - minimum low time
     - made up of
   * - ``rst_n``
     - 160 cycles of ``clk`` (133 ns)
     - synchronizer 2, distribution 2, cell clear 128, margin 28
   * - ``ring_rst_n``
     - 8 cycles of ``ring_clk`` (80 ns)
     - synchronizer 2, distribution 2, margin 4

The lengths count cycles of running clocks. The cell clear writes one
address per ``clk`` cycle while ``rst_n`` is low, and the ring side needs 4
``ring_clk`` cycles to see the core reset, which 133 ns covers.

Register ring, scan and test modes
----------------------------------

The configuration ring runs on ``ring_clk`` through the top's node and the
rows in chain order (``u_row3``, ``u_row7``, ``u_row6``, ``u_row2``,
``u_row1``, ``u_row5``, ``u_row4``, ``u_row0``) and back to ``ring_out``. A
frame returns 10 ``ring_clk`` cycles after it entered. Frames and register
maps are in ``interface.rst``.

The block has two modes. In ``func`` you hold ``scan_en`` at 0. In
``shift`` you hold it at 1, every clock gate is transparent and both clocks
run at 10 ns. Each chain enters through one top register, passes the rows
in chain order and ends with the rest of the top's registers. Every scan
flop passes its inverted output to the next, so a chain inverts once per
flop. The lengths are those of ``scripts/scan_chains.tcl`` on the routed
top with its rows (``build/scan/top``), and scan shift through both chains
passed in simulation (``make scan-shift-top``).

.. list-table:: Scan chains
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flops
     - order
   * - 0
     - ``scan_in[0]`` to ``scan_out[0]``
     - ``clk``
     - 32,053
     - one top entry register, eight rows of 3,703, then the other top flops
   * - 1
     - ``scan_in[1]`` to ``scan_out[1]``
     - ``ring_clk``
     - 547
     - one top entry register, eight rows of 59, then the other top flops

The full order of each chain is in ``build/scan/top/sps_top/chain_0.txt``
and ``chain_1.txt``.

Views
-----

``make handoff`` brings both levels up to date through the flow and writes
their views into ``build/handoff``, with the IR reports of the sign-off
runs in ``build/signoff/row`` and ``build/signoff/top``. Releases 1.0.1,
1.1 and 1.2 are handed off by ``make handoff`` at their own commits.
``make handoff-views`` writes them from the
databases as they are. It stops before writing anything if a database, the
H-tree log or a sign-off run is missing. The IR reports are taken from the
sign-off runs named by ``HANDOFF_ROW_RUN`` and ``HANDOFF_TOP_RUN`` (by
default ``build/signoff/row`` and ``build/signoff/top``, as ``make
signoff`` writes them), and each run must have judged the database being
handed off. ``HANDOFF_ROW_RESULTS``, ``HANDOFF_TOP_RESULTS`` and
``HANDOFF_TOP_LOGS`` point at other databases, and
``HANDOFF_ROW_PARASITICS`` or ``HANDOFF_TOP_PARASITICS`` take the SPEF of a
sign-off run instead of a fresh extraction. A run takes 9 to 11 minutes at
the default 4 jobs.

.. list-table:: Files in ``build/handoff/LEVEL``
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - layout, the flow's ``6_final.gds``
   * - ``LEVEL.lef``
     - abstract with pins, supply pins and obstructions
   * - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models at SS, TT and FF
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - netlist, and netlist with supply pins
   * - ``LEVEL.SS.spef``, ``.TT.spef``, ``.FF.spef``
     - parasitics, the corner named in the header
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints that stand alone
   * - ``LEVEL.budgets.csv``, ``LEVEL.pins.csv``
     - port budgets of both modes, pin sides and layers
   * - ``timing/``
     - setup and hold at SS, hold at FF, port paths and hops, per mode
   * - ``ir/``
     - IR reports of the level's sign-off run
   * - ``top_htree.tcl``, ``top_htree.log`` (top only)
     - the H-tree script and what it built in the flow

``build/handoff/flat`` holds flat timing of both levels, and
``build/handoff/MANIFEST`` lists every file with its size and source.

Note the following about the views:

* The standalone SDCs give each port delay as a plain number at SS. It is
  the budget counted from the register nearest the mean arrival, early
  for a minimum and late for a maximum, which is how the project SDC
  counts it, and a comment gives the mean. Each hand-off run times them
  against the project SDC at SS and stops if a port slack differs by more
  than 0.25 ps. The arrivals are 100 to 150 ps earlier at FF, so time
  hold at FF with the block's flat netlist and the project SDC, not with
  these numbers.
* The timing models are written in ``func``, one corner a session and with
  the clock ports undriven. ``scan_en`` is a constant there and has no
  arcs. ``VDD`` and ``VSS`` appear as input pins without arcs, as
  ``write_timing_model`` writes them.
* Every input pin of a timing model carries the kit's 320 ps transition
  limit (``flow/scripts/input_slew_limit.tcl``), so your repair and your
  slew checks judge the edge that you deliver there. The top's flow reads
  the row's models with the same limit.
* The kit has one set of extraction rules, so the three SPEF files hold the
  same parasitics.
* The row's abstract is shaped as the flow shapes it for the top
  (``flow/scripts/row_abstract.tcl``), with the top's M6 bands and the
  clock pin window left open.

Rerunning the H-tree
--------------------

``flow/scripts/top_htree.tcl`` runs as the top's pre-CTS hook. It finds the
eight partition clock pins and expects them in four columns of two about
one horizontal axis, evenly spaced within each half. It stops if they are
not, or if no placement row runs along that axis. The buffers come from
``TOP_CLOCK_BUFFERS``, each the smallest that drives its load within 30 ps
at SS. To build the tree on another outline, change the top's floorplan
settings (``TOP_CHANNEL``, ``TOP_SPINE``, ``flow/scripts/top_outline.tcl``,
``flow/scripts/top_rows.tcl``) and run ``make -f flow/flow.mk top-final``,
which reruns every stage whose inputs changed. Keep the top grid's gap in
M9 over each partition clock pin, where the drop runs.

Afterwards, read the FLW-1106 and FLW-1107 lines of the clock-tree log for
the buffers and the wire length to each tap, then run ``make flat-timing``
and check these figures of ``build/flat/flat_timing.rpt`` at SS and FF:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
   * - ``tap_spread_ps``
     - 15 ps
   * - ``clk_flop_skew_ps``
     - 100 ps
   * - ``clk_insertion_ps``
     - 595 ps

The top's registers are clocked ``ROW_CLOCK_INSERTION`` (225 ps) after the
taps at SS, the partition's own insertion. Measure it again if the
partition changes.

The ECO stage
-------------

The top's final report runs ``flow/scripts/top_eco.tcl`` on the routed
database before it writes ``6_final.odb``, the netlist and the DEF. Hold
repair after the clock tree works on placement estimates, and one of its
delay cells can cost a path more setup once routed than the routed hold
needs. The stage gives that back without routing again. Worst endpoint
first, it gives the slowest cell of each path with less than
``TOP_ECO_SETUP_MARGIN`` (10 ps) of setup slack at SS its next faster Vt
twin (RVT to LVT, LVT to SLVT). The kit's three flavours of a cell have
LEF macros of the same size, pins and obstructions and differ only in
their implant layers, so a swap moves no cell and no wire, and only the
GDS is merged again. Registers are left alone, since their clock pins load
the tree.

A swap is taken back if the worst hold path through the cell, at SS or
FF, falls below ``TOP_ECO_HOLD_MARGIN`` (5 ps). The guard reads whole
paths, as sign-off does. A pin's own hold slack leaves out the clock
reconvergence credit and is not a path's slack (``runs/top_route.rst``).

The search runs in an OpenROAD session of its own, which extracts the
routed top and writes only the list of swaps. The final report's session
then makes the swaps. Keep it that way, because a block written after an
extraction in the same session lost wires in its DEF (9 MB less, and some
26,000 routing and DRC markers at sign-off).

Each swap is listed in ``reports/asap7/sps_top/base/6_eco.txt`` and in
the FLW-1201 lines of ``6_report.log``; FLW-1205 warns of an endpoint
that no swap could lift. After a change to the top, read those lines:
many swaps, or any FLW-1205, mean that the cause lies upstream
(placement, the tree or hold repair), not in the cells' flavour.

Functional changes after release
--------------------------------

Release 1.1 (saturating drop counters) is made on release 1.0.1's routed
databases by ``eco/run.sh``, and ``runs/eco1.rst`` records it. The block
has no spare cells, so the change is an all-layer ECO with the placement
frozen: seven new cells go into fill gaps beside each counter, and no
other cell moves. Only the nets that the change touches are routed again,
from M2 up, with every other wire held where it was. The base layers and
every metal mask that those nets use therefore change.

Releases 1.0.1 and 1.1 have no spare cells, so their next change is
all-layer too. The flow adds spare groups to both levels after global
placement, and release 1.2 carries them (``runs/spares.rst``). Each group contains two INV,
two BUF, two NAND2, two NOR2, one AOI22, one OAI22, one AO21, one XOR2,
four OR4 and one scan flop, with a tie-high and a tie-low cell, in
instances named ``spare_NN_ROLE`` (``spare_07_nand2_1``). Each row has 22
groups on a grid over its two logic bands, the area above the short
register-file columns and the control strip, so that every cell of the
row is within 20 um (Manhattan) of a group. The top has 14 groups along
the spine, nine over the west 123 um where its logic is and five further
east. Gate inputs are tied to the group's tie cells and outputs are left
open. Gates, ties and tie nets are ``dont_touch``. The spare flops are
not. Each one is a link of scan chain 0, with ``D`` tied low, and a
leaf of the ``clk`` tree. At the top it hangs on ``clk_top`` with the
top's own registers.

To make a metal-only change, clear ``dont_touch`` on the spares that you
use and on their groups' tie nets (a cell on a ``dont_touch`` net cannot
be disconnected, ODB-0372), move their inputs from the ties to your nets,
and route only the touched nets, as ``eco/run.sh`` does. Add, move or
remove no cell, and leave the fill as it is. In the change's sign-off
configuration, list ``base_layers`` under ``keep`` in the ``[frozen]``
table, which then passes only with the same cells in the same places,
fill included (``signoff help logic``). A spare flop that you use keeps
its clock pin and its link in chain 0, so the tree and the chains are
unchanged.

Release 1.1's figures differ from release 1.0.1's only in these, each
from the level's sign-off run on the ECO database: row setup +4.9 ps and
hold +2.3 ps (release 1.0.1: +5.2 ps and +3.3 ps), 7 more placed cells
in each row (17,143) and at the top (12,312), and the top's cell area
(1,972.6 um2 against 1,971.9 um2). Top timing, IR drop, power, flat
timing and the hold-buffer shares are the same to the figures given.

What was run
------------

The release 1.0.1 build ran ``signoff`` on both levels, with and without
``--release``, with the locked limits beside the clone so that ``lock``
was judged. Every run gives ``SIGNOFF PASS``: top setup +10.3 ps at SS and
hold +4.3 ps at FF, row setup +5.2 ps and hold +3.3 ps. Flat timing of
both levels, the per-level timing reports, the standalone SDC comparison,
scan shift through every chain, the four-state reset run and the
hold-buffer and SLVT shares were run on the same databases
(``runs/release.rst``).

The release 1.2 build ran the same steps on both levels, with and without
``--release``. Every run gives ``SIGNOFF PASS``: top setup +13.4 ps at SS
and hold +7.1 ps at FF, row setup +11.0 ps and hold +7.2 ps. The row's
first ``--release`` run failed ``rtl`` while the machine was loaded, and a
second run was made (``runs/release.rst``).

Release 1.0 (commit ``cb1c8d8``) predates the ECO stage. Its top fails
sign-off by 2.7 ps of setup on one path, and its views differ from
release 1.0.1's in the masters of the 13 cells that the stage swaps.

Nothing at chip level has been run: no chip DRC or LVS with this block, no
timing with its Liberty models in a chip, and no dynamic IR drop or
electromigration check.

These figures are estimates:

* Everything that rests on the register file's model, which has a typical
  view only. Its SS and FF timing is the typical table with a doubled
  derate, and its power is the Liberty's plus the specification's 1.8 mW a
  macro. This covers the row's timing and models, flat timing, and the IR
  drop of both levels.
* Everything that rests on a row abstract: the top's sign-off timing, the
  top's timing reports and models, which read the row's models, and the
  top's IR drop, which counts each row as a source of its own run's power.

Open items
----------

Release 1.1 is not signed off. Every check passes at both levels but the
row's ``equiv``, in which signoff 1.6d leaves eight row-hash registers
that the ECO does not touch undecided, and the top's ``levels``, which
follows the row's open verdict. ``signoff/pending`` lists it as a fault
of the tool at that commit, and a BDD check of the same miter decides
every output (``runs/eco1.rst``).

Release 1.2 is signed off. Its top put 7.41% of its cell area in hold
buffers, against 8%, but earlier builds of the same netlist and floorplan
put 7.38% and 8.88%, and the cause of that spread has not been found. A
change to the top's placement should therefore be followed by
``make cell-shares``. Its clock pin slew is 56.2 ps at TT against 60 ps.

The row's abstract keeps the row's own M5 in the strip of pin ends along
its spine-facing edge as obstruction. A top built against an earlier
abstract of a release 1.2 row can break M5 spacing there, as one build
did (``runs/release.rst``).
