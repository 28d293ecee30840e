Creedite-GE interface
=====================

This document gives everything that is visible at the ports and registers of
the cluster (``ge_cluster``) and of its tile (``ge_tile``). The testbenches and
the reference model are written from it. Numbers are bit positions, most
significant first, unless a table says otherwise.

Data formats
------------

.. list-table::
   :header-rows: 1

   * - item
     - width
     - fields
   * - vertex id
     - 18
     - cluster [17:14], tile [13:11], index [10:0]
   * - event
     - 48
     - vertex id [47:30], value [29:0]
   * - link word
     - 64
     - slice [63:56], reserved [55:48] (zero when sent, ignored when received), event [47:0]
   * - edge
     - 32
     - weight [31:18], destination vertex id [17:0]
   * - edge list beat
     - 256
     - edge *k* of the beat in bits [32k+31:32k], *k* = 0 to 7
   * - vertex record
     - 64
     - value [63:34], pending [33], reserved [32] (kept as written), edge list beat [31:10], degree [9:0]
   * - bin entry
     - 64
     - reserved [63:41] (zero), value [40:11], vertex index [10:0]

Values are unsigned. The largest value, 2^30-1, also stands for infinity in
MIN mode.

Edge lists
~~~~~~~~~~

The edge list of a vertex with degree *d* and edge list beat *b* starts at
byte address ``edge_base + 32*b`` and occupies ceil(*d*/8) beats. Edge *i*
(*i* = 0 to *d*-1) is in beat ``b + i/8`` at position ``i mod 8``. Positions
past the last edge in the final beat are ignored. A vertex of degree 0 sends
nothing.

Index hash
~~~~~~~~~~

Inside a tile the 11-bit index *x* is placed by the invertible hash *H*:

::

   H[10:8] = x[10:8]
   H[7:2]  = x[7:2] ^ {000, x[10:8]}
   H[1:0]  = x[1:0] ^ x[3:2] ^ x[5:4] ^ x[7:6] ^ x[9:8] ^ {0, x[10]}

``H[7:0]`` is the bin, with ``H[7]`` the bin bank and ``H[6:0]`` the row.
``H[1:0]`` is the record bank, ``H[9:2]`` the record word and ``H[10]`` the
half of the word (0 is bits [63:0]). The hash is visible only through timing
and through which vertices share a bin, which the tests use to fill a bin.

Merge modes
-----------

The mode is chosen by ``CTRL.MODE`` and copied into the engine at start.

.. list-table::
   :header-rows: 1

   * - step
     - MIN mode (0)
     - ADD mode (1)
   * - two events for one vertex merge to
     - the smaller value
     - the saturated sum
   * - a drained or evicted value *v* updates the record value *r* to
     - min(*r*, *v*)
     - sat(*r* + *v*)
   * - the vertex propagates when
     - *v* < *r* (the value was lowered)
     - never on update
   * - a propagating vertex with value *r* sends to each edge (*dst*, *w*)
     - sat(*r* + *w*)
     - (*r* * *w*) >> 14
   * - the pending sweep sends
     - pending records, as on propagation
     - pending records, as on propagation

Saturation is at 2^30-1. A vertex that should propagate while the generator
cannot take it is written back with its pending bit set, and the pending
sweep sends it later. The sweep sends a pending record with the value that the
record holds when the sweep reads it, and clears its pending bit in the same
write.

In ADD mode the pending source vertices and the destinations of their edges
must be disjoint sets of vertex ids. The host lays out the input vector
(pending records) and the output vector (records that receive events) in
separate records, output records starting at index 0 of each tile. Otherwise
a sweep could send a value to which part of the step has already been added,
and the result would depend on memory latency. The reference model rejects an
ADD-mode case that breaks this rule.

The mode can change at a START while events are still in the cluster. Each
merge of two events takes the mode of the cycle in which the event enters the
coalescer's merge stage, and each record update the mode of the cycle in
which the record is modified. So a value merged before a START that changes
the mode and applied after it is merged by the old rule and applied by the
new one.

Events for one vertex may merge in any order. In both modes the final record
does not depend on that order, because min and saturated add are associative
and commutative (saturated add is, for unsigned values that only grow).

Tile ports
----------

