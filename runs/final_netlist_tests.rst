Production-test simulations of the final netlists
==================================================

We ran the netlist simulations on the final tile and cluster netlists of the
cluster's rebuild after its ECO stage, with the chain order and BIST macro
map written from the same layouts (84,962 scan flops in 36 chains, one
lockup latch, 96 macros). Every run was made with ``NETSIM_STAGE=final``.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time, peak memory
   * - ``make scan-shift-sim``
     - pass, all 36 chains
     - 4.9 s, 0.9 GB
   * - ``make scan-capture-sim``
     - pass, 1,955 captured bits compared
     - 6.6 s, 0.9 GB
   * - ``make four-state-sim``
     - pass, cluster and tile
     - 6.8 s and 1.3 s
   * - ``make mbist-sim``, healthy models
     - pass
     - 7.3 s, 0.9 GB
   * - ``make mbist-sim``, four planted faults
     - pass, each reported at its macro, address and bit
     - 5.5 to 35 s each (the longest while the machine was short of memory)
   * - ``make fail-locations``
     - every planted SRAM fault placed at the instance it was planted in
     - under 1 s

MBIST
-----

The two coupling faults are each disturbed once, in a descending element,
and found in the same element when the victim is read::

   sram model: coupling fault, bit 9 of word 21 set to 1 by word 100 in ge_netlist_tb_mbist.dut.u_tile_5.u_coalescer.u_bin_ram_2.u_macro.fault_setup
   sram model: write to word 100 set bit 9 of word 21 to 1 at 3488000 in ge_netlist_tb_mbist.dut.u_tile_5.u_coalescer.u_bin_ram_2.u_macro
   BIST macro 62 (u_tile_5.u_coalescer.u_bin_ram_2) failed at address 21 bit 9
   sram model: coupling fault, bit 120 of word 65 set to 0 by word 230 in ge_netlist_tb_mbist.dut.u_tile_2.u_vertex_update.u_record_ram_3.u_macro.fault_setup
   sram model: write to word 230 set bit 120 of word 65 to 0 at 6523000 in ge_netlist_tb_mbist.dut.u_tile_2.u_vertex_update.u_record_ram_3.u_macro
   BIST macro 35 (u_tile_2.u_vertex_update.u_record_ram_3) failed at address 65 bit 120

We did not run a March test with its descending elements made ascending,
because that needs a change to the BIST engine. That only the descending
elements can find these faults rests on the order of the elements, which the
test views document works through.

Scan capture
------------

A stuck-at-0 tied onto the ``D`` pin of ``u_pass.u_stage_middle.data_out[300]``
in a copy of the cluster netlist gives one miscompare, which the chain order
places at that flop::

   MISCOMPARE chain 34 unload cycle 2165: scan_out[34] is 0, expected 1
   SCAN CAPTURE FAIL (1 failures in 1955 compared bits)

The same tie to 1 passes, because the load pattern puts a 1 there.

We also tried to compare every flop with the synthesized netlist before scan,
simulated beside the final one, with each of its flops loaded by forcing its
``D`` and clock pins. With the 9,562 flops of the top's chains loaded that
way the run took 310 s against 18 s without them, and it reported 1,059
differences in those chains. We did not find out how many of those come from
the tiles' flops, which that run left unloaded, and how many from the method.
Three other runs were ended by the machine running out of memory, at 3.1 to
6.3 GB. The comparison is not in the project, and the captured values of the
other 83,007 flops stay unchecked.

Planted faults in the sign-off
------------------------------

Each own check has a ``[[fault]]`` in the sign-off configurations. The first
``--only faults`` run of the cluster passed three of five. The MBIST fault
was caught, but the line expected from it (``MBIST FAIL``) was beyond the
twenty error lines that the make target prints, so the fault now expects
``healthy macros reported failing``. The flat timing fault failed without
the fault, because the flat timing script of this checkout counts the
drivers that carry no wire as missing parasitics and its session at FF in
shift ran out of memory.

The flat timing faults need the change to the flat timing script that fails
a session on a loaded driver without parasitics. With that script and the
router as runner, shift at FF gives ``FLAT TIMING PASS`` in 22 s, and the two
planted faults give::

   flat timing: 1 loaded drivers without parasitics, first load_slew61941/Y
   flat timing: 8 loaded drivers without parasitics, first u_tile_0/_51316_/Y u_tile_1/_51316_/Y ...

The last runs of ``signoff run signoff/ge_cluster.toml --only faults`` and of
the tile's give these items. We ended the clean flat timing session of each
by hand once it held 6 GB on a machine without free memory, because it
could not pass with this checkout's script.

.. list-table::
   :header-rows: 1

   * - level
     - fault
     - check that fails
     - result
   * - cluster
     - ``record_ram_stuck_bit``, bit 3 of word 17 of every record RAM model held at 1
     - ``make mbist-sim``
     - pass
   * - cluster
     - ``broken_top_chain``, scan input of one crossbar flop of chain 33 tied low
     - ``make scan-shift-sim``
     - pass
   * - cluster
     - ``stuck_capture_input``, the stuck-at-0 of the worked example
     - ``make scan-capture-sim``
     - pass
   * - cluster
     - ``unreset_irq``, the ``irq`` register fed from its own output
     - ``make four-state-sim``
     - pass
   * - cluster
     - ``missing_top_parasitic``, one loaded net taken out of the FF SPEF
     - ``make flat-timing`` in shift at FF
     - error, fails without the fault
   * - tile
     - ``broken_tile_chain``, scan input of one flop of chain 1 tied low
     - ``make scan-shift-sim``
     - pass
   * - tile
     - ``unreset_bist_done``, the ``bist_done`` register fed from its own output
     - ``make four-state-sim``
     - pass
   * - tile
     - ``missing_tile_parasitic``, one loaded net taken out of the FF SPEF
     - ``make flat-timing`` in shift at FF
     - error, fails without the fault

The capture fault is caught because the load pattern of seed 1 puts a 1 on
that flop's input. A new chain order can change the pattern there, and the
faults check would then show the fault as missed.
