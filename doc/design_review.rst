Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later by reading the plan against the
requirements. Each fault below was shown with a failing case, and the plan
was changed as the fix column says. The last column names the test or run
that covers the case and its present outcome. A case marked open has its
test written but not yet passing, or no test yet, and is listed in
``signoff/pending``.

Bench runs are named by their ``+test`` plusarg in ``designs/sps_top.json``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run, outcome
   * - DR-1
     - Agreement 8, threshold 8, keys 0 to 16 crossing in turn. After 16
       alerts every entry has alerted and none is ever freed, so key 16
       never alerts and its cells never cross again.
     - serious
     - An entry whose alert has been taken can be replaced. Marked entries
       whose alert has not been taken are never replaced.
     - ``table``: keys 0 to 31 in turn with agreement 8 give 32 alerts,
       each once. Passes (``runs/bench.rst``).
   * - DR-2
     - ``alert_ready`` low for 2,000 cycles while 15 sources agree. Two
       more sources evict each other from the last entry and, reporting
       only when they cross, never alert in the epoch. A full FIFO or a
       threshold lowered mid-epoch loses a vote the same way.
     - serious
     - Every hit on a cell at or above the threshold reports, so a lost
       report is sent again while the source is active. The table merges
       repeats through the row mask.
     - ``stall``: 2,000 cycles of ``alert_ready`` low with 15 alerting and
       two interleaved sources, both extra alerts appear; a threshold
       lowered mid-epoch. Passes (``runs/bench.rst``).
   * - DR-3
     - *k* sources cross on consecutive headers in all rows. ``u_row0``
       waits behind 7\ *k* passing reports, and a 4-entry FIFO drops
       sources 6 to *k* in seven rows, so they never reach agreement.
     - serious
     - The local FIFO has 16 entries. A larger burst is dropped and
       counted, and the repeat rule of DR-2 sends it again.
     - ``burst``: keys 0 to 15 crossing in turn give 16 alerts and a drop
       count of zero. Passes (``runs/bench.rst``).
   * - DR-4
     - Both resets released together: the ring node is still in reset when
       the core leaves it, so the core runs about 39 cycles on unset
       configuration, and ``alert_valid`` is unknown in a four-state run.
     - serious
     - The core reset loads the core's configuration copy with the ring
       registers' defaults. The ring node sends its configuration again
       after either reset. The minimum core reset covers synchronizer,
       distribution and the cell clear only.
     - ``resets``: each reset alone in mid-traffic, both together, at the
       minimum lengths, from a random start, in each cycle of a
       ring-to-core transfer, with an access in the first cycle after each
       reset. A four-state Icarus run checks that no control output is
       unknown after reset. Passes, bench and four-state run (``runs/bench.rst``).
   * - DR-5
     - Timed from the ``clk`` port edge, ``alert_data`` allows about 280 ps
       of insertion, but the tree to a partition is about 340 to 450 ps, so
       the 415 ps output budget and the header hold fail by about 100 ps.
     - serious
     - Port budgets count from the mean clock arrival at the port
       registers (``at_mean_arrival``), and those registers lie within
       30 ps of their mean at the west end of the spine.
     - ``signoff`` timing at both corners, ports and clocks checks; flat
       timing report of the ``alert_data`` setup path and the ``hdr_dst``
       hold path. On the routed top the ports and clocks checks pass, and
       flat timing gives ``alert_data`` setup +255.2 ps at SS and
       ``hdr_dst`` hold +99.8 ps at SS and +52.7 ps at FF
       (``runs/flat_timing_final.txt``).
   * - DR-6
     - Key 5 crosses on the header just before an advance. The rows drop
       held reports when the new epoch reaches them, but the old op still
       in the pipeline posts eight reports into the cleared table, so key 5
       alerts on old data and cannot alert in the new epoch.
     - moderate
     - Ops carry their epoch through the row pipeline, and an op whose
       epoch differs from the row's current one posts no report. Marked
       entries survive the clear.
     - ``epoch``: a case crossing on each of the last eight headers before
       an advance, with ``alert_ready`` high and low; alerts equal the
       reference model's. Passes (``runs/bench.rst``).
   * - DR-7
     - Two keys crossing on consecutive headers give a second alert 26
       cycles after its header, so a worst-case latency taken from a
       workload reads over 22 without any fault. A header rate counted at
       the input reads 1.0 even when rows drop updates.
     - moderate
     - Latency is measured in a directed run with the chain idle and
       ``alert_ready`` high, for agreement counts 1 to 8, and the contended
       figure is printed apart. The header rate counts updates applied at
       the rows' update stage (``APPLIED``), and the workload's alerts must
       equal the model's.
     - ``workload``: ``FIGURE alert_latency_cycles`` (directed, 20
       expected), ``FIGURE header_rate``, ``FIGURE
       contended_latency_cycles``. Passes: 20, 1.000 and 23 (``runs/bench.rst``).
   * - DR-8
     - In a 5.4 um strap period of 84 M6 tracks, 56 for partition signals
       plus 14 for a strap pair plus 28 for the top is 98. Mirrored north
       partitions can put their free tracks half a pitch off the top's
       grid.
     - moderate
     - A partition uses at most two thirds of the M6 tracks, straps and
       pins included. The top's third lies in bands that fall on the top's
       grid for R0 and MX instances.
     - ``scripts/check_floorplan``: unobstructed M6 tracks per period in
       the partition, placed R0 and MX, at least one third. Passes on the placed row: the top keeps 35.7% of the tracks in the least period (``runs/row_m6_plan.rst``).
   * - DR-9
     - At ``BITMAP_W`` = 48 no primitive polynomial of degree log2 48
       exists. At 64 a cell is 520 bits, nine words and 18 macros, which
       fixed 4/4/3/3 columns cannot hold.
     - moderate
     - ``BITMAP_W`` is 16, 32 or 64, checked at elaboration. Word and macro
       counts are derived, and the floorplan script places macros by query
       for any count.
     - Elaboration at 16, 32 and 64 with a check of position range and
       macro count; floorplan script at 64 through global placement. Passes: 96, 112 and 144 macros, 24 and 48 rejected; the row placed at 64 with legal macros (``runs/row_width64.rst``).
   * - DR-10
     - 1.2 GHz against 1.19 Gpps leaves one cycle in 120 free, not 121.
       During back-to-back input no cycle is free, so an advance waits.
     - minor
     - Scrub time is about 30,700 cycles. An advance is held during
       back-to-back input, and the status shows it pending.
     - ``scrub_rate`` prints the scrub completion cycles at 119 headers
       per 120 cycles; ``epoch`` shows the advance held during
       back-to-back input. Passes; 30,722 cycles (``runs/bench.rst``).
   * - DR-11
     - Agreement 4, 16 taken entries, sources X, Y and Z crossing in every
       row. Y replaces a taken entry, Z must replace the open entry with
       fewest rows, which is Y, and the next Y report replaces Z. Neither
       key collects more than one row and neither alerts, while 15 entries
       hold finished keys.
     - serious
     - A new key takes a free entry, else the least recently matched taken
       entry, and only then the least recently matched open entry.
     - ``table``: X, Y and Z crossing with 16 taken entries all alert. Passes (``runs/bench.rst``).
   * - DR-12
     - Threshold 32, forty sources at total 31 set their last bit on forty
       consecutive headers. ``u_row7`` queues 16 reports and drops about
       23. These bitmaps are full, so no later header sets a new bit and
       the dropped sources never alert.
     - serious
     - Every hit at or above the threshold reports, not only one that sets
       a new bit. A repeat enters only an empty FIFO and is not counted as
       a drop. Each row launches at most one local report in eight cycles,
       so repeats leave chain slots for every row.
     - ``burst``: the forty sources keep sending after their last bit and
       every one alerts. Passes (``runs/bench.rst``).
   * - DR-13
     - An entry marked in epoch 0 is kept over the change because its alert
       was not taken. It is taken later and stays as a taken entry, so the
       same key crossing again in epoch 1 matches it and never alerts.
     - serious
     - Entries kept over a change become carried. A carried entry matches
       no report and becomes free when its alert is taken.
     - ``epoch``: an alert carried over a change and taken afterwards,
       then the same key alerting again in the new epoch. Passes (``runs/bench.rst``).
   * - DR-14
     - The ring node re-sends its configuration after a reset, including an
       epoch advance, so a completed advance is repeated after ``rst_n``
       alone and clears the counts collected since the reset.
     - moderate
     - The advance is a one-time command apart from the re-sent
       configuration. A reset of either domain never creates or repeats an
       advance, and one not yet accepted by the core is discarded.
     - ``ring``: an advance followed by ``rst_n`` alone and by
       ``ring_rst_n`` alone; the epoch count shows one change. Passes (``runs/bench.rst``).
   * - DR-15
     - Found later in a model run, not by the review. Forty full-bitmap
       sources repeat in a fixed round-robin of 80 cycles, a multiple of the
       eight-cycle launch limit. Each row's repeats then find the FIFO empty
       at the same phase every round, and only a few of the 40 sources
       ever alert.
     - moderate
     - The gap after each local launch is 8 or 9 cycles, chosen by an 8-bit
       shift register per row that steps at each launch, so the phase moves
       from launch to launch. This RTL change came after the freeze, and
       the design review is its reason.
     - ``launch_lock``: the forty sources in one fixed order for 200
       rounds. 9 of 40 alert with the fixed gap, and the run fails on that RTL;
       all 40 alert with the varied gap, the last in round 169. Passes
       (``runs/bench.rst``).
   * - DR-16
     - Found later by reading the IR-drop report. Every register file's
       read and write clocks were the ungated core clock, and the macro's
       Liberty charges 1.345 pJ on each edge of each clock pin whatever the
       enables are, about 6.5 mW a macro, most of the row's 127.4 mW.
     - serious
     - Each macro port's clock passes a clock gate of its own, enabled by
       the port's enable and transparent in ``shift``. The gates stand
       beside the clock pins and keep the macros' early clock. This RTL
       change came after the freeze, and the IR-drop report is its reason.
     - Row sign-off run ``row_v2``: 52.3 mW in the workload against
       127.4 mW, the register files 42.7 mW against 117.5 mW. Timing, DRC,
       LVS, equivalence and gatesim pass. The row's own VDD drop then
       peaked at 1.081% against 1.0%, at two large register clock buffers
       4.8 um of rail from the last M5 pair before the register files'
       halo. With M5 pairs every 2.7 um the row's whole sign-off run
       (``build/signoff/row``) reads 0.27% VDD and 0.34% VSS, and every
       other check passes (``runs/row_clock_gates.rst``).
   * - DR-17
     - Found later by reading the grid. The spine's lowest VDD rail
       (y = 170.91 um) has no vias to M5, because pdngen removed them
       (PDN-0195), and it reads the top's worst VDD drop.
     - moderate
     - pdngen ended the M5 straps 20 nm short of that rail's half-height,
       so the stacks stood beyond their straps. ``top_pdn_rails.tcl``
       lengthens the 97 straps and copies their stacks onto the rail.
     - Top sign-off run ``build/signoff/top`` with the rows at their own
       52.3 mW: 1.04% VDD and 1.01% VSS against 1.5%; the worst node is no
       longer on that rail (``runs/top_ir.rst``).
   * - DR-18
     - Found later by reading the hold repair. 805 of the top's 2,523 hold
       buffers delay the ``hdr_*`` inputs with BUFx2 chains, because the
       platform bars the HB delay cells with every ``*xp*`` cell. The top's
       hold buffers were 9.15% of its cell area against 8%.
     - moderate
     - The HB delay cells are freed for the top's hold repair alone
       (``top_post_cts.tcl``). The other hold buffers were not traced one
       by one.
     - The top routed over the gated row (``top_s5d``): 1,331 hold
       buffers, 6.78% of its cell area; the rebuilt row 5.07%
       (``runs/top_route.rst``).
   * - DR-19
     - Found later by reading flat timing. The alert register's clock
       arrives 67 ps before the mean of the port registers, outside their
       30 ps window, which gives the flat setup miss from ``alert_ready``.
     - moderate
     - Flat timing now lists the port registers of each clock against
       their own mean. On the rebuilt top they lie within 25.1 ps early
       and 12.9 ps late of it at SS, inside the window. The alert
       register was not 67 ps early against the other port registers:
       the budget counts from the late arrival at the reference register,
       and the capturing register's early arrival lies about 45 ps before
       it under the 5% derates, with no reconvergence credit against a
       reference pin. The port path itself was shortened (input buffer at
       its pin, repeaters).
     - Flat timing of ``top_s5d``: setup -2.1 ps from ``alert_ready`` at SS
       (was -5.8 ps), listed in ``signoff/pending`` under
       ``flat_timing``.
   * - DR-20
     - Found later by reading the slew report. The input buffer of
       ``ring_in_data[1]`` stood 152 um from its pin, and the port's own
       net missed the slew limit.
     - minor
     - Each input port's buffer stands 3 um inside the core at its pin
       after the clock tree, and its net gets BUFx4 repeaters in equal
       lengths of at most 80 um. Without the repeaters a ring input
       buffer at its pin drove 152 um at 0.43 ns of slew.
     - Top sign-off run ``build/signoff/top``: electrical passes, 13 of 13
       items (``runs/top_route.rst``).
   * - DR-21
     - Found later by reading flat timing of the rebuilt top. The tree
       builder hung the ring registers' subtree on the tree to the rows'
       ``ring_clk`` pins 80 um from its registers: 165 ps of clock slew at
       a leaf and a ring input 6.0 ps short of hold at FF.
     - moderate
     - The post-tree hook moves each buffer of that subtree to the centroid
       of its loads, leaves first. A leaf whose registers reach more than
       50 um from their centroid is split first, and a copy of its buffer
       on the same input net drives the far group (the two south-edge
       registers of one leaf).
     - Flat hold is met, and the ring clock's flop skew fell from 71.6 to
       37.9 ps. Before the split, top sign-off read 63.8 ps of clock pin
       slew at TT against 60 ps on four pins. In the release build the
       top's ``clocks`` check passes (``runs/top_route.rst``,
       ``runs/release.rst``).
   * - DR-22
     - Found later in sign-off of the release top. Hold repair after the
       tree put an HB4xp67 delay cell on the path from
       ``u_table.waiting[0]`` into ``u_table.alert_data[10]``. Routed, the
       path misses setup by 2.7 ps at SS, with 119 ps in that cell, while
       hold through it has +73.4 ps at FF.
     - moderate
     - An ECO stage in the top's final report
       (``flow/scripts/top_eco.tcl``) gives the slowest cell of each path
       with less than 10 ps of setup slack, in the routed top's own
       extraction, its faster Vt twin, which has the same footprint and
       pins, so no wire changes; a swap that takes hold through the cell
       below 5 ps is taken back. A first ECO that took the buffer out and
       routed again did not converge (``runs/top_route.rst``).
     - On a copy of the release top: 13 HB4xp67 hold buffers from RVT to
       LVT; ``signoff --only slack`` setup +10.3 ps, hold +4.3 ps; flat
       timing setup +10.3 ps, no limit missed (``runs/top_route.rst``).
       Closed in the clean build of ``7851a01``: top ``SIGNOFF PASS``,
       setup +10.3 ps, flat timing 0 limits missed
       (``runs/closure.rst``).

