Integration notes
=================

A Creedite-GE cluster is one hardened block, ``ge_cluster``, that holds eight
copies of the hardened tile ``ge_tile`` in two rows of four with the top's
logic in the spine between them. The chip places the cluster 16 times. These
notes give what the chip needs from its surroundings and what it gets in the
hand-off. The ports, registers and protocols themselves are specified in
*Creedite-GE interface*, and *Creedite-GE plan* derives the sizes and budgets
that are quoted here.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period in func, capture, mbist
     - period in shift
     - relation
   * - ``clk_core``
     - 1.25 ns
     - 10 ns
     - reference
   * - ``clk_ctrl``
     - 2.5 ns
     - 10 ns
     - ``clk_core`` divided by two outside the cluster
   * - ``tck``
     - 40 ns
     - 40 ns
     - asynchronous

``clk_ctrl`` must come from ``clk_core`` through a divider by two, with each
of its rising edges on a rising edge of ``clk_core``. The cluster times every
path between the two clocks as synchronous and has no synchronizer between
them, so a ``clk_ctrl`` from another source or of another phase will break
it. All three clocks enter on the north edge.

Inside the cluster the root of ``clk_ctrl`` is delayed with buffers until its
registers see the mean arrival of ``clk_core``. The chip's tree should
therefore deliver both clocks to the north pins with the same latency, so
that the phase relation above holds at the pins. The skew target across the
registers of both levels is 100 ps, and the README gives the present figure.
``tck`` crosses to ``clk_core`` only
through request and acknowledge handshakes with two-flop synchronizers.

Resets
------

Each reset is active low, asserted asynchronously and released through a
two-flop synchronizer in its own domain. The resets are independent of one
another. They can be asserted alone or together and in any order, and each
must be held for at least its minimum length.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
     - clears
   * - ``core_rst_n``
     - ``clk_core``
     - 8 cycles of ``clk_core`` (10 ns)
     - tiles, crossbar, AXI4 read master, event link, counters, engine configuration
   * - ``ctrl_rst_n``
     - ``clk_ctrl``
     - 4 cycles of ``clk_ctrl`` (10 ns)
     - ctrl registers, AXI4-Lite slave, ``irq``
   * - ``trst_n``
     - ``tck``
     - 40 ns
     - TAP controller, instruction and BIST_CTRL, without ``tck``

After ``core_rst_n`` rises, the port readies and valids of the AXI4 read
port and the event link stay low for four ``clk_core`` cycles, until the last
reset stage in the tiles has released. The first transfer can be made in the
first cycle after a ready rises. Each tile then clears its vertex records for
257 cycles. Record accesses wait until the clear has ended and every event
taken during it has been applied, and for that the link input closes for a
few tens of cycles from 288 cycles after the release (*Creedite-GE
interface*, "Resets"). The AXI4-Lite readies are low
while ``ctrl_rst_n`` is held. While the core is in reset, and for one cycle
after the tiles release, core registers answer SLVERR.

``test_mode`` bypasses both synchronizers, so that the tester drives the
resets directly. It must be low in functional use.

The core reset reaches the tiles through one register per tile column
(``column_rst_n``) and the tile's own reset register. ``core_rst_n`` clears
the column registers at once, so each tile's reset register is low from the
first ``clk_core`` edge after ``core_rst_n`` falls, also at power-up, and the
last tile stage releases at the fourth edge after ``core_rst_n`` rises. ``clk_core`` must
therefore run while ``core_rst_n`` is low. Until its reset arrives a tile
runs on its power-up state, but the crossbar, the AXI4 read master, the event
link and the top's tile port registers are cleared at once by the
synchronizer, so nothing that a tile does before its reset leaves the cluster.

AXI4 read port
~~~~~~~~~~~~~~

The interconnect port that serves the cluster's AXI4 read master must be
reset together with ``core_rst_n``, and must drop every outstanding read and
every held beat before that reset is released. Otherwise beats of reads
issued before the reset would be taken as answers to new reads. ``RREADY`` is
high whenever the core is out of reset. Read IDs are the tile numbers 0 to 7,
and beats of one ID must return in order. The cluster's edge rate holds for a
read round trip of at most 48 cycles at the cluster's pins. The measured
rates, with even and with uniform destinations, are in the cluster throughput
row of the README's table of requirements.

Pass-through
~~~~~~~~~~~~

