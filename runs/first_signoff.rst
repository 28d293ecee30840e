First full sign-off
===================

This record covers the first pass of both levels from the checkout to GDS and
the sign-off command's whole run on each, in every mode (func, shift, capture,
mbist) at the slow and fast corners. It lists every class of violation that
the pass found and what follows from it.

Tile, first routed layout
-------------------------

The run of commit e564328's flow before its port buffers and slew margin
(``signoff run signoff/ge_tile.toml --record``, 30 minutes at four threads)
ended::

  SIGNOFF FAIL ge_tile (not signed off): 25 passed; failed: structure,
  routing, lvs, electrical; not applicable: frozen, antenna, levels, faults,
  record

Timing closed in all 72 items (setup +93 ps, hold +2.7 ps, every mode at SS
and FF), as did the clocks, constraints, exceptions, power, IR (0.6% share),
DRC, gate-level simulation, equivalence, crossings, coverage and mutants.

.. list-table::
   :header-rows: 1

   * - check
     - items failing
     - cause
     - what follows
   * - structure
     - constant outputs ``edge_req_addr[4:0]``, 13 unread inputs
     - byte offsets of 32-byte aligned edge lists, and the cluster and tile
       fields of a routed event, are constant or unread by design
     - ``[[allow]]`` entries with their reasons
   * - routing
     - 21 markers on M4 and M5 (shorts, spacing, end of line)
     - all at the pin edges of bin RAMs 1, 3, 6 and 7, where the kit's model
       puts each 24 nm M4 pin 24 nm from the macro's M4 supply bars, so a wire
       that ends on the pin has no room for its line end
     - open; an ECO that rerouted the named nets left 9 to 14
   * - lvs
     - 1 short (VDD, VSS and two signal nets)
     - the same markers
     - open with routing
   * - electrical
     - 14 slews at SS (worst 0.474 ns against 0.32 ns), 12 unbuffered ports
     - hold buffers driving long wires, and ports that meet logic directly
     - port buffers and a 20% slew margin in the flow

Tile, second routed layout
--------------------------

Port buffers on every tile pin and a 20% slew margin in the repairs went into
commit 899111c. Its sign-off ended::

  SIGNOFF FAIL ge_tile (not signed off): 27 passed; failed: routing, lvs

Structure and electrical passed, setup was +87 ps and hold +8.0 ps in every
mode at both corners, and IR, DRC and the gate-level benches passed again.
Twelve router markers were left, and LVS found three shorts::

  fail shorts: 3 shorts: VDD to _10442_, VSS to _10002_ to _10130_ to
  net2422, net1477 to net1480

Eleven of the markers sat where the router dropped a via from an M5 wire
running over a bin RAM onto one of its pins. The via's M4 pad and its
minimum-area patch reach past the 24 nm pin into the RAM's supply bars, which
start 24 nm behind it. Bins 0 and 2, whose pin edge lies under a supply
strap, had none, because there the router came in on M4 from the channel. An
M5 blockage as wide as a strap now covers every bin pin edge during routing,
and the nets still at a marker after the repair are routed once more (commit
781a1f4), which closed a trial route with no marker. The sign-off of that
layout is the one in ``make signoff`` below.

Tile in make signoff
--------------------

The tile of commit 781a1f4's flow, built by ``make signoff`` from the checkout
(started 07:30, 33 minutes of sign-off at four threads)::

  SIGNOFF PASS ge_tile: 29 passed; not applicable: frozen, antenna, levels,
  faults, record

Routing and LVS passed with no marker and no short. The worst slack of each
mode and corner, from its report:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +87.2 ps
     - +329.9 ps
     - +406.7 ps
     - +22.7 ps
     - +15.5 ps
     - +8.0 ps
   * - capture
     - +87.2 ps
     - +329.9 ps
     - +406.7 ps
     - +22.7 ps
     - +15.5 ps
     - +8.0 ps
   * - mbist
     - +87.2 ps
     - +329.4 ps
     - +406.7 ps
     - +22.7 ps
     - +15.5 ps
     - +8.0 ps
   * - shift
     - +4,568 ps
     - +4,705 ps
     - +4,782 ps
     - +22.7 ps
     - +15.5 ps
     - +8.0 ps

The run recorded its main figures in ``runs/signoff.csv`` (``--record``):
35,161 cells after synthesis, 6,527 um2 of cells, a die of 168.3 x 126.4 um
(21,262 um2), 96.5 mW on the tile bench's workload and 388,075 um of wire.

Cluster in make signoff
-----------------------

The cluster was built by the same ``make signoff`` run on the tile's final
views (synthesis 32,014 cells, route with no overflow and no router marker
in 72 s of detailed routing). Its sign-off failed these checks:

.. list-table::
   :header-rows: 1

   * - check
     - items failing
     - cause
     - what follows
   * - structure
     - the lockup latch of chain 35, and constant ``m_axi_arid[3]`` and
       ``m_axi_arlen[7:2]``
     - the latch is the chain's own, and the ID is the tile number and a
       burst has at most four beats
     - written ``[[allow]]`` entries; ``--only structure`` then passed
   * - crossings
     - ``reset/core_rst_n`` to ``column_bist_sel``
     - the reset synchronizer's test-mode bypass passes the raw pin
       combinationally to the column registers' synchronous reset, which the
       reset scheme then takes for a synchronizer's first stage
     - open; naming only func and mbist for the reset scheme did not change
       it (``--only structure,crossings`` after the run)
   * - slack
     - setup -31.6 ps at SS in func, capture and mbist (10 endpoints, the
       crossbar's ``issue_slot`` logic), hold -2.4 ps at FF in every mode
       (3 scan inputs of crossbar entries)
     - the flow repaired timing under its own constraints, which leave
       ``scan_en`` free and time paths that no mode has, and read these
       paths 30 to 40 ps better than sign-off's extraction
     - an ECO stage on the routed database repairs under the functional mode
       file with a 40 ps setup margin (below)
   * - electrical
     - 2 slews at SS (0.376 ns against 0.32 ns) on one slew buffer's nets
     - not seen by the flow's extraction at its 20% margin
     - open
   * - gatesim
     - every run from every start, on both netlists
     - the tile assertion ``host_done_expected`` fires at the first clock
       edge from a random start: the top's registered copy of the tile
       reset (``column_rst_n``) has no asynchronous assertion, so a tile runs
       one cycle unreset
     - open; the fix is an asynchronous assertion of that register, an RTL
       change after freeze with this failure as its reason

ECO stage
---------

``flow/ge_cluster/eco.tcl`` runs between routing and the final stage. It
reads the routed database under ``constraints/ge_cluster/func.sdc``, takes the
fill out, repairs setup with a 40 ps margin, hold with 5 ps and slews with a
20% margin on extracted wires, routes the changes and puts the fill back. On
the routed cluster of the ``make signoff`` run it left no router marker, and
``signoff run --only slack,electrical`` on its result gave::

  PASS  slack        84 of 84 items passed
  figures: period_ns=1.25 setup_slack_ns=0.021151 hold_slack_ns=0.007754
  FAIL  electrical   21 of 25 items passed
        fail slew/func/SS: 2 pins over; worst load_slew58962/A 0.3746 ns

The whole sign-off of the cluster with the ECO stage is the next run.

