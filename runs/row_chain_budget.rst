Row chain budget
================

The first placement of the row at 833 ps used a report-chain input budget of
608 ps, which left the row 200 ps from ``chain_in_valid`` to its registers.
Every one of the 30 worst endpoints started at ``chain_in_valid``::

   setup slow  WNS    -91.3 ps  TNS    -6141.8 ps
     -91.3      7  chain_in_valid   u_report.launch_wait[1]$_SDFFE_PN0P_/D
     -86.1      9  chain_in_valid   u_report.u_fifo.count[3]$_SDFFE_PP0P_/D
     -77.5      8  chain_in_valid   u_report.chain_out_data[58]$_SDFF_PP0_/D

``chain_in_valid`` is not only registered. It selects between the arriving
report and the FIFO head for all 74 bits of the chain register, and it
steers the FIFO's launch limit, pointers and count, seven to nine stages
after placement (about 260 ps at SS). The outputs had the opposite problem
at 150 ps: ``chain_out_data[53]`` reached its pin 165 ps after the clock,
15 ps over what the budget left. Register-to-register
paths were all positive (worst +128 ps), so the budget, not the logic, was
out of balance.

The hop was split again from its parts: 200 ps for the sending row from its
chain register to the pin, 358 ps for the receiving row from the pin through
the chain multiplexer and FIFO control, 60 ps for the skew between the two
rows' registers, and 190 ps for the top's wire and repeaters over a hop of
about 110 um. That gives ``chain_in_*`` an input delay of 450 ps and
``chain_out_*`` and ``scrub_done`` an output delay of 608 ps, written in
``constraints/sps_row.func.sdc`` and ``signoff/sps_row.toml``.

.. list-table::
   :header-rows: 1

   * - budget
     - setup WNS at SS
     - TNS
   * - input 608 ps, output 658 ps
     - -91.3 ps
     - -6141.8 ps
   * - input 450 ps, output 608 ps
     - +14.5 ps
     - 0

The worst paths are now the chain outputs (+15 ps) and ``chain_in_valid``
into the FIFO count (+29 ps). The worst register-to-register path is the
majority decode, ``u_pipe.result_cell[33]`` to ``u_report.report_key[23]``
at +105 ps: the total bits fan out to 64 comparators through two buffers,
followed by four MAJ stages. Placement ran repair_design only; timing repair
comes with the clock tree.

Left open: the 190 ps top budget must be checked against the routed hops,
and ``chain_in_valid`` would gain most from fewer stages ahead of the FIFO
count.
