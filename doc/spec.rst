Dunedin-SPS specification
=========================

Dunedin-SPS is the superspreader sketch engine of a router's DDoS-detection
ASIC. One engine serves one 800GbE port. It takes one packet header per
cycle at 1.2 GHz, keeps a sketch of how many distinct destinations each
source key reaches, and raises an alert when enough rows of the sketch agree
that one source is a superspreader. The design is built in ASAP7 as one top
level (``sps_top``) and one hardened row partition (``sps_row``) that is
placed eight times.

Port-level behaviour and the ring registers are given in ``interface.rst``.
This document gives the function, the pipeline, the clocks and resets, and
the physical plan.

Sizes
-----

The sizing parameter is ``BITMAP_W``, the bitmap width of one sketch cell.
It is a parameter of ``sps_top`` and ``sps_row`` and may be 16, 32 or 64.
Elaboration stops on any other value, because the bitmap position is a
polynomial remainder and needs a primitive polynomial of degree
log2(``BITMAP_W``). The design is built at 32.

.. list-table:: Derived sizes
   :header-rows: 1

   * - quantity
     - rule
     - 16
     - 32
     - 64
   * - position width ``POS_W``
     - log2(``BITMAP_W``)
     - 4
     - 5
     - 6
   * - counter width ``CNT_W``
     - clog2(``BITMAP_W`` + 1)
     - 5
     - 6
     - 7
   * - cell width ``CELL_W``
     - ``BITMAP_W`` + ``CNT_W`` + 1 + 64 x ``CNT_W``
     - 342
     - 423
     - 520
   * - words per cell ``WORDS``
     - ceil(``CELL_W`` / 64)
     - 6
     - 7
     - 9
   * - macros per row
     - 2 x ``WORDS``
     - 12
     - 14
     - 18
   * - update word
     - 1 + 1 + ``POS_W`` + 64
     - 70
     - 71
     - 72
   * - report word
     - 1 + 3 + ``CNT_W`` + 64
     - 73
     - 74
     - 75
   * - alert data
     - 64 + 8 + ``CNT_W``
     - 77
     - 78
     - 79

Every row holds 256 cells, addressed by an 8-bit cell index. The candidate
table and each row's report FIFO have 16 entries.

Function
--------

Header and destination hash
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A header is a 64-bit source key and a 128-bit destination address. The top
registers it and computes the bitmap position as the remainder of the
destination, read as a polynomial over GF(2) with bit *i* as the
coefficient of x\ :sup:`i`, divided by a primitive polynomial of degree
``POS_W``. This is the feedback polynomial of a maximum-length linear
feedback shift register in Galois form, as described in *Lightweight
Cryptography for RFID Systems, Part II*, section "Linear feedback shift
registers and m-sequences" (an LFSR sequence is an m-sequence exactly when
its characteristic polynomial is primitive), and in *Exclusive-128 Bit NLFSR
Stream Cipher for Wireless Sensor Network Applications*, section II
"Mathematical background" (Galois configuration). The remainder is the
state of such a register after the destination bits have been shifted in,
most significant bit first, from a zero state.

.. list-table:: Destination polynomials
   :header-rows: 1

   * - ``BITMAP_W``
     - polynomial
     - hex
   * - 16
     - x\ :sup:`4` + x + 1
     - 0x13
   * - 32
     - x\ :sup:`5` + x\ :sup:`2` + 1
     - 0x25
   * - 64
     - x\ :sup:`6` + x + 1
     - 0x43

The top then broadcasts an update (valid, epoch, position, key) to all eight
rows, which see it in the same cycle.

Key hash
~~~~~~~~

Each row computes its cell index as the remainder of the 64-bit key by its
own primitive polynomial of degree 8, selected by the row's ``row_id``
strap. The top ties ``row_id`` to the instance number (``u_row3`` has
``row_id`` = 3). Index bit 7 selects the half (macro bank) and bits 6 to 0
are the macro address.