All tile ports are on ``clk_core`` and sit on the tile's spine-facing edge.
Every input is captured by a register before any logic, and every output is
driven by a register. ``LANES`` is 2.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, already synchronized by the cluster
   * - ``cfg_run``
     - in
     - 1
     - engine running: the pending sweep is enabled
   * - ``cfg_mode``
     - in
     - 1
     - 0 MIN, 1 ADD
   * - ``cfg_edge_base``
     - in
     - 40
     - byte address of edge list beat 0 (32-byte aligned)
   * - ``stat_idle``
     - out
     - 1
     - the tile holds nothing (see Idle)
   * - ``stat_pending``
     - out
     - 12
     - number of records with the pending bit set
   * - ``stat_drained``
     - out
     - 1
     - no event in the input port, input queue, coalescer, bins or update queues, and no record clear running
   * - ``vacc_valid``
     - in
     - 1
     - one-cycle request for a record access
   * - ``vacc_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``vacc_index``
     - in
     - 11
     - vertex index
   * - ``vacc_wdata``
     - in
     - 64
     - record to write
   * - ``vacc_done``
     - out
     - 1
     - one-cycle completion
   * - ``vacc_rdata``
     - out
     - 64
     - record read, valid with ``vacc_done`` of a read
   * - ``evt_in_valid``
     - in
     - 1
     - event from the crossbar
   * - ``evt_in_data``
     - in
     - 48
     - event
   * - ``evt_in_ready``
     - out
     - 1
     - credit return, one entry freed
   * - ``lane_out_valid``
     - out
     - LANES
     - event from generator lane *k* (bit *k*)
   * - ``lane_out_data``
     - out
     - 48 * LANES
     - lane *k* in bits [48k+47:48k]
   * - ``lane_out_ready``
     - in
     - LANES
     - credit return for lane *k*
   * - ``edge_req_valid``
     - out
     - 1
     - edge list read request
   * - ``edge_req_addr``
     - out
     - 40
     - byte address, 32-byte aligned
   * - ``edge_req_len``
     - out
     - 2
     - beats minus one (1 to 4 beats)
   * - ``edge_req_ready``
     - in
     - 1
     - credit return for the request queue
   * - ``edge_rsp_valid``
     - in
     - 1
     - one beat of read data for this tile
   * - ``edge_rsp_data``
     - in
     - 256
     - beat
   * - ``edge_rsp_error``
     - in
     - 1
     - the beat came back with SLVERR or DECERR
   * - ``edge_rsp_last``
     - in
     - 1
     - last beat of the burst
   * - ``bist_run``
     - in
     - 1
     - BIST select and start (level)
   * - ``bist_sel``
     - in
     - 4
     - macro number within the tile for ``bist_fail_addr`` and ``bist_fail_bit``
   * - ``bist_done``
     - out
     - 1
     - the March test has finished (level, until ``bist_run`` falls)
   * - ``bist_fail``
     - out
     - 12
     - per-macro fail flags
   * - ``bist_fail_addr``
     - out
     - 8
     - first failing address of macro ``bist_sel``
   * - ``bist_fail_bit``
     - out
     - 7
     - first failing bit of macro ``bist_sel``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains, stitched after synthesis
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable, test mode

Credit ports
~~~~~~~~~~~~

``evt_in``, ``lane_out`` and ``edge_req`` are valid/ready ports in which ready
returns credits. A word is transferred in every cycle in which valid is high.
The sender holds a count of credits, set at reset to the receiver's buffer
depth, spends one for each word, and gets one back for every cycle in which
ready is high. It never raises valid without a credit. Both signals come from
registers and go into registers, so no combinational path crosses the
boundary.

.. list-table::
   :header-rows: 1

   * - port
     - sender
     - receiver buffer (credits at reset)
   * - ``evt_in``
     - crossbar
     - tile input queue, 8
   * - ``lane_out``
     - generator lane
     - crossbar source buffer, 4
   * - ``edge_req``
     - generator
     - AXI master request queue of the tile, 2

Edge responses
~~~~~~~~~~~~~~

``edge_rsp`` has no ready. The generator issues a request only when its edge
buffer has a free slot reserved for every beat of the burst, so every beat is
accepted. Beats come back in request order. A beat with ``edge_rsp_error``
fills its slot and its edges are dropped. The buffer holds 10 beats.

Record access
~~~~~~~~~~~~~

The cluster issues at most one access to a tile at a time, and waits for
``vacc_done``. A write replaces the whole record, pending bit included, and
adjusts ``stat_pending``. An access is served between engine updates. Against
an event for the same vertex the order is free: either the access sees the
record before the update or after it, never a mixture.

