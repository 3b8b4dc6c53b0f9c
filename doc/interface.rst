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
     - 0x0000
     - [0] configuration transfer in progress, [1] sample in progress,
       [2] advance waiting to be sent, [3] core out of reset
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
     - reports dropped by a full table, 16 bits, wraps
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
     - 0x0000
     - [0] configuration transfer in progress, [1] sample in progress,
       [3] core out of reset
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
     - first reports dropped at a full FIFO, 16 bits, wraps

Snapshot registers read zero until the first sample after a reset of
either domain has completed, and while a sample is in progress
(``LINK`` [1]). Poll ``LINK`` until bit 1 is clear before reading them.
