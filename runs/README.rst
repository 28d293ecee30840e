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

   * - `tile_groute.rst`_ platform adjustment 0.25
     - d9b2d01
     - tile
     - global route
     - -323
     - -4,857
     -
     - 27,276
     - not run
     -
     - 151.0 x 128.5 core
   * - `tile_groute_2.rst`_ local BIST compare, stock floorplan
     - 6cb7fd4
     - tile
     - global route
     - -307
     - -6,037
     -
     - 15,882
     - not run
     - 35,053
     - 151.0 x 124.2 core
   * - CI run of the local BIST compare
     - 44c744f
     - tile
     - placement
     - 0
     - 0
     -
     - not routed
     - not run
     - 35,053
     - 151.0 x 124.2 core
   * - CI run of the local BIST compare
     - 44c744f
     - top
     - placement
     - +36.4
     - 0
     - -6.2
     - not routed
     - not run
     - 33,446
     - 649.3 x 332.6 die
   * - `tile_groute_2.rst`_ wide channels, density cap
     - 047e2dd
     - tile
     - global route
     - -303
     - -15,229
     -
     - 4,266
     - not run
     - 35,053
     - 160.7 x 117.7 core
   * - `tile_groute_2.rst`_ wide channels, density cap
     - 047e2dd
     - top
     - placement
     - +9.5
     - 0
     - -6.0
     - not routed
     - not run
     - 33,446
     - 688.2 x 319.7 die

   * - CI run before the final commit
     - 241d887
     - tile
     - placement
     - 0
     - 0
     -
     - not routed
     - not run
     - 35,053
     - 160.7 x 117.7 core
   * - CI run before the final commit
     - 241d887
     - top
     - placement
     - +9.5
     - 0
     - -6.0
     - not routed
     - not run
     - 32,274
     - 688.2 x 319.7 die
   * - `tile_route.rst`_ outline from synthesis
     - e564328
     - tile
     - detailed route, stopped
     - -251 (global route)
     -
     -
     - 9,406
     - 69 when stopped
     - 35,202
     - 160.7 x 117.7 core
   * - `tile_route.rst`_ port delays after the tree, hold at global route
     - e564328
     - tile
     - detailed route
     - -162 (global route)
     - -1,749
     - +8.1
     - 4,855
     - 0 after the first route
     - 35,202
     - 160.7 x 128.5 core
   * - `first_signoff.rst`_ east record channel 21.6 um, first sign-off
     - e564328
     - tile
     - sign-off
     - +93
     - 0
     - +2.7
     - 744
     - 21
     - 35,173
     - 166.1 x 124.2 core
   * - `first_signoff.rst`_ port buffers and slew margin
     - 899111c
     - tile
     - sign-off
     - 0 (flow)
     - 0
     - +8.3 (flow)
     - 1,004
     - 12
     - 35,173
     - 166.1 x 124.2 core
   * - `first_signoff.rst`_ bin pin edges kept clear, make signoff
     - 781a1f4
     - tile
     - sign-off, PASS
     - +87.2
     - 0
     - +8.0
     - 1,004
     - 0
     - 35,161
     - 166.1 x 124.2 core
   * - `first_signoff.rst`_ make signoff
     - 781a1f4
     - top
     - sign-off
     - -31.6
     - -148
     - -2.4
     - 0
     - 0
     - 32,014
     - 709.8 x 332.6 die
   * - `first_signoff.rst`_ ECO stage, slack only
     - 462a298
     - top
     - sign-off, slack and electrical
     - +21.2
     - 0
     - +7.8
     - 0
     - 0
     - 32,014
     - 709.8 x 332.6 die
   * - `handoff_sdc.rst`_ hand-off constraints read back
     - 50f3c9d
     - tile and top
     - hand-off views
     -
     -
     -
     -
     -
     -
     -
   * - `static_ir.rst`_ M9 pairs every 10 um, from the grid stage at four threads
     - aa0f1d1
     - top
     - final (ECO stage not checked)
     - -147.0 (extracted)
     - -1,472
     - +9.6
     - 0
     - 0
     - 32,014
     - 709.8 x 332.6 die
   * - `flat_timing.rst`_ tile clock pins balanced, flat timing
     - 1c767d8
     - top
     - final, flat with tile netlists
     - -25.9 (mbist)
     - -50
     - +8.2
     -
     -
     -
     - 709.8 x 332.6 die
   * - `crossbar_timing.rst`_ registered arbiter inputs
     - d3a0580
     - top
     - synthesis
     - 133 spare (estimate)
     -
     -
     -
     -
     - 34,187
     - 115,620
   * - `crossbar_timing.rst`_ registered arbiter inputs
     - d3a0580
     - top
     - placement
     - 0 (worst +70.3)
     - 0
     - -6.1
     - not routed
     - not run
     -
     - 709.8 x 332.6 die
   * - `throughput_attempts.rst`_ lane credit with the grant
     - d3a0580
     - top
     - placement
     - 0 (worst +67.8)
     - 0
     - -5.9
     - not routed
     - not run
     - 33,734
     - 709.8 x 332.6 die
   * - `resets.rst`_ column reset cleared by the pin, bypass as an OR, assertions from the first reset
     - 6f905e2
     - top
     - placement, structure, crossings and gatesim
     - +80.3
     - 0
     - -6.3
     - not routed
     - not run
     - 32,125
     - 709.8 x 332.6 die
   * - `closure_fixes.rst`_ short M4 vias removed, M8 and M9 at 1.96 um, port buffers, clock wires from the extraction rules, make signoff
     - 29191b8
     - tile
     - sign-off, PASS
     - +87.2
     - 0
     - +8.0 (FF)
     - 1,314 (global route)
     - 0
     - 35,161
     - 166.1 x 124.2 core
   * - `closure_fixes.rst`_ same run
     - 29191b8
     - top
     - sign-off, FAIL on ir (tool row), goals open
     - +41.2
     - 0
     - +11.4 (FF)
     - 0
     - 0
     - 33,868
     - 709.8 x 332.6 die
   * - `release_1.0.rst`_ tile's sign-off after the cluster, whole rebuild from an empty build folder, make signoff
     - 6286820
     - tile
     - sign-off, PASS
     - +87.2
     - 0
     - +8.0 (FF)
     - 1,314 (global route)
     - 0
     - 35,161
     - 166.1 x 124.2 core
   * - `release_1.0.rst`_ same run, cluster's sign-off after its test views
     - 6286820
     - top
     - sign-off, OPEN on ir (tool row) and goals
     - +41.2
     - 0
     - +11.4 (FF)
     - 0
     - 0
     - 33,868
     - 709.8 x 332.6 die

   * - `static_ir_mesh.rst`_ M8 at 6.0 um and M9 at eight pairs a bump, make signoff
     - 940e54d
     - tile
     - sign-off, PASS
     - +87.2
     - 0
     - +8.0 (FF)
     - 1,004 (global route)
     - 0
     - 35,161
     - 166.1 x 124.2 core
   * - `static_ir_mesh.rst`_ same run
     - 940e54d
     - top
     - sign-off, OPEN on goals only
     - +39.8
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 33,868
     - 709.8 x 332.6 die
   * - `crossbar_queues.rst`_ column queues, depth 7, placement
     - 921d6d6
     - top
     - placement (ideal clocks)
     - -104.2 (pass-through); crossbar +83.3
     - -1,237.8
     - +27.4
     - not routed
     - not run
     - 45,706
     - 709.8 x 332.6 die
   * - `crossbar_queues.rst`_ same layout, routed and ECO
     - 921d6d6
     - top
     - ECO, extraction stopped
     - -589.4 (capture)
     -
     - +3.2 (FF)
     - 0 (13% of the die over detailed-route capacity)
     - 755 (router), about 1,000 after the ECO
     - 45,706
     - 709.8 x 332.6 die
   * - `crossbar_queues.rst`_ queues fenced in the crossbar region
     - not committed
     - top
     - placement (ideal clocks)
     - -2,361.5
     - -117,324.6
     - +27.5
     - not routed
     - not run
     - 45,706
     - 709.8 x 332.6 die
   * - `scan_enable_timing.rst`_ scan_en timed in shift, tile layout of release 1.1, make signoff
     - 7013345
     - tile
     - sign-off, PASS
     - +87.2
     - 0
     - +8.0 (FF)
     - 1,004 (global route, release 1.1's run)
     - 0
     - 35,161
     - 166.1 x 124.2 core
   * - `scan_enable_timing.rst`_ same run, cluster laid out again
     - 7013345
     - top
     - sign-off, OPEN on goals only
     - +48.6
     - 0
     - +11.0 (FF)
     - 0
     - 0
     - 33,868
     - 709.8 x 332.6 die
   * - `column_queues_placed.rst`_ trial 1, queue boxes outside the crossbar
     - not committed
     - top
     - global route (timing after the clock tree)
     - +2.3
     - 0
     - +9.6 (FF)
     - 155% at first route; overflow after repair
     - not run
     - 43,552
     - 709.8 x 332.6 die
   * - `column_queues_placed.rst`_ trial 2, boxes beside the middle pass stage
     - not committed
     - top
     - global route (timing after the clock tree)
     - 0.0 (latch ends)
     - 0
     - +10.0 (FF)
     - 142% at first route; overflow after repair
     - not run
     - 43,552
     - 709.8 x 332.6 die
   * - `column_queues_placed.rst`_ trial 3, boxes at 30% density
     - not committed
     - top
     - global route (timing after the clock tree)
     - 0.0 (latch ends)
     - 0
     - +10.0 (FF)
     - 169%; overflow at first route
     - not run
     - 43,077
     - 709.8 x 332.6 die
   * - `column_queues_placed.rst`_ trial 4, boxes at 40%, off the spine's edges
     - not committed
     - top
     - global route (timing after the clock tree)
     - -141.4 (pass-through)
     - -5,057.7
     - +9.9 (FF)
     - 121% at first route; overflow after repair
     - not run
     - 43,077
     - 709.8 x 332.6 die
   * - `column_queues_placed.rst`_ trial 5, repair buffers released from unit boxes
     - 1beca6b
     - top
     - global route (timing after the clock tree)
     - -175.9
     - -666.0
     - +7.0 (FF)
     - 141% at first route; overflow after repair
     - not run
     - 43,077
     - 709.8 x 332.6 die
   * - `column_queues_placed.rst`_ trial 5 routed without repair_design on the global routes
     - not committed
     - top
     - global route, trial detailed route does not close
     - -545.4
     - -7,555.6
     - -144.8 (FF)
     - 3 (144% of detailed-route capacity over 8% of the die)
     - not run
     - 43,077
     - 709.8 x 332.6 die
   * - `record_fence.rst`_ record fence and stat_drained, both levels laid out again, make signoff
     - e82ec62
     - tile
     - sign-off, PASS
     - +92.4
     - 0
     - +4.2 (FF, shift)
     - 1,788 (global route)
     - 0
     - 35,192
     - 21,262 die
   * - `record_fence.rst`_ same run, cluster
     - e82ec62
     - top
     - sign-off, OPEN on goals only
     - +39.6
     - 0
     - +11.2 (FF)
     - 0
     - 0
     - 34,479
     - 709.8 x 332.6 die

.. _trial_synthesis.rst: trial_synthesis.rst
.. _trial_placement.rst: trial_placement.rst
.. _tile_global_route_trial.rst: tile_global_route_trial.rst
.. _tile_groute.rst: tile_groute.rst
.. _tile_groute_2.rst: tile_groute_2.rst
.. _tile_route.rst: tile_route.rst
.. _first_signoff.rst: first_signoff.rst
.. _handoff_sdc.rst: handoff_sdc.rst
.. _static_ir.rst: static_ir.rst
.. _flat_timing.rst: flat_timing.rst
.. _crossbar_timing.rst: crossbar_timing.rst
.. _throughput_attempts.rst: throughput_attempts.rst
.. _resets.rst: resets.rst
.. _closure_fixes.rst: closure_fixes.rst
.. _release_1.0.rst: release_1.0.rst
.. _static_ir_mesh.rst: static_ir_mesh.rst
.. _crossbar_queues.rst: crossbar_queues.rst
.. _scan_enable_timing.rst: scan_enable_timing.rst
.. _column_queues_placed.rst: column_queues_placed.rst
.. _record_fence.rst: record_fence.rst
