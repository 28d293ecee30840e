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

The first row here was measured against the bench as it stood when the
changes were made, which differs slightly from the first run above. With the
sweep no longer the limit, every tile input has a request and a credit in
every cycle but receives an event in only about 96% of them, because the
single-pass allocator loses matches when several destinations offer to one
source. Six lane credits instead of four gave 7.43, so the buffer depth is
not the limit.
