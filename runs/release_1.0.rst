Release 1.0 sign-off
====================

This record covers the ``make signoff`` runs on a new machine whose build
folder started empty, so every stage of both levels was rebuilt from the
checkout, and the release runs that followed. Each run used a clean clone of
main with ``build/`` linked to one build folder, and ``make signoff
SIGNOFF_ARGS=--record``. The layout stages run at eight threads, and the
sign-off command's version was 1.6d.

Runs on a new build folder
--------------------------

The layouts came out as in the run of commit 29191b8: the same cell counts,
wire lengths and slacks at both levels, and the cluster's ECO stage again
ended at +41.0 ps of setup at SS and +11.4 ps of hold at FF in every mode.
Two planted faults of the own checks could not run, because their commands
read files that ``make signoff`` wrote only after the sign-off step that
needed them. On the earlier machine those files were left over from other
targets, so neither miss had shown.

.. list-table::
   :header-rows: 1

   * - run
     - failing lines
     - cause
     - fix
   * - commit 0f7bb69, stopped in the cluster's synthesis
     - ``ERROR faults 0 of 3 items passed`` (tile), each ``the command fails
       without the fault``
     - the tile's planted faults simulate and time the tile under the
       cluster, whose final netlist and SPEF did not exist yet
     - the tile's sign-off waits for the cluster's final stage (commit
       12c1120)
   * - commit 12c1120, stopped in its hand-off step
     - ``ERROR faults 4 of 5 items passed`` (cluster), ``stuck_capture_input``
       with ``build/handoff/ge_cluster.chain_order.tsv: No such file or
       directory``
     - the scan capture fault reads the chain order, a test view written in
       the hand-off step
     - the cluster's sign-off waits for the test views (commit 6286820)

The second run's tile gave SIGNOFF PASS with all three of its faults caught,
and its cluster ended ``SIGNOFF FAIL ge_cluster (not signed off): 27 passed;
failed: faults; open: ir, goals``, with every other check as in the run
below.

Retry of the tool row
---------------------

The pending row ``ge_cluster:ir:drop/VDD`` starts with ``tool:``, and it was
tried again with version 1.6d. The command gave the same figure at the same
node::

  OPEN  ir           1 of 2 items passed
          fail drop/VDD: 2.0566 % (at most 1.8), 14.4 mV at u_tile_7 (623.592, 65.34)

The own static IR check then gained a second workload run, in which each tile
draws its current at the middle of its supply straps, joined as one node, as
the command draws it. On the same files that run finds its worst point at the
same node, 1.957% at u_tile_7 (623.592, 65.34), against the command's 2.057%,
5% apart, while the run that draws the tile current at the via stacks finds
2.557% at the die's south-east corner. The grid model and the solver of the
two agree, and the difference between the figures is where the tile current
is drawn. The cross check now compares the run on the command's model, and
the via-stack run stays the figure held to the top's share.

.. list-table:: Static IR at the sign-off workload's 797.7 mW, VDD
   :header-rows: 1

   * - run
     - tile current drawn at
     - worst point
     - drop
   * - sign-off command
     - middle of each tile's M5 straps, one node
     - u_tile_7 (623.592, 65.34)
     - 2.057%
   * - own check, second workload run
     - middle of each tile's M5 straps, one node
     - u_tile_7 (623.592, 65.34)
     - 1.957%
   * - own check, workload run
     - the tiles' 468 VDD via stacks
     - u_tile_7, (705.672, 3.13)
     - 2.557%

Tile
----

``make signoff`` on a clean clone of commit 6286820 ran the tile's sign-off
after the cluster's layout, and it ended::

  PASS  faults       3 of 3 items passed, 85 s
  SIGNOFF PASS ge_tile: 29 passed; not applicable: lock, frozen, antenna, levels, record

The release run, ``signoff run signoff/ge_tile.toml --release`` on the same
files beside the cluster's sign-off, ran every check again and compared the
recorded figures with ``runs/signoff.csv``::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS ge_tile: 30 passed; not applicable: lock, frozen, antenna, levels

Worst slack in ps, from the run's figures:

.. list-table::
   :header-rows: 1

   * - modes
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func, capture
     - +87.2
     - +329.9
     - +406.1
     - +22.7
     - +15.5
     - +8.0
   * - mbist
     - +87.2
     - +329.4
     - +406.1
     - +22.7
     - +15.5
     - +8.0
   * - shift
     - +4,563.7
     - +4,704.9
     - +4,781.1
     - +22.7
     - +15.5
     - +8.0

