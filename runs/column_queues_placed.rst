Column queues placed by data flow
=================================

This is the fifth attempt at the cluster's throughput goals (7.969 events and
7.992 edges a cycle against 8.0). The column queues of the fourth attempt
(runs/crossbar_queues.rst) reached the port rate in simulation but did not
route, because the placer spread each queue's entries along the spine. This
time each queue was a module kept through synthesis and held in a box of its
own beside the crossbar's centre, the tile chains were continued through top
segments, and the capture mode's reset paths were timed from placement on.
The queues stayed compact and the chains balanced, but global routing still
overflowed after the repair on the global routes in every trial, and without
that repair the router's trial detailed route did not close, so the queues
were taken out again (commit 101f07e) and release 1.2's layout stays the
released one. The work is in commits 6a50815 to 1beca6b.

RTL and simulation
------------------

The queue of one destination is ``ge_xbar_column_queue`` (entries, pointers,
count, the two-slot write, the head's read multiplexer and a tile's credit
counter), instantiated as ``u_crossbar.g_queue[d].u_queue``. The write
selects, both arbiters and the availability registers stay in the crossbar.
Run beside the fourth attempt's crossbar for 200,000 cycles at each of three
seeds, every output and every queue's count and pointers agreed in every
cycle. The crossbar unit testbench gained two cases (queue depth and double
writes with the ports held, and a port delivering in every cycle once its
queue has a backlog), and each new check failed on a planted fault. They pass
on the queue RTL in both simulators at seeds 1 to 3, and fail on release 1.2's
crossbar, so they went out with the queues.

The cluster bench, run as the sign-off runs it (two-state, ``+verilator+seed+1``):

.. list-table::
   :header-rows: 1

   * - workload
     - events a cycle
     - edges a cycle
   * - even
     - 7.996
     - 8.000
   * - random destinations
     - 7.222
     - 7.211
   * - 80-cycle round trip
     - 6.692
     - 6.682

The four-state runs at seeds 1 to 3 gave exactly the fourth attempt's figures
(even workload 8.006, 8.011 and 7.990 events). The two-state figure at the
sign-off's seed moved from 8.003 to 7.996 because the simulator's random
stream in the bench shifts with the model's structure, so the event rate of
one two-state run is known only to about 0.01. The edges read 8.000 at every
seed.

Synthesis kept the module in place and wrote a flat netlist whose cells begin
with their module's path, so register names are those of a flat synthesis. The
top came to 43,077 cells against the limit of 48,000 (33,868 in release 1.2),
met by 114 ps at the layout estimate.

Trials
------

Every trial ran floorplan, scan, placement, clock tree and the route stage at
8 threads. The first two trials used a scratch split of the RTL with the same
queue logic (43,552 cells), the first of them with the release's chains.

.. list-table::
   :header-rows: 1

   * - trial
     - queue boxes
     - placement at SS (estimated wires)
     - clock tree (SS setup, FF hold, hold buffers)
     - first global route
     - after the repair on global routes
   * - 1
     - outside the crossbar boxes (x 264 to 290 and 420 to 437 um), 50%
     - HPWL 1,996,386 um; availability +90.9 ps, single-slot turn +55.5 ps
     - +2.3 ps, +9.6 ps, 3.82%
     - 155% at (264.5, 160.7) um, 9.4% of the die over 100%
     - 198% at (263.3, 125.4) um, overflow
   * - 2
     - beside the middle pass stage (318.5 to 349.5 and 360.3 to 380.9 um), 50%
     - HPWL 1,833,519 um; availability +45.0 ps, single-slot turn +0.2 ps
     - 0.0 ps (latch ends), +10.0 ps, 5.30%
     - 142% at (378.5, 169.9) um, 8.4%
     - 48,643 buffers, 5,397 failing ends; 363% at (318.1, 125.4) um, overflow
   * - 3
     - as 2 at 30%, final RTL
     - HPWL 1,927,907 um; availability -119.8 ps, single-slot turn -137.0 ps
     - 0.0 ps, +10.0 ps, 3.84%
     - 169% at (395.6, 125.4) um, 8.9%, overflow
     - not reached
   * - 4
     - as 2 at 40%, 5.4 um off the spine's edges
     - HPWL 1,845,254 um; availability -18.7 ps, single-slot turn -55.3 ps
     - -141.4 ps (pass-through), +9.9 ps, 4.67%
     - 121% at (388.7, 168.7) um, 6.4%
     - 55,667 buffers, 7,197 failing ends; 236% at (286.1, 204.1) um, overflow
   * - 5
     - as 4, repair buffers released from the unit regions
     - HPWL 1,846,996 um; availability -62.8 ps, single-slot turn -97.3 ps
     - -175.9 ps (inside queue 5), +7.0 ps, 4.42%
     - 141% at (389.9, 145.9) um, 6.8%
     - 62,945 buffers, 6,146 failing ends; 403% at (312.4, 125.4) um, overflow
   * - release 1.2
     - none
     - HPWL 1,852,140 um
     - +23.5 ps, +10.1 ps, 3.50%
     -
     - 28,964 buffers, 539 failing ends; 119% at (419.5, 207.5) um over 4.5%, routed