The 577 bits of the neighbouring HBM controller's return bus (``pass_in_valid``
and ``pass_in_data``) leave on the east edge exactly three ``clk_core``
cycles after they enter on the west edge. The three register stages have no
reset and keep moving while ``core_rst_n`` is low, so the controller and the
receiver beyond the east pins need not know about this cluster's resets.
Only ``clk_core`` must run. After power-up ``pass_out_valid`` is unknown until
three cycles with a known ``pass_in_valid`` have passed.

Ports
-----

Every valid and ready that the cluster drives comes from a register, gated
low by its domain's reset, and every tile port is registered inside the tile.
The port budgets below are the specification's. Each is an input and an
output delay, counted from the mean clock arrival at the cluster's registers,
with a ``BUFx4_ASAP7_75t_R`` driving every input and 8 fF on every output.
The minimum delay is zero.

.. list-table::
   :header-rows: 1

   * - port group
     - edge
     - clock
     - registered
     - budget in func, capture, mbist
     - budget in shift
   * - ``pass_in_*``, ``pass_out_*``
     - west, east
     - ``clk_core``
     - input and output
     - 560 ps
     - 4 ns
   * - ``m_axi_*``
     - south
     - ``clk_core``
     - AR outputs, R data input
     - 690 ps
     - 4 ns
   * - ``link_*``
     - north
     - ``clk_core``
     - valids and readies
     - 500 ps
     - 4 ns
   * - ``s_axil_*``, ``irq``
     - north
     - ``clk_ctrl``
     - readies, valids and ``irq``
     - 1,125 ps
     - 4 ns
   * - ``tck``, ``tms``, ``tdi``, ``tdo``
     - north
     - ``tck``
     - TAP
     - 16 ns
     - 16 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - north
     - ``clk_core``
     - no top register
     - 25% of the period (312.5 ps)
     - 4 ns
   * - ``core_rst_n``, ``ctrl_rst_n``, ``trst_n``
     - north
     - own domain
     - synchronizer (TAP: none)
     - 0, with a bound of one ``clk_core`` period from the pin (``ctrl_rst_n``: one ``clk_ctrl`` period)
     - 4 ns

``scan_in`` reaches the tile chains without a register in the top, and the
tile takes half the period behind its own pin, which is why the scan pins get
a quarter of the period outside shift.

Physical
--------

The cluster is 709.776 x 332.64 um and the tile 168.264 x 126.36 um, as their
LEF views give. The north row of tiles is placed unrotated and the south row
mirrored about the x axis.

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - signal routing
     - supply
     - pins
   * - ``ge_tile``
     - M1 to M5 (router M2 to M5)
     - M1 and M2 rails, M5 straps
     - spine-facing edge
   * - ``ge_cluster``
     - M1 to M7 (router M2 to M7)
     - M8 and M9 mesh, M5 straps in the spine
     - M4 and M6 on the west and east edges, M7 on the north and south edges

M8 and M9 over the cluster carry only power. Over the tiles the top routes on
M6 and M7 alone, because the tile's LEF blocks M1 to M5.

Power
~~~~~

The supply nets are ``VDD`` and ``VSS``. The cluster's supply pins are its M9
straps, 1.96 um wide, with ``VDD`` and ``VSS`` alternating every 3.125 um and a
pair centred under every column of a 50 um bump array. The array has 14 columns and 7 rows, centred on
the die, with the first bump at (29.888, 16.32) um and ``VDD`` and ``VSS``
bumps alternating as a checkerboard. The bump feed points used for the
cluster's IR analysis are in the hand-off as ``ge_cluster.bump_points.toml``.

The M8 straps are 1.96 um wide at a 6.0 um pitch, with a ``VDD`` strap on
the spine's centre line. The tile's supply pins are its M5 straps, 0.312 um
wide at a 4.32 um pitch. The cluster reaches them only through M5 to M8 via
stacks where its M8 straps cross them, and the tile's own IR analysis is fed
at exactly those points (``ge_tile.via_stacks.toml``, in tile coordinates).
The IR limit is shared between the two levels as *Creedite-GE plan*,
section "IR drop shares", describes, and the load that it is measured at is
being revised.

Test
----

.. list-table::
   :header-rows: 1

   * - pin
     - use
   * - ``scan_en``
     - shift enable of all 36 chains, high in shift; clock gates pass the clock while it is high
   * - ``test_mode``
     - high in shift and capture, bypasses the reset synchronizers
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - one pair per chain, chain *c* on bit *c*
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - IEEE 1149.1 TAP for IDCODE, BYPASS and MBIST

