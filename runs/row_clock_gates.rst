Register file clock gates
=========================

Cause
-----

Every ``fakeregfile_128x64`` had its read and write clocks on the ungated
core clock. The macro's Liberty charges 1.345 pJ on each edge of each clock
pin whatever the enables are, so the 14 macros took most of the row's power
in the row's whole sign-off run ``row_full6``::

   power  total 127.4 mW on the run test=workload, mode func, corner TT
          macro_power_mw 117.5, clock_power_mw 4.39, leakage_power_mw 1.84

Fix
---

``sps_ram_128x64`` now passes each port's clock through its own
``sps_clock_gate``, enabled by ``rd_en`` or ``wr_en`` and transparent while
``scan_en`` is high. The row flow takes the 28 gates off the tree before
it is built (``row_pre_cts.tcl``), sizes them to ICGx4 LVT, and drives them
from the column buffers after it (``row_macro_clock.tcl``), so the macros
keep their early clock. At SS an ICGx4 LVT drives a 25 fF clock pin in
55.5 ps, against 63.1 ps for the BUFx6f that drove both pins before (sta on
the Liberty alone).

The rebuilt row (``build/flow/sps_row``, commit ``2e31162``) took 26
minutes from synthesis to GDS on 8 threads and routed with no violations.
Synthesis keeps the 28 gates apart (44 ICG cells with the FIFO's 16).

Results
-------

Whole sign-off run ``build/signoff/row_v2`` on the rebuilt row.

.. list-table::
   :header-rows: 1

   * - figure
     - ``row_full6`` (ungated)
     - ``row_v2`` (gated)
   * - power, workload, TT
     - 127.4 mW
     - 52.3 mW
   * - register file power
     - 117.5 mW
     - 42.7 mW
   * - IR drop, VDD
     - 0.896% (6.27 mV) at a clock buffer
     - 1.081% (7.57 mV) at ``clkload63``, missed
   * - average VDD drop
     - 0.395 mV
     - 0.347 mV
   * - worst setup and hold, every mode and corner
     - +3.0 ps, +6.4 ps
     - +2.9 ps, +6.4 ps
   * - slack, electrical, DRC, LVS, equivalence, gatesim, mutants
     - pass
     - pass
   * - verdict
     - ``SIGNOFF PASS``
     - ``SIGNOFF FAIL`` on ``ir``

The total current halved, but the worst VDD drop rose and now misses the
row's 1.0% share. It lies at (27.108, 100.71), among column B's clock gates
for word 1, which stand 1.35 um from the macro's pin edge (x = 29.0). An
ICG's latch and clock pin switch every cycle whether it is enabled or not,
and the two ICGx4 and the tree's dummy load ``clkload63`` draw more there
than the one BUFx6f did. The rails at the macro edge are fed from one side
only. The next step is to stand the gates further into the logic band and
apart from each other, and to judge it with the row's IR run before
routing the top on it.

The run's ``record`` check also failed, because ``runs/signoff.csv``
still held the ungated row's power and the contended latency from before
the varied launch gap (23, now 24). The file now holds ``row_v2``'s
figures. The top was not rebuilt to GDS on the gated row (see
``top_route.rst``).

IR drop at the band edges
-------------------------

The worst nodes of ``row_v2`` were not the clock gates themselves. Sorted
by voltage, ``build/signoff/row_v2/ir/VDD.voltage.csv`` begins::

   clkbuf_leaf_21_clk_regs,VDD,M1,27.0000,100.7100,0.692434
   clkload63,VDD,M1,27.1080,100.7100,0.692434
   clkbuf_4_9__f_clk_regs,VDD,M1,26.0820,100.7100,0.693098

Two BUFx24 register clock buffers, 23 and 28 uW in the workload, stand at
the east end of the west logic band, whose rails stop at the halo of
column B's register files (x = 27.918). The core grid's M5 pairs came every
5.4 um, and the last one in that band stood at x = 23.11, so those buffers
drew their current through 4.8 um of 18 nm M1 and M2 rail. The next pair,
at x = 28.5, fell inside the halo and was left out. The other worst nodes
(x = 27.0 at y = 128.25, 15.93 and 20.25) are the same case.

``flow/scripts/row_pdn.tcl`` now lays the core grid's M5 pairs every
2.7 um, as over the register files, so no cell lies more than 2.7 um of
rail from a pair. The row was rebuilt from synthesis with this grid
(``build/exp/row_m5``, 6 threads, 38 minutes), routed with no violations,
and judged with ``signoff run --only power,ir``
(``build/signoff/row_m5_ir``)::

   PASS  power        4 of 4 items passed, 809 s
   PASS  ir           2 of 2 items passed, 887 s
   figures: power_mw=52.265

.. list-table::
   :header-rows: 1

   * - figure
     - ``row_v2`` (M5 every 5.4 um)
     - ``row_m5_ir`` (M5 every 2.7 um)
   * - worst VDD drop
     - 1.081% (7.57 mV)
     - 0.27% (1.91 mV)
   * - worst VSS drop
     - 0.894%
     - 0.34% (2.35 mV)
   * - average VDD drop
     - 0.347 mV
     - 0.153 mV
   * - power, workload, TT
     - 52.3 mW
     - 52.3 mW

The worst VDD node is now ``clkbuf_leaf_49_clk_regs`` at (27.0, 129.87),
the same kind of place, at a quarter of the drop.
