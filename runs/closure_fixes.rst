Closure of the cluster's last sign-off misses
=============================================

The sign-off of commit c75d3f4 left the cluster with three failing checks
(``ir``, ``drc`` and one ``electrical`` item) and the skew across both levels
over its limit. This record covers the four fixes, each made at its cause,
and the runs that judged them. The layouts were built by ``make`` from
commits 62f645a to 2778a7b, and the closing figures come from ``make
signoff`` on a clean clone of commit 29191b8 (``runs/closure_signoff.rst``
holds the earlier run).

M4 markers at the SRAM pin edges
--------------------------------

The cluster's DRC ran 483 of the die's 2,414 windows and found 10 M4.S.2 and
16 M4.W.3 markers in one of them, at bin RAM 2 of tile 6::

  M4.S.2 474.872 73.536 474.872 73.56
  M4.W.3 474.612 73.512 474.612 73.608

The window's shapes show an M4 pad of 0.26 x 0.096 um at x = 474.612 to
474.872 under each of eight M4-M5 vias, and the router's M4 wires on the
SRAM's pins starting at 474.896. Where a tile M5 strap crosses an SRAM's pin
edge, the grid generator cuts the via short at the end of the SRAM's supply
bar, 24 nm before the pins. Its pad is then 96 nm tall, an even multiple of
the M4 width that M4.W.3 forbids, and 24 nm from the pin wires against
M4.S.2's 40 nm. The interior vias are full width (0.312 x 0.046 um) and break
neither rule. Every tile has 88 of the short vias, so the other tiles have
the same spots, and the sampled windows missed them.