Release 1.2
-----------

The plan of release 1.2 (saturating counters in the RTL, synthesis unit by
unit, spare groups at both levels) was reviewed in the same way before it
was built.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - test or run, outcome
   * - R12-1
     - Spare scan flops created and marked ``dont_touch`` before the tree:
       the tree builder stops on a ``dont_touch`` flop (ODB-0370), and the
       scan stitch and hold repair cannot touch its nets. At about one
       hold buffer per four scan hops, five of twenty new hops per row
       would stay negative at FF.
     - serious
     - Only spare gates and tie cells are ``dont_touch``. Spare flops are
       left free through the tree, the stitch and hold repair.
     - Release build of ``130209a`` (``runs/release.rst``): both levels
       through the tree and routing with the spares, no ODB-0370 in
       either tree log, every spare flop a ``clk`` leaf and in chain 0.
       Row sign-off hold +4.7 ps at FF and ``SIGNOFF PASS``; top
       ``slack`` passes (hold +6.9 ps at FF), flat hold +0.5 ps at FF.
       Passes. The top failed on other items, so the release is not
       signed off.
   * - R12-2
     - A group of about 12 cells holds one OR4 and one NOR2, so release
       1.1's change (four OR4, two NOR2, one AO21) takes four groups, the
       farthest 28 to 60 um from the counter.
     - moderate
     - A group holds four OR4 and two NOR2 besides the rest (17 cells and
       two ties).
     - ``scripts/spare_report.tcl`` on each level: 22 complete groups in
       the row, farthest logic cell 18.6 um from a group; 14 at the top
       (``runs/spares.rst``). Passes.
   * - R12-3
     - Placing a spare flop at the nearest ungated leaf puts it beside the
       ring node on ``ring_clk``, of no use to a ``clk`` register, and
       stitching by place mixes two asynchronous shift clocks in one
       chain. No leaf exists yet where the spares are created.
     - moderate
     - Every spare flop's clock pin joins ``clk`` before the tree is
       built, and it is stitched only into a ``clk`` chain.
     - Scan chain report and scan shift of every chain with the spares
       in, on the release build of ``130209a``: the row's chain 0 holds
       3,557 flops with 22 spares and chain 1 (``ring_clk``) 59 with
       none, and the top's chain 0 holds 2,443 of its own flops with 14
       spares and the eight rows' (30,899 in all). Scan shift passes at
       both levels (``runs/release.rst``). Passes.
   * - R12-4
     - Mapping units apart is judged at placement, where setup differs
       from the routed figure by 20 to 45 ps, while the row's margin is
       +5.2 ps, so a split that costs 6 ps shows only after the base is
       built.
     - moderate
     - The trial is judged on the routed, extracted row with ``signoff
       run --only timing`` against +5.2 ps, and two units that share a
       failing path are mapped together.
     - ``runs/synth_trial.rst``: unchanged units give identical netlists.
       The routed row read -5.8 ps setup and -16.3 ps hold in shift. Both
       paths start at a row port and end in one unit or in the row's own
       registers, so no units were merged. The flow now keeps a setup
       margin and repairs hold on the row strap, and the release 1.2 row
       then read setup +11.4 ps and hold +7.2 ps. In the release build
       of ``130209a``, with the slew margin as well, it read +4.0 ps,
       1.2 ps under release 1.0.1, and +4.7 ps, with ``SIGNOFF PASS``
       (``runs/release.rst``). Passes.