The tester changes ``scan_en`` only within 4 ns after a shift clock edge, and
leaves at least one full shift period (10 ns) between that edge and the next
clock pulse. For at-speed capture this means at least one shift-clock period
from the edge after which ``scan_en`` falls to the launch pulse. The shift
mode's constraints time the enable's tree to every scan flop and clock gate
under exactly this rule, with no other allowance.

Full scan has 36 chains. Chains 0 to 31 are the four chains of each tile
(tile *t* has chains 4t to 4t+3) and chains 32 to 35 are the top's. Shift runs
at 100 MHz on both core clocks, and the longest chain (chain 35) has 2,461
cells. Scan
flops have only an inverted output, so the polarity alternates along a
chain. A chain that passes from the ``clk_core`` tree to the ``clk_ctrl`` tree
does so through a lockup latch.

MBIST runs from the TAP. Write BIST_CTRL with RUN set to start the March C-
test of all 96 SRAMs, read BIST_STATUS until DONE, then write SEL to read each
failing macro's first failing address and bit. An MBIST run leaves test
patterns in the SRAMs, so after reading the results clear RUN, read
BIST_STATUS until DONE is 0, and reset the core before functional use. The
IDCODE is 0x0C1E0001 with a manufacturer field of zero, which chip
integration replaces with the assigned code.

The chain order and the BIST macro map that production test needs are
described in *Test hand-off views*.

Hand-off views
--------------

``make handoff`` collects the views of both levels in ``build/handoff``, from
the final layout of each level, with a SHA-256 manifest.

.. list-table::
   :header-rows: 1

   * - view
     - ``ge_tile/``
     - ``ge_cluster/``
   * - layout, with the eight tiles merged into the cluster
     - ``ge_tile.gds``
     - ``ge_cluster.gds``
   * - abstract
     - ``ge_tile.lef``
     - ``ge_cluster.lef``
   * - timing model at SS, TT and FF
     - ``ge_tile_slow.lib``, ``ge_tile_typical.lib``, ``ge_tile_fast.lib``
     - ``ge_cluster_slow.lib``, ``ge_cluster_typical.lib``, ``ge_cluster_fast.lib``
   * - netlist, without fill
     - ``ge_tile.v``
     - ``ge_cluster.v``, with the tiles as instances of ``ge_tile``
   * - parasitics at SS and FF
     - ``ge_tile_slow.spef``, ``ge_tile_fast.spef``
     - ``ge_cluster_slow.spef``, ``ge_cluster_fast.spef``
   * - constraints per mode
     - ``ge_tile_func.sdc`` and the shift, capture and mbist files
     - ``ge_cluster_func.sdc`` and the shift, capture and mbist files
   * - scan chains as stitched
     - ``scan_chains.tsv``
     - ``scan_chains.tsv``
   * - supply feed points
     - ``ge_tile.via_stacks.toml``
     - ``ge_cluster.bump_points.toml``

``ge_cluster.chain_order.tsv`` and ``ge_cluster.bist_map.tsv`` sit beside the
two folders. Each timing model is written in a session of its own corner,
from constraints without a driving cell on the inputs. The kit has one set of
extraction rules, so the slow and the fast SPEF are the same extraction. The
SRAM models have a typical view only, so timing through them is an estimate.

Constraints
~~~~~~~~~~~

Each SDC stands alone. It is written by the timer from the routed layout,
with the mode's case analysis applied, and sources no other file. The port
budgets in the project's mode files count from the mean clock arrival at the
registers, which is measured on the routed clock tree. In the hand-off file
every port delay therefore names the register whose clock pin is nearest that
mean at SS as its reference pin (for ``clk_core`` in the cluster,
``u_crossbar.g_source[1].u_source.entry_data[2][18]$_DFFE_PP_/CLK`` in the
present layout). The reset inputs count from the clock alone. The files
propagate the clocks, since they are meant for the routed netlist with its
SPEF.

``make handoff`` reads every file back in a clean session of the open timer
(OpenSTA's ``sta``) on the level's netlist. A file fails when it does not
read without a warning, when it sources another file, or when an endpoint
that the project's mode file constrains is left unconstrained by it. With
the present layouts no endpoint is unconstrained in any mode at either level,
except 64 scan inputs in the tile's mbist mode, which the mode file leaves
unconstrained too.

The kit's clock gate carries a ``when`` condition on its CLK to GCLK arcs.
Under case analysis a timer may evaluate it as unknown and stop the clock at
every gate, which in shift left over 11,000 of the tile's endpoints
unconstrained. The read-back drops that condition from a run-time copy of the
sequential libraries, and a timer at the chip level needs the same.

The design is not signed off, and the README and ``signoff/pending`` give
what is still open.
