Creedite-GE 1.2 release notes
=============================

Release 1.2 follows release 1.1 (*Creedite-GE 1.1 release notes*). It times
the scan enable in the shift mode at both levels, fixes the flow's constraints
to match, and adds a unit testbench of the crossbar. The RTL, the tile's
layout and the outlines are those of release 1.1. The release is **not
signed off**: the tile gives SIGNOFF PASS, also with ``--release``, and the
cluster passes every sign-off check but its two throughput goals (7.969 events
and 7.992 edges a cycle against 8.0, with even destinations), which stand in ``signoff/pending`` with
four attempts.

Changes
-------

``scan_en`` is timed in the shift mode as an input at the shift period (10 ns),
from the tester's 4 ns strobe at the cluster's pins and from half the period
at a tile's pins, setup at SS and hold at FF against the same edge. The other
modes hold it constant, as before. The tester must change ``scan_en`` only
within 4 ns after a shift clock edge and leave at least one shift period
between that edge and the next pulse, which for at-speed capture is the
launch pulse (*Integration notes*, section "Test"). The cluster's layout
constraints time the same paths over one shift period, so the flow's final
report reads +11.2 ps at SS where release 1.1 read -95.7 ps on those paths
(runs/scan_enable_timing.rst). No tree needed repair.

A unit testbench of the event crossbar (``make bench-crossbar``, in CI) drives
it at its ports in both simulators and checks order, credits, the empty flag
and the counts, with a column taking grants from many sources, held tile
credits, the link output held off and core resets in mid-traffic.

A fourth throughput attempt gave every crossbar destination a seven-entry
queue fed by two wavefront arbiters. It reached the port rate in simulation
(8.000 edges a cycle at every seed, and 8.003 events at the sign-off's seed),
but the cluster did not route with it, so it was taken out again
(runs/crossbar_queues.rst). The throughput goals stay open.

For chip integration
--------------------

- The tile's GDS, LEF, netlist and DEF are those of release 1.1. Each tile
  Liberty view gains one ``hold_rising`` arc on ``scan_en`` (about 165 ps at
  FF), so a top that reads the views now checks that pin's hold.
- The cluster is laid out again from the same RTL under the new constraints,
  so its GDS, netlist, SPEF, timing views and SDCs are new. Its LEF is byte
  for byte that of release 1.1, so its outline, pins and blockages are
  unchanged. The scan chain order of the top (``ge_cluster.chain_order.tsv``)
  is new, since the top's chains were stitched again in the new placement; the
  BIST macro map is unchanged. These comparisons are of the SHA-256 sums in
  the hand-off's ``MANIFEST.sha256`` of both releases, made outside the flow.
- The shift mode's SDC of both levels no longer holds ``scan_en`` by case
  analysis. A chip-level shift mode should time it the same way.

Figures
-------

From ``make signoff THREADS=14 SIGNOFF_ARGS=--record`` of commit 7013345 on a
clean clone, with the sign-off command's version 1.6d. Slack in ps, worst of
register and output paths.

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - tile, func and capture
     - +87.2 / +329.9 / +406.1
     - +22.7 / +15.5 / +8.0
   * - tile, mbist
     - +87.2 / +329.4 / +406.1
     - +22.7 / +15.5 / +8.0
   * - tile, shift
     - +4,472.1 / +4,598.6 / +4,663.9
     - +12.0 / +15.5 / +8.0
   * - cluster, func and mbist
     - +48.6 / +208.8 / +287.5
     - +28.4 / +18.2 / +11.0
   * - cluster, capture
     - +48.6 / +187.7 / +262.5
     - +28.4 / +18.2 / +11.0
   * - cluster, shift
     - +904.0 / +1,245.2 / +1,438.8
     - +28.4 / +18.2 / +11.0

- tile: SIGNOFF PASS (29 checks), and SIGNOFF PASS with ``--release`` (30);
  IR 0.33%; faults 3 of 3;
- cluster: SIGNOFF OPEN on goals only (29 passed); IR 1.24% against 1.8%;
  DRC, LVS, gate-level simulation and mutants pass; faults 5 of 5; 797.2 mW;
  33,868 cells after synthesis;
- the shift mode's setup now ends on ``scan_en`` at the tile (+4,472.1 ps,
  was +4,563.7 on the scan paths alone).

The project's own checks (``make own-checks``, run on the same clean clone
after the sign-off) passed 8 of 8:

- layout checks, 50 rows passed or informative: hold buffers tile 2.75%, top
  6.00%, cluster 3.28% of cell area; chain balance 2,456 against a mean of
  2,367.3 (3.75% over); own static IR tile 0.29%, top 1.50% against its 2.25%
  share, tile and top together 1.79% on VDD and 1.65% on VSS against 3%;
- flat timing, with the tile netlists and SPEF under every instance: setup
  +11.8 ps at SS, hold +8.2 ps at FF, worst of all modes; ``clk_core`` skew
  69.7 ps at SS and 42.4 ps at FF against 100 ps (release 1.1: +5.5, +8.2,
  56.7 ps);
- scan shift of all 36 chains, scan capture (84,681 of 84,681 comparable flops
  match, 543 fed from unknown SRAM read data are not comparable), four-state
  reset of both levels, and MBIST with healthy models and with the four
  planted RAM faults, each placed at its macro, address and bit.

``signoff run signoff/ge_cluster.toml --release`` on the same layout failed
first on the goals and on one planted fault, whose clean run found no scan
capture load table in the sign-off's copy of the project, which leaves out
built files over 1 MB. The make rule now writes that table as a target of
its own (commit 09729ed), and the fault check then passed 5 of 5
(runs/scan_enable_timing.rst, "Release run of the cluster").

Made again on a clean clone of commit 09729ed, the cluster's release run
ended ``SIGNOFF FAIL ge_cluster (not signed off): 30 passed; failed: goals``:
every check passes under the release bars but the two open goal rows.

CI (``.ci/run`` on a clean clone with an empty HOME) passed 13 of 13 steps on
commit 3f28305 in 37.6 minutes at low priority beside the own checks and the
first cluster release run, and 13 of 13 on commit 09729ed in 94.2 minutes at
low priority beside the second, which ran at 14 threads. Later commits change
only documents.

Open and not run
----------------

- The cluster's throughput goals, after four attempts, which fail the
  cluster's release run. A fifth would have to plan the spine's wiring and
  the top's chains together with the queues; it was not tried.
