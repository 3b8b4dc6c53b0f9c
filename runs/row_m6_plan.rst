Row M6 plan
===========

The row shares M6 with the top. Straps run every 2.688 um (42 tracks), VDD
and VSS in turn, with a VDD strap along mid-height; between two straps a
band of 15 tracks is blocked for the top (``flow/scripts/row_pdn.tcl``,
``flow/scripts/row_m6_bands.tcl``). The die height is 0.032 um above a
multiple of 0.128 um, so the M6 tracks of R0 and MX copies fall on the top's
tracks.

The second placement failed the floorplan check
(``make -f flow/flow.mk row-check``)::

   PASS M6 share: top keeps 906 of 2559 tracks (35.4%), least in a 5.376 um period 35.7%
   FAIL M6 mirror: the top's tracks are the same for R0 and MX copies, height 163.744 um
   Floorplan check: 1 failed

Two faults showed in the database. pdngen takes a strap's offset to its
centre line, not its edge, so every strap lay 0.144 um below the plan (the
lowest VSS strap spanned 3.632 to 3.920 um instead of 3.776 to 4.064 um).
And the band loop stopped at the last band whose centre lay inside the die,
so the partial band at the bottom edge (0 to 0.368 um) had no partner at
the top edge. The offset now names the centre, and the loop runs while a
band still reaches into the die.

.. list-table::
   :header-rows: 1

   * - run
     - top's M6 tracks
     - least in a strap period
     - mirror
   * - before
     - 906 of 2559 (35.4%)
     - 35.7%
     - fails
   * - after
     - 912 of 2559 (35.6%)
     - 35.7%
     - passes

Each strap period keeps 30 of its 84 tracks for the top, so the partition
uses 64%, straps and the clock pin included, against the specification's
two thirds. The check was run on the faulty database and failed as shown, so
it is seen to catch a broken plan.

The abstract (``make -f flow/flow.mk row-abstract``) keeps the bands open in
the LEF: M6 is obstructed only where the row routes, 0.032 um clear of the
straps and 0.016 um outside each band, with a hole around the ``clk`` pin.