A sixth run took trial 5's clock tree database through the route stage
without ``repair_design`` on the global routes, to see whether that repair
alone made the second route overflow. It found 269 failing ends instead of
6,146, and the route after setup and hold repair asked up to 144% at (302.1,
159.6) um over 8% of the die with 3 tracks of overflow, so its timing was no
guide (-545.4 ps at SS, hold -144.8 ps at FF with slews unrepaired). The
router's trial detailed route did not close: 56% of its 136,700 estimated
violations lay at the queue stacks' x, and the largest groups sat at their
outer edges (1,657 at x = 301 to 306 um on queue 8's west side, about 1,000
each at x = 388 to 397 um on the east stack), where each queue's write buses
come in and its read bus leaves among the crossbar's other wires.

The queues stayed where they were put. In trial 5 the largest legalization
move of a queue cell was 1.0 um, each queue's cells filled only its own box
(for example queue 1 at x 333.7 to 349.5 um and y 166.3 to 195.2 um), and the
grant to ``port_lane_credit`` read +52.8 ps. The largest move of all, 142.1 um,
was a port buffer that repair had put over a tile, where there are no rows.

In the first trial the stacks sat over the edge response pins of tile
columns 1 and 2 (51 to 98 um into each tile), which is where global routing
asked most. Next to the middle pass stage they met the pass-through and every
crossbar bus in the spine's centre, and ``scripts/gcell_use.py`` on the clock
tree databases (``make cluster-gcell-use``) shows what changed there. Below,
each entry is the share of tracks used in release 1.2 and in trial 5, over the
20 um of x that begins at the given value, after the first global route:

.. include:: column_queues_gcell_use.txt
   :literal:

Between x = 280 and 420 um the vertical layers went from 22 to 52% to 44 to
75%, and the horizontal ones in the middle of the spine from about 70 to 79%
to 75 to 83%. Each queue fans its two write
buses out to seven entries and gathers them back through a 48-bit
multiplexer, and each write select reads every source of its group, so the
centre carries far more wire in both directions than the release's crossbar.
The first global route then takes longer ways round, repair on those routes
finds about twice the release's long wires and ten times its failing ends,
and the buffers and resized cells that it puts into the spine's edge rows,
which the tiles' pins already fill to 93%, make the second route overflow.
Lower density in the boxes (trial 3) only moved the peak onto the next tile's
pins, and keeping the boxes off the spine's edges (trials 4 and 5) brought the
first route close to the release's but not the second.

Timing that the trials brought out
----------------------------------

With ``test_mode`` free in the layout's constraints, the capture mode's reset
paths through the synchronizers' bypass showed from placement on, for example
``core_rst_n`` to ``link_out_valid`` at -11.1 ps and to the AXI unit's
registers at -34.5 ps after the clock tree. ``test_mode``'s own paths read
tighter than the reset pins' (-68.6 ps to ``link_out_valid``), because its net
is longer, although sign-off never times them.

