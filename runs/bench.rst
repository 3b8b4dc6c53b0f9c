Bench and mutants
=================

The top-level bench (``tb/sps_tb.sv``) was run through ``signoff run
signoff/sps_top.toml --only lock,design,bench`` at commit ``0c03706`` and
again through ``make bench`` on both levels. The row is tested where it
stands, as the eight copies inside the top. All ten runs pass, with 14 s of
simulation in all (the Verilator build takes about 3 minutes).

.. list-table::
   :header-rows: 1

   * - run
     - covers
     - result
   * - ``workload``
     - 119 of 120 load, directed latency for agreement 1 to 8, back-to-back
       header rate, contended latency
     - pass; ``header_rate`` 1.000, ``alert_latency_cycles`` 20,
       ``contended_latency_cycles`` 23
   * - ``same_cell``
     - hits on one cell at gaps 0 to 4, two keys sharing a cell
     - pass
   * - ``epoch``
     - DR-6 sweep of the last eight headers with ``alert_ready`` high and
       low, advance held during back-to-back input (DR-10), carried alerts
       (DR-13)
     - pass
   * - ``scrub_rate``
     - scrub at 119 of 120 load after an advance
     - pass; ``scrub_cycles`` 30,722 (model 30,724, within one snapshot
       interval)
   * - ``table``
     - keys 0 to 31 with agreement 8 (DR-1), X, Y and Z with 16 taken
       entries (DR-11), a table full of marked entries
     - pass
   * - ``stall``
     - 2,000 cycles of ``alert_ready`` low (DR-2), threshold lowered
       mid-epoch
     - pass
   * - ``burst``
     - 16 keys on consecutive headers with no drop (DR-3), 40 full bitmaps
       (DR-12)
     - pass
   * - ``resets``, seeds 1 and 2
     - each reset alone in mid-traffic, both together, minimum lengths,
       access in the first cycles after release, reset in each cycle of a
       ring-to-core transfer from a random start (DR-4)
     - pass
   * - ``ring``
     - every register of every node, defaults, done bit, lone command,
       one-time advance after each reset (DR-14)
     - pass

Expected alerts come from the reference model through the committed
vectors, compared on every cycle. The bench was seen to fail on corrupted
copies of the vectors (a flipped alert bit, a changed ring read, a changed
scrub figure, a missing ``END`` record, a missing file), each with ``BENCH
FAIL`` and the record that failed.

Mutants
-------

``signoff run --only mutants`` on the default draw caught 28 of 30 mutants
over all modules and 18 of 20 in control logic, against bars of 26 and 14.
A draw with ``--seed 2`` caught 27 of 30 and 17 of 20. The survivors, which
still want better tests:

* a bit inversion of the destination hash, which only relabels bitmap
  positions and changes nothing at the ports,
* the carry between the halves of the 32-bit ``APPLIED`` counter, which
  needs 65,536 updates,
* one bit of the alert register's entry index,
* a redundant term in the status handshake's snapshot enable.

Weaknesses found by probing
---------------------------

* If the forty full-bitmap sources of the ``burst`` case repeat in a fixed
  round-robin whose round is a multiple of eight cycles, the rows' launch
  limits lock in phase with it, and in a model run only 24 of the 40 sources
  alerted after 100 rounds. With a shuffled order and random gaps all 40
  alert within about 16 rounds. ``burst`` uses the shuffled order, so this
  case is not covered by the bench and remains open.
* The scrub figure is measured through ring snapshots, about 145 clock
  edges apart, because the bench may not look inside the design.
