Sustained cluster throughput
============================

The sign-off reads the cluster's throughput figures from the workload run of
the cluster bench. That run used to take them over the middle half of the
case ``cluster_even``, 2,048 beats, about 1,000 cycles, and gave 8.000 edges
and 7.965 events a cycle. Every edge becomes one event at a tile, so the R
channel can carry more edges than the tiles take events only while the
tiles' edge buffers fill. The 8.000 was the fill, not a sustained rate, and
the README called the edge goal met with even destinations.

Change
------

The workload run now measures a sustained workload. The bench writes its own
edge image into its memory model: eight lists of 127 beats (1,016 edges),
one for each rotation, in which edge *k* goes to tile (*k* + rotation) mod 8
and to one of the output vertices 0 to 63 of that tile. Each tile has 40
pending sources of degree 1016 in ADD mode, and source *s* of tile *t* uses
the list of rotation (*s* + *t*) mod 8, so every tile receives one event in
eight of each list. The run reads 40,640 beats (325,120 edges) with the
stated round trip of 48 cycles, prints the edge and event rates of every
2,000-cycle window and the edges held in the cluster, and takes its figures
from cycles 16,000 to 36,000 after START. Edges are counted at the R pins,
events from ``EVT_ACCEPTED``. All 512 output records are compared with sums
formed in the bench, and the counters with the edge count.

The run fails if either figure is below 7.9, if the last edge arrives inside
the window, or if the two figures differ by more than 0.01, which means
that the buffers fill or drain in the window. The old reading would fail the
last test. Each of the three was seen to fail once on a scratch copy of the
bench (one expected record changed, the window moved to 1,500 to 2,500
cycles, and to 16,000 to 46,000 cycles). ``cluster_even`` stays in the bench
for the long_trip run, and the random_dest run is unchanged.

Results
-------

Rates of the workload run at the default seed (cluster bench in the
two-state simulator), edges and events a cycle and the edges held between
the R channel and the tile inputs::

    sustained: cycles     0 to  2000, 3.672 edges and 3.580 events a cycle, 196 edges held
    sustained: cycles  2000 to  4000, 7.996 edges and 7.991 events a cycle, 206 edges held
    ...
    sustained: cycles 34000 to 36000, 7.980 edges and 7.983 events a cycle, 205 edges held
    sustained: cycles 38000 to 40000, 7.908 edges and 7.947 events a cycle, 129 edges held
    sustained: figures from cycles 16000 to 36000 after START, round trip 48 cycles
    FIGURE events_per_cycle 7.986
    FIGURE edges_per_cycle 7.986

The first window includes the sweep over the empty output records that
precede the sources. The buffers fill within about 1,000 cycles of the first
beat, and the held edges stay level from about 3,000 cycles after START.

.. list-table::
   :header-rows: 1

   * - workload run
     - window
     - edges a cycle
     - events a cycle
   * - before, ``cluster_even``, 2,048 beats
     - middle half, about 1,000 cycles, while the buffers fill
     - 8.000
     - 7.965
   * - now, 40 sources a tile of degree 1016, 40,640 beats
     - cycles 16,000 to 36,000 after START
     - 7.986
     - 7.986
   * - the same, ``+seed=2``
     - the same
     - 7.987
     - 7.988
   * - the same, ``+seed=3``
     - the same
     - 7.988
     - 7.987

The edge goal with even destinations is therefore missed by about 0.2%, as
the event goal is, and for the same reason. It stands in ``signoff/pending``
beside the event goal, and the README's throughput row is open for both.
The integration notes now refer to that row rather than giving figures of
their own.

What changed with it
--------------------

The workload run took 10.7 s instead of 5.0 s in the two-state simulator,
and the twelve runs of the cluster bench about 93 s in all, beyond the
sign-off's guidance of 40 s, which they already exceeded. The sign-off's
power check takes its activity from this run, which is now mostly traffic.
The cluster's power rose only from 796.2 to 802.7 mW, since the eight tiles,
which the cluster's power check takes as macros with the power that their
Liberty states, make 769.5 mW of it, and
the static IR drop stayed at 1.19% on VDD and 1.23% on VSS. The sign-off of
commit d2e86ef (``make signoff-cluster THREADS=14 SIGNOFF_ARGS=--record``)
read the new figures::

    fail bench_events_per_cycle: 7.986 (at least 8) [open: ...]
    fail bench_edges_per_cycle: 7.986 (at least 8) [open: ...]
    fail bench_random_events_per_cycle: 7.015 (at least 8) [open: ...]
    fail bench_random_edges_per_cycle: 7.032 (at least 8) [open: ...]

Not checked
-----------

The bench's memory model, with its 48-cycle round trip and replies
interleaved between tiles, fills the buffers within about 1,000 cycles of
the first beat, so the window could start much earlier. We kept a window of 16,000 to
36,000 cycles, well clear of both the fill and the end of the run. No run
was made at a round trip other than 48 cycles.
