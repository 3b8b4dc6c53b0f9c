Synthesis unit by unit
======================

Both levels are synthesized by ``flow/scripts/synth_units.tcl``. It reads
the elaborated design, finds the units below the level's top module
(instances whose module is not a library cell or macro), and maps each
unit and the level's own logic in a yosys process of its own, with the
flow's mapping steps (``flow/scripts/synth_unit.tcl``). It then joins the
netlists, flattens them and merges the units' port wires. A process of its
own starts from the same state whatever the other units hold, so a unit's
netlist depends only on its own sources. Gates keep their unit's prefix
(``u_pipe._06236_``) and registers their names, as before.

The flat script let ABC work across unit boundaries, so an RTL change in
one unit moved gates in others. Release 1.1's ECO met that: its ``equiv``
compared release 1.0.1's hash logic with a fresh flat synthesis that had
decomposed the same parity trees differently, and signoff 1.6d left eight
``u_pipe.index_cell`` registers undecided.

Netlists of unchanged units
---------------------------

``scripts/synth_trial.sh OUT PATCH MODULE...`` synthesizes both levels
from the committed RTL and from a copy with the patch applied, each in its
own tree, and compares every unit's netlist byte for byte. The named
modules must differ and every other module must be identical. It was run
on release 1.0.1's RTL with release 1.1's RTL change (``eco1/1-rtl.patch``
at ``930d463``)::

   synth_trial: sps_row  sps_row             160 cells  identical as expected
   synth_trial: sps_row  sps_row_pipe       6706 cells  identical as expected
   synth_trial: sps_row  sps_row_regs        864 cells  changed   as expected
   synth_trial: sps_row  sps_row_report     3117 cells  identical as expected
   synth_trial: sps_row  sps_row_scrub        30 cells  identical as expected
   synth_trial: sps_top  sps_top              32 cells  identical as expected
   synth_trial: sps_top  sps_top_epoch        82 cells  identical as expected
   synth_trial: sps_top  sps_top_header      951 cells  identical as expected
   synth_trial: sps_top  sps_top_regs        544 cells  identical as expected
   synth_trial: sps_top  sps_top_reset         4 cells  identical as expected
   synth_trial: sps_top  sps_top_table      5874 cells  changed   as expected
   synth_trial: PASS only sps_row_regs sps_top_table differ

The same run with only ``sps_row_regs`` named fails, as it must::

   synth_trial: sps_top  sps_top_table      5874 cells  changed   FAIL expected identical
   synth_trial: FAIL

With the counters folded into ``rtl/``, the committed RTL is release 1.2's,
and ``tests/cases/wrapping_counters.patch`` turns it back into release
1.0.1's. That form of the trial gave the same result (``97d7d62``, 4 min
15 s on 4 cores)::

   ROW_VIEWS=... scripts/synth_trial.sh build/synth_trial tests/cases/wrapping_counters.patch sps_row_regs sps_top_table
   synth_trial: sps_row  sps_row_regs        809 cells  changed   as expected
   synth_trial: sps_top  sps_top_table      5893 cells  changed   as expected
   synth_trial: PASS only sps_row_regs sps_top_table differ

with the other nine modules identical and of the sizes above. The top's
synthesis reads the row's timing view, and both trials took the view of
release 1.0.1's routed row.

In the flattened level netlists the cells under ``u_pipe``, ``u_report``
and ``u_scrub`` of the row, and under every top unit but ``u_table``, are
the same lines in both syntheses.

Cost at synthesis
-----------------

.. list-table:: Synthesis of release 1.0.1's RTL
   :header-rows: 1

   * - level
     - flat script, cells and area
     - unit by unit, cells and area
   * - ``sps_row``
     - 13,514, 5,867.2 um2
     - 14,034, 5,887.9 um2
   * - ``sps_top``
     - 10,181, 53,632.4 um2
     - 10,219, 53,640.9 um2

The areas include the register files and, at the top, the eight rows. The
first join left every unit port wire as an alias of the net that it
joins, and the pass-through buffering gave each one a BUFx2 (1,136 in the
row, ``clk`` among them). The join now merges them first (``930d463``).

Routed row
----------

Setup at placement differs from the routed figure by more than the row's
margin, so the cost was judged on the routed row. Release 1.0.1's RTL was
taken through the whole row flow with the new script (``make FLOW_CORES=8
row-final``, 74 min) and then ``signoff run signoff/sps_row.toml --only
timing -j 4`` (4 min)::

   FAIL  slack        32 of 36 items passed, 153 s
     fail setup/func/SS: -0.005815 ns (at least 0), chain_in_valid to u_report.chain_out_data[27]$_SDFF_PP0_/D; 12 of 8302 endpoints miss, by 0.02816 ns in all
     fail hold/shift/SS: -0.015551 ns (at least 0), row_id[1] to core_row_id[1]$_DFF_P_/D; 3 of 8302 endpoints miss, by 0.04587 ns in all
     fail hold/shift/FF: -0.0163 ns (at least 0), row_id[1] to core_row_id[1]$_DFF_P_/D; 3 of 8302 endpoints miss, by 0.04847 ns in all

.. list-table:: Routed row, release 1.0.1's RTL
   :header-rows: 1

   * - figure
     - release 1.0.1 (flat script)
     - trial (unit by unit)
   * - worst setup, ``func`` SS
     - +5.2 ps, ``chain_in_valid`` to ``u_report.chain_out_data[17]``
     - -5.8 ps, ``chain_in_valid`` to ``u_report.chain_out_data[27]``
   * - worst hold
     - +3.3 ps, ``shift`` FF, ``row_id[2]`` to ``core_row_id[2]``
     - -16.3 ps, ``shift`` TT and FF, ``row_id[1]`` to ``core_row_id[1]``
   * - cells, hold buffers, SLVT (flow SDC, routed)
     - 16,190, 5.07%, 5.3%
     - 16,859, 5.81%, 15.4%

Both failing paths were already the row's worst paths in release 1.0.1.
Each starts at a row port and ends in one unit (``u_report``) or in the
row's own registers, so no failing path is shared by two units and no two
units were mapped together. The setup path is the report chain's select.
It carries the 450 ps input budget of ``chain_in_valid``, and the flow's
repair stopped at +0.3 ps on it after the tree, 6.1 ps above sign-off. The
hold path is the row strap: the functional SDC drops hold on it, so the
flow never repaired it, while shift-mode sign-off times ``row_id`` into
its scan flops with no input delay. In release 1.0.1 it passed by 3.3 ps
because the strap's input buffer also drove a long wire.

Two fixes followed (``49aedc7``). The flow SDC times hold on ``row_id``
with the shift mode's zero input delay, and the row's repair keeps a 15 ps
setup margin (``SETUP_SLACK_MARGIN``). The repeat of the trial is the
release 1.2 row, with the new RTL and the spare groups: its figures are
in ``runs/release.rst``.