.. list-table:: Row polynomials (degree 8, all primitive)
   :header-rows: 1

   * - ``row_id``
     - hex
     - polynomial
   * - 0
     - 0x11D
     - x\ :sup:`8` + x\ :sup:`4` + x\ :sup:`3` + x\ :sup:`2` + 1
   * - 1
     - 0x12B
     - x\ :sup:`8` + x\ :sup:`5` + x\ :sup:`3` + x + 1
   * - 2
     - 0x12D
     - x\ :sup:`8` + x\ :sup:`5` + x\ :sup:`3` + x\ :sup:`2` + 1
   * - 3
     - 0x14D
     - x\ :sup:`8` + x\ :sup:`6` + x\ :sup:`3` + x\ :sup:`2` + 1
   * - 4
     - 0x15F
     - x\ :sup:`8` + x\ :sup:`6` + x\ :sup:`4` + x\ :sup:`3` + x\ :sup:`2` + x + 1
   * - 5
     - 0x163
     - x\ :sup:`8` + x\ :sup:`6` + x\ :sup:`5` + x + 1
   * - 6
     - 0x165
     - x\ :sup:`8` + x\ :sup:`6` + x\ :sup:`5` + x\ :sup:`2` + 1
   * - 7
     - 0x169
     - x\ :sup:`8` + x\ :sup:`6` + x\ :sup:`5` + x\ :sup:`3` + 1

The reference model checks that each polynomial has order 255.

Cell format
~~~~~~~~~~~

.. list-table:: Cell fields (``BITMAP_W`` = 32)
   :header-rows: 1

   * - bits
     - field
   * - ``[BITMAP_W-1:0]`` (31:0)
     - distinct-destination bitmap
   * - ``[BITMAP_W+CNT_W-1:BITMAP_W]`` (37:32)
     - total, the number of bits set
   * - ``[BITMAP_W+CNT_W]`` (38)
     - epoch tag
   * - ``BITMAP_W+CNT_W+1+CNT_W*i`` upwards, ``CNT_W`` bits (39 + 6i)
     - counter of key bit *i*, for *i* = 0 to 63

Word *k* of a cell is bits ``[64k+63:64k]``, zero-padded above ``CELL_W``.
Word *k* of a cell in half *h* is stored in macro *k* of bank *h*. At
``BITMAP_W`` 16 and 32 the bitmap, total and tag lie in word 0, at 64 the
total and tag lie in word 1.

An empty cell has every field zero. A cell whose tag differs from the epoch
of the op that reads it is taken as empty.

Cell update
~~~~~~~~~~~

For a valid update (epoch *e*, position *p*, key *k*) on its cell:

1. The cell is taken as empty if its tag differs from *e*.
2. The op is *new* if bitmap bit *p* is zero. A new op sets that bit,
   increments the total, and increments the counter of every key bit that
   is one. An op that is not new leaves bitmap, total and counters as they
   are.
3. The tag is set to *e* and the cell is written back.

A total never exceeds ``BITMAP_W`` and a counter never exceeds its total,
so nothing wraps.

An update on a cell that was updated by any of the three ops ahead of it
must see their results. The row forwards them, so a cell hit on
consecutive cycles behaves exactly as if every op read the cell after the
previous op wrote it.

Reports
~~~~~~~

After the update, the op posts a report when all of these hold:

* the op is a valid update (not a scrub op),
* the row's report enable is set,
* the new total is at or above the row's threshold, and
* the op's epoch equals the row's current epoch.

Every such hit reports, whether or not it set a new bit, so a report that
is lost anywhere is sent again on the source's next header in that row.
The report carries the row index, the new total and the decoded key. Key
bit *i* is decoded as one when 2 x counter\ :sub:`i` > total (a strict
majority).

A report from a new op is a *first* report; any other is a *repeat*. The
row queues reports in a 16-entry FIFO:

* A first report enters the FIFO if it has room. Otherwise it is dropped
  and the row's drop counter (``DROPPED``) is incremented, as described in
  `Status counters`_.
* A repeat enters only an empty FIFO. Otherwise it is discarded without
  being counted, because a later hit will send it again.

Each row has one chain register. In each cycle it takes the report that
arrives from the upstream row if there is one. Otherwise it takes the head
of the local FIFO, provided the launch limit is clear. After a local
launch at edge *t*, the next one can come at edge *t* + 8 or *t* + 9. This
limit of one local launch per eight or nine cycles keeps chain slots free
for every row while repeats flow. A local report whose FIFO is empty, with
no report passing and the limit clear, goes to the chain register in the
cycle after it is decoded without waiting in the FIFO.

