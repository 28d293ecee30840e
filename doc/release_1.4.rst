Creedite-GE 1.4 release notes
=============================

Release 1.4 follows release 1.3 (*Creedite-GE 1.3 release notes*). It fixes
the merge of an event in the coalescer when a START changes the mode, and
measures the cluster's throughput with even destinations over a sustained
window. Both levels are laid out again, since the tile's RTL changed. The
release is **not signed off**: the tile gives SIGNOFF PASS, also with
``--release``, and the cluster passes every sign-off check but its four
throughput goals, which stand in ``signoff/pending``.

Changes
-------

On a miss the event coalescer merges an event with the mode's identity (all
ones for MIN, zero for ADD). It took the identity and chose the merge's rule
from the mode of two different cycles, so a START that changed MODE between
them added the MIN identity in ADD mode and saturated the entry at 2^30-1,
or took a zero identity as the minimum. The coalescer now keeps the mode
that it takes with the identity for the merge. *Creedite-GE interface*,
"Merge modes", states which cycle's mode a merge and a record update take
(runs/mode_change.rst). The cluster bench has a test of the case, which
fails with the old coalescer.

The cluster bench's workload run used to give 8.000 edges a cycle with even
destinations over about 1,000 cycles in which the tiles' edge buffers were
still filling. It now runs a sustained workload of 40,640 beats and takes
its figures over cycles 16,000 to 36,000, after the fill: 7.986 events and
7.986 edges a cycle. The edge goal with even destinations is therefore open
again, with the cause of the event goal (runs/sustained_throughput.rst).

The tile's main bench now checks ``stat_drained`` at its ports, and catches
28 of 30 mutants and 18 of 20 in control logic on its own, so the second
tile bench that checked it is gone. The four-state reset check of the tile
netlist checks it too.

For chip integration
--------------------

- The ports, the floorplan scripts and the pins of both levels are those of
  release 1.3. The LEF was not compared with release 1.3's.
- A START that changes MODE while events are still in the cluster merges
  and applies each event with one mode. An event merged before such a START
  and applied after it is merged by the old mode's rule and applied by the
  new one, as the interface states.
- Both levels are laid out again, so every hand-off view is new: GDS, LEF,
  Liberty at three corners, netlists, SPEF, SDC by mode, the chain order and
  the BIST macro map.
- Scan has 36 chains of 2,356 to 2,461 cells, the longest being chain 35.
- The integration notes now refer to the README's throughput row for the
  measured edge rates.

Figures
-------

From ``make signoff-tile`` with ``THREADS=8`` of commit 3c29d0d and ``make
signoff-cluster`` with ``THREADS=14`` of commit d2e86ef, both with
``SIGNOFF_ARGS=--record``, on this machine, with the sign-off command's
version 1.6d. Slack in ps, worst of register and output paths.

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - tile, func and capture
     - +62.4 / +298.4 / +383.7
     - +17.5 / +13.4 / +4.1
   * - tile, mbist
     - +62.4 / +298.2 / +383.2
     - +17.5 / +13.4 / +5.7
   * - tile, shift
     - +4,480.4 / +4,612.7 / +4,688.5
     - +17.5 / +13.4 / +4.1
   * - cluster, func and mbist
     - +49.6 / +220.4 / +294.7
     - +30.1 / +17.7 / +10.0
   * - cluster, capture
     - +42.3 / +182.6 / +262.2
     - +30.1 / +17.7 / +10.0
   * - cluster, shift
     - +1,188.9 / +1,435.0 / +1,573.5
     - +30.1 / +17.7 / +10.0

- tile: SIGNOFF PASS (30 checks), and SIGNOFF PASS with ``--release`` (31
  checks); IR 0.33%; 96.2 mW; 35,419 cells after synthesis; mutants 28 of
  30 and 18 of 20 by the main bench alone;
- cluster: SIGNOFF OPEN on goals only (30 passed); IR 1.19% on VDD and
  1.23% on VSS against 1.8%; DRC, LVS, gate-level simulation and mutants (28
  of 30 and 19 of 20) pass; faults 5 of 5; 802.7 mW; 34,169 cells after
  synthesis; 7.986 events and 7.986 edges a cycle with even destinations,
  7.015 and 7.032 with uniform destinations.

The project's own checks on the same layouts passed 8 of 8. In ``make
own-checks``, which ran beside the cluster's sign-off, the layout checks
failed at first because the sign-off report that their static IR rows read
was still being written, and ``make layout-checks`` passed once the sign-off
had ended:

- layout checks: hold buffers tile 2.92%, top 5.54%, cluster 3.36% of cell
  area; chain balance 2,461 against a mean of 2,368.2 (3.92% over); own static IR tile 0.34%, top 1.49% against its 2.25%
  share, tile and top together 1.83% on VDD and 1.64% on VSS against 3%;
  47 rows passed and 3 informative;
- flat timing, with the tile netlists and SPEF under every instance: setup
  +18.3 ps at SS, hold +0.3 ps at FF, worst of all modes; ``clk_core`` skew
  48.4 ps at SS and 62.6 ps at FF against 100 ps;
- scan shift of all 36 chains, scan capture (84,167 of 84,167 comparable
  flops match, 1,090 fed from unknown SRAM read data are not comparable),
  four-state reset of both levels, and MBIST with healthy models and with
  the four planted RAM faults, each placed at its macro, address and bit.

CI (``.ci/run`` on a clean clone with an empty HOME) passed 13 of 13 steps on
commit d2e86ef in 25.9 minutes at low priority, beside the end of the
cluster's sign-off and the own checks, and on commit 7ef1f6c in 15.2
minutes with the machine to itself. Later commits change only documents.

Open and not run
----------------

- All four of the cluster's throughput goals, events and edges with even and
  with uniform destinations, after five attempts.
- ``signoff run --release`` was not run on the cluster, whose goals are open.
- The main tile bench still misses two of its 30 mutants and two of the 20
  in control logic. Among them are a stuck bit in the BIST fail reports of
  record RAM 0 and one in those of bin RAM 4, which the bench's planted RAM
  faults do not reach, a change of the evict and drain order in a vertex
  update bank, which no port shows, and extra bin reads in the BIST engine
  that no output uses.
- No test starts a run in MIN mode while ADD events are in the coalescer.
- The flat hold slack at FF is +0.3 ps, met but thin.
