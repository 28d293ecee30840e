Trial synthesis
===============

The first synthesis of both levels at full size, at SS and 1.25 ns, with the
synthesis aimed at 88% of the period (``make synth-tile``, ``make
synth-cluster``). The top was synthesized with the tiles as black boxes.

.. list-table::
   :header-rows: 1

   * - level
     - clock gates
     - cells
     - registers
     - SLVT share
     - spare time (estimate)
   * - tile, first run
     - none
     - 38,667
     - 9,883
     - 2.8%
     - 150
   * - top, first run
     - none
     - 36,631
     - 9,959
     - 3.1%
     - 117
   * - tile, gates inferred
     - 934
     - 35,577
     - 9,845
     - 3.0%
     - 151
   * - top, gates inferred, tile view read
     - 622
     - 33,424
     - 9,959
     - 2.8%
     - 132

Both levels came out far above the first estimates of 22,000 and 16,000
cells. Most of the tile's registers are storage that the plan asks for: the
10-beat edge buffer (2,560 flops), the 1,024 occupancy bits and the record
banks' write buffers. In the top the crossbar takes about 22,600 cells. Every
ASAP7 scan flop has only an inverted output and synthesis keeps register
polarity, so each register brings an inverter. Without clock gates, each
register bank also had an enable multiplexer on every bit. Inferring clock
gates of eight bits or more removed about 3,300 cells from the tile and 3,200
from the top. The top first lost only 126 gates, because with the tile as a
bare black box the lane outputs were untimed and the crossbar entries got no
gates; reading the placed tile's slow view fixed that.

Unchecked here: the estimate of spare time uses synthesis' own wire model.
Placement figures are in the placement record.