The gap after each launch is 8 cycles plus bit 0 of a row's launch
sequence, an 8-bit linear feedback shift register with the polynomial
x\ :sup:`8` + x\ :sup:`6` + x\ :sup:`5` + x\ :sup:`4` + 1. It shifts left
by one at every local launch, taking bit 7 XOR bit 5 XOR bit 4 XOR bit 3
into bit 0, and the gap uses bit 0 from before the shift. ``rst_n`` loads
it with 0x80 + ``row_id``, and an epoch change leaves it as it is. A fixed
gap locked onto traffic whose period was a multiple of it. In the bench's
``launch_lock`` run, forty sources repeating in a fixed order every 80
cycles then found each row's FIFO empty at the same phase in every round,
and only 9 of them alerted in 200 rounds. The varied gap moves that phase
from launch to launch. In that run (threshold ``BITMAP_W``, agreement
count 4) all 40 alert within the 200 rounds.

Room and emptiness are judged on the FIFO's occupancy before the edge, so
an entry that leaves at the same edge makes no room for a new one. This
keeps the push decision off the ``chain_in_valid`` pin. The launch limit is
not cleared at an epoch change.

The chain runs ``u_row3``, ``u_row7``, ``u_row6``, ``u_row2``, ``u_row1``,
``u_row5``, ``u_row4``, ``u_row0`` and then into the top's chain input
register. It never stalls, because the top always accepts a report.

Candidate table
~~~~~~~~~~~~~~~

The top keeps 16 entries. Each holds a key, an 8-bit row mask, the largest
total reported, a row count and a state.

.. list-table:: Entry states
   :header-rows: 1

   * - state
     - meaning
   * - free
     - holds nothing
   * - open
     - collecting rows, fewer than the agreement count
   * - marked
     - agreement reached, alert not yet taken
   * - taken
     - alert taken by the downstream policer
   * - carried
     - marked in an earlier epoch and not yet taken

A report whose key matches an open, marked or taken entry sets the
reporting row's bit in the mask, raises the largest total if the reported
total is larger, and counts the row if its bit was not set before. An open
entry becomes marked when a report matches it and its row count is then at
or above the agreement count. A
report never matches a carried entry.

A report that matches no entry takes a new entry, chosen in this order:

1. the free entry with the lowest index,
2. else the taken entry that was least recently matched or allocated,
3. else the open entry that was least recently matched or allocated.

Marked and carried entries are never replaced. When every entry is marked
or carried the report is dropped and the table's drop counter (``TDROP``)
is incremented, as described in `Status counters`_. Each replacement of a
taken or open entry increments the replacement counter. A newly allocated
entry holds the reporting row alone and is marked at once if the agreement
count is 1 or less.

Each entry alerts once while it holds its key. A key whose taken entry is
replaced can take a new entry and alert again in the same epoch.

Alerts
~~~~~~

Marked and carried entries leave in table order, lowest index first. The
alert register loads the key, row mask and largest total of such an entry
when it is empty or its alert is taken in that cycle. The data are those
held at the cycle of loading. ``alert_valid`` stays high and
``alert_data`` stays constant until ``alert_ready`` is high at a rising
edge. The entry then becomes taken, or free if it was carried.
``alert_data`` is zero whenever ``alert_valid`` is low.

.. list-table:: Alert data
   :header-rows: 1

   * - bits (``BITMAP_W`` = 32)
     - field
   * - 63:0
     - key
   * - 71:64
     - row mask, bit *r* for ``u_row`` *r*
   * - 77:72
     - largest total reported

Epoch and scrub
---------------

The epoch is a 1-bit count kept by the top and carried on every broadcast
cycle, valid or not. Because a cell tagged with another epoch reads as
empty, an epoch change clears the sketch at once.

A 1-bit tag aliases after two changes, so each row scrubs. After an epoch
change it sends one scrub op in every cycle in which no valid update enters
its pipeline, for cell indices 0 to 255 in turn. A scrub op rewrites its
cell with the current tag, empty if the cell was stale and unchanged
otherwise, and posts no report. The row's ``scrub_done`` output rises after
the op for index 255 and stays high until the next change. After reset
every cell already holds tag 0 and ``scrub_done`` is high.

