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

Second grid
-----------

A second trial kept pdngen's channel repair satisfied by leaving the
core grid's M8 as it was, which pdngen removes over the rows in any case,
and added three things (``flow/scripts/top_pdn.tcl``):

* M9 straps 1.6 um wide, 32 to a column step (5.346 um a net, four times
  the metal), placed so that a gap of 1.07 um is centred on each
  partition's clock pin, where its M7 drop runs.
* A row grid with 1 um M8 straps midway between the rows' M6 straps.
  Wider straps (1.2 to 1.6 um) made pdngen drop every M6 to M9 stack, and
  the rows were left unconnected (PSM-0069 in a scratch run).
* Via stacks of at most four cuts across at a 0.114 um pitch, which keeps
  the M6 pads 0.37 um high and the M7 pads 0.63 um wide, under the deck's
  0.64 um, and the V6 cuts 82 nm apart.

The bump array moved to the new M9 pitch: 42.768 um (eight strap periods),
each pad over three straps of its own net. The whole sign-off run of the
routed top (``build/signoff/top_full3``) then read::

   PASS  drc          3 of 3 items passed, 2252 s
   OPEN  ir           1 of 2 items passed, 1658 s
           fail drop/VDD: 1.9169 % (at most 1.5), 13.4 mV at u_header.east_key[2]$_DFF_P_ (124.659, 170.91)

.. list-table::
   :header-rows: 1

   * - figure
     - first grid
     - second grid
   * - VDD drop
     - 6.02%
     - 2.20% (``top_ir3``)
   * - VSS drop
     - 5.90%
     - 1.95% (``top_ir3``)
   * - DRC markers judged
     - M6.W.2 354, M7.W.2 315, V6.S 31,203
     - none

Every VDD node above 1.0% lies on the spine's lowest cell row, at
y = 170.91 um. pdngen removed that rail's vias to M5 along the whole
spine::

   [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (124.6920 um, 170.9130 um) for VDD

so those cells draw their current along M1 and M2 from the rows above.
The rest of the die is within 1.0%.

That run is not the grid's verdict. It started while the row's own run
on the rebuilt row GDS was still going, so sign-off counted each row only
with its Liberty power::

   note: the power of sps_row is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

and the total came to 5.5 mW instead of about 1 W. Power, IR and levels
were run again once the row had passed (``build/signoff/top_ir3``)::

   PASS  power        4 of 4 items passed, 624 s
           note: each sps_row counts with the 127.4 mW of its own run
   OPEN  ir           0 of 2 items passed, 830 s
           fail drop/VDD: 2.1971 % (at most 1.5), 15.4 mV at u_header.east_key[2]$_DFF_P_ (124.659, 170.91)
           fail drop/VSS: 1.952 % (at most 1.5), 13.7 mV at u_row4 (43.848, 88.4)
   PASS  levels       1 of 1 items passed, 0 s

At 1,024 mW the second grid drops 2.20% on VDD (87 nodes over 1.5%, all
but a few on the spine rail; 1.72% elsewhere) and 1.95% on VSS at the rows'
centres, against 6.02% and 5.90% on the first grid.

Next
----

The lowest spine row needs its own path to M5: a spine that starts 0.7 um
further from the rows' halo, or M5 vias that stop short of it. The rows'
centres need about a quarter less drop, from wider M8 straps over the rows
(pdngen must then keep the M6 to M9 stacks) or a denser bump array. The
top IR item stays open in ``signoff/pending`` until then.

The spine's lowest rail
-----------------------

The M2 to M5 stacks were not removed for spacing. pdngen ends each M5
strap of the core grid at 170.89 um, 20 nm below the half-height of the
lowest VDD rail (170.901 to 170.919 um), so the 46 nm tall VIA45 pad
(170.887 to 170.933 um) stands 3 nm beyond its strap, and pdngen drops the
whole stack (PDN-0195, 97 straps). ``flow/scripts/top_pdn_rails.tcl``
(POST_PDN_TCL) now adds a 3 nm M5 patch at each such strap end and copies
the strap's nearest stack onto the rail; a scratch session on the top's
floorplan found the 97 ends and nothing else::

   [INFO FLW-1134] Top grid: 97 M5 strap ends joined to the outermost rail of their net.

The gated row also lowers the rows' share of the current: each row draws
52.3 mW in its workload instead of 127.4 mW (``row_clock_gates.rst``).

``signoff run --only power,ir,electrical`` on the top rebuilt with both
changes (``build/signoff/top_s5b_pie``) read::

   FAIL  ir           2 of 3 items passed, 920 s
           fail pending/*: nothing fails under the pending row sps_top:ir: remove the row

   VDD  Worstcase IR drop: 6.35e-03 V   Percentage drop  : 0.91 %
   VSS  Worstcase IR drop: 5.18e-03 V   Percentage drop  : 0.74 %

That run found no whole sign-off run of the row in its build, so it
counted each row with its Liberty power only:

   note: the power of sps_row is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

The figure is therefore an estimate until the top's whole run reads the
rows at their own power.

The top's whole sign-off run on the rebuilt top (``build/signoff/top``,
``top_s5d``) read the rows at their own power::

   PASS  power        4 of 4 items passed, 2014 s
           note: each sps_row counts with the 52.27 mW of its own run
   PASS  ir           2 of 2 items passed, 2625 s

   VDD  Total power 4.23e-01 W   Worstcase IR drop 7.28e-03 V   Percentage drop 1.04 %
   VSS  Total power 4.23e-01 W   Worstcase IR drop 7.04e-03 V   Percentage drop 1.01 %

against 2.20% and 1.95% at 1,024 mW before. The worst VDD node is now
``clkbuf_leaf_74_clk_top_regs`` at (117.99, 171.45), on the spine's second
rail, and no longer on the lowest one.