Repair put the buffers that it added into the group of the net's driver, and
legalization pulled them back into that group's box. In trial 4 buffers
spread along the pass-through were moved up to 260 um back into the west
stage's box, and the pass-through missed by 141.4 ps after the clock tree.
Released from the box (trial 5), the pass-through met with +178.0 ps into the
east stage after the clock tree. Release 1.2's placement
shows the same moves (up to 140.7 um), and its pass-through closes after the
clock tree, so it was not changed there.

The availability loop and the single-slot turn lost slack as the stacks grew
wider, from +90.9 and +55.5 ps in trial 1 to -62.8 and -97.3 ps at placement
in trial 5 (-27.7 and -56.6 ps after the clock tree), since ``count_next``
leaves each queue's box for the availability registers.

Chains
------

Each of the 32 tile chains went on after the tile's ``scan_out`` pin through a
lockup latch and the top flops nearest that pin (93 or 94 of them with the
queues), and the top's four chains took the rest. The chains came to 2,448 to
2,450 against a mean of about 2,449, where the fourth attempt's top chains
had 3,199. The latch is clocked from the net on the tile's ``clk_core`` pin,
found by the clock tree that clocks each element and moved onto that net by
the clock tree stage. On release 1.2's netlist the placed chains passed the
floorplan check, and the scan shift and scan capture simulations of the
placed netlist passed (84,197 flops compared). Hold at FF into and out of the
latches was +241.1 ps and more after the clock tree. The case of a latch behind
the tile pin's delay buffers was written but never met in these runs.

M6 over the tiles
-----------------

The M6 congestion picture shows about 80% use over every tile, although the
tiles route only to M5. It is drawn from OpenROAD's own global route, which
counts blocked tracks as used and treats M6 as a transition layer: over any
M5 obstruction, which the tile's abstract puts over the whole tile, it halves
M6, so most gcells read 55.6%. The via stacks' M6 pads (819 VDD and 798 VSS a
tile, 0.288 um square) add 1.3 points and show as red lines that take a third
of the pixels at 800 pixels wide. The layout's router does not halve M6. It
loses 7 tracks under each pad and reports 3.1 to 3.3% of M6 blocked over a
tile. Of the 1,974 M6 tracks across a tile row, 299 are closed by the 42 rows
of pads and at most 139 carried signals in release 1.2's routing, so about
1,530 are free for east-west wires, not the 375 estimated before. From the
spine's centre a wire runs 84.1 um over tiles to columns 1 and 2 and 252.4 um
to columns 0 and 3. The trials' routers already used these tracks for their
detours, so M6 over the tiles was not the missing capacity.

Untimed ends at the clock tree stage
------------------------------------

The nine inputs that nothing reads (``link_in_data[55:48]`` and
``m_axi_rresp[0]``) are untimed ends in every run, at any thread count and
under both the release 1.1 and the present constraints. In release 1.1 the
clock tree stage's setup check failed on ``scan_en`` timed at the core period
(-577.0 ps on the stage's database), and the layout tool ends such a run as
failed, which the flow lets through, before an unchecked timing check can
decide it. With ``scan_en`` timed over a shift period setup passed, and the
untimed ends alone ended the run, so the stage now accepts exactly those nine.
The same study found that the placement stage's constraint check runs before
the first timing update, when the timer lists no unconstrained end at all, so
at placement it cannot fail on one. The clock tree, route, ECO and final
stages still check their untimed ends after timing. Trials 2 to 5 checked the
constraints again at the end of placement, which found nothing; that change
went out with the queues.

What was not done
-----------------

No trial reached detailed routing, so there is no routed timing, DRC or
sign-off of the queues, and no run of the capture mode's own constraints on a
trial. Apart from the sixth run, which left it out, the repair on the global
routes was not changed, and how many of its buffers serve the slew and
capacitance limits and how many its own margins was not looked into. Splitting each queue into two single-write banks, one per
arbiter group, was not tried.