An epoch advance is a one-time command written over the ring. The top
holds it as pending until all eight ``scrub_done`` inputs are high and at
least 8 cycles have passed since the previous change, then toggles the
epoch and clears the pending flag. At the port's minimum-frame rate (1.19
Gpps against 1.2 GHz) one cycle in 120 is free, so a scrub takes about
256 x 120 = 30,720 cycles. During back-to-back input no cycle is free, and
a pending advance waits until the input pauses. The top's status register
shows the pending flag and whether all rows are scrubbed.

Epoch change timing
~~~~~~~~~~~~~~~~~~~

Let the top's epoch register change at edge *a*. Ops that leave the
destination-hash stage at edge *a* + 1 and later carry the new epoch and
reach the row input registers at edge *C* = *a* + 3. At edge *C* + 1:

* every row empties its report FIFO, its report register and its chain
  register, and restarts its scrub from index 0,
* the top empties its chain input register and its table-compare stage,
* the table frees every open and taken entry, and every marked entry
  becomes carried (an entry held in the alert register too).

A report discarded at *C* + 1 is counted neither as posted nor as
dropped, and a report in the table-compare stage at that edge is not
applied. Ops still in a row's pipeline with the old epoch post no report, because
their epoch differs from the row's current epoch.

Pipeline and latency
--------------------

Edges are counted from the edge that captures the header (edge 0).

.. list-table:: Pipeline
   :header-rows: 1

   * - edge
     - level
     - register
   * - 0
     - top
     - header input register
   * - 1
     - top
     - destination hash
   * - 2
     - top
     - spine relay
   * - 3
     - row
     - update input register
   * - 4
     - row
     - cell index (key hash, scrub address)
   * - 5
     - row
     - macro read address (inside the macro)
   * - 6
     - row
     - read data register
   * - 7
     - row
     - update result; the macros write it at edge 8
   * - 8
     - row
     - report register (threshold test and majority decode)
   * - 9
     - row
     - chain register of every row that launches
   * - 9 + *j*
     - row
     - chain register of the *j*-th row after the head
   * - 17
     - top
     - chain input register (head row ``u_row3``)
   * - 18
     - top
     - table compare
   * - 19
     - top
     - table update (entry marked)
   * - 20
     - top
     - alert register, ``alert_valid`` high

Latency is counted from edge 0 to the edge after which ``alert_valid`` is
high, with the chain idle and ``alert_ready`` high. When one source crosses
the threshold in every row on the same header, all rows launch at edge 9.
The report of ``u_row0`` reaches the top first, at edge 10, and that of
``u_row3`` last, at edge 17. With agreement count *A* the alert is therefore
high after edge 12 + *A*, at most 20 cycles for *A* = 8, against the limit
of 22.

The row's forwarding window follows from the pipeline. An op's read address
is taken at edge 5 and its result is written at edge 8. The three ops ahead
of it write at edges 7, 6 and 5 relative to it, none of which its read can
see, so the update stage forwards from the result register and from two
delayed copies of it.

Table hazards
~~~~~~~~~~~~~

Two reports with the same key can arrive on consecutive cycles. The
second must match the entry that the first allocates or updates. The
compare stage therefore also compares each report with the one in the
update stage.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
   * - ``clk``
     - ``clk``
     - 0.833 ns (1.2 GHz)
     - 10 ns
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

Setup uncertainty is 25 ps and hold uncertainty 8 ps on every clock.
Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5%
on-chip variation. In ``func`` the scan enable is 0, and in ``shift`` it is
1 and the clock gates are transparent.

Resets
~~~~~~

``rst_n`` resets the core (``clk``) domain and ``ring_rst_n`` the ring
domain. Both are asynchronous, active low. Each passes a two-flop
synchronizer in the top and a registered distribution to the rows. Every
other flop has a synchronous reset, because the kit's scan flops have no
asynchronous one.

.. list-table:: Reset lengths
   :header-rows: 1

   * - reset
     - minimum low time
     - made up of
   * - ``rst_n``
     - 160 cycles of ``clk`` (133 ns)
     - synchronizer 2, distribution 2, cell clear 128, margin 28; the
       ring side needs 4 ``ring_clk`` cycles to see it, which 133 ns covers
   * - ``ring_rst_n``
     - 8 cycles of ``ring_clk`` (80 ns)
     - synchronizer 2, distribution 2, margin 4

