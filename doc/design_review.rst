Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it. A second reading of the plan against the
requirements added cases S1 to S6. Each row gives the failing case, its
severity, the fix now in the plan and the specification, and the test or run
that covers it. Bench runs are named by their plusargs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - Deflected events for vertices 0, 8, 16 and 24, all in one record bank, each need a read and a write of one single-port RAM. The write buffer fills in three cycles, the coalescer stalls and the loop through vertex update, generator and crossbar closes.
     - high
     - The vertex update unit never waits for the generator. A vertex that should propagate while the generator is full is written back pending, so every wait ends at an SRAM port.
     - ge_tile_tb ``+test=hold``: lanes held off while a full bin of one record bank is lowered again and again, no hang, every event accounted for
   * - R2
     - Bin 17 holds A to D and vertex V of bin 17 gets an event every cycle. Each misses, the bin is always in flight, A to D never drain and the bank stops draining.
     - high
     - A miss into a full bin evicts a way whose entry is not in flight, so V then merges. Evictions and drains each keep a slot in the vertex update unit.
     - ge_tile_tb ``+test=bins``: 200 back-to-back events for one vertex into a full bin, one accepted a cycle, drains continue
   * - R3
     - RREADY cannot follow the addressed tile (1,250 - 690 - 690 - 40 = -170 ps), and 4 beats a tile carry only 3.2 edges a cycle at an 80-cycle round trip.
     - high
     - Space for a whole burst is reserved at request, RREADY is registered and high, and each tile buffers 10 beats for a stated 48-cycle round trip.
     - ge_cluster_tb ``+test=workload`` measures edges_per_cycle at 48 cycles, ``+test=long_trip`` records the rate at 80 cycles
   * - R4
     - A degree-8 list at a random offset takes 1.875 beats on average, so 8 edges a cycle cannot be reached.
     - high
     - Edge lists start on a beat and the record holds that beat. The workload uses lists that fill whole beats.
     - the R3 run, and the model test of ceil(d/8) beats for degrees 1 to 1,023
   * - R5
     - A burst that returns SLVERR on every beat was dropped by the top, and the generator waited for ever.
     - high
     - Error beats reach the tile with a flag, fill their reserved slots and have their edges dropped. They are counted, set a sticky status bit and raise ``irq``.
     - ge_cluster_tb ``+test=errors`` and ge_tile_tb ``+test=errors``: errors on the first, middle and last beat and on a burst split at 4 KB
   * - R6
     - Tile 2 sends its last event to tile 6 at cycle t and reports idle at t+1, while tile 6 is idle until t+3, so the cluster reads idle with an event in flight.
     - high
     - The idle bit covers tiles, crossbar, link and AXI master, with crossbar accept and deliver counts, and link counters let the host end a run after two equal polls.
     - ge_cluster_tb ``+test=link``: STATUS polled back to back while single events cross the tiles
   * - R7
     - With the core in reset an indirect read was accepted and never answered, a ctrl reset mid-run changed the configuration under the engine, and ports accepted words before the tiles left reset.
     - medium
     - Configuration is copied into core flops at start, core registers answer SLVERR in core reset, an access outstanding at a ctrl reset completes with its response discarded, and port readies come from flops released after the last reset stage.
     - ge_cluster_tb ``+test=reset_core``, ``+test=reset_ctrl``, ``+test=reset_all``, and ge_tile_tb ``+test=reset``
   * - R8
     - With one register a source, a model of the crossbar saturates at 6.3 events a cycle with two lanes.
     - medium
     - Four-entry credit-counted source buffers issue out of order by destination and are matched every cycle.
     - ge_cluster_tb ``+test=workload`` (even destinations) and ``+test=random_dest`` (random destinations)
   * - R9
     - Drains of vertices 0, 8, 16 and 24 all hit one record bank and run at half a drain a cycle.
     - medium
     - Record bank and bin come from one invertible hash of the index, and the drain skips bins whose record bank is busy.
     - ge_tile_tb ``+test=workload`` measures drains_per_cycle on a strided vertex set
   * - R10
     - The drop along the tile's M5 straps between via stacks was counted at neither level.
     - medium
     - The tile's IR analysis is fed only at the top's via-stack points, and the M8 pitch and M5 strap width and pitch are fixed in the first floorplan.
     - tile sign-off ``ir`` with sources at the via-stack points, which the own IR check matches within 1% at the workload's power, and the top's own analysis, which draws each tile's current at the same points (``runs/static_ir.rst``)
   * - R11
     - Counters on the divided clock counted 5 of 10 drops, and a single-cycle AXI error was missed half the time.
     - low
     - Event counters run on ``clk_core`` and are read synchronously.
     - every cluster run checks each counter against the model

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - In ADD mode a sweep can send a vertex after part of the same push step has already been added to it, because one record field is both source and sum. Vertex 1000 receives 50 from vertex 0 and later sends 75 instead of 50.
     - high
     - Pending source vertices and edge destinations are disjoint sets of ids in ADD mode, with outputs from index 0. The reference model rejects a case that breaks this.
     - model test of the rejection, and ge_tile_tb ``+test=modes`` in ADD mode with disjoint vectors
   * - S2
     - The drain and an eviction could take the same entry in one cycle, so an ADD-mode sum was applied twice and the drain's clear could drop the allocation.
     - high
     - The drain skips every entry of a bin that has an event anywhere in the coalescer pipeline, including one entering in that cycle.
     - ge_tile_tb ``+test=bins`` in ADD mode with a fifth vertex at gaps of 0 to 13 cycles, and an assertion in the coalescer
   * - S3
     - With ``trst_n`` held low and ``tck`` stopped, TAP flops with synchronous reset keep their power-up state, and a BIST request could start March tests in the field.
     - high
     - The TAP state, instruction and BIST control registers are non-scan flops with asynchronous reset from ``trst_n``.
     - ge_cluster_tb ``+test=tap``: ``trst_n`` with ``tck`` stopped in the middle of a BIST run
   * - S4
     - After a core reset with reads outstanding, the interconnect still returns their beats, which would be taken as answers to new reads.
     - high
     - The interconnect port of the cluster is reset with ``core_rst_n`` and discards outstanding reads, which the specification now requires of chip integration.
     - ge_cluster_tb ``+test=reset_core`` with the memory model discarding reads at core reset
   * - S5
     - A core reset of this cluster held ``pass_out_valid`` low and lost the neighbouring controller's data.
     - high
     - The pass-through stages have no reset, and ``pass_out_valid`` is exempt from the hold-low rule.
     - ge_cluster_tb ``+test=reset_core``: the pass-through checker runs every cycle through the core reset
   * - S6
     - The idle bit could be set in the cycle after the crossbar delivered the only live event, before the tile's registered status showed it.
     - medium
     - ``STATUS.IDLE`` needs 16 consecutive quiet cycles and clears at once on any accept or deliver.
     - ge_cluster_tb ``+test=link`` with a path of single live events through every tile

