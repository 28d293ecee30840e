Closure sign-off
================

This record covers the sign-off runs of both levels after the closure
changes: the crossbar's registered arbiter inputs and the lane credit with the
grant, the column resets cleared by the pin, the assertions checked only after
a reset, the registered BIST fail flags, the ECO stage in every mode on
OpenRCX wires, the tile clock pins balanced in the cluster's clock-tree stage,
the M9 pairs every 10 um, and the cluster's IR check fed at its bumps.

The steps of ``make signoff`` were run one by one from the checkout, so that
the tile's sign-off could run while the cluster was rebuilt: ``make
signoff-tile THREADS=6 SIGNOFF_ARGS=--record`` and ``make signoff-cluster
THREADS=14 SIGNOFF_ARGS=--record`` at commit c75d3f4, and ``make handoff``
and the own checks on the same final files. Both levels were rebuilt from
synthesis by make on the content of their inputs. The tile's netlist and
layout came out byte for byte as before, since its RTL changed only in code
that synthesis leaves out.

Tile
----

::

  SIGNOFF PASS ge_tile: 30 passed; not applicable: frozen, antenna, levels, record

The planted faults of the own checks were caught (``faults``, 3 of 3: a broken
chain, an unreset ``bist_done`` and a missing parasitic), and the outline goal
passed at 21,262 um2 against 21,300. Worst slack in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func, capture
     - +87.2
     - +329.9
     - +406.7
     - +22.7
     - +15.5
     - +8.0
   * - mbist
     - +87.2
     - +329.4
     - +406.7
     - +22.7
     - +15.5
     - +8.0
   * - shift
     - +4,568
     - +4,705
     - +4,782
     - +22.7
     - +15.5
     - +8.0

Cluster, first run
------------------

