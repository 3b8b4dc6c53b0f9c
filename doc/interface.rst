Dunedin-SPS interface
=====================

This document gives what you see at the ports of ``sps_top`` and
``sps_row`` and in the ring registers, fully enough to verify against.
Widths are given for ``BITMAP_W`` = 32.

Top ports
---------

.. list-table:: ``sps_top`` ports
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.2 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hdr_valid``
     - in
     - 1
     - ``clk``
     - a header is present; there is no ready
   * - ``hdr_src``
     - in
     - 64
     - ``clk``
     - source key
   * - ``hdr_dst``
     - in
     - 128
     - ``clk``
     - destination address
   * - ``alert_valid``
     - out
     - 1
     - ``clk``
     - an alert is offered
   * - ``alert_data``
     - out
     - 78
     - ``clk``
     - key, row mask, largest total; zero while ``alert_valid`` is low
   * - ``alert_ready``
     - in
     - 1
     - ``clk``
     - the policer takes the alert at this edge
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - a ring word is present
   * - ``ring_in_data``
     - in
     - 16
     - ``ring_clk``
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - a ring word is present
   * - ``ring_out_data``
     - out
     - 16
     - ``ring_clk``
     - ring word; zero while ``ring_out_valid`` is low
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; 0 in ``func``
   * - ``scan_in``
     - in
     - 2
     -
     - chain inputs: bit 0 ``clk`` domain, bit 1 ``ring_clk`` domain
   * - ``scan_out``
     - out
     - 2
     -
     - chain outputs

Row ports
---------

.. list-table:: ``sps_row`` ports
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, from the partition's tap
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - synchronous core reset, active low, from the top's distribution
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - synchronous ring reset, active low
   * - ``row_id``
     - in
     - 3
     - static
     - strap tied by the top
   * - ``upd_valid``
     - in
     - 1
     - ``clk``
     - the update holds a header
   * - ``upd_epoch``
     - in
     - 1
     - ``clk``
     - current epoch, on every cycle
   * - ``upd_pos``
     - in
     - 5
     - ``clk``
     - bitmap position
   * - ``upd_key``
     - in
     - 64
     - ``clk``
     - source key
   * - ``chain_in_valid``
     - in
     - 1
     - ``clk``
     - a report arrives from the upstream row
   * - ``chain_in_data``
     - in
     - 73
     - ``clk``
     - report: key [63:0], total [69:64], row [72:70]
   * - ``chain_out_valid``
     - out
     - 1
     - ``clk``
     - the chain register holds a report
   * - ``chain_out_data``
     - out
     - 73
     - ``clk``
     - report; zero while ``chain_out_valid`` is low
   * - ``scrub_done``
     - out
     - 1
     - ``clk``
     - every cell holds the current epoch's tag
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ``ring_clk``
     - ring from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ``ring_clk``
     - ring to the next node
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     -
     - chains: bit 0 ``clk`` domain, bit 1 ``ring_clk`` domain

In the RTL the scan outputs are tied low. Scan insertion after synthesis
stitches the chains and drives them. The top joins the row chains in chain
order (``u_row3`` first) and ends each chain with its own flops.

Ring frames
-----------

A frame is a command word followed by a data word on the next cycle, both
with ``ring_in_valid`` high. In a run of valid words, words alternate
between command and data, starting with a command after any cycle with
valid low. A lone command word is forwarded unchanged, except that a node sets its
done bit when it is the addressed node, and it has no other effect.

.. list-table:: Command word
   :header-rows: 1

   * - bits
     - field
   * - 15
     - 1 for a write, 0 for a read
   * - 14
     - done; the addressed node sets it
   * - 13:10
     - node address: 0 for the top, 1 + *r* for ``u_row`` *r*
   * - 9:8
     - zero
   * - 7:0
     - register address

Every node registers each word and passes it on, so the frame returns to
``ring_out`` 10 ``ring_clk`` cycles after it entered (top node, eight rows,
top output register). The addressed node acts on the frame and sets the
done bit. For a write it stores the register's fields from the data word
and passes the data word on unchanged. For a read it replaces the
data word with the register's value. A write to a read-only or unused
address, and a read of an unused or write-only address, set done and
return data zero. A frame whose done bit is already set is passed on
unchanged. The data word of a frame for another node is passed unchanged.