Review of later changes
-----------------------

The crossbar match, the sweep policy, the record clear after reset and the
idle rule changed after the first reviews, and were reviewed again from the
requirements, the plan and the interface specification alone. The reviewers'
throughput figures come from their own small models; the bench figures are
the cluster workload's.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix or status
     - test or run
   * - C1
     - A tile's two lanes are one row of the wavefront, so a tile sends at most one event a cycle, exactly its average need, and a pair left unmatched in one cycle cannot catch up. A model put the cluster at 6.7 events a cycle.
     - high
     - Open. A lane pair can take two grants in one cycle, and a row per lane (17 rows) gave 7.936 against 7.947. With the lane credit returned at the grant the bench measures 7.976 events and 8.000 edges a cycle.
     - ge_cluster_tb ``+test=workload``
   * - C2
     - With a five-cycle credit loop, about 2.5 of a lane's 4 credits are in flight, so the buffer holds few entries to choose from when issuing out of order.
     - high
     - Open, measured with C1. The lane credit now returns with the grant, which shortens the loop to four cycles. Five entries gave 7.979 against 7.976 with four and would change the hardened tile, so four are kept.
     - ge_cluster_tb ``+test=workload``
   * - C3
     - A sweep read holds one of its bank's two write-buffer entries for about four cycles, so a sweep that reads a record every cycle halves each bank's update capacity and the drain falls from about 0.86 to 0.75 a cycle with random banks.
     - high
     - Open. A unit bench saw 1.000 falling to 0.865 drains a cycle during a sweep. Keeping the pending bits in flops, so that the sweep reads only pending records, is the fix to try next.
     - not yet in the tile bench, whose workload runs with the sweep off
   * - C4
     - An update or host write to a record that the sweep has read but not yet written back has no stated order against the sweep's write.
     - medium
     - Open. The vertex update unit serializes operations on one record through its bank pipeline, but the outcome is not yet stated in the specification or checked by a directed test.
     - none yet
   * - C5
     - A swept pending record can find the generator full when its read returns.
     - medium
     - Already handled. The sweep only reads when the output can take a vertex, and on a record it cannot send it rewinds to that index and reads it again.
     - vertex update unit bench (not in tb/)
   * - C6
     - The link input reopens four cycles after the core reset, 253 cycles before the record clear ends, so words of the ended run are accepted.
     - high
     - Stated, and later fixed by the record fence (rows R20 to R25). Updates wait for the clear and are applied to the cleared records, and record accesses wait until every event taken before the clear ended has been applied.
     - ge_cluster_tb ``+test=reset_core`` and ``+test=reset_link_clear``
   * - C7
     - A core reset while BIST_CTRL.RUN is still set runs the record clear while the SRAMs are on their BIST paths, and loses the fail log.
     - medium
     - Stated. The MBIST sequence is to read BIST_STATUS, clear RUN, read BIST_STATUS until DONE is 0 and only then reset the core. The clear restarts once the BIST select falls.
     - ge_cluster_tb ``+test=bist_fail``
   * - C8
     - After STOP with records still pending, IDLE never sets.
     - low
     - Stated as intended. Pending records are work left in the tile. The host starts the sweep again with START or resets the core.
     - none
   * - C9
     - In ADD mode the outputs sit at index 0, so each step begins with about 1,024 cycles of sweep reads that find nothing.
     - low
     - Open, about 11% of a step of 8,192 generator cycles. C3's pending flops would remove it.
     - ge_cluster_tb ``+test=workload`` (outside its steady window)