The core domain leaves reset at the 4th rising edge of ``clk`` after
``rst_n`` rises. A header with ``hdr_valid`` high at that edge or later is
accepted, and one at an earlier edge is ignored. The ring domain leaves
reset at the 4th rising edge of ``ring_clk`` after ``ring_rst_n`` rises,
with the same rule for ring words.

While the core is in reset every row writes an empty cell with tag 0 to all
128 addresses of both banks, one address per cycle. The core reset also
sets the epoch to 0, clears every pipeline, FIFO, table entry and counter,
drops a pending advance, and loads the core's copy of the configuration
with the same defaults as the ring registers.

A reset of one domain alone:

* ``rst_n`` alone. The ring registers keep their values. The ring node
  sees the core reset through a synchronizer, abandons any transfer in
  progress, discards an advance that the core has not yet accepted, and
  sends its configuration again once the core is out of reset. An advance
  written after the node has seen the core reset (``LINK`` [3] clear) is
  sent once the core is out of reset. The core runs on the defaults until
  the configuration arrives, at most 6 ``ring_clk`` cycles (60 ns, 72
  headers) after it leaves reset.
* ``ring_rst_n`` alone. The ring registers return to their defaults, a
  pending ring-side advance is discarded, and the node then sends the
  defaults to the core, which uses them at most 7 ``ring_clk`` cycles after
  ``ring_rst_n`` rises. The core's sketch, table and epoch are untouched.
* Both together. The core runs on defaults from its first cycle, and the
  ring node sends the (default) configuration once both are out of reset.

No reset creates or repeats an epoch advance. An advance is applied at
most once, and only if the core accepted it before the reset.

Configuration and status transfers
----------------------------------

Configuration lives in the ring domain and reaches the core through a
four-phase request/acknowledge handshake, with the data held stable from
before the request rises until the acknowledge falls. A transfer carries
the whole configuration of the node and, at the top, a one-time advance
flag. The node starts a transfer after a configuration write, after an
advance command, and after either reset. A write during a transfer is sent
in the next one. The core uses a written value at most 9 ``ring_clk``
cycles after the frame's data word passes the node, and at most 2 when no
transfer is in flight.

Status counters live in the core domain. A write to a node's sample
register starts a four-phase handshake in the other direction. The core
copies its counters into a snapshot register when the request rises and
holds it until the next request. Snapshot reads return zero until the
handshake has completed and ``LINK`` [1] is clear.

Status counters
---------------

The two drop counters, the row's ``DROPPED`` and the table's ``TDROP``,
are 16 bits and saturate at their all-ones value (0xFFFF). A drop counter
that reaches 0xFFFF holds there until ``rst_n`` clears it, so a wrap can
never hide a loss. When you read 0xFFFF, 65,535 or more reports were
dropped. Every other status counter wraps. The addresses and widths are in
``interface.rst``.

Note that in release 1.0.1 the drop counters wrap like the others.

Configuration ring
------------------

A 16-bit ring on ``ring_clk`` passes the top's node, the rows in chain
order, and returns to the top, which registers it onto ``ring_out``. Each
node adds one cycle. The frame format, node addresses and register maps
are in ``interface.rst``.

Floorplan
---------

The die is a 2 x 4 array of partitions around a horizontal spine that holds
the top logic. ``u_row0`` to ``u_row3`` sit north, west to east, mirrored
about the x axis; ``u_row4`` to ``u_row7`` sit south, unmirrored. Every
partition signal pin is on its spine-facing edge on M5, so the broadcast
and the chain hops run in the spine. Header, alert, clock and core reset
pins are on the west edge at the spine. Ring and scan pins are on the south
edge at the central channel. Channels between partitions are at most 12 um
wide and hold top-level repeaters and hold buffers.

Inside a partition the macros stand in four columns facing two logic bands.
Column A holds words 0 to 3 of bank 0 with pins facing east, column B words
0 to 3 of bank 1 facing west, column C words 4 to 6 of bank 0 facing east,
and column D words 4 to 6 of bank 1 facing west. B and C stand back to
back, so each band lies between the two banks of the same words and the
bank select stays local. The control logic (key hash, forwarding compare,
decode, report FIFO, ring node) lies in a strip along the spine-facing
edge. The floorplan script finds the macros by query and sizes the columns
from their count, so it also serves 12 and 18 macros.

