Test hand-off views
===================

Two tab-separated files go with the cluster's layout to production test. The
chain order ties every bit of the 36 scan chains to a cell and a place on the
die, and the BIST macro map does the same for the 96 SRAMs that the MBIST
sequencer numbers. Both are written by ``make test-views`` into
``build/handoff/`` as ``ge_cluster.chain_order.tsv`` and
``ge_cluster.bist_map.tsv``, from the final layout of the tile and the top.
Each file starts with a few comment lines (``#``) that name its generator and
inputs, followed by a header row.

Coordinates are in microns in the cluster's own frame, with the origin at the
lower-left corner of its die area. A tile cell is moved into that frame by its
tile instance's origin and orientation. The north row of tiles is placed
unrotated (DEF ``N``) and the south row mirrored about the x axis (``FS``),
so a cell near a south tile's pin edge lands near the spine. Chip integration
adds the cluster's own placement, and the wafer map, to compare these
locations with in-line defect maps, as *Design/Process Learning from
Production Test* describes in section "Logic Diagnostics and Bitmapping".

Chain order
-----------

Chains 0 to 31 belong to the tiles. Tile *t* carries chains 4t to 4t+3 on its
own scan ports 0 to 3, and the top only buffers ``scan_in[4t+b]`` to the
tile and the tile's output to ``scan_out[4t+b]``. Chains 32 to 35 are the
top's own. A chain that passes from one clock tree to another does so through
a lockup latch on the first tree's clock. The latch is open while that clock
is low, so the bit reaches the second tree half a cycle late and the skew
between the trees cannot break hold. At present only chain 35 has one, where
it passes from ``clk_core`` to ``clk_ctrl``.

``scripts/write_chain_order.py`` takes the order from the chain files that the
scan stitching writes at each level and follows every link through the DEF of
that level, across the buffers and inverters that placement and routing add,
so a lockup latch or an inverter in the path shows up in the view. Cell
locations come from the DEF, because the chain files are written after a first
global placement and cells move afterwards.

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - ``chain``
     - index of the chain's ``scan_in`` and ``scan_out`` pins, 0 to 35
   * - ``position``
     - place in the chain counted from ``scan_in``, from 0, lockup latches included
   * - ``instance``
     - instance name as the DEF writes it, tile cells prefixed with their tile (``u_tile_3/...``)
   * - ``cell``
     - library cell
   * - ``x_um``, ``y_um``
     - centre of the cell
   * - ``inverted``
     - 1 where the cell's output (QN of a scan flop, Q of a latch) is the complement of the bit driven on ``scan_in``
   * - ``clock``
     - clock pin of the cluster behind the cell's clock (a lockup latch takes the clock of the flop before it)
   * - ``unload_cycle``
     - shift clocks after capture until the flop's captured bit is on ``scan_out`` (``-`` for a latch)
   * - ``unload_inverted``
     - 1 where that bit arrives complemented at ``scan_out`` (``-`` for a latch)

ASAP7's scan flop has only an inverted output, so the inversion alternates
along a chain. A flop holds the complement of its output, so a bit *v*
shifted in is held as *v* where the flop's ``inverted`` is 1 and as its
complement where it is 0. On unload the tester sees the captured bit,
complemented where ``unload_inverted`` is 1. Pattern generation needs both to
set the load values and the expected values. Here are three rows of chain 35, from the final
layout, around its lockup latch (names shortened):

.. list-table::
   :header-rows: 1

   * - position
     - instance
     - x_um, y_um
     - inverted
     - clock
     - unload_cycle
     - unload_inverted
   * - 2166
     - ``u_pass.u_stage_east.data_out\[115\]...``
     - 697.491, 131.625
     - 1
     - ``clk_core``
     - 224
     - 1
   * - 2167
     - ``scan_lockup_u_pass.u_stage_east.data_out\[115\]...``
     - 484.785, 178.335
     - 1
     - ``clk_core``
     - ``-``
     - ``-``
   * - 2168
     - ``u_regs.vacc_data\[44\]...``
     - 471.393, 178.065
     - 0
     - ``clk_ctrl``
     - 223
     - 0

Scan diagnosis
~~~~~~~~~~~~~~

The tester logs a failing pattern as a pin and a cycle. With the pin taken as
the chain and the shift cycle after capture as ``unload_cycle``, one row
names the scan cell that captured the wrong value and gives its location.
That cell is where the diagnosis tool starts its back-trace through the
netlist, and the defect may lie anywhere in the logic that feeds it.
*Design/Process Learning from Production Test*, section "Logic Diagnostics
and Bitmapping", explains why the fail log must identify failing scan cells,
why the tester's cycle and pin must map onto them, and how the call-out is
then linked to layout shapes. The chain order is that map.

The scan capture simulation (``make scan-capture-sim``) shows the map
working on the final netlist. It loads all 36 chains with a random pattern
at 100 MHz, drops ``scan_en`` and gives ``clk_core`` one pulse of the 1.25 ns
period with ``test_mode`` held high, then unloads. Every scan flop's
unloaded bit is compared with a reference, which is the synthesized netlist
of the tile and the cluster before scan insertion. Its registers have the
same names as the final netlist's, so each flop of the reference is set to
the state that the load puts into the flop of that name. The reference then
gets the same pins and one ``clk_core`` pulse, and its flops are read back.

Scan loads only the chains, so the rest of the state is taken from the final
netlist itself. Its bench records, just before the capture pulse, every flop
off the chains (the reset synchronizers, ``column_rst_n``, the TAP and the
BIST handshake, 106 flops) and the read data and every word of the 96 SRAM
models. The reference is set to that record. An SRAM read in the capture
cycle therefore returns the same word in both netlists whenever the address
logic agrees.

.. list-table::
   :header-rows: 1

   * - step
     - script or bench
     - writes
   * - load pattern, loaded state of every scan flop
     - ``scripts/scan_capture_setup.py``
     - ``scan_capture.svh``, ``scan_capture_load.tsv``
   * - load, capture and unload of the final netlist
     - ``tb/ge_scan_capture_tb.sv``
     - ``scan_capture_record.txt``, ``scan_capture_unload.txt``
   * - reference set to the load and the record, clocked once
     - ``scripts/scan_capture_reference.py load``, ``tb/ge_scan_capture_reference_tb.sv``
     - ``scan_capture_reference.txt``
   * - comparison
     - ``scripts/scan_capture_reference.py compare``
     - ``scan_capture.log``

The reference's flops are models of the kit's cells with a named state
(``sim/reference_flops.v``), and its other cells are the kit's models. The
expected unload bit is the reference's captured bit, complemented where
``unload_inverted`` is 1. A wrong ``inverted``, ``unload_cycle`` or
``unload_inverted`` column, or a broken capture path, therefore shows as a
miscompare. Before comparing, the script checks the reference against the
1,955 flops whose capture follows from the load alone (the pass-through
stages shift by one and the ``clk_ctrl`` flops keep their load), and the
bench checks ``pass_out`` after the load and after the capture.

A flop whose captured value is unknown in the reference is not compared. The
script traces its inputs back through the reference's logic and clock gates,
within one level, and counts it by the unknown sources found there. The SRAM
models hold unknown words until they are written, and 21 of the 96 read
ports (14 bin RAMs and 7 record RAMs) hold unknown data after the load of
seed 1, so the flops fed from them are not comparable:

.. list-table::
   :header-rows: 1

   * - scan flops
     - count
   * - compared, matched
     - 84,681
   * - not comparable, fed from SRAM read data that the models leave unknown
     - 543
   * - total
     - 85,224

The 543 are the vertex update's ``current`` registers behind the record
RAMs and the coalescer's ``compare_entry``, ``queue_value`` and
``queue_index`` behind the bin RAMs. The run fails on any miscompare, on a
line of a record that it can't read, on a missing file, and where the two
netlists' registers or SRAMs differ. The simulation has no delays, so the
capture is at speed in its clocking only, and a fault that the reference
shares (the synthesized logic itself) is not seen here. The equivalence
checks of the synthesized netlist against the RTL cover that.

Here is a worked example. We tie the ``D`` pin of
``u_vertex_update.g_bank[1].u_bank.s3_value[2]`` low in a copy of the final
tile netlist (a stuck-at-0 on that pin in all eight tiles) and run the same
simulation on it. The reference captures a 1 there in every tile, so the
log has eight miscompares::

    MISCOMPARE chain 1 unload cycle 1379: scan_out[1] is 0, expected 1
    MISCOMPARE chain 5 unload cycle 1379: scan_out[5] is 0, expected 1
    ...
    SCAN CAPTURE FAIL (8 of 84681 compared bits wrong)

``scripts/locate_fails.py``, which ``make fail-locations`` runs on the
simulation logs, looks up chain 1 at ``unload_cycle`` 1379 in the chain order
and finds position 976, ``u_tile_0/u_vertex_update.g_bank[1].u_bank.s3_value[2]``
(``SDFHx2_ASAP7_75t_R``), centred at (59.616, 230.445), and the same cell
of each other tile on its chain 4t + 1. The planted fault is on that cell's
own ``D`` pin, so the back-trace finds it at its first step. A real defect
may lie further back, in the bank's pipeline logic.

A chain that fails its shift test is broken somewhere along its length
rather than failing in captured logic. Its rows in position order, with their
locations, are then the path along which the break is looked for.

BIST macro map
--------------

BIST_CTRL's SEL field numbers the SRAMs from 0 to 95. Macro *m* is in tile *m*
/ 12 and has the number *m* mod 12 inside it. Numbers 0 to 7 are the bin RAMs,
way *w* of hash bank *b* at 4b + w, and 8 to 11 are the record RAMs of banks 0
to 3. ``scripts/write_bist_map.py`` reads this numbering from the RTL (the
sequencer's decode of SEL, the order of the tiles' fail flags and the wiring
of each SRAM wrapper's fail flag, bank and way), so the map follows the RTL
and fails where it cannot.

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - ``macro``
     - SEL number, 0 to 95
   * - ``tile``
     - tile index, 0 to 7
   * - ``instance``
     - SRAM instance, prefixed with its tile (``u_tile_5/u_vertex_update.u_record_ram_1.u_macro``)
   * - ``holds``
     - ``bin`` or ``record``
   * - ``bank``, ``way``
     - hash bank and way of a bin RAM, record bank of a record RAM (way ``-``)
   * - ``words``, ``bits``
     - words and bits of the macro
   * - ``master``
     - SRAM master
   * - ``x_um``, ``y_um``
     - lower-left corner of the macro
   * - ``width_um``, ``height_um``
     - size of the macro as placed
   * - ``orientation``
     - DEF orientation in the cluster, the tile's orientation applied to the macro's orientation in the tile

For example, SEL 69 is tile 5, number 9, which is record bank 1 in
``u_tile_5``. In the placed layout that macro is a 256 x 128 ``fakeram_256x128``
at (209.952, 3.240), 16.72 um wide and 84 um high, in orientation ``FS``.

Memory fail logs
~~~~~~~~~~~~~~~~

For the selected macro, BIST_STATUS gives the first failing word address
(bits 18 to 11) and the lowest failing data bit of that read (bits 25 to 19).
Both are the macro's own address and data pin numbers, because every wrapper
compares its macro's read data directly. The map turns SEL into the macro's
tile, instance, place, size and orientation, so the fail becomes a word and a
bit of one physical array.

The MBIST simulation (``make mbist-sim``) runs the March test through the TAP
on the final cluster netlist, once with healthy SRAM models and once for each
planted fault below. The faults are planted in the SRAM models by plusarg
(``+sram_fault`` and its companions in ``sim/macros/sram_fault.vh``), never
in the design. A coupling fault sets the victim bit when a write changes the
same bit of the aggressor word to the coupled value. Each aggressor sits above
its victim, so the disturbing write comes after the victim's visit in every
ascending element. Only the descending elements (3 and 4 of March C-) visit
the aggressor first and then read the victim. The model logs that write,
once, in each coupling run. ``make fail-locations`` places every reported
fail through the map and checks that the placed instance is the one that the
SRAM model planted the fault in.

.. list-table::
   :header-rows: 1

   * - planted fault
     - reported (macro, address, bit)
     - tile, row
     - instance
     - lower-left corner (um), orientation
   * - stuck-at-0, word 200 bit 77
     - 82, 200, 77
     - 6, south
     - ``u_vertex_update.u_record_ram_2``
     - 411.264, 3.240, ``S``
   * - stuck-at-1, word 37 bit 50
     - 17, 37, 50
     - 1, north
     - ``u_coalescer.u_bin_ram_5``
     - 339.984, 295.800, ``N``
   * - bit 9 of word 21 set to 1 by word 100
     - 62, 21, 9
     - 5, south
     - ``u_coalescer.u_bin_ram_2``
     - 287.496, 41.160, ``S``
   * - bit 120 of word 65 set to 0 by word 230
     - 35, 65, 120
     - 2, north
     - ``u_vertex_update.u_record_ram_3``
     - 449.712, 245.400, ``N``

Turning that word and bit into a bitmap takes two more steps.
*Design/Process Learning from Production Test*, section "Memory Diagnostics
and Bitmapping", describes them and why the log must carry the address and
the bit. First the logical word and bit become a physical row and column of
the array, through the SRAM's own address and bit scrambling. Then the cell's
place in the macro is carried into the cluster with the macro's corner and
orientation from the map, and into chip and wafer coordinates by chip
integration, where it can be laid over in-line defect maps. The kit's SRAMs
are abstract models without a scrambling table, so for them the bitmap stops
at the macro, the word and the data pin. As an example, the third fail above
is word 21, data pin 9 of the 128 x 64 macro whose lower-left corner is at
(287.496, 41.160). That macro is rotated by 180 degrees (``S``), so a point
at (x, y) in its own frame lands at (8.360 - x, 33.600 - y) from that corner.

The engine logs only the first failure of each macro per run. One die
therefore gives one failing bit per macro, and patterns such as a failing row
or column appear only across many dies.

Yield learning
~~~~~~~~~~~~~~

Fails of many dies are grouped by macro location, holds, bank, address and
bit, and scan fails by cell and location. *Deformations of IC Structure in
Test and Yield Learning*, section 3.3.2 "Bit Map Statistics", shows how the
pattern of failing bits tells the size and kind of a deformation, and section
6.2 "Indirect Observability" names embedded memory test results as the
practical way to learn defect characteristics from the product itself.
*Defect Modeling in Integrated Circuits*, section "Defect Size Distribution
Model", describes a defect by its size, density and location, which is why
both views give coordinates and not only names. *Design/Process Learning from
Production Test*, section "Statistical Approaches", sorts diagnosed fails by
cell type and instance location to find yield-sensitive areas of a chip.

Checks
------

Each script stops with an error and writes nothing when its inputs disagree.
The chain order is refused for a chain count other than 36, a missing or
repeated position, a scan flop on no chain, a path that does not run from
``scan_in`` through every cell in order to ``scan_out``, a change of clock
without a lockup latch, a missing tile instance, an unknown orientation, or a
tile DEF whose die differs from the tile LEF given with it.
The BIST map is refused for a missing macro, a number used twice, an SRAM
without a number, a count other than 96, or RTL wiring that it cannot follow.

``scripts/locate_fails.py`` stops with an error for a fail that the views
cannot place, and for an MBIST log whose reported macro is not the one that
the SRAM model planted the fault in.

The views are written from the final layout. ``make test-views
VIEWS_STAGE=place`` writes them from the placed databases instead. The scan
capture simulation checks the unload columns only where it compares (84,681
of 85,224 flops), and the row and column scrambling of the SRAMs is unknown.