Crossbar column queues
----------------------

The column queues of the crossbar were reviewed from the requirements and the
plan's change section before the RTL was written. The queues were built and
simulated, and then taken out because the cluster did not route with them
(runs/crossbar_queues.rst), so these rows describe that RTL. The plan for
placing, wiring and stitching them was reviewed the same way before the fifth
attempt (rows R15 to R19). That attempt was taken out too
(runs/column_queues_placed.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix or status
     - test or run
   * - R12
     - Each scan flop brings an inverter, so 1,728 to 2,592 queue flops are 3,456 to 5,184 cells before the write selects and read multiplexers, 6,500 to 10,000 cells in all, and each further entry of depth about 1,700. A depth of eight reaches the top's 48,000.
     - low
     - Cost stated as 6,500 to 10,000 cells, less the link's old output queue, and the depth held to seven. Seven entries gave 45,706 cells after synthesis (33,868 before), six gave 44,484. The cells fitted the limit, but their wires did not route.
     - synthesis of the top, runs/crossbar_queues.rst
   * - R13
     - The plan named the wrong critical path. Each column's availability register now takes both arbiters' matches and the grants in flight and decides none, one or two, and with unregistered inputs that loop failed by 31.6 ps.
     - low
     - The three cases are worked out from registers ahead of the match. At placement the loop read +113.4 ps and the grant to ``port_lane_credit`` +259.8 ps at SS with ideal clocks.
     - placed timing at SS of the top, runs/crossbar_queues.rst
   * - R14
     - "Busy in every cycle" is false while a queue is empty. Column 5's queue is empty, source A2 holds events for tiles 5 and 7 and is matched to 7, and no group-B source wants 5, so tile 5 idles.
     - low
     - The claim holds only once a queue has a backlog, and the throughput windows start after the queues fill. The queues reached five entries 55 to 130 cycles into the even workload, about 400 cycles before the bench's window.
     - even, random and long-trip workloads with the queue-fill time, runs/crossbar_queues.rst
   * - R15
     - Only registers keep their unit's name after synthesis, so about 965 of a queue's 1,315 cells had no name to group by, and the flow drops register-only regions before timing-driven placement. That is how the fourth attempt's entries spread over 360 um, and fencing them instead moved cells 191 um and missed setup by 2,361.5 ps.
     - high
     - The queue is the module ``ge_xbar_column_queue``, kept through synthesis and written flat with its path in its cells' names, and its box holds all of its cells through timing-driven placement. The largest move of a queue cell was then 1.0 um, and each queue stayed in its box.
     - placement of trials 1 to 5, runs/column_queues_placed.rst
   * - R16
     - A write select placed with its queue pulls every source bus of its group after it (17 x 49 wires a column), and the link column's group beside the link unit would have taken 833 wires west through the spine's north half, where the fourth attempt read 137%.
     - medium
     - Every write select stays with the arbiters and every queue, the link column's included, sits in a stack beside the crossbar's centre. The first global route still read 121 to 169% (119% in release 1.2), and the route after repair overflowed, so the goal stays open.
     - global route of trials 1 to 5 and the track use by gcell, runs/column_queues_placed.rst
   * - R17
     - M7 is vertical and carries the pin groups, so only M6 can run east-west over the tiles, and the M6 map read about 80% there.
     - low
     - The 80% is the picture's router halving M6 over the tiles' M5 obstruction and counting the via-stack pads as use. The layout's router finds about 1,530 of 1,974 M6 tracks free across a tile row, and the trials' routes already used them.
     - analysis of release 1.2's routed cluster, runs/column_queues_placed.rst
   * - R18
     - The stitching put a lockup latch only where a flop's clock port changed, and both levels trace back to ``clk_core``, so a tile chain continuing into top flops would have had none.
     - low
     - A crossing is found by the clock tree that clocks each element, and the latch is clocked from the net on the tile's ``clk_core`` pin. The 32 latches are in the chain order, and scan shift and capture passed on release 1.2's placed netlist. Taken out with the queues.
     - scan shift and capture at placement, hold at FF after the clock tree, runs/column_queues_placed.rst
   * - R19
     - The fourth attempt's capture miss (-589.4 ps after the first ECO round) was first seen after routing, because the layout held ``test_mode`` low and so never timed the reset paths through the synchronizers' bypass.
     - low
     - The layout's constraints left ``test_mode`` free, and the bypass paths showed from placement on (``core_rst_n`` to ``link_out_valid`` -11.1 ps). Taken out with the queues, since release 1.2's layout is kept.
     - placement and clock tree timing of trials 1 to 5, runs/column_queues_placed.rst

Record fence
------------

A host write made at once after a core reset could be overwritten by a word
of the ended run that the link had taken during the record clear, because
the vertex update unit served the waiting access before the waiting events.
The record fence in the register block (*Creedite-GE interface*, "Resets")
was reviewed from the requirements, the plan, the interface specification
and its RTL before layout. The first row is the fault that it fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix or status
     - test or run
   * - R20
     - A MIN run of slice 0 is reset in mid-run, the link takes a word of slice 0 with value 5 during the clear, and the host writes value 1000 to the same vertex at once after the release. The record reads 5, and 1012 in ADD mode with START written during the clear.
     - high
     - Fixed. The link input closes 288 cycles after the release, the tiles see RUNNING low, and record accesses go to the tiles only once the link, the crossbar and every tile (``stat_drained``) have held no event for eight cycles.
     - ge_cluster_tb ``+test=reset_link_clear``
   * - R21
     - A ctrl reset while an access waits for the fence clears the request, so BUSY falls at once and the write is lost, against the rule that an outstanding access completes in the core.
     - medium
     - Fixed. The core takes the access at once, with the index and data of the ``VACC_CTRL`` write, and sends it to its tile when the fence opens.
     - ge_cluster_tb ``+test=reset_ctrl_fence``
   * - R22
     - No bench run failed with the fence removed, because no run wrote a record during the clear that a word of the ended run also reached.
     - medium
     - Fixed by the two runs named in R20 and R21.
     - both fail on the RTL without the fix
   * - R23
     - A word of the ended run offered from about 290 cycles after the release is held by the closed link and taken after the fence opens, after the host's write, so it is applied to the written record.
     - low
     - Stated. Only words taken before the link closes go ahead of record accesses, and the host drains the network or starts the next run with a new ``SLICE``.
     - none (by reasoning and a scratch simulation)
   * - R24
     - The tile bench and the tile's four-state reset bench, which are fixed by the specification, do not connect ``stat_drained``.
     - low
     - The tile's main bench now connects ``stat_drained`` and holds it to the interface at every edge, so its checks count at a release. A checker bound into the tile does the same in ``make bench-tile``. The four-state reset check of the tile netlist finds it known after the reset, low through the record clear and high once the clear has ended.
     - ``ge_tile_tb``, ``tb/ge_tile_port_checks.sv``, ``make four-state-sim``
   * - R25
     - BIST that starts after the clear has ended but before the fence opens restarts the 288-cycle count and reopens the link, and the tiles do not clear again.
     - low
     - Stated. The clear starts over only when BIST starts during it, and the documented sequence resets the core after BIST.
     - none
