Creedite-GE plan
================

Creedite-GE is one cluster of the graph analytics accelerator. It runs graph
algorithms as vertex-update events: an event names a destination vertex and
carries a value, the tile that owns the vertex merges it with other pending
events for that vertex, applies it to the vertex record, and, if the record
changed, reads the vertex's edge list and sends one new event to every
neighbour. The cluster holds eight identical tiles (``ge_tile``) and a top
level (``ge_cluster``), each hardened on its own, on ASAP7 at 800 MHz
(1.25 ns at SS, 0.63 V, 100 C).

What is seen at the ports and registers is specified in the interface
specification (``doc/interface.rst``). This document explains how the design
meets it, and derives the main sizes and margins.

Tile
----

A tile owns 2,048 vertices. Events arrive from the crossbar at one a cycle
and pass through five units.

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - function
   * - input queue
     - ``u_queue``
     - 8 entries, returns a credit to the crossbar for each entry that leaves
   * - event coalescer
     - ``u_coalescer``
     - hashes the index into 256 bins of four ways in two banks, merges events for one vertex, evicts from a full bin
   * - drain scheduler
     - ``u_coalescer.u_drain``
     - picks one occupied entry a cycle with a two-level priority search over the 1,024 occupancy flops
   * - vertex update unit
     - ``u_vertex_update``
     - read-modify-write of the records in four single-port banks, pending bits, sweep, host access
   * - neighbor generator
     - ``u_generator``
     - edge list reads in bursts, a 10-beat edge buffer, ``LANES`` lanes of one edge a cycle
   * - BIST engine
     - ``u_bist``
     - March C- over the 12 SRAMs, gathering the per-macro results

The bins sit in eight 128x64 two-port SRAMs (bank *b*, way *w* is
``u_bin_ram_{4b+w}``), the records in four 256x128 single-port SRAMs. Every
SRAM sits behind a wrapper that holds its BIST multiplexers, so the
multiplexers are behind the functional address and data registers and off
the tag compare. The wrapper also compares the SRAM's read data with the
expected March value and keeps that macro's first failing address and bit,
so only the results travel to the BIST engine. A first version captured all
twelve macros' read data in one register in the engine, and its 1,024
read-data nets across the tile took about a fifth of the tile's wire and
half the overflow at the SRAM channels (runs/tile_groute.rst).

Coalescer pipeline
~~~~~~~~~~~~~~~~~~

The path from the event port register to the bin write is six cycles: the
port register, the hash register, the SRAM read, the read-data register, the
tag compare with the way choice, and the merge whose result is written. The
merge accumulator is a one-cycle loop (add or min, operand select and forward
mux), so an event for the same vertex as the one ahead of it merges in the
next cycle. Events for a bin whose entry is still in flight take its tags and
value by forwarding from the later stages, because the SRAM read was made
before the write.

The drain reads only the bank that the coalescer is not reading in that
cycle, since each SRAM has one read port. It never picks an entry of a bin
that has an event anywhere in the coalescer pipeline. Without that rule an
eviction and a drain could both take one entry (review S2).

Vertex update
~~~~~~~~~~~~~

The index hash spreads strided indices over the four record banks, so a
drain of vertices 0, 8, 16 and 24 uses all four banks (review R9). Because a
record RAM has no write mask, each update is a read-modify-write of the whole
word, at most one every second cycle per bank, so four banks give two updates
a cycle against the one drain a cycle needed. A write buffer per bank and a
same-word loop let two records of one word be in flight together. The unit
never waits for the generator: a vertex that should propagate while the
generator's queue is full is written back with its pending bit set, and the
sweep sends it later (review R1).

Edge buffer depth
~~~~~~~~~~~~~~~~~

