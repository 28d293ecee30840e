Creedite-GE 1.3 release notes
=============================

Release 1.3 follows release 1.2 (*Creedite-GE 1.2 release notes*). It fixes
the order of events and record accesses after a core reset, and states what
the interface left open. Both levels are laid out again, since the tile has a
new output. The release is **not signed off**: the tile gives SIGNOFF PASS,
and the cluster passes every sign-off check but three throughput goals,
which stand in ``signoff/pending``.

Changes
-------

After a core reset each tile clears its records for 257 cycles, and words of
the ended run that the link takes meanwhile wait for the clear. A record
write made at once after the release used to be served before them, so such
a word could overwrite it. The register block now holds a record fence. The
link input closes 288 cycles after the release, the tiles see RUNNING low,
and record accesses go to the tiles only once the link, the crossbar and
every tile have held no event for eight cycles. An access written at once
after the release completes about 320 cycles after it (*Creedite-GE
interface*, "Resets"; runs/record_fence.rst). Each tile reports the new
condition on ``stat_drained``.

The interface now says how to leave MBIST (clear RUN and read BIST_STATUS
until DONE is 0 before the core reset, with ``tck`` running), and states the
register, reset, link, sweep and TAP behaviour that it left open. The
specification's limits now hold the rate with uniform destinations to 8.0
as well, as two more goals. This release measures 7.965 events and 8.000
edges a cycle with even destinations, and 7.015 events and 7.032 edges with
uniform destinations.

For chip integration
--------------------

- The cluster's ports are those of release 1.2, and its floorplan script,
  which sets the outline and the pins, is unchanged. Its LEF was not compared
  with release 1.2's. ``link_in_ready`` falls for a few tens of cycles about
  290 cycles after a core reset is released, and record accesses complete
  later than before.
- Words of an ended run that the link takes after the fence has opened are
  applied like any other event. Drain the network of them before releasing
  the core reset, or give the next run a new ``SLICE``.
- Both levels are laid out again, so every hand-off view is new: GDS, LEF,
  Liberty at three corners, netlists, SPEF, SDC by mode, the chain order and
  the BIST macro map. The tile's LEF gains the pin ``stat_drained``.
- Scan has 36 chains of 2,356 to 2,461 cells, the longest being chain 35.

Figures
-------

From ``make signoff-tile`` and ``make signoff-cluster`` with
``THREADS=14 SIGNOFF_ARGS=--record`` of commit e82ec62 on this
machine, with the sign-off command's version 1.6d. Slack in ps, worst of
register and output paths.

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - tile, func and capture
     - +92.4 / +320.5 / +397.8
     - +23.6 / +16.8 / +6.1
   * - tile, mbist
     - +92.4 / +320.3 / +397.8
     - +24.2 / +16.8 / +6.1
   * - tile, shift
     - +4,499.4 / +4,629.4 / +4,701.4
     - +5.0 / +8.5 / +4.2
   * - cluster, func and mbist
     - +55.1 / +230.1 / +298.7
     - +33.1 / +20.5 / +11.2
   * - cluster, capture
     - +39.6 / +183.5 / +262.7
     - +33.1 / +20.5 / +11.2
   * - cluster, shift
     - +1,067.4 / +1,358.7 / +1,522.9
     - +33.1 / +20.5 / +11.2

- tile: SIGNOFF PASS (30 checks); IR 0.33%; 96.3 mW; 35,192 cells after
  synthesis; mutants 26 of 30 and 18 of 20 with the second tile bench
  (25 of 30 by the main bench alone);
- cluster: SIGNOFF OPEN on goals only (30 passed); IR 1.23% against 1.8%;
  DRC, LVS, gate-level simulation and mutants (28 of 30 and 19 of 20) pass;
  faults 5 of 5; 796.2 mW; 34,479 cells after synthesis; 7.965 events and
  8.000 edges a cycle with even destinations, 7.015 and 7.032 with uniform
  destinations.

The project's own checks (``make own-checks`` on the same layouts, after the
sign-off) passed 8 of 8:

- layout checks, 50 rows passed or informative: hold buffers tile 2.41%, top
  4.69%, cluster 2.79% of cell area; chain balance 2,461 against a mean of
  2,368.0 (3.93% over); own static IR tile 0.36%, top 1.50% against its 2.25%
  share, tile and top together 1.86% on VDD and 1.63% on VSS against 3%;
- flat timing, with the tile netlists and SPEF under every instance: setup
  +38.5 ps at SS, hold +6.5 ps at FF, worst of all modes; ``clk_core`` skew
  62.4 ps at SS and 45.8 ps at FF against 100 ps;
- scan shift of all 36 chains (2,356 to 2,461 cells), scan capture (84,377
  of 84,377 comparable flops match, 872 fed from unknown SRAM read data are
  not comparable), four-state reset of both levels, and MBIST with healthy
  models and with the four planted RAM faults, each placed at its macro,
  address and bit.

The scan capture check first failed on four flops behind a clock gate whose
enable comes from unknown SRAM read data. The reference's flop model was
less pessimistic than the kit's there, and now matches it
(runs/record_fence.rst).

CI (``.ci/run`` on a clean clone with an empty HOME) passed 13 of 13 steps on
commit 07a2dc3 in 44.5 minutes at low priority beside two sign-off runs, and
on commit b423a7e in 17.0 minutes. Later commits change only documents.

Open and not run
----------------

- Three of the cluster's throughput goals, events with even destinations and
  events and edges with uniform destinations, after five attempts.
- ``signoff run --release`` was not run on either level. At a release only a
  design's own bench counts for mutants, and the tile's main bench, which the
  specification fixes, catches 25 of 30 against 26.
- The four-state reset check of the tile netlist, a bench that the
  specification fixes, does not see ``stat_drained``.
- No run sends a link word between the end of the clear and the closing of
  the link, or starts BIST while the fence is closed.
