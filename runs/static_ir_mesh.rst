Top static IR: a denser M8 and M9 mesh
=======================================

The ``make signoff`` of commit 6286820 (``runs/release_1.0.rst``) left one
own check failing, the top's static drop at 1.25 times functional full load
(``make layout-checks``)::

  FAIL  static IR VDD    ge_cluster     2.536% against    2.250%  func heavier (func 657.2 mW, shift 427.5 mW, ...), drop 14.20 mV at 1.0x
  PASS  static IR VSS    ge_cluster     2.196% against    2.250%  ...

This is the third change to the top's grid for that check. The first put M9
pairs every 10 um (``runs/static_ir.rst``), the second made M8 and M9 1.96
um wide with seven M9 pairs a bump (``runs/closure_fixes.rst``).

Diagnosis
---------

The worst pin of each corner of the die, from the voltage files of that
run's functional load (full load, before the 1.25 factor), was:

.. list-table::
   :header-rows: 1

   * - net
     - south-west
     - south-east
     - north-west
     - north-east
     - 100 um or more from the west and east edges
   * - VDD
     - 10.42 mV
     - 14.16 mV
     - 10.49 mV
     - 12.58 mV
     - 10.22 mV
   * - VSS
     - 12.27 mV
     - 9.88 mV
     - 11.33 mV
     - 9.37 mV
     - 9.00 mV

The share is 12.6 mV at full load. The 14 by 7 bump checkerboard puts VSS
bumps in both east corners and VDD bumps in both west corners, so each net
peaks in the two corners without a bump of its own, 65 to 80 um from the
nearest bumps of the net. There the current runs sideways (east to west) on
M8 alone: one 1.96 um VDD strap every 10.88 um, 18% of the width, against
27% for M9 in the other direction. The M8 straps also set the via stacks
onto the tiles, one every 10.88 um along each tile strap, so the last metres
of the path into the corner tile run through few stacks.

Both straps were already at 1.96 um, under the kit's 2 um maximum width, so
only their pitch could change. The kit's spacing table asks 1.0 um between
straps of 1 um or wider that run side by side for more than 1.8 um, and the
grid generator refused a 5.44 um M8 pitch (0.76 um gaps) and ten M9 pairs a
bump (0.54 um gaps) for that reason::

  [ERROR PDN-9521] Spacing (0.7600 um) specified for layer M8 is less than the 1.0000 um that wires of 705.4560 um length need.
  [ERROR PDN-9521] Spacing (0.5400 um) specified for layer M9 is less than the 1.0000 um that wires of 705.4560 um length need.

The densest pitches that keep 1.0 um are 6.0 um for M8 (1.04 um gaps) and
eight pairs a bump for M9 (6.25 um a pair, 1.165 um gaps).

Trial on the placed layouts
---------------------------

Four clones of commit db90ed1, each with its own build folder copied from
the same builds, ran ``make cluster-place`` and ``make layout-checks-placed``
with only the pitches in ``flow/lib/grid_plan.tcl`` changed. The M8 pitch
moves the tiles' via stacks and feed points, so the tile's stages ran again
in the two clones that changed it; its final DEF came out the same line for
line apart from its header, and so did its abstract.
The placed layouts draw less than the final ones (586.8 mW of functional full
load against 657.2 mW), so the figures are lower than the final ones, and
only their differences decide. Worst pin of the top at 1.25 times that load:

.. list-table::
   :header-rows: 1

   * - M8 pitch, M9 pairs a bump
     - VDD
     - VSS
     - VDD south-east corner (full load)
     - VSS south-west corner (full load)
   * - 10.88 um, 7 (commit db90ed1)
     - 2.301%
     - 1.994%
     - 12.89 mV
     - 11.16 mV
   * - 6.0 um, 7
     - 1.476%
     - 1.492%
     - 8.26 mV
     - 8.35 mV
   * - 10.88 um, 8
     - 2.121%
     - 1.680%
     - 11.87 mV
     - 9.41 mV
   * - 6.0 um, 8
     - 1.365%
     - 1.272%
     - 7.64 mV
     - 7.12 mV