Partition size
~~~~~~~~~~~~~~

A partition starts at 53% utilization, (standard cells + macros) / core.
Fourteen macros of 8.36 x 33.6 um are 3,932 um2. The first synthesis gave
2,261 um2 of standard cells with the scan flops counted, so the core is
(3,932 + 2,261) / 0.53 = 11,685 um2. The tallest macro column (four
macros, 134.4 um) and a control strip of a quarter of the free area set the
core at 72.6 x 161.5 um, with logic bands of 19.6 um between the columns.
The die is 74.7 x 163.7 um, whose height puts the top's M6 bands on the same
tracks for R0 and MX copies. The row places at 53.7%.

The die holds four partitions across, three channels of 10.8 um, and two
partitions high around a spine of 24.4 um, which makes 344.7 x 365.0 um.
The spine height puts the two rows of partitions 188.16 um apart, a whole
number of strap periods.

The planned 22,000 cells per partition and 14,000 at the top came out at
about 14,900 and 10,300 after placement (``runs/cell_count.rst``). The
design was not resized to meet the plan.

Layers
~~~~~~

.. list-table:: Routing layers
   :header-rows: 1

   * - layer
     - partition
     - top
   * - M1 to M5
     - signals, M2 rails, M5 straps
     - signals and rails in the spine and channels
   * - M6
     - at most two thirds of the tracks, straps and pins included
     - one third of the M6 tracks over partitions, and spine trunks
   * - M7
     - none
     - H-tree drops and long top signals
   * - M8, M9
     - none
     - power

The top's share of M6 lies in bands that repeat with the partition's strap
period and fall on the top's grid whether the partition is placed R0 or MX.

Clock tree
~~~~~~~~~~

A scripted H-tree on M7 runs from a root at the die centre, fed from
``clk`` on the west edge along the spine, through three levels of branches
to one tap per partition at its centre, where the partition's ``clk`` pin
is an M6 pin inside its outline. Tap arrivals must lie within 15 ps of
each other, flop skew across both levels within 100 ps, and insertion delay
at most 595 ps. The top's own registers hang on a tree whose latency is
matched to the partitions' internal insertion. The registers on the top's
port paths sit together at the west end of the spine, within 30 ps of their
mean arrival, and port budgets count from that mean.

As built, the tree has a feed buffer at the west end of the spine, the
root at the centre of the taps (within 0.2 um of the die centre), one
buffer for each half and one for each column of two partitions, whose net
drops north and south to the two clock pins. Every tap is 222.1 um of wire
from the root. Each partition keeps M6 clear in a window of 2.48 by 0.35 um
around its clock pin, so that the drop lands on the pin from M7. The top's
own registers hang on a branch at the root, behind delay stages that place
them ``ROW_CLOCK_INSERTION`` after the taps at SS: 225 ps, the routed
partition's mean flop arrival from its clock pin in flat timing of the
routed top (``runs/top_route.rst``).

Inside a partition the register files are clocked ahead of the flops.
Each macro's read clock and write clock pass a clock gate of their own,
placed beside the clock pins and enabled by the macro's read enable or
write enable. A bank that is neither read nor written in a cycle thus sees
no clock edge. This matters for power, because the register file's Liberty
charges 1.345 pJ on each edge of each clock pin whatever its enables are,
about 6.5 mW a macro at 1.2 GHz with an ungated clock. The gates are
transparent in ``shift``. Each column of macros has a buffer driven from
the clock port that clocks its gates, so the macros see the clock about
50 ps before the flops at FF. Their 50 ps input hold is met that way, and
every macro input comes straight from a flop, so setup has room for it.

Power
~~~~~

The partition grid reaches M6 straps, which are its supply pins. The
macros' M4 supply rails are joined by M5 straps over them. The top grid on
M8 and M9 drops to the partitions' M6 straps and to its own M1, M2 and M5
grid in the spine and channels. M6 straps in the spine were planned, but
pdngen could not join them to the channels (``runs/top_grid.rst``). The static IR-drop limit of 2.5% per rail is shared as 1.0%
inside a partition and 1.5% at the top, with 1.8 mW per SRAM macro.

