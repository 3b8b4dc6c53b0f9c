Top static IR drop
==================

The top's supply is fed from the micro-bump array of the specification
(``signoff/sps_top.bumps.toml``), 8 x 8 pads a rail at a 43.2 um pitch,
each pad feeding its M9 strap at three points. The first whole sign-off
run of the routed top (``build/signoff/top_full1``, flow files of commit
f2d4258) read::

   FAIL  power        4 of 5 items passed, 1829 s
           note: each sps_row counts with the 127.4 mW of its own run
   OPEN  ir           0 of 2 items passed, 2018 s
           fail drop/VDD: 6.0217 % (at most 1.5), 42.2 mV at u_row7 (300.456, 91.058)
           fail drop/VSS: 5.8983 % (at most 1.5), 41.3 mV at u_row0 (43.848, 276.56)

The power item failed only because its pending row had gone stale; the
power itself was measured.

Diagnosis
---------

The drop is spread over the die, not confined to one spot. Of the 108,319
VDD nodes, 28,171 drop more than 1.5% and 4,393 more than 3%, and even the
filler cells in the north-east corner, 30 um from the nearest bump, read
2.5%. The worst nodes are the rows' centres.

Each row draws 127.4 mW, of which 117.5 mW is its 14 register files (6.6 mW
from the macro's Liberty and the specification's 1.8 mW estimate on top).
The eight rows make about 1.0 W on 0.126 mm2, 8.1 W/mm2, or 21.6 mA a bump.
The top grid has one 1.6 um M8 and one 1.6 um M9 strap a net every 21.6 um,
so each layer is about 7% metal a net. At the sign-off's 0.4 ohm a square
on M9 that is an effective sheet of about 5.4 ohm a square, and a periodic
bump array on such a sheet drops roughly J a^2 R / 2 pi times a logarithm
of the pitch over the pad, about 40 to 55 mV. That matches the reading.

Attempt with three straps a net
-------------------------------

The kit caps M8 and M9 at 2 um wide, so a trial grid laid each net as
three 2 um straps 1 um apart, centred where the single strap was (3.75
times the metal). pdngen stopped at the floorplan::

   [WARNING PDN-0178] Remaining channel (4.6800, 359.0440) - (82.5600, 363.9690) on M5 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

The 4.9 um strip between the north rows and the die edge then held only
the VDD group on M8, and there was no room for a VSS strap to join the M5
straps there. The trial was stopped and the grid left as it was.

Next
----

A grid with several times the metal must interleave the nets finely on M8
and M9 (straps of at most 1.8 um with 1 um gaps fit both nets into the edge
strips), keep its M8 pitch in step with the rows' 5.376 um M6 strap period
so that every row strap still gets via stacks, and leave the H-tree drops
a clear M7 column over each partition. The bump pitch must divide the new
strap period. The top IR item stays open in ``signoff/pending`` until then.
