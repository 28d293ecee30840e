Crossbar column queues
======================

Release 1.1 measured 7.969 events and 7.992 edges a cycle on the cluster
bench's even workload against the specification's 8.0. Each destination took
at most one grant a cycle, so a tile column that the wavefront's maximal match
left unmatched was a tile cycle lost. This fourth attempt gives every
destination a queue that takes up to two events a cycle from two wavefront
arbiters and sends one a cycle over the unchanged port (doc/plan.rst,
"Crossbar column queues").

Depth
-----

We built the cluster bench in the two-state simulator at depths 4 to 7 and ran
the even workload (``+test=workload``), random destinations
(``+test=random_dest``) and the 80-cycle round trip (``+test=long_trip
+round_trip=80``) at seeds 1 to 3 (``+seed=N +verilator+seed+N``). The column
"sign-off seed" is the run as the sign-off makes it (``+verilator+seed+1`` and
no ``+seed``). Every run ended in BENCH PASS.

.. list-table::
   :header-rows: 1

   * - depth
     - even, events (seeds 1, 2, 3)
     - even, sign-off seed
     - even, edges
     - random, events (mean)
     - 80-cycle trip, events (mean)
   * - release 1.1
     - 7.976 (seed 1)
     - 7.969
     - 7.992
     - 7.062
     - 6.620
   * - 4
     - 7.965, 7.966, 7.976
     - 7.975
     - 8.000
     - 7.136
     - 6.670
   * - 5
     - 7.997, 8.005, 7.981
     - 7.988
     - 8.000
     - 7.188
     - 6.687
   * - 6
     - 8.000, 7.991, 7.989
     - 7.990
     - 8.000
     - 7.209
     - 6.696
   * - 7
     - 7.993, 7.983, 8.005
     - 8.003
     - 8.000
     - 7.215
     - 6.690

At depth 7 the four-state simulator gave 8.006, 8.011 and 7.990 events with
8.000 edges on the even workload, 7.177, 7.230 and 7.195 with random
destinations, and 6.696, 6.686 and 6.693 on the 80-cycle trip, at seeds 1 to 3.

From depth 5 on the edges read 8.000 at every seed, which is the AXI port's
full rate of one beat a cycle, and the events figure moves by about 0.01 on
either side of 8.0. An instrumented copy of the depth-7 crossbar (not
committed) counted the cycles in which a tile port had no event. On the even
workload each tile lost one to three cycles in the 1,536 cycles from cycle 256
of the run to the end of the sweep, all of them in the first 256 cycles,
while its queue filled. The queues reached five entries between 55 and 130
cycles after the first event was delivered, and the bench's window starts
about 500 cycles in. Over the window the eight ports therefore deliver 8.0
events a cycle, and the bench's figure, taken from ``EVT_ACCEPTED`` at the
host's polls, differs from that by the change in the events that the lanes
hold between the two polls. With random destinations and on the 80-cycle
trip the ports idle because the lanes have nothing for them (the edge supply
is 7.2 and 6.7 beats' worth a cycle there), not because of the crossbar.

We chose seven entries, the most that the top's cell limit allows. The random
destination rate still rises to 7, the cost is within the limit (below), and
the even-workload figure at the sign-off's seed, 8.003, is within the
seed-to-seed spread of every depth from 5 up, so it does not by itself
decide the depth.

Cost and placed timing
----------------------

Synthesis of the top gave 44,484 cells at depth 6 and 45,706 at depth 7,
against 33,868 for release 1.1 and the top's limit of 48,000. The crossbar's
registers grew from 12,469 to 12,901 between depths 6 and 7.

At placement (SS, estimated wires, ideal clocks, commit 54e2c29 with the
cluster's scan enable constraints of the next section) the named paths read:

.. list-table::
   :header-rows: 1

   * - path
     - endpoints
     - worst setup slack (ps)
   * - availability loop, ``group_available``
     - 18
     - +113.4 (column 8, the link output), columns 0 to 7 +126.5 to +181.1
   * - single-slot turn, ``single_turn``
     - 9
     - +83.3
   * - grant to ``port_lane_credit``
     - 16
     - +259.8
   * - source issue slot
     - 68
     - +95.6
   * - source request registers
     - 153
     - +117.2
   * - queue entries and pointers
     - 3,078
     - +115.9

The worst availability path runs from one availability register through the
wavefront to another in 24 stages (1,060 ps). The worst placed paths of the
top are still the pass-through (-104.2 ps) and the AXI address outputs
(-67.0 ps), as in the release, and both close after the clock tree. Hold at
placement is +27.4 ps.

Scan enable at the top
----------------------

The first placement with ``scan_en`` timed over one shift period in the
flow's constraints read -2,981.8 ps from ``scan_en`` to the TAP's clock gates
on ``tck``, which the core-period bound from ``clk_core`` to ``tck`` covered
once the strobe moved to 4 ns, and a hold miss of -2,965.4 ps. The multicycle
paths now count at the capturing clock (``-end``), and ``scan_en`` to ``tck``
is bounded by the shift period. The second placement reports no ``scan_en``
path among the five worst of any path group.

Routing
-------

The layout of the queue RTL (commit 921d6d6, 8 threads) went through the
clock tree with +34.3 ps of setup at SS and +10.0 ps of hold at FF, and 4,102
hold buffers (2.99% of the top's cell area). Global routing had no overflow,
but the router's estimate was that more than detailed routing can fill was
asked for over 13% of the die, up to 137% at (208.6, 204.1) um, against 119%
over 4.7% in release 1.1. The router's trial found the worst gcells at the
north edge of the spine between x = 209 and 242 um, under the link unit and
the link pins. After the repair on the global routes the top read -282.1 ps
at SS with 1,289 failing ends and 10,245 hold buffers (4.98%).

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement
     - half-perimeter wire 2,390,084 um after legalisation, the entries of one queue spread over up to 360 um of the spine
   * - detailed route
     - stopped at its 1,500 s limit with 755 violations (180 shorts, 298 end-of-line keep-outs)
   * - ECO, first round
     - func -154.1 ps (357 ends), capture -589.4 ps (997 ends), mbist -154.1 ps at SS; hold +3.2 ps at FF; the ECO's routes stayed between 952 and 1,076 violations
   * - ECO, second round
     - stopped: the extraction found 29 loads of 21 nets not joined to their drivers

We tried one placement with the queues' registers fenced in the crossbar's
centre region instead (not committed). It cut the half-perimeter wire to 2,301,189 um,
but legalisation moved cells up to 191 um and the availability registers
missed setup by 2,361.5 ps at placement, so it was not routed.

CI on commit 921d6d6 passed 12 of 13 steps in 33 minutes. The floorplan check
failed on chain balance: the top's four chains grew to 3,199 cells against a
mean of 2,449.9, over the specification's 5% above the mean.

The queues were therefore taken out (commit caa4722), and the crossbar of
release 1.1 is back. The goal rows stay in ``signoff/pending`` with this
fourth attempt. Getting the queues routed needs the spine's wiring planned
with them: the two write buses of each queue and its read port to the tile,
where the queue sits, and the top's chains rebalanced. That was not tried.
