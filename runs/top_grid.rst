Top grid and placement
======================

The top places the eight row abstracts in a 2 x 4 array: ``u_row0`` to
``u_row3`` north in MX, ``u_row4`` to ``u_row7`` south in R0, channels of
10.8 um, and a spine of 24.4 um so that the two rows stand 188.160 um (35
strap periods) apart. The die is 344.736 x 365.040 um.

First grid
----------

The first grid continued the rows' M6 strap lattice in the spine and the
channels, with M9 straps above. pdngen stopped::

   [WARNING PDN-0178] Remaining channel (1.0800, 168.8960) - (343.6020, 190.6880) on M6 for nets: VDD
   [WARNING PDN-0178] Remaining channel (81.9000, 7.9040) - (91.3320, 168.8960) on M6 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

The top's M6 straps cross the rows, whose abstracts obstruct M6 outside the
bands and straps, and the channel repair found no M6 path for the supplies
in the spine and channels. A second try with the platform's block grid on
M5 and M6 failed the same way in every vertical channel. Joining M5 to M9 directly failed too, since those layers
run in parallel and never cross.

Second grid
-----------

The top keeps M1, M2 and M5 in the spine and channels and joins M5 to
horizontal M8 straps, which cross it; M8 joins M9, and M9 drops through M7
and M8 onto the rows' M6 supply pins (``flow/scripts/top_pdn.tcl``). pdngen
then completed. The top has no M6 straps of its own, so the spine's own
grid ends at M5.

Placement
---------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells (without taps and rows)
     - 10,337, 1,738 um2, SLVT 15.1%
   * - setup WNS at SS
     - +45.9 ps (``alert_ready`` into the table's marked flags)
   * - worst register-to-register path
     - +71.7 ps, 13 stages, ``is_taken`` of entry 8 to the drop counter
   * - hold WNS at FF
     - -0.2 ps, before the clock tree
   * - placer's routing estimate
     - 24.3% of tiles over capacity

The placer's figure led to a probe with the global router on the placed
database::

   M6    644951    67300    10.43%    11 /  1 / 11309
   M7   1292044      102     0.01%     0 /  1 / 15

Every entry of its congestion report named ``clk``. The unbuffered clock
net reaches the rows' ``clk`` pins, which are M6 pins inside the rows'
obstructions. With ``clk`` taken out of the probe, no layer had any
overflow (M6 at 8.2% of its tracks). The clock is left to the H-tree, which
drops on M7 through V6 onto these pins.

Left open
---------

* The row views come from the placed row, without a clock tree: ``clk``
  presents 1.9 pF and the views carry a clock path of up to 219 ps. At the
  top the arc from ``u_row2/clk`` to ``chain_out_valid`` then reads -74 ps
  against 117 to 138 ps in its table, so every path through a row is an
  estimate until the views are written after the row's clock tree.
* ``sps_top.sv`` instantiates ``sps_row`` with a ``BITMAP_W`` override.
* The spine's own grid has no M6 straps.
