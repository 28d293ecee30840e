Creedite-GE 1.2 release notes
=============================

Release 1.2 follows release 1.1 (*Creedite-GE 1.1 release notes*). It times
the scan enable in the shift mode at both levels, fixes the flow's constraints
to match, and adds a unit testbench of the crossbar. The RTL, the tile's
layout and the outlines are those of release 1.1. The release is **not
signed off**: the tile gives SIGNOFF PASS, also with ``--release``, and the
cluster passes every sign-off check but its two throughput goals (7.969 events
and 7.992 edges a cycle against 8.0), which stand in ``signoff/pending`` with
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
  so its GDS, netlist, SPEF and views are new. Its outline and grid are
  unchanged; its pin positions were not compared with release 1.1.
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

CI (``.ci/run`` on a clean clone of commit 74e9683 with an empty HOME) passed
13 of 13 steps in 27.3 minutes at low priority beside layout runs. Later
commits change only the cluster's clock tree, route and final scripts and
documents, which no CI step reads.

Open and not run
----------------

- The cluster's throughput goals, after four attempts.
- ``signoff run --release`` on the cluster was not run: it cannot pass while
  the goals are open.
- The project's own checks of this run (layout checks, flat timing, scan and
  MBIST simulations, fail locations) and the hand-off collection were still
  running when these notes were written; their figures are not given here.
