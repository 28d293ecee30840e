Runs
====

One row per run that decided something. Times are at SS unless noted, in ps.
Placement figures use estimated wires and ideal clocks. Hold is before any
hold repair. Each run's record is the file named in the first column.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow (tracks)
     - DRC
     - cells
     - area (um2)
   * - `trial_synthesis.rst`_ first synthesis
     - 698e62c
     - tile
     - synthesis
     - 150 spare (estimate)
     -
     -
     -
     -
     - 38,667
     - 13,091 (with SRAMs)
   * - `trial_synthesis.rst`_ first synthesis
     - 698e62c
     - top
     - synthesis
     - 117 spare (estimate)
     -
     -
     -
     -
     - 36,631
     - 4,928
   * - `trial_synthesis.rst`_ with clock gates
     - 1369a5b
     - tile
     - synthesis
     - 151 spare (estimate)
     -
     -
     -
     -
     - 35,577
     -
   * - `trial_synthesis.rst`_ with clock gates
     - 1369a5b
     - top
     - synthesis
     - 132 spare (estimate)
     -
     -
     -
     -
     - 33,424
     -
   * - `trial_placement.rst`_
     - 1369a5b
     - tile
     - placement
     - 0
     - 0
     - not reported
     - not routed
     - not run
     -
     - 151.0 x 128.5 core
   * - `trial_placement.rst`_
     - 1369a5b
     - top
     - placement
     - +40.6
     - 0
     - -5.9
     - not routed
     - not run
     -
     - 649.3 x 345.6 die
   * - `tile_global_route_trial.rst`_ first floorplan
     - 698e62c
     - tile
     - global route
     - -389
     - -24,795
     - -8.4
     - 48,212
     - not run
     -
     - 151.0 x 130.7 core
   * - `tile_global_route_trial.rst`_ wide channels
     - 1369a5b
     - tile
     - global route
     - -424
     - -28,587
     - -9.8
     - 102,933
     - not run
     -
     - 183.4 x 104.8 core

.. _trial_synthesis.rst: trial_synthesis.rst
.. _trial_placement.rst: trial_placement.rst
.. _tile_global_route_trial.rst: tile_global_route_trial.rst
