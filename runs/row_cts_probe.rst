Row clock-tree probe
====================

After the row placed with +15.0 ps of setup slack, the stock ORFS clock
tree step was run once on it (``make -f $FLOW_HOME/Makefile ... grt`` from
``3_place.odb``, 6 cores, commit ``8958e1d`` plus the flow as committed),
with no hook of the project's own after the tree. It stopped in hold
repair::

   [INFO CTS-0011]  Clock net "clk" for macros has 44 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 2574 sinks.
   [INFO RSZ-0046] Found 5251 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -303.349 | -263362.938 | core_rst_n$_DFF_P_/D
   [WARNING RSZ-0066] Unable to repair all hold violations.
   [INFO RSZ-0032] Inserted 3567 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Diagnosis
---------

The worst endpoints are the port registers (``core_rst_n``, the update
input register, ``chain_out_data``) at about -300 ps. Their input budgets
come from ``at_mean_arrival``, which before the tree is ``-clock clk`` with
no reference pin, so after the tree the whole insertion delay of about
300 ps counts against the input's minimum delay of zero. The flow repaired
hold with the SDC as read before the tree. The next group is the scan
shift paths (``applied_high[11]/SI``, -112 ps), where chain neighbours lie
on branches of a tree that also balances the 44 macro clock pins, and on
the 16 gated FIFO branches.

Fix for the next run
--------------------

* Set ``SKIP_CTS_REPAIR_TIMING = 1`` and add a ``POST_CTS_TCL`` hook that
  sets ``::clock_tree_built 1``, sources the SDC again (so that
  ``at_mean_arrival`` adds its reference pin), then repairs setup and hold
  and legalizes.
* Take the macros' clock pins off the tree before it is built and hang
  them on the register tree afterwards, so that the macros and the flops
  are not balanced as two trees with different latencies.
* Estimate clock wires on M5 (``set_wire_rc -clock -layer M5``).

Not checked: setup after the tree, routing. The run's database is not kept.

Second run: constraints read again after the tree
-------------------------------------------------

The tree step was run again from the same placement with
``SKIP_CTS_REPAIR_TIMING = 1`` and the hook ``flow/scripts/post_cts.tcl``,
which sets ``::clock_tree_built``, reads the flow SDC again, propagates the
clocks and repairs setup, then hold with a 5 ps margin. The macros' clock
pins were still on the tree. The step took 50 s::

   [INFO RSZ-0046] Found 2335 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 3317 hold buffers.

Read afterwards with ``flow/scripts/report_timing.tcl`` (placement
parasitics, propagated clocks):

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - first tree run
     - second tree run
   * - setup WNS at SS
     - +15.0 ps
     - stopped
     - +17.8 ps
   * - hold WNS at FF
     - -7.0 ps (ideal clocks)
     - -303 ps before repair, stopped
     - -43.2 ps (TNS -708 ps)
   * - cells
     - 14,866
     - 
     - 18,717
   * - cell area
     - 2,357 um2
     - 
     - 2,763 um2

The port budgets now count from the tree, and setup holds. Hold is still
short by 43 ps. Cell area grew by 406 um2 (15%), most of it in the 3,317
hold buffers, so the hold buffers alone are very likely over the 8% limit;
their exact share was not counted. The next step is to take the macros'
clock pins off the tree and hang them on the register tree, estimate clock
wires on M5, and read where the remaining hold paths start (scan shift
paths between chain neighbours on different branches are the likely
group).