Top registers (node 0)
----------------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x01
     - ``AGREE``
     - RW
     - 0x0004
     - [3:0] agreement count; 0 acts as 1, above 8 never marks
   * - 0x02
     - ``CTRL``
     - RW
     - 0x0001
     - [0] header enable; when 0, headers are not accepted
   * - 0x03
     - ``CMD``
     - W
     -
     - write with [0] = 1: request one epoch advance
   * - 0x08
     - ``LINK``
     - R
     - 0x0001
     - [0] configuration transfer in progress, [1] sample in progress,
       [2] advance waiting to be sent, [3] core out of reset. Bit 0 stays
       set from a reset until the defaults have been sent, so reads return
       0x0001 or 0x0009 until then.
   * - 0x10
     - ``SAMPLE``
     - W
     -
     - any write: take a status snapshot
   * - 0x11
     - ``STATE``
     - R, snapshot
     -
     - [0] epoch, [1] advance pending, [2] all rows scrubbed
   * - 0x12
     - ``HDR_LO``
     - R, snapshot
     -
     - headers accepted, bits 15:0
   * - 0x13
     - ``HDR_HI``
     - R, snapshot
     -
     - headers accepted, bits 31:16
   * - 0x14
     - ``ALERTS``
     - R, snapshot
     -
     - alerts taken, 16 bits, wraps
   * - 0x15
     - ``REPLACED``
     - R, snapshot
     -
     - table replacements, 16 bits, wraps
   * - 0x16
     - ``TDROP``
     - R, snapshot
     -
     - reports dropped by a full table, 16 bits, saturates at 0xFFFF
   * - 0x17
     - ``EPOCHS``
     - R, snapshot
     -
     - epoch changes, 16 bits, wraps

Row registers (node 1 + ``row_id``)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x01
     - ``THRESH``
     - RW
     - 0x0010
     - [5:0] report threshold (``CNT_W`` bits)
   * - 0x02
     - ``CTRL``
     - RW
     - 0x0001
     - [0] report enable
   * - 0x08
     - ``LINK``
     - R
     - 0x0001
     - [0] configuration transfer in progress, [1] sample in progress,
       [3] core out of reset. Bit 0 stays set from a reset until the
       defaults have been sent, so reads return 0x0001 or 0x0009 until then.
   * - 0x10
     - ``SAMPLE``
     - W
     -
     - any write: take a status snapshot
   * - 0x11
     - ``STATE``
     - R, snapshot
     -
     - [0] scrub done, [1] current epoch
   * - 0x12
     - ``APPLIED_LO``
     - R, snapshot
     -
     - valid updates applied at the update stage, bits 15:0
   * - 0x13
     - ``APPLIED_HI``
     - R, snapshot
     -
     - bits 31:16
   * - 0x14
     - ``POSTED``
     - R, snapshot
     -
     - reports that entered the FIFO or went straight to the chain, 16
       bits, wraps
   * - 0x15
     - ``DROPPED``
     - R, snapshot
     -
     - first reports dropped at a full FIFO, 16 bits, saturates at
       0xFFFF

The two drop counters (``TDROP`` and ``DROPPED``) saturate at their
all-ones value. A drop counter that reaches 0xFFFF holds there until
``rst_n`` clears it, and a read of 0xFFFF means 65,535 or more drops.
``ring_rst_n`` alone and an epoch change leave it as it is. Every other
counter wraps, ``HDR`` and ``APPLIED`` at 32 bits and the rest at 16 bits.
In release 1.0.1 the drop counters wrap too.

Snapshot registers read zero until the first sample after a reset of
either domain has completed, and while a sample is in progress
(``LINK`` [1]). Poll ``LINK`` until bit 1 is clear before reading them.
A core reset leaves the snapshot as it is and hides it on the ring side,
so for up to 5 ``ring_clk`` cycles after ``rst_n`` falls a read can still
return the earlier snapshot, and after that it returns zero. A read never
returns a mix of the two. A sample in progress at a reset ends as follows.
After ``ring_rst_n`` it is abandoned, ``LINK`` [1] clears, and reads return
zero. After ``rst_n`` alone it completes, and reads then return the
counters copied after the reset, or zero until the next sample when the
core had already copied them before the reset.

Where requests meet
-------------------

