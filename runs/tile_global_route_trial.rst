Tile global route trial
=======================

To judge the tile's floorplan before routing, we ran a global route of the
placed tile on M2 to M5 with a layer adjustment of 0.3 and congestion
allowed.

.. list-table::
   :header-rows: 1

   * - floorplan
     - core
     - overflow (tracks)
     - die above capacity
     - worst spot
     - WNS
     - TNS
   * - 10.8 um channels
     - 151.0 x 130.7 um
     - 48,212
     - 33%
     - 211% at (28.5, 116.3) um
     - -389
     - -24,795
   * - 21.6 um record and 16.2 um bin channels, routability-driven placement
     - 183.4 x 104.8 um
     - 102,933
     - 53%
     - 489% at (53.6, 23.9) um
     - -424
     - -28,587

::

   Layer   Resource   Demand   Usage
   M2        234319   160869   68.65%
   M3        342180   267943   78.30%
   M4        276372   225101   81.45%
   M5        372096   219744   59.06%

In the first run the overflow sat in the channels between facing SRAMs,
where two RAMs put all their pins on one channel (a record RAM has 266 pins
on one 84 um edge), and in the logic band along the pin edge. Widening the
channels made the tile wider and the logic band under the RAMs shallower,
which moved the worst spot to the pin edge and doubled the overflow. We
therefore kept the first floorplan and looked at the pin edge, the channels
and the placement together. Detailed routing was not started on either
placement.
