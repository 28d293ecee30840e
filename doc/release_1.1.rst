Creedite-GE 1.1 release notes
=============================

Release 1.1 follows release 1.0 (*Creedite-GE 1.0 release notes*) with one
change to the cluster's power grid. The RTL, the constraints, the tile's
layout and the outlines are unchanged. The release is **not signed off**:
the tile gives SIGNOFF PASS, and the cluster passes every sign-off check
but its two throughput goals (7.969 events and 7.992 edges a cycle against
8.0, with even destinations), which stand in ``signoff/pending`` with their three attempts.

Change
------

The top's M8 straps run at a 6.0 um pitch instead of 10.88 um and its M9
straps at eight VDD and VSS pairs to the 50 um bump pitch instead of seven,
at the same 1.96 um width. Each tile gets 819 VDD and 798 VSS via stacks
instead of 468 and 456. For chip integration this changes:

- the tile's feed points (``ge_tile.via_stacks.toml``) and the cluster's bump
  feed points (``ge_cluster.bump_points.toml``) in the hand-off;
- the M9 supply pins of the cluster's abstract, now a strap every 3.125 um;
- the M6 and M7 pads of the via stacks over the tiles, now at every 6.0 um
  M8 line.

The bump array (14 by 7 at 50 um, VDD and VSS as a checkerboard) and the
signal pins are unchanged.

Figures
-------

From ``make signoff`` of commit 940e54d (``runs/static_ir_mesh.rst``), with
the sign-off command's version 1.6d:

- tile: SIGNOFF PASS; setup +87.2 ps at SS, hold +8.0 ps at FF, in every mode;
- cluster: SIGNOFF OPEN on goals only; setup +39.8 ps at SS (func, capture,
  mbist), hold +10.3 ps at FF, in every mode; static drop 1.19% on VDD and
  1.24% on VSS against 1.8%;
- own checks: 8 passed, 0 failed; top static IR 1.50% against its 2.25%
  share, 1.79% with the tile against 3%; flat timing +5.5 ps setup at SS
  and +8.2 ps hold at FF; clk_core skew 56.7 ps at SS.

CI (``.ci/run`` on a clean clone of commit 940e54d with an empty HOME)
passed 12 of 12 steps.

Not run for this release: ``signoff run --release`` on either level. On the
cluster it cannot pass while the goals stay open.