The cluster must carry 8 edges a cycle, which is one 256-bit beat a cycle on
the AXI read channel, or one beat every eight cycles for each tile. With the
stated round trip of 48 cycles at the cluster's pins, each tile has
48 / 8 = 6 beats in flight. The registers between the pins and the tile (the
R input register, the column register and the tile's port register) and the
request path add about four beats of round trip, so the buffer holds
6 + 4 = 10 beats. A burst is requested only when its beats are reserved,
which lets RREADY stay high (review R3). Because bursts are up to four beats,
waiting for four free slots would leave the buffer partly idle, so a burst is
cut to the free slots once two are free.

Lanes
~~~~~

A tile must send one edge a cycle on average. One lane would have to send on
every cycle, with no slack for the burst gaps and credit stalls, so two lanes
are planned. ``LANES`` stays at 2 after the first synthesis, for the reason
given under Sizes.

Sizes
~~~~~

The first synthesis of each level at SS and 1.25 ns (runs/trial_synthesis.rst)
gave the tile 38,667 cells, 9,883 of them registers, and the top 36,631 cells
with the tiles as black boxes. Both are far above the first estimates of
22,000 and 16,000. The tile's registers are mostly storage that the plan asks
for: the generator's 10-beat edge buffer is 2,560 flops, the occupancy is
1,024, the write buffers of the four record banks are about 1,800, and the
event queue and port registers about 1,000. In the top, the crossbar's 17
four-entry buffers and its allocator take 22,600 cells, and the pass-through
alone is 1,731 flops. Every ASAP7 scan flop has only an inverted output, and
synthesis keeps each register's polarity, so about one cell in four of the
register-heavy units is an inverter. Clock gates inferred on register banks
of eight bits or more then removed the enable multiplexers, and comparing
BIST data beside each SRAM removed a 512-bit capture register, which brought
the tile to 35,053 cells and the top to 32,274 (runs/README.rst).

The planned size is therefore corrected at the first synthesis with
``LANES`` at 2: about 35,000 cells a tile, about 32,000 in the top, and about
313,000 in the cluster. The first estimates of 22,000 and 16,000 counted
neither the storage held in flops nor the inverters that the scan flops' single
output brings. The sign-off's size check holds each synthesized netlist to 1.5
times the cell figure of its specification (44,000 for the tile and 32,000 for
the top), and both levels pass it. No function was cut or added to move these
numbers.

``LANES`` stays at 2. With one lane a tile would have to send an event on
every cycle, with no slack for the gap between one vertex's last edge and the
next vertex's first beat, or for a cycle lost in the crossbar's matching. Two
lanes give twice the peak rate that a tile needs. Three lanes would add a
third multiplier lane to every tile and eight sources to the crossbar, and
take the tile further from its estimate.

Top
---

The top sits in the spine between the tile rows.

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - function
   * - reset synchronizers
     - ``u_core_reset_sync``, ``u_ctrl_reset_sync``
     - asynchronous assertion, release after two edges, bypassed in test mode
   * - event crossbar
     - ``u_crossbar``
     - 16 lanes and the link input to 8 tiles and the link output
   * - event link
     - ``u_link``
     - link words in and out, slice check
   * - AXI4 read master
     - ``u_axi``
     - edge list reads of all tiles, R data fanned out by column
   * - registers
     - ``u_regs``
     - AXI4-Lite slave on ``clk_ctrl``, configuration copy, counters, idle, record access
   * - pass-through
     - ``u_pass``
     - three register stages of 577 bits at the west end, centre and east end
   * - TAP and BIST sequencer
     - ``u_tap``, ``u_bist_seq``
     - IEEE 1149.1 controller and the MBIST control and results of 96 macros

Crossbar buffering
~~~~~~~~~~~~~~~~~~

With one register per source a crossbar with uniform destinations saturates
well below 8 events a cycle (review R8), because an event waiting for a busy
tile blocks the events behind it. Each source therefore has four entries
that issue out of order by destination, and destinations are matched to
sources every cycle. A one-pass separable allocator (each destination offers
to one source round robin, each source accepts one offer) left a tile input
idle in about 4% of cycles when several destinations offered to one source,
which held the cluster near 7.7 events a cycle. The match is therefore made by
a 9 x 9 wrapped wavefront arbiter (the eight tiles' lane pairs and the link
against the nine destinations), which finds a maximal match in one cycle. Its
diagonal priority rotates every cycle, and a pointer alternates between the
two lanes of a pair, so priority still rotates over every source.

The arbiter reads registers only, because a grant must be seen by the next
cycle's match and the loop through the wavefront is the cluster's longest.
Each source keeps its requests in a nine-bit register by column. Every cycle
the register shifts by one column with the rotation, drops the granted column
unless another available entry has the same destination, and takes the column
of a newly written entry. The destinations' credits reach the arbiter in the
same form, loaded from the credit counts and the current match. The grant
still picks the oldest available entry for its destination, which is
registered, read out and freed in the next cycle. The loop from the arbiter
back to its own inputs is then the wavefront and two gates, and the entry
choice is the wavefront and about five. The old loop also formed the requests
from the entries and rotated them ahead of the wavefront. Pushed for speed,
the crossbar's longest path fell from 615 ps to 502 ps (run record "Crossbar
issue path timing").

Crossbar column queues, tried and taken out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the match above each destination takes at most one grant a cycle, so a
tile's port never gets ahead, and every cycle in which the maximal match
leaves a tile column unmatched is a tile cycle lost. We tried giving each of
the nine destinations a queue of seven entries in the top that takes up to two
events a cycle, from two 9 x 9 wavefronts (lane 0 of every tile with the link
input, and lane 1 of every tile), and sends one a cycle over the unchanged
port against the unchanged credits. A queue was offered to both arbiters
while it had room for two events after the grants on their way, and to each
in turn while it had room for one.

In the cluster bench this reached the port rate. The edges read 8.000 a cycle
at every seed from a depth of five, and every tile port delivered in every
cycle once the queues held a backlog. It cost 11,838 cells (45,706 after
synthesis against the top's 48,000), and the placer spread each queue's
entries along the spine between the sources in the centre and the tile
ports. Global routing then asked for more than detailed routing can fill over
13% of the die and the router could not close, so the queues were taken out
again and the crossbar is the one described above. The figures, and a
placement with the queues fenced in the crossbar's centre region, which
missed setup by 2.4 ns at placement, are in runs/crossbar_queues.rst.

A second try kept each queue as a module through synthesis, so that all of its
cells could be held in a box of its own beside the crossbar's centre, with the
write selects left at the arbiters, and continued every tile chain through a
segment of top flops near its tile so that the top's chains stayed balanced.
The queues stayed compact and the chains came within one flop of their mean,
but the queues' write fan-out and read multiplexers doubled the use of the
vertical tracks in the spine's centre. The repair on the global routes then
added more than twice the release's buffers, and the global route after it
overflowed in all five placements, so the queues were taken out again
(runs/column_queues_placed.rst).

The tile ports use credits because both sides register them. For the event
input, a credit comes back about six cycles after the crossbar sends (the
port registers between the crossbar and the tile, the tile's input register,
the queue, the tile's ready register and the top's return register), so the
tile's queue of 8 entries, and the 8 credits that the crossbar holds for it,
keep one event a cycle flowing. A lane needs half an event a cycle at the
target rate, so its four credits cover a round trip of up to eight cycles.
The loop is kept short on purpose. A lane spends its credit only when the
event leaves the lane's value pipeline, holds the event there while it has
none, and may use a credit in the cycle it arrives, and the crossbar returns
the credit with the grant, a cycle before the entry is read out and freed.
The loop is then four cycles. A first
version spent the credit at the generator's step, ahead of the three-stage
pipeline, and its nine-cycle loop held a lane to 0.4 events a cycle
(runs/throughput.rst).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - domain
   * - ``clk_core``
     - 1.25 ns
     - north pin
     - tiles and most of the top
   * - ``clk_ctrl``
     - 2.5 ns
     - north pin, divided by two from ``clk_core`` outside the cluster
     - AXI4-Lite slave and ctrl registers
   * - ``tck``
     - 40 ns
     - north pin
     - TAP, asynchronous

Paths between ``clk_ctrl`` and ``clk_core`` are timed as synchronous, because
both rising edges of ``clk_ctrl`` coincide with rising edges of ``clk_core``.
A single event from the ctrl side (START, STOP, an interrupt clear, a record
access) is passed to the core by a request and acknowledge handshake, since
two core edges see each ctrl cycle and a toggle would fire falsely when only
one side is reset. Core counters are read directly (review R11). ``tck`` crossings use a request and acknowledge handshake through
two-flop synchronizers.

The tile's tree is built from its clock pin, and the top's tree from the north
pins is balanced against the tiles' insertion delay from their timing views,
so that skew stays within 100 ps across the hierarchy.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
   * - ``func``
     - core 1.25 ns, ctrl 2.5 ns, tck 40 ns
     - ``scan_en`` 0, ``test_mode`` 0
   * - ``shift``
     - core and ctrl 10 ns, tck 40 ns
     - ``test_mode`` 1, ``scan_en`` timed as an input
   * - ``capture``
     - core 1.25 ns, ctrl 2.5 ns, tck 40 ns
     - ``scan_en`` 0, ``test_mode`` 1
   * - ``mbist``
     - core 1.25 ns, ctrl 2.5 ns, tck 40 ns
     - ``scan_en`` 0, ``test_mode`` 0, BIST select 1

In shift, ``scan_en`` is timed like every other port: it changes at most 4 ns
after a shift clock edge at the cluster's pins (half the shift period at a
tile's pins), setup is checked at SS against the next edge and hold at FF
against the same edge. The layout's own constraints have only the functional
clocks, so they time ``scan_en`` over the eight core periods and four control
periods of one shift period, with hold at the launch edge, and bound its path
to the TAP's clock gates by the shift period. A tile's layout keeps the
release's constraints (setup at the core period, no hold check on the pin)
and its shift mode checks the hold; its timing views carry the pin's hold arc
for the cluster.

Port budgets
------------

The cluster's port budgets are the specification's: AXI4-Lite 1,125 ps on
``clk_ctrl``, AXI4 read 690 ps, event link 500 ps, pass-through 560 ps, scan
4 ns in shift, TAP 16 ns, each side, with a BUFx4 driver and 8 fF of load.

Every tile port is registered inside the tile, and every top signal to a tile
leaves a register at the tile's edge, so a path between tile and top is one
register-to-register hop of a few tens of microns. We split the period evenly
and give each side of the tile boundary 50% of it (625 ps) as input and
output delay, against the mean clock arrival at the tile's registers. A hop
of 50 um on M5 with one buffer takes well under 100 ps, so each side keeps
about 500 ps for its clock-to-output or setup and the skew between the trees.

Resets
------

Each reset's minimum length follows from the chain it must clear. The core
reset passes a two-flop synchronizer, one register per tile column and the
tile's own reset register. The synchronizer's output falls at once, the
column and tile registers follow on the next two edges, and one further edge
clears every synchronously reset flop in the tiles. That is three core
cycles. The ctrl side must also see the core in reset to answer SLVERR, and
it samples only on ``clk_ctrl`` edges, so the reset must span at least two
``clk_ctrl`` cycles, four core cycles. The specification asks for eight core
cycles (10 ns), which covers both with margin. The ctrl reset passes its own
synchronizer and clears in three ``clk_ctrl`` edges, so four ``clk_ctrl``
cycles are asked for. ``trst_n`` acts asynchronously on the TAP, and 40 ns
(one ``tck`` period) lets the core-side synchronizers of the BIST request see
the request fall.

After release, the port readies and valids stay low until the last reset
stage in the tiles has released, four core cycles after the pin, so no port
accepts a transfer while the logic behind it is in reset.

IR drop shares
--------------

The requirement allows 3% of the supply per rail at 1.25 times the heavier of
full-load functional and scan-shift power, which is 3% / 1.25 = 2.4% at full
load itself. The tile takes 0.6% of it, measured with its supply fed only at
the top's via-stack points on its M5 straps (review R10), and the top takes
1.8% from the bumps down to those points. The limits of both levels are set
at these shares, so at 1.25 times the load the tile may drop 0.75% and the
top 2.25%. The two add because the top draws each tile's current at exactly
the via stacks where the tile's own analysis is fed.

Full load
~~~~~~~~~

At full load every SRAM is active at the figure that the requirement gives
for IR analysis, and the logic toggles harder than in the sustained
workload. The logic's figure is the typical corner's power with every net
that is not a clock toggling 0.2 times a core cycle, with the extracted
wires. A tile then draws:

.. list-table::
   :header-rows: 1

   * - part
     - count
     - power (mW)
   * - 128x64 bin RAM, 3 mW each
     - 8
     - 24.0
   * - 256x128 record RAM, 5 mW each
     - 4
     - 20.0
   * - logic, clock tree and leakage at 0.2
     -
     - 32.3
   * - tile at full load
     -
     - 76.3

The sustained workload that the sign-off replays for power gives the tile's
logic 7.9 mW, so an activity of 0.2 is about four times the workload's. Note
that the sign-off's power figure for the tile is 96.5 mW: it adds the
requirement's SRAM figures to the internal power of the SRAM Liberty views
(44.6 mW), so the SRAMs count twice there. Like for like, the workload draws
44.0 + 7.9 = 51.9 mW.

The top's logic at the same activity draws 48.4 mW, against 26.3 mW in the
workload, which with eight tiles makes 659.2 mW for the cluster at full load
and 824.0 mW at 1.25 times.

In scan shift every net toggles 0.5 times a 100 MHz shift cycle, which gives
a tile's logic 8.0 mW. The SRAMs are counted at their full figures, although
they are idle while the chains shift, which makes 52.0 mW a tile. Functional
full load is the heavier, so it sets both figures.

Scan and MBIST
--------------

Full scan uses 36 chains, four in each tile and four in the top, each with
its own pins. The tile's chains are equal in length. The chain order, with
each cell's instance, position, location and inversion (ASAP7's scan flop has
only QN), is written for diagnosis, as is the BIST macro map with each
macro's number, tile, instance and placement. Macro *m* is in tile *m* / 12 at
position *m* mod 12 (positions 0 to 7 are the bin ways, 8 to 11 the record
banks).

Floorplan
---------

The tile's outline is set for 53% utilization of standard-cell area (taps
included, fill excluded) over the core less the macros, counted on the routed
tile. Placement repair, the clock tree and hold repair add about 16% to the
cells of the synthesized netlist with its scan flops, so the floorplan sizes
the core for the synthesized cells times 1.16. The record RAMs sit along the
edge away from the spine as two facing pairs, the left one of each pair
mirrored, and the bin RAMs beside them as facing pairs by bank. A RAM has all
its pins on one edge (a record RAM 266 pins on 84 um), so a facing pair puts
533 nets into its channel, and they all leave by the channel's mouth toward
the spine. After the routing adjustment and the M5 straps a channel offers
about 33 vertical tracks per um, so the west record channel is 16.2 um wide.
The east one also carries the wires of vertex update banks 2 and 3, which the
placer pulls toward the coalescer, and is 21.6 um. The bin channels are
13.5 um, with a 4.32 um gap between the upper and lower bins for the wires
that cross from one bin channel to the next, and columns that stand back to
back abut. The placer would otherwise fill the channels with logic at the
block's average density, so each channel is capped at 40% density during
global placement. All tile pins are on the spine-facing edge, grouped in the
order of the units behind them. The tile's core is 166.1 x 124.2 um
(runs/tile_route.rst).

