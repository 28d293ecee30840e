Static IR drop at both levels
=============================

The project's own static IR check (``scripts/static_ir.py``, run by ``make
layout-checks``) takes the routed tile and the routed cluster, draws full-load
and scan-shift current from each, and adds the worst tile point to the worst
top point. The requirement's limit is 3% per rail at 1.25 times the heavier
load, shared as 0.75% for the tile and 2.25% for the top. The runs below used
the tile of the present main build and a cluster rebuilt from its grid stage
at four threads. Each run's log is in the run folder that the table names.

What failed
-----------

The last ``make layout-checks`` gave the top 4.07% on VDD and 3.55% on VSS
against 2.25%, and 4.36% and 3.89% for the two levels together. It also
flagged its own load as too light, because the tile's sign-off workload drew
96.5 mW against the script's full load of 76.3 mW.

Diagnosis
---------

Load. The sign-off's 96.5 mW adds the requirement's SRAM figures (44.0 mW a
tile) to the internal power of the SRAM Liberty views (44.6 mW), so the SRAMs
count twice there. Its logic, clock tree and leakage draw 7.9 mW, against
32.3 mW at the script's full load, which is an activity of 0.2 on every data
net. The script's load was the heavier one after all. The load row now
compares the logic alone, and the plan derives full load from the SRAM
figures and that activity.

Tile current at the top. The top's analysis set each tile's power on the tile
instance, and the solver draws an instance's current at the middle of each
of its supply pin shapes. The tile's pins are its M5 straps, so the current
entered half way along every strap and flowed along it to the via stacks,
the same strap drop that the tile's own figure holds. The solver also joins
all pin shapes of an instance to one node, so the tile's straps were tied
together at their middles, which gave the top a sideways path across every
tile that the layout does not have. The top now leaves the tiles' straps out
of its grid and draws each tile's current at its 468 VDD and 456 VSS
via-stack points, the feed points of the tile's own run, an equal share at
each. With the same grid the top's figure went from 4.07% to 7.68% on VDD,
so the false sideways path weighed far more than the strap drop counted
twice.

Grid. Over the tiles only M8 carries current sideways, and M9 met it only
under the bump columns, 50 um apart. A bump fed one 1.6 um M9 strap, so each
bump's current (about 24 mA at 1.25 times the load) crowded into one strap
and then ran up to 25 um along M8 to reach a tile's stacks. M9 now carries a
VDD and VSS pair every 10 um, laid as two sets at a 20 um pitch because one
set can't repeat closer than two pairs' width. Each 16 um bump pad covers two
straps of its own net, and current can leave M9 for M8 every 10 um. The M8
straps, the via stacks and the outline are unchanged, so neither the tile
nor its feed points change. The top's figure fell from 7.68% to 3.59% on VDD
and from 6.25% to 3.09% on VSS.

What is left is at the die's edges. The bump array of 14 by 7 bumps leaves
30 um at the west and east edges and 16 um at the south and north, and its
checkerboard puts a VSS bump in both east corners and a VDD bump in both
west corners. The worst VDD point is the south-east corner of tile 7 and the
worst VSS point the south-west corner of tile 4, where the nearest bump of
the net is 65 to 75 um away and M8 alone carries the current sideways. Of
312,910 VDD pins, 219 are over 2.25%, and away from the edges by 60 um the
worst is 2.21% on VDD and 2.16% on VSS::

  VDD  u_tile_7_sink_23  (701.35, 3.12)  20.13 mV at full load, 3.59% at 1.25 times
  VSS  u_tile_4_sink_923 (6.48, 8.56)    17.31 mV at full load, 3.09% at 1.25 times

Results
-------

Each figure is the worst point at 1.25 times functional full load, in
percent of the 0.7 V supply, and the total adds the worst tile point to the
worst top point. The first row is the last ``make layout-checks`` on the
previous cluster layout, the others come from ``scripts/static_ir.py`` on the
layouts named.

.. list-table::
   :header-rows: 1

   * - run
     - top grid and tile current
     - tile VDD
     - tile VSS
     - top VDD
     - top VSS
     - total VDD
     - total VSS
   * - ``make layout-checks``, earlier layout
     - M9 pairs every 50 um, tile current at its strap middles
     - 0.29
     - 0.34
     - 4.07
     - 3.55
     - 4.36
     - 3.89
   * - ``build/ir_model``, layout before the rebuild
     - M9 pairs every 50 um, tile current at its via stacks
     - 0.293
     - 0.332
     - 7.679
     - 6.250
     - 7.971
     - 6.582
   * - ``build/ir_after``, cluster rebuilt from its grid stage
     - M9 pairs every 10 um, tile current at its via stacks
     - 0.293
     - 0.332
     - 3.589
     - 3.089
     - 3.882
     - 3.421