The tile caught 26 of 30 mutants and 18 of 20 control mutants. The four
survivors of all are the dirty-entry compare of a vertex update bank, the
clear flag, a record RAM fail bit and a bin RAM fail bit, and the two of
the control set are the bank's issue accept in the drain preference and the
BIST engine's record phase in the bin read enable.

Cluster
-------

The cluster's sign-off in the same ``make signoff`` ended::

  OPEN  ir           1 of 2 items passed, 3229 s
          fail drop/VDD: 2.0566 % (at most 1.8), 14.4 mV at u_tile_7 (623.592, 65.34) [open: tool: ...]
  PASS  drc          3 of 3 items passed, 5347 s
          note: the deck ran on 483 of the die's 2414 windows; --seed draws others
  OPEN  goals        1 of 3 items passed, 0 s
          fail bench_events_per_cycle: 7.969 (at least 8) [open: ...]
          fail bench_edges_per_cycle: 7.992 (at least 8) [open: ...]
  PASS  faults       5 of 5 items passed, 443 s
  SIGNOFF OPEN ge_cluster (not signed off): 28 passed; open: ir, goals; not applicable: lock, frozen, antenna, record

Every figure of the run equals the second run's, the bench's simulation
time aside, and VSS drops 1.76% in the sign-off's IR analysis. The bench's
random-destination rates were 7.062 events and 7.074 edges a cycle, and the
80-cycle round trip gave 6.620 and 6.628.

Worst slack in ps, from the run's figures:

.. list-table::
   :header-rows: 1

   * - modes
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func, capture, mbist
     - +41.2
     - +196.6
     - +265.5
     - +28.4
     - +19.2
     - +11.4
   * - shift
     - +1,319.9
     - +1,525.7
     - +1,641.8
     - +28.4
     - +19.2
     - +11.4

The cluster drew 797.7 mW on the bench workload, each tile counted with the
96.5 mW of its own run. Its clock reaches the registers after 645 ps at SS,
with 39.2 ps of skew and 17.8 ps at the port registers. It caught 28 of 30
mutants and 19 of 20 control mutants.

Own checks
----------

The own-check step of the same run gave ``own checks: 7 passed, 1 failed``
(``make signoff`` ended ``3 passed, 1 failed``, the failed step being the
own checks). The one failed row is the top's static IR on VDD, which stands
in ``signoff/pending``::

  FAIL  static IR VDD    ge_cluster     2.536% against    2.250%
  PASS  static IR cross  ge_cluster     1.957% against    2.057%  ... blocks drawing at their pins as in the sign-off (2.557% drawing at their via stacks), 5% apart
  PASS  static IR VDD    tile + top     2.829% against    3.000%
  FLAT TIMING PASS
  scan capture: 85224 scan flops, 84681 compared with the reference, 84681 matched, 543 not comparable

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
   * - flat timing, setup at SS, worst mode
     - +17.3 ps
     - 0
   * - flat timing, hold at FF, worst mode
     - +8.2 ps
     - 0
   * - clk_core skew over both levels, SS and FF
     - 54.6 and 40.1 ps
     - 100 ps
   * - static IR, tile VDD and VSS
     - 0.29% and 0.33%
     - 0.75%
   * - static IR, top VDD and VSS
     - 2.54% and 2.20%
     - 2.25%
   * - static IR, both levels, VDD and VSS
     - 2.83% and 2.53%
     - 3%
   * - hold buffers, tile, top and cluster
     - 2.75%, 5.99% and 3.29% of cell area
     - 10%
   * - SLVT share of the cluster's cells
     - 0.14%
     - 35%
   * - longest chain over the mean
     - 3.75%
     - 5%

The scan shift, four-state reset and MBIST simulations of the final netlists,
the test views and the placing of the MBIST and scan capture fails passed.

Release runs
------------

``signoff run --release`` passed on the tile (above). On the cluster it was
started beside the end of the ``make signoff`` run, at four threads; a
release allows no open item, and the cluster has the three above, so its
verdict cannot be a pass. When this record was written it had passed the
22 checks that it had finished but ``ir``, which a release counts as failed
even with its pending row (``FAIL  ir  1 of 2 items passed``, the same
2.0566% at u_tile_7); gate-level simulation, DRC, mutants, goals and faults
had not finished, and its verdict is not part of this record.

Not checked
-----------

The DRC deck ran on 45 of the tile's 221 windows and 483 of the cluster's
2,414. Current density was not checked. The flat timing and IR figures rest
on the SRAMs' typical-only views and are estimates where they touch them.