The table gives the outcome wherever two requests meet on one cell, queue,
entry, port or register. Edge numbers are those of the pipeline in
``spec.rst``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - Two headers for the same cell on consecutive cycles, or with one,
       two or three cycles between them
     - Each op sees the result of every earlier op, through forwarding
       from the three ops ahead of it. The sketch, reports and alerts are
       exactly those of the ops applied one at a time in header order.
   * - Two keys that share one cell in a row
     - Both update the same cell in header order. The cell's decoded key
       is the bit majority of both, as the sketch intends.
   * - A scrub op and a header op for the same cell in flight together
     - A scrub op is issued only in a cycle without a header, and it is
       forwarded like any op. Ops apply in issue order.
   * - A header arrives while the reset clear is running
     - Not accepted. The core takes headers from the 4th ``clk`` edge
       after ``rst_n`` rises, and the clear runs only while the row is in
       reset.
   * - A passing report and a local report reach a chain register in the
       same cycle
     - The passing report is taken. The local one waits in the FIFO, or
       enters it.
   * - A first report meets a full FIFO
     - Dropped, and ``DROPPED`` is incremented. A later hit on the cell at
       or above the threshold sends it again.
   * - A repeat report meets a FIFO that is not empty
     - Discarded without counting.
   * - An entry leaves the FIFO in the cycle a report wants to enter it
     - The report sees the occupancy before the edge, so the leaving entry
       makes no room.
   * - Two reports with the same key in consecutive cycles at the top
     - The second matches the entry that the first allocated or updated.
   * - A report meets a table whose entries are all marked or carried
     - Dropped, and ``TDROP`` is incremented.
   * - A report needs an entry and none is free
     - It replaces the least recently matched or allocated taken entry,
       else the least recently matched or allocated open entry, and
       ``REPLACED`` is incremented.
   * - ``alert_ready`` is low
     - The alert register holds its alert unchanged. Other marked entries
       wait in the table, and no marked entry is replaced.
   * - Several entries are marked at once
     - They leave in table order, lowest index first, one per cycle while
       ``alert_ready`` is high.
   * - An alert is taken in the cycle another entry becomes marked
     - The alert register loads the next marked entry, lowest index first,
       in the same edge as the take, from the table as it stood before that
       edge.
   * - An epoch advance with reports in flight
     - At edge *C* + 1 every row and the top discard the reports they hold.
       Ops of the old epoch still in a row's pipeline post no report.
       Marked entries, including one in the alert register, become carried
       and still leave as alerts.
   * - An advance requested while the rows are scrubbing, or during
       back-to-back input
     - Held as pending (``STATE`` [1]) until all rows are scrubbed and 8
       cycles have passed since the last change. Scrub ops run only in
       cycles without a header.
   * - A second advance requested while one is pending
     - Nothing more happens. The pending flag is one bit, so two requests
       before the change give one change.
   * - A configuration write while a transfer to the core is in progress
     - The new value is sent in the next transfer. The core never sees a
       mix of old and new fields.
   * - A configuration change in the middle of traffic
     - The core takes the new values at one edge. A threshold applies from
       the next op at the report register, an agreement count from the next
       report at the table.
   * - A ring frame for another node
     - Passed on unchanged, one cycle per node.
   * - A frame whose done bit is set
     - Passed on unchanged, even by the node it names.
   * - A status read during a sample
     - Returns zero (``LINK`` [1] is set). Poll ``LINK`` first.
   * - A sample written while one is in progress
     - One more sample follows. ``LINK`` [1] stays set until it completes,
       and reads return the later snapshot. Several such writes give a
       single extra sample.
   * - A snapshot read while ``rst_n`` alone falls
     - Returns the earlier snapshot or zero, never a mix of the two, as
       given for the snapshot registers above.
   * - ``rst_n`` alone, in traffic
     - Headers are ignored until the core leaves reset. The sketch, table,
       epoch, pending advance, alert register and counters are cleared. The
       ring registers keep their values and are sent to the core again.
       The core runs on defaults until that transfer completes.
   * - ``ring_rst_n`` alone, in traffic
     - Ring words are ignored until the ring domain leaves reset. The ring
       registers return to their defaults and are sent to the core, which
       keeps its sketch, table, epoch and counters. An advance not yet
       accepted by the core is discarded.
   * - Both resets together
     - The core runs on defaults from its first cycle out of reset. The
       configuration is sent once both domains are out of reset.
   * - A reset in any cycle of a ring-to-core transfer
     - The transfer is abandoned and sent again after the reset, with the
       values that the reset leaves in the ring registers. No reset
       creates or repeats an advance.