The top grid lays M9 in step with the partition columns, 32 straps a
column step (5.346 um a net, 1.6 um wide), so that each clock drop runs in
a gap between two straps. M8 crosses the spine and channels every 21.6 um,
and over each partition the top lays 1 um M8 straps midway between the
partition's M6 straps, where the via stacks from M9 to the partition's
supply pins can pass.

The engine is supplied from a micro-bump array over the die. Each rail has
its own square array at eight M9 strap periods, and every 16 um pad lies
over three M9 straps of its own net. The sign-off feeds each of those
straps at three points under the pad (``signoff/sps_top.bumps.toml``,
written by ``scripts/bump_sources.tcl``).

.. list-table:: Supply bumps
   :header-rows: 1

   * - rail
     - first pad centre
     - pitch
     - pads
     - pad size
   * - ``VDD``
     - (10.460, 22.140) um
     - 42.768 um in x and y
     - 8 x 8
     - 16 um
   * - ``VSS``
     - (29.171, 43.524) um
     - 42.768 um in x and y
     - 8 x 8
     - 16 um

Budgets
-------

.. list-table:: Top port budgets (from the mean clock arrival at the port registers)
   :header-rows: 1

   * - ports
     - mode
     - budget
   * - ``hdr_*``
     - ``func``
     - input 375 ps
   * - ``alert_valid``, ``alert_data``
     - ``func``
     - output 415 ps
   * - ``alert_ready``
     - ``func``
     - input 415 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``func``
     - 4 ns against ``ring_clk``
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``func``
     - input 375 ps, output 415 ps (the header and alert budgets)
   * - ``scan_in[1]``, ``scan_out[1]``
     - ``func``
     - 4 ns against ``ring_clk``
   * - ``rst_n``, ``ring_rst_n``
     - ``func``
     - 833 ps to the first synchronizer stage, clock latency left out; no hold check
   * - ``scan_en``
     - ``func``, ``shift``
     - held at 0 in ``func`` and at 1 in ``shift``; not timed
   * - every other port
     - ``shift``
     - 4 ns against the 10 ns clock, minimum 0 ps
   * - ``rst_n``, ``ring_rst_n``
     - ``shift``
     - 4 ns to the first synchronizer stage, clock latency left out; no hold check

Every minimum input and output delay in the top is 0 ps from the mean
clock arrival at the port registers.

Every partition input is registered near its pin and every output comes
from a flop near its pin. The partition budgets below count from the mean
clock arrival at the partition's port registers. A minimum input delay is
what the driving flop in the top or in the neighbouring row guarantees, and
a negative minimum output delay is what the row guarantees in turn, so hold
across each hop is closed in the top and in flat timing.

.. list-table:: Partition port budgets in ``func`` (``constraints/sps_row.func.sdc``)
   :header-rows: 1

   * - ports
     - maximum
     - minimum
   * - ``rst_n``, ``upd_*`` (input)
     - 658 ps
     - 30 ps
   * - ``chain_in_*`` (input)
     - 450 ps
     - 30 ps
   * - ``chain_out_*``, ``scrub_done`` (output)
     - 608 ps
     - -30 ps
   * - ``scan_in[0]`` (input), ``scan_out[0]`` (output)
     - 450 ps, 608 ps
     - 0 ps
   * - ``ring_*``, ``scan_in[1]``, ``scan_out[1]``
     - 4 ns against ``ring_clk``
     - 0 ps
   * - ``row_id`` (input)
     - 833 ps, clock latency left out
     - no hold check (tied in the top)
   * - ``scan_en`` (input)
     - held at 0, not timed
     -

In ``shift`` every port has 4 ns against the 10 ns clock, with the
minimums that it has in ``func``: 30 ps on ``rst_n``, ``upd_*`` and
``chain_in_*``, -30 ps on ``chain_out_*`` and ``scrub_done``, and 0 ps on the
ring and scan ports and on ``row_id``, which is timed against ``clk`` in
this mode. ``scan_en`` is held at 1. ``make handoff`` writes these budgets
for both modes, from the row's SDCs, to ``sps_row.budgets.csv``.