Tile behaviour
--------------

The tile accepts one event a cycle, including back-to-back events for one
vertex, as long as it holds credits, and drains one vertex a cycle.

Coalescing
~~~~~~~~~~

An event is hashed to its bin. If a way of the bin holds the vertex, the
event merges into it. Otherwise it takes a free way. If all four ways are
occupied, it evicts the lowest-numbered way that has no event in the
coalescer pipeline: the new event takes the way and the old entry goes to the
vertex update unit, which applies it to the record. If every way has an event
in flight, the event waits in the pipeline until one has none. Events are
taken from the input queue in arrival order, and the path from the event port
register to the bin write is at most six cycles.

Draining
~~~~~~~~

The drain scheduler picks one occupied entry a cycle and passes it to the
vertex update unit. It never picks an entry of a bin that has an event
anywhere in the coalescer pipeline, including one entering in that cycle.
Which entry is drained first is free, so the order of record updates is free.

Vertex update and sweep
~~~~~~~~~~~~~~~~~~~~~~~

Evictions and drained entries update records as in Merge modes. When
``cfg_run`` is high and the generator can take a vertex, the sweep reads
records in index order, sends each pending one to the generator and clears its
pending bit. START resumes the sweep at the index where it stopped. The sweep
issues only in record bank cycles that host accesses, evictions and drained
entries leave free, but it does not wait for the drain to run dry, which under
steady traffic would starve the generator. A sweep
read holds one of its bank's two write-buffer entries for about four cycles,
so an update that arrives behind it in that bank can wait. While every bank
is saturated by updates the sweep makes no progress. A record that receives an update while it is pending stays pending, with
the updated value. The generator requests each propagating vertex's edge list
in bursts of at most four beats, in list order, that never cross a 4 KB
boundary, and sends one event a cycle on each lane.

Cluster ports
-------------

.. list-table::
   :header-rows: 1

   * - side
     - port
     - dir
     - width
     - clock
     - function
   * - west
     - ``pass_in_valid``, ``pass_in_data``
     - in
     - 1, 576
     - clk_core
     - pass-through input
   * - east
     - ``pass_out_valid``, ``pass_out_data``
     - out
     - 1, 576
     - clk_core
     - pass-through output, exactly three cycles after the input
   * - south
     - ``m_axi_arvalid``, ``m_axi_arready``, ``m_axi_araddr[39:0]``, ``m_axi_arid[3:0]``, ``m_axi_arlen[7:0]``, ``m_axi_arsize[2:0]``, ``m_axi_arburst[1:0]``
     - out/in
     -
     - clk_core
     - AXI4 read address
   * - south
     - ``m_axi_rvalid``, ``m_axi_rready``, ``m_axi_rdata[255:0]``, ``m_axi_rid[3:0]``, ``m_axi_rresp[1:0]``, ``m_axi_rlast``
     - in/out
     -
     - clk_core
     - AXI4 read data
   * - north
     - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr[15:0]``, ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp[1:0]``
     - in/out
     -
     - clk_ctrl
     - AXI4-Lite write
   * - north
     - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr[15:0]``, ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``
     - in/out
     -
     - clk_ctrl
     - AXI4-Lite read
   * - north
     - ``irq``
     - out
     - 1
     - clk_ctrl
     - interrupt, active high, level
   * - north
     - ``link_in_valid``, ``link_in_ready``, ``link_in_data[63:0]``
     - in/out
     -
     - clk_core
     - event link input
   * - north
     - ``link_out_valid``, ``link_out_ready``, ``link_out_data[63:0]``
     - out/in
     -
     - clk_core
     - event link output
   * - north
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - in/out
     - 1 each
     - tck
     - IEEE 1149.1 TAP
   * - north
     - ``scan_in[35:0]``, ``scan_out[35:0]``, ``scan_en``, ``test_mode``
     - in/out
     -
     - clk_core
     - scan chains
   * - north
     - ``clk_core``, ``clk_ctrl``, ``core_rst_n``, ``ctrl_rst_n``
     - in
     - 1 each
     -
     - clocks and resets

The AXI4 and link ports follow the usual valid/ready rule. A transfer happens
in a cycle where both are high, and a valid, once raised, stays high with its
data unchanged until the transfer. Every valid and ready that the cluster drives
comes from a register.

Event link
~~~~~~~~~~