The cluster places the tiles in two rows of four, the north row in R0 and the
south row in MX, with 10.8 um channels and the 75.6 um spine between the rows.
The outline is 688.2 x 319.7 um, an aspect ratio of 2.15. The spine's height
is set by routing, because the pass-through bus, the tile ports and the R
fan-out all run along it, and its cells fill only about 16% of its rows.

Power grid
~~~~~~~~~~

The tile's supply pins are its M5 straps, 0.312 um wide at a 4.32 um pitch.
The top's M8 straps are 1.96 um wide at a 6.0 um pitch, placed so that both
tile rows see the same crossings. M9 straps are 1.96 um wide, with VDD and
VSS alternating eight pairs to the 50 um bump pitch (a strap every 3.125 um),
one pair centred under each column of the bump array, so each 16 um bump pad
covers two or three M9 straps of its own net. Both widths stay under the
kit's 2 um limit for M8 and M9, and both pitches are the densest that keep
the 1.0 um spacing the kit asks between straps of that width and length. Via stacks from M8 down to the
tiles' M5 straps sit at fixed points, and the tile's IR analysis is fed only
at those points, so the drop along the M5 straps between stacks is counted
in the tile's 0.6%. The top's analysis leaves the tiles' straps out and draws
each tile's current at the same points, an equal share at each (819 VDD and
798 VSS stacks a tile).