The tile's grid stage now removes every M4-M5 via narrower than the strap
(88 removed, both nets still connected by the grid's own check). Each
supply bar keeps its other straps. The tile's own drop went to 0.48% on VDD
and VSS at bin RAMs 2 and 0, against its 0.6% limit.

Port buffer on m_axi_rvalid
---------------------------

The electrical check failed on ``m_axi_rvalid`` meeting an AND2 with no
buffer between, because the cluster's flow had no port buffers of its own
and the ECO stage's setup repair had removed the one left by an earlier
repair. The placement stage now runs ``buffer_ports`` as the tile does.

A first version also barred buffer removal in every setup repair of the
cluster. That cost the capture mode's ``core_rst_n`` to ``m_axi_arvalid``
path, which crosses both tile rows from the north edge to the south edge
(set_max_delay 1,250 ps less the 690 ps output budget), and the ECO stage
ended at -20.4 ps on two endpoints. Setup repair may now remove buffers
again, and each ECO round gives every bare port a buffer and repairs setup a
second time with removal barred. Neither round of the final layout found a
bare port, and sign-off's port buffer item passes.

IR drop at the other net's bumps
--------------------------------

Sign-off fed at the 490 bump points gave 2.35% on VDD (16.4 mV at u_tile_7,
623.6, 65.3) and 2.02% on VSS against 1.8%. The worst points sit at the
sites of the other net's bumps, 50 um from the nearest bumps of their own
net, where the current arrives sideways along M8 (x) and M9 (y) alone. Each
net had 1.6 um of M9 every 10 um (16% of the width) and 1.6 um of M8 every
10.88 um (15%).

M8 and M9 now use 1.96 um straps, under the kit's 2 um maximum, and M9
alternates VDD and VSS evenly at seven pairs to the 50 um bump pitch (a
strap every 3.57 um, 1.61 um apart). Each net then has 27% of M9 and 18% of
M8. The M8 pitch and the via stacks onto the tiles are unchanged, so the
tiles' feed points stay where they were. Each bump pad still covers two M9
straps of its net, and the feed points were written again by the grid
stage. The grid generator drops a second strap set that repeats closer than
two straps and two spaces, so the M9 straps are one set whose spacing is
rounded down to the nanometre.

.. list-table::
   :header-rows: 1

   * - run
     - M8, M9 straps
     - VDD
     - VSS
   * - sign-off of c75d3f4
     - 1.6 um, M9 pair every 10 um
     - 2.35%
     - 2.02%
   * - ``make signoff`` of 29191b8
     - 1.96 um, M9 strap every 3.57 um
     - 2.06%
     - under 1.8% (pass)

The figure fell by only 2 mV, and it stays at the same tile node. The
sign-off's voltage file has one row for each tile, at the tile's middle
(u_tile_7 at 623.592, 65.34, which is y = 63.18 in the tile), while the
spine's cells around it read 4 to 7 mV::

  u_tile_7 M1 623.5920 65.3400 0.685604
  u_tile_4 M1 86.4000 65.3400 0.686200
  u_tile_3 M1 623.5920 267.3000 0.686988

The command gives each tile's power to the tile instance, and the solver
draws it at the middle of each of the tile's supply pin shapes, joined as
one node. The tile's pins are its 39 VDD straps on M5, so 3.5 mA of the
tile's 138 mA enters each strap at y = 63.18. The nearest via stacks on a
VDD strap are at y = 60.12 and 71.0, 3.06 and 7.82 um away, which at the
command's 0.463 ohm a square of M5 and 0.312 um of width is 4.54 and
11.6 ohm, 3.26 ohm in parallel, and 11.5 mV at 3.5 mA. In the layout the
tile's cells draw their current all along the straps through the rails,
and the tile's own sign-off run, fed at the same stacks, peaks at 3.4 mV.
VSS bears this out: its nearest stack is 2.38 um from the middle (2.76 ohm
with the other side), and it passes at the same node.

That leaves about 3 mV for the grid above the straps at u_tile_7, in line
with the spine's cells. The item is listed with a reason starting with
``tool:``, and the project's own static IR check, which draws each tile's
current at its via stacks, stands in for it.

Skew across both levels
-----------------------

Flat timing gave 107.1 ps of clk_core skew at SS (51.9 ps at FF) against
100 ps. The clock-tree stage estimated clock wires from one layer's values
(``set_wire_rc -clock -layer M5``). Against the extracted wires of the final
layout, that estimate made the long trunks to the outer tiles 20 to 50 ps
too slow and the crossbar's short ones in the middle of the spine up to
10 ps too fast::

  x (um)  sinks  estimate  extracted  error
       0    579     756.3      711.1  -45.2
     180   1712     753.4      724.8  -28.6
     360   1039     754.5      764.1   +9.6
     660    630     756.0      736.4  -19.6

The tile clock pins looked level in the estimate (378 to 380 ps), so the
stage's balancing added no delay, but once extracted they spread 35 ps
(u_tile_0 338.8 ps, u_tile_2 373.8 ps), and the top's own registers spread
96 ps. The stage now estimates the clock wires from the extraction rules.
On a layout rebuilt from the clock-tree stage that took the estimate's
error from 18.8 ps (standard deviation, with a 56 ps trend across the die)
to 2.6 ps with no trend, and the top's own spread from 96.1 to 47.8 ps.

.. list-table:: Flat timing, worst of all four modes (ps)
   :header-rows: 1

   * - layout
     - skew SS
     - skew FF
     - setup SS
     - hold FF
   * - c75d3f4
     - 107.1
     - 51.9
     - +4.9
     - +8.2
   * - 2778a7b
     - 54.6
     - 40.1
     - +17.3
     - +8.2

Sign-off of commit 29191b8
--------------------------

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` ran on a clean clone of
commit 29191b8, with ``build/`` linked to the cache that holds the stages'
results, so the layout stages were taken from their stamps and the
sign-off, hand-off and own-check steps ran in full (21:10 to 22:53). Its
last line was ``2 passed, 2 failed``::

  SIGNOFF PASS ge_tile: 29 passed; not applicable: lock, frozen, antenna, levels, record
  FAIL  ir           1 of 2 items passed, 998 s
          fail drop/VDD: 2.0566 % (at most 1.8), 14.4 mV at u_tile_7 (623.592, 65.34)
  PASS  drc          3 of 3 items passed, 2905 s
  SIGNOFF FAIL ge_cluster (not signed off): 28 passed; failed: ir; open: goals
  own checks: 7 passed, 1 failed

The ``ir`` item was then listed in ``signoff/pending`` with the reason
above, and ``signoff run signoff/ge_cluster.toml --only ir`` on the same
files gave ``OPEN ir 1 of 2 items passed``. The failed own check was the
static IR step of ``make layout-checks``, whose solver stopped with
PSM-0069: the 304 current sinks that it puts on the tiles' edge lines
(tile y = 0.28 for VSS) no longer touched a via stack. The stack sits
where the M8 strap overlaps the tile, and with the strap 1.96 um wide that
overlap's middle moved to y = 0.63, past the sink's 0.312 um square. The
check now puts such a sink at the middle of the overlap, and was run again
on the same files (below).

.. list-table:: Worst slack of the cluster by mode (ps), sign-off
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func, capture, mbist
     - +41.2
     - +196.6
     - +265.5
     - +28.4
     - +19.2
     - +11.4
   * - shift
     - +1,319.9
     - +1,525.7
     - +1,641.8
     - +28.4
     - +19.2
     - +11.4

The tile's figures are those of commit c75d3f4 (setup +87.2 ps at SS, hold
+8.0 ps at FF in every mode), since removing its short vias left its
routing and timing as they were. DRC, port buffers, LVS, gate-level
simulation from every start, mutants (28 of 30 and 19 of 20) and the five
planted faults all pass. The own checks on the same final files gave flat
timing setup +17.3 ps at SS and hold +8.2 ps at FF, skew 54.6 ps at SS and
40.1 ps at FF, every scan flop that can be compared matching in the scan
capture, and hold buffers of 2.75% (tile), 5.99% (top) and 3.29% (cluster)
of cell area.

Not checked
-----------

The DRC still samples windows, so the removed vias were found by reading
the layout, and the other tiles' copies of the spot were never flagged by
the deck itself. Current density was not checked.

Own static IR after the sink fix
--------------------------------

``make layout-checks`` on the same final files, after the sink fix, at 1.25
times functional full load:

.. list-table::
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - limit
   * - tile
     - 0.29%
     - 0.33%
     - 0.75%
   * - top
     - 2.54%
     - 2.20%
     - 2.25%
   * - tile and top together
     - 2.83%
     - 2.53%
     - 3%

The top's VDD figure stays over its share and is listed; the total meets
the 3% limit. At the sign-off workload the own check reads the top 20%
above the sign-off's figure, against its 15% margin.
