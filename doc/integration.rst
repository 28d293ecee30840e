Integration notes
=================

These notes are for the team that places Creedite-GE clusters in the chip.
The ports, registers and protocols are specified in the interface
specification (``doc/interface.rst``). What follows are the conditions that
the cluster relies on from its surroundings, and how to use its test
features.

Clocks
------

``clk_ctrl`` must be ``clk_core`` divided by two outside the cluster, with
its rising edges on rising edges of ``clk_core``. The cluster times every
path between the two as synchronous and has no synchronizers between them,
so a ``clk_ctrl`` of another phase or source breaks it. ``tck`` is
asynchronous to both. In scan shift both core and ctrl clocks run at 100 MHz.

The tile's clock tree is built from its ``clk_core`` pin and the top's from
the north clock pins, balanced against the tiles' insertion delay from their
timing views. The chip's tree should deliver ``clk_core`` and ``clk_ctrl`` to
the north pins with the phase relation above.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and
released through a synchronizer inside the cluster. The minimum lengths are
8 ``clk_core`` cycles for ``core_rst_n``, 4 ``clk_ctrl`` cycles for
``ctrl_rst_n`` and 40 ns for ``trst_n``, which acts without ``tck``. The port
readies and valids of the cluster stay low until the last reset stage in the
tiles has released, four core cycles after ``core_rst_n`` rises. After that
each tile clears its vertex records for 257 cycles, during which record
accesses wait.

The interconnect port that serves the cluster's AXI4 read master must be
reset together with ``core_rst_n`` and drop every outstanding read and held
beat before the reset is released. Otherwise beats of reads issued before the
reset would be taken as answers to new reads.

The pass-through stages have no reset and keep moving while the cluster's
core is in reset, so the neighbouring HBM controller and its receiver beyond
the east pins need not know about this cluster's resets. ``pass_out_valid``
is unknown for the first three cycles after power-up.

AXI4 read round trip
--------------------

The throughput of 8 edges a cycle holds for a read round trip of at most 48
cycles at the cluster's pins, from the cycle in which AR is accepted to the
cycle in which the first beat of that burst is accepted. ``RREADY`` is high
whenever the core is out of reset. Read IDs are the tile numbers 0 to 7, and
beats of one ID must come back in order.

Pins and floorplan
------------------

The cluster is a rectangle whose size the routed layout's LEF gives (see the
README and ``runs/first_signoff.rst`` for the present figures). The
pass-through enters on the west edge on M4 and M6 and leaves on the east
edge, the AXI4 read port is on the south edge, and the AXI4-Lite port,
``irq``, the event link, the TAP, the scan ports, the clocks and the resets
are on the north edge on M7, each group above the spine unit that serves it.
The top routes signals on M1 to M7. M8 and M9 carry only power, as a mesh that
expects a bump array at 50 um pitch over the whole cluster.

Test
----

Full scan has 36 chains, each with its own ``scan_in`` and ``scan_out`` pin:
chains 0 to 31 are the four chains of each tile (tile *t* has chains 4t to
4t+3) and chains 32 to 35 are the top's. Scan flops have only an inverted
output, so a chain inverts at each flop whose output feeds the next. The
chain order of all 36 chains, with each cell's position, instance, cell,
location in cluster coordinates, inversion and clock, and the BIST macro map
of all 96 SRAMs are hand-off views (``make test-views``), whose use in
diagnosis is explained in ``doc/test_views.rst``. Clock gates pass the clock
while ``scan_en`` is high.

MBIST is run from the TAP. Write BIST_CTRL with RUN set to start the March
C- test of all 96 SRAMs, read BIST_STATUS until DONE, then write SEL to read
each failing macro's first failing address and bit. Macro *m* is in tile
*m* / 12 at position *m* mod 12 (positions 0 to 7 are the bin ways, bank *b*
way *w* at 4b+w, and 8 to 11 the record banks). An MBIST run leaves test
patterns in the SRAMs, so after reading the results, clear RUN, wait for BUSY
to fall and then reset the core before functional use.

The IDCODE is 0x0C1E0001 with a manufacturer field of zero, which chip
integration replaces with the assigned code.

Hand-off views
--------------

``make handoff`` collects the views of both levels in ``build/handoff``: GDS,
LEF, Liberty at the slow, typical and fast corners, the netlist, SPEF for the
slow and fast corners (the kit has one set of extraction rules, so both are
the same extraction), the constraints of every mode, the chain order, the
BIST macro map and a SHA-256 manifest. The Liberty views are written one
corner a session from constraints without a driving cell on the inputs, so a
fast view carries fast clock-to-output times. The design is not signed off,
and ``signoff/pending`` lists what is open. Figures that rest on the kit's
SRAM models, which have a typical view only, are estimates.
