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
     - pass, 84,681 of 85,224 scan flops compared, on a later rebuild (below)
     - 18 s, 1.9 GB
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

The first version of this simulation compared only the 1,955 flops whose
capture follows from the load alone, and left 83,007 unchecked. An attempt
to compare the rest with the synthesized netlist simulated beside the final
one, loading each flop by forcing its ``D`` and clock pins, took 310 s for
the top's 9,562 flops and reported 1,059 differences that we could not
explain.

The simulation now runs the synthesized netlist as a reference on its own,
after the final netlist. Its flops are kit models with a named state, set
directly to the loaded state, and its unscanned flops and SRAMs are set to
what the final netlist's bench recorded of them just before the capture.
We ran it on the rebuild whose cluster layout finished at 19:24, with the
chain order written again from that layout (85,224 scan flops, longest chain
2,456), seed 1 and ``NETSIM_STAGE=final``::

   pass  scan_capture_unload (7.21 s, 887724 KB)
   capture reference: 85224 scan flops loaded from the chain order, 106 flops and 96 SRAMs from the netlist's record
   pass  scan_capture_reference (5.01 s, 1828232 KB)
   scan capture: 85224 scan flops, 84681 compared with the reference, 84681 matched, 543 not comparable
   not comparable: 543 fed from SRAM read data that the models leave unknown, first u_tile_4/u_vertex_update.g_bank[0].u_bank.current[18]$_DFF_P_
   SCAN CAPTURE PASS

.. list-table::
   :header-rows: 1

   * - run
     - compared
     - matched
     - not comparable
     - result
   * - before, load alone
     - 1,955
     - 1,955
     - 83,007 not compared
     - pass
   * - reference, clean netlists
     - 84,681
     - 84,681
     - 543, SRAM read data
     - pass
   * - reference, clean netlists, ``SCAN_CAPTURE_SEED=2``
     - 84,547
     - 84,547
     - 677, SRAM read data
     - pass
   * - ``D`` of ``u_vertex_update.g_bank[1].u_bank.s3_value[2]`` tied low in the tile
     - 84,681
     - 84,673
     - 543
     - fail, one miscompare in each tile
   * - ``D`` of every ``u_pass.u_stage_middle.data_out`` flop tied low (``stuck_capture_input``)
     - 84,681
     - 84,404
     - 543
     - fail, 277 miscompares on chains 33 and 34
   * - captured value of ``u_tile_3/u_coalescer.compare_entry[0][3]`` flipped in the reference's record
     - 84,681
     - 84,680
     - 543
     - fail, chain 15 unload cycle 1192

The whole target took 18 s of wall time and 1.9 GB at most, of which the
two simulations took 12 s on two threads. The include of a new seed is only
written after ``scan_capture.svh`` is removed, because make does not see a
change of ``SCAN_CAPTURE_SEED``. A record with a line that the script can't
read, a missing record, a flop missing from the reference's record, an
unload of 35 chains and a flipped value among the 1,955 known captures each
stopped the comparison with an error.

The 543 flops that are not comparable sit behind the 21 SRAM read ports
whose data is unknown after the load. Their capture is left to the tester's
patterns. The reference shares the synthesized logic, so a fault that
synthesis made is not found here but by the equivalence checks.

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
     - ``stuck_capture_input``, ``D`` of every middle pass-through flop tied low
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

The capture fault covers a whole stage, so any load with a 1 in the west
stage finds it. With the reference the same fault gives 277 miscompares
through ``make scan-capture-sim`` (above). The sign-off's faults check was
not run again after that change.
