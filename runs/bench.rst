Bench and mutants
=================

The top-level bench (``tb/sps_tb.sv``) was run through ``signoff run
signoff/sps_top.toml --only lock,design,bench,mutants`` and ``signoff run
signoff/sps_row.toml --only lock,design,bench,mutants`` on the sources of
commit ``1f4235f`` with the bench as it stands here. The row is tested where
it stands, as the eight copies inside the top. All ten runs pass on both
levels. The eleventh run, ``launch_lock``, came with the varied launch gap,
and the bench as it stands here (eleven runs) passed in
``build/signoff/bench_dr15_new`` on the top. Its mutant runs are listed in
``runs/README.rst`` with the commit that they ran on. They simulate 1.115 ms in all, 47 us more than before the checks
for the survivors below were added. Signoff timed the simulation at 16.0 s
in the top's run and 14.2 s in the row's (the Verilator build takes about 3
to 10 minutes, with the machine's load).

.. list-table::
   :header-rows: 1

   * - run
     - covers
     - result
   * - ``workload``
     - 119 of 120 load, directed latency for agreement 1 to 8, back-to-back
       header rate, contended latency
     - pass; ``header_rate`` 1.000, ``alert_latency_cycles`` 20,
       ``contended_latency_cycles`` 24 (23 before the varied launch gap)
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
   * - ``launch_lock``
     - 40 full bitmaps repeated for 200 rounds in one fixed order of 80
       cycles (DR-15)
     - pass in ``bench_dr15_new``, with the launch sequence in the RTL; fails
       in ``bench_dr15_old`` on the fixed gap of commit ``e0f1c6b``
   * - ``resets``, seeds 1 and 2
     - each reset alone in mid-traffic, both together, minimum lengths,
       access in the first cycles after release, reset in each cycle of a
       ring-to-core transfer from a random start (DR-4); resets at ring
       cycles 0 to 12 and 30 of a burst that writes and samples every node
       in turn, with every snapshot read before a new sample; ring words in
       flight as a ring reset of the minimum length starts, alone and with
       ``rst_n``, and no word on ``ring_out`` from the 4th ring edge until
       new words return
     - pass
   * - ``ring``
     - every register of every node, defaults, done bit, lone command,
       one-time advance after each reset (DR-14); ``LINK`` of every node two
       and three ring cycles after a configuration or ``SAMPLE`` write; the
       age of a snapshot taken during back-to-back headers, between the
       ``SAMPLE`` data word and two ring periods after it
     - pass

Expected alerts come from the reference model through the committed
vectors, compared on every cycle. The bench was seen to fail on corrupted
copies of the vectors (a flipped alert bit, a changed ring read, a changed
scrub figure, a missing ``END`` record, a missing file), each with ``BENCH
FAIL`` and the record that failed.

Mutants
-------

The mutant runs above use the default draws. Both levels pass their bars.

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
     - bars
   * - ``sps_top``
     - 26 of 30 (86.7%)
     - 18 of 20 (90%)
     - 85%, 70%
   * - ``sps_row``
     - 27 of 30 (90%), one more proved equivalent
     - 20 of 20 (100%)
     - 85%, 70%

The previous runs of the same draws left 26 of 30 and 17 of 20 at the top,
and 25 of 30 and 19 of 20 in the row. Three checks were added for the
survivors that show at the ports, and each was seen to fail on a copy of
the RTL with the mutant applied by hand:

* ``LINK`` two and three ring cycles after a write catches the request of
  ``u_row0``'s configuration transfer dropped after one ring cycle (top
  101, caught by ``ring``).
* The snapshot age catches the snapshot enable ``core_req & core_ack``,
  which copies the counters until the request falls, about three ring
  periods late (row 7 and 104, caught by ``ring``).
* The ring reset with words in flight catches a row node whose
  ``out_valid`` ignores the ring reset. The valid bits of the words in the
  rows then shift on through the reset, and one leaves ``ring_out`` with
  data zero at the 12th ring edge after the fall (row 15, caught by
  ``resets``).

The snapshot reads after each reset of the sweep were seen to fail on two
more hand-made changes outside the draws: a row's sample-valid flag kept
over a ring reset, and a row's snapshot kept over a core reset.

Survivors
---------

The survivors below were judged not to show at any port or register of
the top within the specified reset lengths, or to need a longer run than
the bench can afford. Each was also applied to a second ``sps_top`` run
beside the bench's own under the same inputs, in all ten runs, and the
reset, handshake and scrub survivors (top 19, 96 and 109, row 9 and 11)
also in a denser sweep of all three resets at ring cycles 0 to 36 of the
sweep's burst. No output of the two ever differed. These are weaknesses of
the bench and are listed as such.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - mutant
     - change
     - why it is not caught
   * - top 5
     - ``scrub_done_q[2]`` held at 1 in ``sps_top``
     - The eight rows take the same updates, epoch and reset, so their
       ``scrub_done`` outputs are always equal and the other seven give the
       same ``all_scrubbed``.
   * - top 19, top 96
     - core reset lost on the first stage (``u_row4``) or the second stage
       (``u_row5``) of the status request synchronizer
     - The stage after it and the acknowledge are held by the same reset,
       which lasts at least 160 edges. Without it the second stage changes
       nothing after the first reset edge, and the first stage moves the
       copy one edge earlier after the release, while the counters still
       hold their reset values.
   * - top 20
     - clock of the gate of report FIFO entry 0 in ``u_row3`` inverted
     - The entry then stores on the falling edge the data that it would
       store on the next rising edge. The entry at the write pointer is the
       head only when the FIFO is empty or full, and it is written only
       when the FIFO is not full, so no read sees the early store.
   * - top 21
     - bit 4 of the destination remainder inverted
     - Bitmap positions are relabelled one to one, so every total, report
       and alert is unchanged.
   * - top 109
     - the acknowledge term of the status request's issue condition in
       ``u_row5``
     - The ring sees the acknowledge high only while its request or its
       wait flag is set, after either reset, so the term never decides.
   * - row 5
     - bit 5 of the upper ``APPLIED`` half held at 0 when not counting
     - It needs 2,097,152 applied updates after a reset. In a timed
       ``ring`` run the 65,636 back-to-back headers of the carry check took
       about 0.7 s, so this count would take about 22 s in the bench build
       and more in a mutant build, against 40 s for all runs together.
   * - row 9
     - scrub ops issued in every free cycle after the scrub is done
     - Every cell then already holds the current tag, so such an op writes
       it back unchanged. The op in the cycle of an epoch change carries
       the new epoch and empties a stale cell, as the scrub does later.
   * - row 11
     - core reset lost on the first stage of the configuration request
       synchronizer
     - The ring drops its request within about four ring cycles of the
       core reset starting, so the stage holds zero well before the
       160-edge reset ends, and the second stage is held meanwhile.

Weaknesses found by probing
---------------------------

* The phase lock of the launch limit (DR-15), found first in a model run,
  is now covered by ``launch_lock``. With the fixed gap of eight cycles
  only 9 of its 40 sources alert in 200 rounds, and that bench run fails on
  the fixed-gap RTL (``build/signoff/bench_dr15_old``: ``workload``,
  ``same_cell``, ``table``, ``stall``, ``burst`` and ``launch_lock`` fail).
  With the varied gap all 40 alert, the last in round 169, and all eleven
  runs pass (``build/signoff/bench_dr15_new``).
* The scrub figure is measured through ring snapshots, about 145 clock
  edges apart, because the bench may not look inside the design.