A received word whose slice differs from ``SLICE`` is dropped and counted in
``LINK_DROPPED``. Otherwise its event goes to the tile named by its tile
field, whatever its cluster field. An event from a generator lane whose
cluster field differs from ``CLUSTER`` leaves on ``link_out`` with the slice
field set to ``SLICE`` and is counted in ``LINK_SENT``. Received words that
are kept are counted in ``LINK_RECEIVED``. ``LINK_RECEIVED`` and
``LINK_DROPPED`` count a word when it leaves the link's input buffer, which
can be later than its transfer at the pins.

Event crossbar
~~~~~~~~~~~~~~

Each of the 16 lanes and the link input has a four-entry buffer that may
issue out of order by destination. Events from one source to one destination
keep their order. Between sources the order is free.

AXI4 read master
~~~~~~~~~~~~~~~~

Each tile's requests become bursts with ``ARID`` equal to the tile number,
``ARLEN`` the request's length, ``ARSIZE`` 5 (32 bytes) and ``ARBURST`` INCR.
Requests of different tiles are taken round robin. ``RREADY`` is high whenever
the core is out of reset, because every beat has a reserved slot. A beat whose
``RRESP`` is SLVERR or DECERR goes to its tile with the error flag, is counted
in ``AXI_ERRORS``, sets ``STATUS.AXI_ERROR`` and ``IRQ_STATUS.AXI_ERROR``.
The throughput target of 8 edges a cycle holds for a read round trip of at
most 48 cycles at the cluster's pins, measured from the cycle in which AR is
accepted to the cycle in which the first beat of that burst is accepted.

The interconnect port that serves this cluster must be reset together with
``core_rst_n``, and discard every outstanding read and held beat before the
reset is released. After a core reset the cluster accepts only beats of reads
that it issued after the reset.

Pass-through
~~~~~~~~~~~~

``pass_out_valid`` and ``pass_out_data`` equal ``pass_in_valid`` and
``pass_in_data`` of exactly three cycles earlier. The three stages are not
reset by any reset, so data keeps moving while ``core_rst_n`` is low. After
power-up they hold unknown values until three cycles with a known
``pass_in_valid`` have passed.

Registers
---------

The AXI4-Lite slave decodes 16-bit byte addresses of 32-bit registers.
Writes take effect only where all four strobes are set, otherwise the write is
ignored with an OKAY response. An address that is not in the table answers
DECERR. A core register (marked core) answers SLVERR while the core is in
reset, and reads then return zero.

Every RW field resets to zero. Bits outside the listed fields read as zero
and are ignored on write. An address whose bits [1:0] are not zero answers
DECERR.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - side
     - fields
   * - 0x000
     - ID
     - RO
     - ctrl
     - 0x47450001
   * - 0x004
     - CTRL
     - RW
     - ctrl
     - [0] START (write 1 to start, reads 0), [1] STOP (write 1, reads 0), [2] MODE
   * - 0x008
     - STATUS
     - RO
     - core
     - [0] IDLE, [1] RUNNING, [2] AXI_ERROR (sticky, cleared with IRQ_STATUS)
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - core
     - [0] AXI_ERROR
   * - 0x010
     - IRQ_ENABLE
     - RW
     - ctrl
     - [0] AXI_ERROR
   * - 0x014
     - CLUSTER
     - RW
     - ctrl
     - [3:0] cluster number
   * - 0x018
     - SLICE
     - RW
     - ctrl
     - [7:0] slice number
   * - 0x01C
     - EDGE_BASE_LO
     - RW
     - ctrl
     - [31:5] edge base address bits [31:5], [4:0] read as zero
   * - 0x020
     - EDGE_BASE_HI
     - RW
     - ctrl
     - [7:0] edge base address bits [39:32]
   * - 0x040
     - EVT_ACCEPTED
     - RO
     - core
     - events accepted by the crossbar from lanes and link
   * - 0x044
     - EVT_DELIVERED
     - RO
     - core
     - events delivered by the crossbar to tiles and link
   * - 0x048
     - LINK_SENT
     - RO
     - core
     - link words taken at the pins
   * - 0x04C
     - LINK_RECEIVED
     - RO
     - core
     - link words received and kept
   * - 0x050
     - LINK_DROPPED
     - RO
     - core
     - link words dropped for another slice
   * - 0x054
     - AXI_ERRORS
     - RO
     - core
     - read beats with an error response
   * - 0x080
     - VACC_INDEX
     - RW
     - ctrl
     - [13:11] tile, [10:0] vertex index
   * - 0x084
     - VACC_DATA_LO
     - RW
     - ctrl
     - record bits [31:0]
   * - 0x088
     - VACC_DATA_HI
     - RW
     - ctrl
     - record bits [63:32]
   * - 0x08C
     - VACC_CTRL
     - RW
     - core
     - write: [0] READ, [1] WRITE. Read: [31] BUSY

