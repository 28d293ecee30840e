Cluster throughput
==================

The cluster bench's workload run (``+test=workload``: ADD mode, 16 pending
sources a tile with 128-edge lists whose destinations step through the
tiles, 48-cycle read round trip) first measured 3.81 events and 3.81 edges a
cycle against the specification's 8.

::

   FIGURE events_per_cycle 3.809
   FIGURE edges_per_cycle 3.810
   BENCH FAIL (1 failures)

Probes bound into the tiles showed two causes. A lane spent its credit at
the generator's step, ahead of its three-stage value pipeline, and got it
back about nine cycles later, so its four credits allowed 0.4 events a cycle.
And the pending sweep ran only while the coalescer held nothing, which under
steady traffic was about 18% of cycles, so each generator got a vertex every
200 cycles where it needs one every 128.

The lane now spends its credit as the event leaves the pipeline, and the
crossbar returns it at acceptance, for a four-cycle loop. A burst is cut to
the free edge-buffer slots once two are free. The sweep now uses the record
bank cycles that updates leave free, whenever the generator can take a
vertex.

.. list-table::
   :header-rows: 1

   * - change
     - events_per_cycle
     - edges_per_cycle
     - random_events_per_cycle
     - long_trip (80 cycles)
   * - first RTL
     - 3.98
     - 4.01
     - 3.99
     - 3.91
   * - short credit loop, burst cut
     - 4.95
     - 4.94
     - 4.47
     - 4.80
   * - and the sweep always allowed (experiment in a scratch tile)
     - 7.58
     - 7.57
     - 6.36
     - 6.59
   * - sweep in free bank cycles (committed)
     - 7.66
     - 7.68
     - 6.39
     - 6.57
   * - and the wavefront match
     - 7.947
     - 7.946
     - 6.92
     - 6.57

The first row here was measured against the bench as it stood when the
changes were made, which differs slightly from the first run above. With the
sweep no longer the limit, every tile input has a request and a credit in
every cycle but receives an event in only about 96% of them, because the
single-pass allocator loses matches when several destinations offer to one
source. Six lane credits instead of four gave 7.43, so the buffer depth is
not the limit.

The last single-pass loss was removed by matching with a 9 x 9 wrapped
wavefront arbiter, which finds a maximal match in one cycle. Its grant
settles too late to drive the lane credit to the tile-edge register in the
same cycle, so the credit now returns at read-out, one cycle later, which a
cycle model put at 0.05 events a cycle. The workload now passes the bench's
own 7.9 check at 7.947 but stays below the specification's 8.0, which eight
tile inputs of one event a cycle make the ceiling. Random destinations give
6.92 and an 80-cycle round trip 6.57; both are recorded only.

Unchecked here: the rates come from the RTL in the two-state simulator; the
placed design's timing of the new allocator path (903 ps register to
register without wires) is judged at the cluster's placement.