The M8 pitch does most of the work, which agrees with the diagnosis, and
the eighth M9 pair adds a further 0.1 to 0.2 points. Both changes were kept
(commit 940e54d): the top's M8 and M9 carry power only, so neither takes a
signal track, and the tiles' M1 to M5 do not change. The via stacks onto the
tiles rise from 468 to 819 VDD and from 456 to 798 VSS a tile, and their M6
and M7 pads take a little more of the top's routing over the tiles.

Result: make signoff of commit 940e54d
--------------------------------------

``make signoff THREADS=14 SIGNOFF_ARGS=--record`` on a clean clone of commit
940e54d, over the build folder of the previous record, redid both levels
from the tile's floorplan (the grid numbers are an input of every layout
stage), then both sign-offs and the own checks. The sign-off command's
version was 1.6d.

- Own static IR (``make layout-checks``), 1.25 times functional full load
  (658.3 mW for the cluster)::

    PASS  static IR VDD    ge_tile        0.288% against    0.750%
    PASS  static IR VSS    ge_tile        0.252% against    0.750%
    PASS  static IR VDD    ge_cluster     1.500% against    2.250%  drop 8.40 mV at 1.0x
    PASS  static IR VSS    ge_cluster     1.398% against    2.250%  drop 7.83 mV at 1.0x
    PASS  static IR cross  ge_cluster     1.209% against    1.237%  (tiles drawing at their pins, as in the sign-off)
    PASS  static IR VDD    tile + top     1.788% against    3.000%
    PASS  static IR VSS    tile + top     1.650% against    3.000%

- Sign-off ``ir`` of the cluster, fed at its 735 VDD and 735 VSS bump
  points::

    drop/VDD  pass  1.1944 % (at most 1.8), 8.36 mV at u_tile_0 (86.4, 267.3)
    drop/VSS  pass  1.2366 % (at most 1.8), 8.66 mV at u_tile_3 (623.592, 267.3)

  The command still draws each tile's current at the middle of its M5
  straps (tile y 63.18), but a VDD stack now sits at tile y 64.2, 1.02 um
  away, so the strap drop that it added no longer decides. The item passes,
  and its ``tool:`` pending row was removed with the ``static_ir_top`` row.
  The tile's own sign-off ``ir`` is 0.333% VDD and 0.328% VSS at its 819 and
  798 feed points (0.49% before).

- Timing and routing stayed where they were: the cluster's global route has
  no overflow and the router left 0 violations; sign-off setup +39.8 ps at
  SS (func, capture, mbist; was +41.2), hold +10.3 ps at FF (was +11.4);
  flat timing +5.5 ps setup at SS and +8.2 ps hold at FF (was +17.3 and
  +8.2), clk_core skew 56.7 ps at SS and 33.5 ps at FF. The cluster's cell
  area rose from 10,600.9 to 10,815.4 um2, with 10,061 hold buffers (6.65% of
  the top's cell area) against 8,762, and its wire from 1,998,630 to
  2,000,750 um.

Drop maps of the top's VDD at 1.25 times full load before (final layout of
commit 12c1120) and after (final layout of commit 940e54d), on one scale
(blue none, red 3%)::

  python3 scripts/draw_ir_map.py build/layout-checks/final/ir/ge_cluster/func/VDD.voltage.csv --supply 0.7 --factor 1.25 \
    --full-scale 3.0 --width-um 709.8 --height-um 332.6 --pixels-per-um 1.5 --dot-um 4.32 --out doc/images/ir_top_m8_after.png

.. image:: ../doc/images/ir_top_m8_before.png

.. image:: ../doc/images/ir_top_m8_after.png

Not looked into
---------------

The cluster's final stage reports timing under the flow's own merged
constraints as well (``build/ge_cluster/final/corners.rpt``). There the
worst setup at SS is -95.7 ps on 11 endpoints, paths from ``scan_en`` to
clock-gate ``SE`` pins under a 1,250 ps ``set_max_delay``, against -24.5 ps
in the run of commit 6286820. Sign-off, which reads the mode files, passes
those modes (+39.8 ps at SS), and the ECO stage's mode-file scenes agree.
Why the flow-mode figure moved with the grid was not looked into.
