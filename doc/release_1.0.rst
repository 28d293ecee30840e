Creedite-GE 1.0 release notes
=============================

Release 1.0 is the first hand-off of the Creedite-GE cluster to chip
integration and production test. It holds the frozen RTL with its
testbenches, the constraints of the four modes, the layout scripts of the
tile and the cluster, the sign-off configurations and the documents. The
hand-off views are not committed; ``make handoff`` builds them from the
checkout. The release is **not signed off**. The tile gives SIGNOFF PASS,
and the cluster passes every sign-off check but its static drop on VDD,
which is a fault of the sign-off command, and its two throughput goals.

What the release contains
-------------------------

.. list-table::
   :header-rows: 1

   * - part
     - where
   * - RTL, one module per file, frozen
     - ``rtl/``
   * - testbenches of both levels, and the benches of the netlist simulations
     - ``tb/``, ``sim/``
   * - constraints for func, shift, capture and mbist at each level
     - ``constraints/``
   * - synthesis, floorplan, grid, scan, placement, clock tree, routing, ECO
       and view scripts
     - ``flow/``, and ``tools/`` for what names the tools
   * - sign-off configurations, locked limits and open items
     - ``signoff/``
   * - plan, interface specification, integration notes, test views, design
       review
     - ``doc/``
   * - run table and run records
     - ``runs/``

``make handoff`` writes, for the tile and for the cluster, the GDS (the
cluster with its eight tiles merged), the LEF, Liberty at SS, TT and FF, the
netlist, SPEF at SS and FF, a stand-alone SDC for each mode, the scan chains
as stitched and the supply feed points, and beside them the chain order and
the BIST macro map for production test. *Integration notes* lists the files,
and *Test hand-off views* explains the two test files.

Figures
-------

The figures come from ``make signoff`` on a clean clone of commit 6286820,
on a build folder that the run before it had filled from an empty one
(``runs/release_1.0.rst``). Slack is in ps, and each figure is the worst of
the modes named.

.. list-table::
   :header-rows: 1

   * - level and modes
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - tile, func and capture
     - +87.2
     - +329.9
     - +406.1
     - +22.7
     - +15.5
     - +8.0
   * - tile, mbist
     - +87.2
     - +329.4
     - +406.1
     - +22.7
     - +15.5
     - +8.0
   * - tile, shift
     - +4,563.7
     - +4,704.9
     - +4,781.1
     - +22.7
     - +15.5
     - +8.0
   * - cluster, func, capture and mbist
     - +41.2
     - +196.6
     - +265.5
     - +28.4
     - +19.2
     - +11.4
   * - cluster, shift
     - +1,319.9
     - +1,525.7
     - +1,641.8
     - +28.4
     - +19.2
     - +11.4

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - cluster
   * - cells after synthesis
     - 35,161
     - 33,868 in the top, 315,013 over both levels
   * - die
     - 168.264 x 126.36 um, 21,262 um2
     - 709.776 x 332.64 um, 236,100 um2
   * - power on the bench workload, TT
     - 96.5 mW
     - 797.7 mW
   * - static IR in the sign-off, at the workload
     - 0.49%
     - 2.06% on VDD (open, tool row), VSS under 1.8%
   * - own static IR at 1.25 times full load, VDD and VSS
     - 0.29% and 0.33%
     - top 2.54% (open) and 2.20%, both levels 2.83% and 2.53%
   * - mutants caught, all and control
     - 26 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - line and branch coverage
     - 100% and 100%
     - 100% and 100%
   * - throughput
     - 1.000 events and 1.000 drains a cycle
     - 7.969 events and 7.992 edges a cycle with even destinations (open)

Across the hierarchy, flat timing of the tile netlists and SPEF under every
instance gave +17.3 ps of setup at SS and +8.2 ps of hold at FF, and the
clk_core skew over both levels' registers and SRAM clock pins was 54.6 ps at
SS and 40.1 ps at FF, against 100 ps. The scan shift simulation passes
through all 36 chains of the final netlists, the scan capture simulation
matches every comparable flop, no control output is unknown after reset in
the four-state simulation, and the MBIST simulation reports each planted SRAM
fault at its macro, address and bit. The sign-off's ``faults`` check sees
each of these checks fail on its planted fault, three at the tile and five
at the cluster.

Open items
----------

Each item stands in ``signoff/pending`` with its figure and cause.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - cluster throughput goals
     - 7.969 events and 7.992 edges a cycle against 8.0, with even
       destinations
     - eight tile inputs of one event a cycle make 8.0 the ceiling, and the
       wavefront match still leaves a tile idle in a few cycles; three
       attempts are recorded in ``runs/throughput_attempts.rst``
   * - cluster static IR in the sign-off (``tool:``)
     - 2.06% on VDD against 1.8%
     - the command draws each tile's current at the middle of its M5 straps,
       about 11.5 mV that the layout does not have; the own check stands in
   * - own static IR of the top
     - 2.54% on VDD against the top's 2.25% share; both levels together
       2.83% against 3%
     - 17 points near the die's south-east corner, 65 to 80 um from the
       nearest VDD bumps

What was not run
----------------

- ``signoff run --release`` passed on the tile (30 checks, the recorded
  figures compared). At the cluster the release bars cannot pass while items
  are open, and its release run had not finished when this release was
  tagged; ``runs/release_1.0.rst`` says which of its checks ran.
- The DRC deck runs on a sample of windows (45 of 221 at the tile, 483 of
  2,414 at the cluster), and the SRAMs are black boxes with their LEF pins.
- The SRAMs have typical timing views only, so paths through them, and their
  power and IR figures, are estimates.
- Current density (electromigration) was not checked, and no antenna rules
  exist in the kit.
- No silicon or test data exist for this design.