Responses are chosen in the order DECERR, SLVERR, OKAY. A write to a
read-only register is ignored with OKAY (SLVERR for a core register while the
core is in reset). With START and STOP written together START wins, and
START or STOP written while the core is in reset is ignored. With READ and
WRITE of ``VACC_CTRL`` set together the access is a write. ``STATUS.AXI_ERROR``
and ``IRQ_STATUS.AXI_ERROR`` are one bit, and an error beat in the cycle of a
clear leaves it set. A write response can wait about two ``clk_ctrl`` cycles
while a START, STOP or clear is being passed to the core. A read issued after
the write response of START, STOP or an ``IRQ_STATUS`` clear sees its effect.

Counters are 32 bits, count on ``clk_core``, wrap, and are cleared by the core
reset. ``START`` copies ``MODE``, ``CLUSTER``, ``SLICE`` and the edge base into
the engine, clears ``STOP`` and sets ``RUNNING``. ``STOP`` clears
``RUNNING``, which stops the sweep, while events already in the cluster are
still processed. A record access is started by writing ``VACC_CTRL``. A read
returns the record into ``VACC_DATA_LO`` and ``VACC_DATA_HI`` when ``BUSY``
falls. An access uses ``VACC_INDEX`` and the data registers as they are when
``VACC_CTRL`` is written. A write of ``VACC_CTRL`` while ``BUSY`` is set is
ignored. ``irq`` is
high while any bit is set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``. It is
registered, and follows them at the next ``clk_ctrl`` edge.

Idle and termination
--------------------

A tile's ``stat_idle`` is high when it has no occupied bin entry, no pending
record, no event in its input queue or any unit, and no edge read
outstanding. ``STATUS.IDLE`` is set when every tile reports idle, the crossbar
has delivered every event that it accepted and holds none, the link input
and output hold no word and the AXI master has no read outstanding, and all of this has
held for 16 consecutive cycles in which the crossbar neither accepted nor
delivered an event. Any event accepted or delivered clears it at once. The
host ends a run when two successive polls of every cluster find ``IDLE`` set
and the summed ``LINK_SENT`` and ``LINK_RECEIVED`` counts equal and unchanged.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - leaves
     - minimum length
   * - ``core_rst_n``
     - tiles (occupancy, queues, records, pending counts, BIST results), crossbar, AXI master, link, counters, engine configuration (MIN, cluster 0, slice 0, edge base 0 until the next START), ``RUNNING``
     - ctrl registers, TAP, pass-through
     - 8 cycles of ``clk_core``
   * - ``ctrl_rst_n``
     - ctrl registers, AXI4-Lite slave, ``irq``
     - the engine and its configuration copy, so a run continues
     - 4 cycles of ``clk_ctrl``
   * - ``trst_n``
     - TAP controller (to Test-Logic-Reset), instruction, BIST_CTRL, asynchronously and without ``tck``
     - everything else
     - 40 ns

Resets are asserted asynchronously and released through a synchronizer in
their domain. ``irq`` falls at the first ``clk_ctrl`` edge after ``ctrl_rst_n``
is asserted. The core reset reaches the tiles through one more register per
tile column, and the tile registers it once more. ``core_rst_n`` also clears
the column registers directly, so the tile's own reset register is low from
the first clock edge after the pin falls, and the tile's registers are reset
at the second edge, also at power-up. No port accepts a transfer
while the logic behind it is in reset: ``link_in_ready``, ``m_axi_rready``
and the valids of the link and AXI ports are low from the assertion of
``core_rst_n`` until the last core reset stage in the tiles has released, and
the AXI4-Lite readies are low while ``ctrl_rst_n`` is held. The first access
may be made in the first cycle after the readies rise.