Shift stays well below functional full load at both levels (52.0 mW against
76.3 mW a tile, 427.9 mW against 659.2 mW for the cluster). Below are the
drop maps of the top's VDD at 1.25 times full load, before and after the grid
change, on one scale (blue none, red 8%, the bar under each map).

.. image:: ../doc/images/ir_top_before.png

.. image:: ../doc/images/ir_top_after.png

The after map was drawn with the command below, and the before map the same
way from ``build/ir_model``::

  python3 scripts/draw_ir_map.py build/ir_after/ir/ge_cluster/func/VDD.voltage.csv --supply 0.7 --factor 1.25 \
    --full-scale 8.0 --width-um 709.8 --height-um 332.6 --pixels-per-um 1.5 --dot-um 4.32 --out doc/images/ir_top_after.png

Each via stack of a tile shows as a square, so the tiles appear as rows of
M8 lines, and the spine's cells fill the band between the two tile rows.

Cross check
-----------

The check now replays the sign-off command's workload on its own grid model:
each instance draws its power from the sign-off's power table, an SRAM also
its figure from the requirement, and a tile at the top its own sign-off
power. The session runs with no clock and no activity, because the solver
adds a given power to the Liberty power, and the table's leakage is left to
the Liberty view. The own worst rail must then lie within 15% of the
sign-off's ``ir`` figure.

.. list-table::
   :header-rows: 1

   * - level
     - power (mW)
     - own VDD (mV)
     - own VSS (mV)
     - sign-off VDD (mV)
     - sign-off VSS (mV)
     - apart
   * - tile
     - 96.5
     - 2.98
     - 3.37
     - 2.97
     - 3.40
     - 1%
   * - top
     - 798.0
     - 25.5
     - 21.9
     - 3.37
     - 2.99
     - 87%

A first replay gave the tile 4.86 and 5.39 mV, 37% above the sign-off,
because that session also ran the functional activity, whose Liberty power
the solver added to the table's.

At the top the two disagree by design, so the cross check fails there and
stays a listed miss. The sign-off feeds the top over its block pins, which
are the whole M9 straps, so it takes every point of M9 as an ideal supply
and sees only M8 and the stacks below it. It also draws each tile's current
at the tile's strap middles, tied together as described above. The own
check feeds the grid only under the bump pads. With M9 every 10 um the
sign-off's figure fell from 1.44% (10.1 mV, the main build's sign-off on the
earlier grid) to 0.48%, while the own figure, at the same 798.0 mW, is
3.64%. This cluster replay ran through the check's own run step alone
(``build/ir_cross``), not through ``make layout-checks``.

Not run
-------

Bad inputs. ``tests/test_static_ir.py`` gives the script a missing DEF,
missing feed points, a feed point that is not read and a line of the power
table that is not read, and each ends in one FAIL row and exit status 1 (4
passed). On the layout the check was also seen to fail on a missing sign-off
report, on a run that the solver ended with status 1, and on one that crashed
(status -11) while the tiles' sinks were made in the session instead of read
from a LEF.

Not run or not checked:

- The cluster was rebuilt by hand at four threads, stage by stage with the
  flow's own scripts, so its stamps follow eight threads and ``make`` will
  build it again. Its ECO stage ended as not checked, as the main build's
  did, and its final stage gave -147.0 ps at SS on 12 endpoints, against
  -209.8 ps in the main build (the open slack row).
- ``signoff run signoff/ge_cluster.toml --only grid,ir,routing`` (in
  ``build/so_ir``): grid passed (7 of 7). Its routing check was killed when
  the machine ran out of memory (exit -9), and ``--only ir,routing`` (in
  ``build/so_ir2``) then passed routing (6 of 6).
- In the first of those runs the tiles drew no power, because the copy held
  no tile sign-off report, and the command passed the top at 0.19% without
  a note. The tile's report was copied in for the second run.
- A sign-off run with ``--only ir`` writes no power figures into its
  report, so the check's cross-check rows need a run that includes the power
  check, as ``make signoff`` does. The top's sign-off figures above were read
  from its ``ir`` logs, and ``make layout-checks`` with the new options was
  not run.
- The tile was not rebuilt, since neither its grid nor its feed points
  changed. Its figures come from the tile of the main build.
- Within a tile the top spreads the current evenly over the via stacks, so
  the tile's SRAM rows, which sit at the die's north and south edges, are
  not weighted. The corner figures may be somewhat low for that reason.
- Current density (EM) was not checked.