The first whole run (commit 8d45beb's layout, started 15:54) ended::

  SIGNOFF FAIL ge_cluster (not signed off): 26 passed; failed: ir, drc,
  levels, faults; open: goals; not applicable: frozen, antenna, record

Timing, electrical limits, gate-level simulation, crossings, mutants (28 of
30 and 19 of 20), LVS and routing passed. The failures and what followed:

.. list-table::
   :header-rows: 1

   * - check
     - failing lines
     - cause
     - fix
   * - drc
     - ``rule/M6.W.2: 2170 of 'Max. vertical width of M6 : 640nm'``
     - the M5 to M8 via stacks of the grid were as tall as the 1.6 um M8
       strap, which left M6 pads 1.536 um tall
     - at most four rows a stack, for 0.288 um pads (commit c75d3f4)
   * - drc
     - ``rule/M4.S.2: 10 ...`` and ``rule/M4.W.3: 16 ...`` at (474.9, 73.5)
     - inside tile 6 at the pin edge of bin RAM 2, in the mirrored tile
     - open, see below
   * - levels
     - ``ge_tile: no run of its own has judged this GDS``
     - the tile's GDS had been written again by the rebuild
     - the tile's sign-off above
   * - faults
     - ``stuck_capture_input: the command exited with 0``
     - the planted stuck-at-0 sat on a flop whose captured bit was 0 in the
       load pattern
     - the fault now ties the D input of the whole middle pass-through stage
       low
   * - ir
     - ``nothing fails under the pending row ge_cluster:ir:*``
     - the tiles were counted with no power, because their GDS had not been
       judged by their own run (0.42% at 26.7 mW)
     - see the second run
   * - goals
     - 7.969 events and 7.992 edges a cycle against 8.0
     - eight tile inputs make 8.0 the ceiling (``runs/throughput_attempts.rst``)
     - pending

Cluster, second run
-------------------

The second whole run (commit c75d3f4, started 17:29) ended::

  SIGNOFF FAIL ge_cluster (not signed off): 27 passed; failed: ir, drc,
  electrical; open: goals; not applicable: frozen, antenna, record

Worst slack in ps, from the run's figures:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func, mbist
     - +39.8
     - +204.5
     - +274.8
     - +29.6
     - +18.9
     - +11.0
   * - capture
     - +30.0
     - +157.1
     - +227.3
     - +29.6
     - +18.9
     - +11.0
   * - shift
     - +1,414
     - +1,578
     - +1,664
     - +29.6
     - +18.9
     - +11.0

Slack (84 of 84), electrical limits but one, gate-level simulation from every
start (24 of 24), crossings, structure, equivalence, the RTL check, mutants
(28 of 30 and 19 of 20), LVS, routing, the grid, the planted faults (5 of 5)
and the tile level check passed. The ECO stage's hold buffers take 5.6% of
the top's cell area.

The changed grid moved the ECO stage's scenes by at most 8.2 ps from the
first run's layout. Two checks failed that the first run had passed or not judged:

- ``electrical``: ``port_buffers: 1 ports meet logic with no buffer or pad
  between: m_axi_rvalid``. The cluster's flow inserts no port buffers of its
  own, and the ECO stage's setup repair removed the buffer that repair had
  left on that input in the first layout. Keeping the repair off port
  buffers (``repair_timing -skip_buffer_removal``, or a buffer on every input
  ahead of placement as in the tile) is the next change, not yet run.
- ``ir``: ``drop/VDD: 2.35 % (at most 1.8), 16.4 mV at u_tile_7 (623.592,
  65.34)`` and ``drop/VSS: 2.0231 % (at most 1.8)``. With the tile's own run in
  place the tiles count with their 96.5 mW each, fed at the 490 bump points.
  The drop peaks where the 14 x 7 bump pattern leaves a corner without a bump
  of the net (``runs/static_ir.rst``).

``drc`` no longer finds the M6 pads. It still finds 10 ``M4.S.2`` and 16
``M4.W.3`` markers at (474.9, 68.9 to 74.3), which lie in tile 6, mirrored
about its x axis, at the pin edge of bin RAM 2 (``u_coalescer.u_bin_ram_2``),
where the kit's model puts each 24 nm M4 pin 24 nm from the RAM's M4 supply
bars. The tile's own DRC passes with the same layout, so the markers come
from how the flattened, mirrored tile meets the deck's windows. The deck ran
on 483 of the die's 2,414 windows, so the other mirrored tiles were not all
judged. This was not taken further in this run.

Correlation of the ECO stage
----------------------------

The ECO stage's last scene report (``build/ge_cluster/eco/scenes.rpt``)
against sign-off's figures on the same layout, in ps. The flow extracts with
OpenRCX as sign-off does, and times the four mode files at SS and FF.

.. list-table::
   :header-rows: 1

   * - layout
     - mode
     - setup SS, flow
     - setup SS, sign-off
     - hold FF, flow
     - hold FF, sign-off
   * - first (8d45beb)
     - func, mbist
     - +37.6
     - +37.8
     - +10.1
     - +10.1
   * - first (8d45beb)
     - capture
     - +21.7
     - +21.8
     - +10.1
     - +10.1
   * - second (c75d3f4)
     - func, mbist
     - +40.0
     - +39.8
     - +11.1
     - +11.0
   * - second (c75d3f4)
     - capture
     - +29.9
     - +30.0
     - +11.1
     - +11.0
   * - second (c75d3f4)
     - shift
     - +1,414.9
     - +1,413.9
     - +11.1
     - +11.0

The flow's worst slack lies within 0.2 ps of sign-off's in every mode, where
the router's own extraction had read the same paths 20 to 60 ps better.

Own checks on the final files
-----------------------------

On the final files of commit c75d3f4:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing (``make flat-timing``)
     - setup +4.9 ps at SS and +239.1 ps at FF (capture), hold +22.2 ps at
       SS and +8.2 ps at FF, in every mode; every loaded driver annotated
       (138 unloaded adder carries counted apart); misses only on skew
   * - skew across both levels
     - 107.1 ps at SS and 51.9 ps at FF in every mode, against 100 ps
   * - scan shift, scan capture, four-state reset, MBIST, fail locations
     - pass
   * - hand-off (``make handoff``)
     - 30 files, every hand-off SDC read back with no endpoint lost
   * - layout targets (``make layout-checks``)
     - SLVT 0.14% of the cluster's cells, hold buffers 3.27% of its cell area
       (5.84% in the top), longest chain 3.75% over the mean, every channel
       and the spine at their planned widths
   * - static IR (``make layout-checks``)
     - not finished when this record was written; the figures of the same
       grid are in ``runs/static_ir.rst``

CI
--

``.ci/run`` on a clean clone of commit c75d3f4 with an empty HOME passed 12
of 12 steps in 2,238 s. It ran beside the cluster's second sign-off at a
lower priority, so the time says little about CI alone; the clean run of
``runs/mutants_ci.rst`` took 936 s.

What remains
------------

The cluster is not signed off. Open after these runs: the port buffer on
``m_axi_rvalid``, the static drop at the bump pattern's corners (sign-off and
the own check), the M4 markers at the mirrored bin RAM pin edge, the skew
across the hierarchy at SS, and the throughput goals. Each stands in
``signoff/pending`` with its figure.
