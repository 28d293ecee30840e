Trial placement
===============

Both levels placed on their designed floorplans with scan flops, clock gates
and stitched chains (``make tile-place``, ``make cluster-place``), timed at
SS with the flow SDC, estimated wires and ideal clocks.

.. list-table::
   :header-rows: 1

   * - level
     - outline
     - utilization
     - WNS
     - TNS
     - hold
     - chains
   * - tile
     - core 151.0 x 128.5 um
     - 54.9%
     - 0
     - 0
     - not reported
     - 2461, 2461, 2461, 2462
   * - top
     - die 649.3 x 345.6 um (1.88:1)
     - spine 16%
     - +40.6
     - 0
     - -5.9
     - 2464, 2464, 2464, 2465

The first cluster run, before the placement flow was changed, missed by
1,620 ps. Its worst path ran from the tiles' ``stat_idle`` to the registers
block through logic that the unit fences had pushed out of the block's
region, because only registers keep their unit's name after synthesis. The
fences now guide only a first placement by wire length, and only the three
pass-through stages stay fenced for the timing-driven placement.

The longest of the 36 chains is 2,465 flops against a mean of 2,461.6, so
no top flops need appending to the tile chains. Synchronizer first stages,
the tck side of the BIST handshake and the TAP are kept off the chains.

Unchecked here: the tile's Liberty view used by the top has no clock tree in
it, hold is not repaired, and neither level was routed in this run. The global
route of the tile is in its own record.