At power-up a tile runs one cycle on whatever state its registers come up
in, because its reset reaches the registers only at the second edge. In that
cycle it may raise a lane valid, an edge request or a done flag, and it may
write an SRAM. None of this leaves the cluster. The core synchronizer's
stages are cleared by the pin at once, so the crossbar, the AXI read master,
the link, the register block and the BIST sequencer are held in reset
through that cycle and ignore the tiles' outputs. The SRAM writes do no harm,
because every record is cleared after the release and a bin entry is read
only where its occupancy bit, which the reset clears, is set. The RTL
assertions are checked only from the first clock edge at which their
module's reset is low, so that this cycle does not trip them.

A core reset alone ends the run. After its release each tile writes zero to
every record, which takes 257 cycles, and its pending count restarts at zero
in step. During that time ``stat_idle`` is low. Events that arrive during the
clear wait for it and are then applied to the cleared records. In MIN mode,
which the reset selects, no event can lower a record of zero, so words of an
ended run that the link takes during the clear have no effect unless a START
selects ADD mode first.

Record accesses wait for a record fence, so the host can start writing
records at once. 288 cycles after the release, when every tile has ended its
clear, the link input closes (``link_in_ready`` low). The fence opens once the
link, the crossbar and every tile (``stat_drained``) have held no event for
eight cycles, and then the link input opens again. Until then the tiles see
``cfg_run`` low, so a START written during the clear sets the engine's
configuration at once, but its sweep begins only when the fence opens. Every
event that the link took before it closed is thus applied before any record
access, in either mode. An access written at once after the release
completes about 320 cycles after it, and a few tens of cycles later while
link words keep arriving. Words taken after the fence opens are ordinary
events, so the host must either let the network drain the ended run's words
before the core reset is released or give the next run a new ``SLICE``, which
drops them. If BIST takes the SRAMs during the clear, the clear starts over
once it ends, and the 288 cycles count from the end of BIST in any case.

An MBIST run leaves the SRAMs with test patterns, so before functional use
clear RUN, read BIST_STATUS until DONE is 0, and reset the core.

After STOP, records that are still pending keep ``IDLE`` low, because they
are work left in the tiles. A record access that is outstanding
when ``ctrl_rst_n`` is asserted completes in the core and its response is
discarded, with ``BUSY`` reading 1 until then. A record access outstanding at
a core reset is abandoned, ``BUSY`` falls and the data registers keep their
value. The core counts as in reset for the register block until one cycle
after the last tile reset stage has released. During that time core
registers answer SLVERR and ``VACC_CTRL`` writes are not started. An access is
judged by the core's state at the ``clk_ctrl`` edge that raises its ``BVALID``
or ``RVALID``. A ``trst_n`` pulse ends a BIST run:
``bist_run`` falls and the SRAMs return to the functional paths.

TAP and BIST
------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
0001. ``trst_n`` resets it asynchronously, also when ``tck`` is stopped.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - 0001
     - 32 bits, 0x0C1E0001 (version 0, part 0xC1E0, manufacturer field zero until chip integration assigns it)
   * - BIST_CTRL
     - 1000
     - 8 bits: [0] RUN, [7:1] SEL (macro number 0 to 95)
   * - BIST_STATUS
     - 1001
     - 32 bits: [0] BUSY (the March test is running), [1] DONE (it has finished), [2] FAIL (any macro), [9:3] failing macros, [10] SEL failed, [18:11] SEL first failing address, [25:19] SEL first failing bit, [31:26] zero. BUSY and DONE both read 0 once a cleared RUN has reached the core.
   * - BYPASS
     - 1111 and every other code
     - 1 bit

BIST_CTRL is updated on Update-DR, and Capture-DR loads its current value.
Setting RUN starts the March C- test of all 96 SRAMs, which select their BIST
paths until RUN is cleared. SEL chooses the macro whose first failing address
and bit BIST_STATUS reports. SEL 96 to 127 select no macro, and bits [25:10]
then read zero. BIST_STATUS is captured on Capture-DR. A change of RUN or SEL
reaches the core through a request and acknowledge handshake, so BIST_STATUS
reflects it after at most eight ``tck`` cycles. The SRAMs return to the
functional paths only then, so ``tck`` must run until BIST_STATUS reads DONE 0.
A core reset while RUN is set starts the March test again.

Macro *m* is in tile *m* / 12 at position *m* mod 12. Positions 0 to 7 are
the bin ways (bank *b*, way *w* at 4b+w), 8 to 11 the record banks 0 to 3.
The March C- sequence is up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
down(r1,w0), up(r0). The first failing address is that of the first read that
differs from the expected word, and the first failing bit is the lowest bit
that differs in that read.
