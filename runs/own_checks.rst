Own checks
==========

Each check that the project writes was run once on a bad input to see it
fail, as well as on the design.

.. list-table::
   :header-rows: 1

   * - check
     - on the design
     - bad input and result
   * - ``scripts/check_elaboration.sh``
     - passes: 96, 112 and 144 macros and position widths 4, 5 and 6 at
       ``BITMAP_W`` 16, 32 and 64; 24 and 48 rejected
     - ``BAD_WIDTHS=32`` (a legal width given as illegal): ``FAIL
       BITMAP_W=32 elaborated``, exit 1
   * - ``tests/fourstate/run.sh``
     - passes with both resets held 160 cycles, released together and with
       the ring 1 us later
     - ``+reset_cycles=3``: ``FAIL ring_out_valid unknown at cycle 8`` and
       on every later cycle
   * - ``scripts/check_floorplan.tcl``
     - passes on the placed row and top (``runs/row_m6_plan.rst``)
     - the row database with the strap offset error: ``FAIL M6 mirror``
   * - ``model/gen_cases.py --check``
     - all nine vector files match
     - a changed vector file fails (``tests/test_model.py``)
   * - ``tb/sps_tb.sv``
     - ten runs pass (``runs/bench.rst``)
     - corrupted vectors each give ``BENCH FAIL`` (``runs/bench.rst``)