Clock trees and routing
-----------------------

The tile's tree is built from its clock pin with the SRAM clock pins as sinks
of the same tree as the registers, on M4 and M5 wires, and a skew limit of
30 ps. Once the tree exists the constraints are read again, because the port
delays count from the clock's mean arrival at the port registers. Setup is
repaired at SS after the tree, and hold at FF after global routing, when the
clock nets have routes, with a 5 ps margin. The tile routes M2 to M5.

The cluster's tree starts at the north clock pins and takes the tile clock
pins as sinks whose insertion delay comes from the tile's timing view, so the
top's registers are clocked about as late as the tiles' registers. The
builder's aim alone left the tiles' registers 17 ps early once routed, so
each tile pin then gets buffers until its pin arrival plus the view's
insertion delay (midway between its shortest and longest clock tree path) is
no more than 8 ps ahead of the mean arrival at the top's registers at SS. For
example, a tile pin reached at 375 ps, with 367 ps of insertion, against a
top mean of 755 ps takes one BUFx6f of about 19 ps. The spread across the
hierarchy is then set by the top's own tree. clk_ctrl's root is delayed with
buffers until its registers see clk_core's mean arrival, since the two are
timed as synchronous. The cluster routes M2 to M7, with M8
and M9 for the supply mesh.

Both levels judge global routing by the router's trial detailed route, which
counts the markers that a first detailed route would leave. The overflow
against the adjusted capacity is recorded too, but the SRAM pin edges always
show some.

RTL freeze
----------

The RTL is frozen from the commit that declares it here and in the README.
The last changes before it came from the first full pass: each SRAM wrapper
registers its BIST compare inputs, which took the longest route of the tile
out of the broadcast, and the TAP's acknowledge synchronizer is cleared by
TRST, which the four-state simulation of the netlist needed. After the freeze
an RTL change needs a reason from a report, a review or a failing test, and
its commit message gives that reason.

