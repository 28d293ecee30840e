Cluster mutants and CI time
===========================

The sign-off's mutant check of the cluster caught 25 of the 30 drawn
mutants against a bar of 26, and 19 of 20 in control logic against 14. CI
(``make ci``) took 25.6 minutes on this machine against an aim of 20, and
most of that was the cluster's mutant check.

Survivors
---------

Each survivor was read against the interface specification to find what a
port can show of it. We then looked for the property of the specification
that the benches did not test, and wrote the test for that property rather
than for the mutant. The design and the draw are unchanged.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - test that now catches it
     - after
   * - 0, ``ge_vu_bank.sv`` ``issue_accept``
     - a record bank of tile 7 accepts an update while its records are
       still being cleared after a core reset
     - ``+test=reset_core``: during the clear, every tile gets a full bin and
       one more vertex, whose eviction lands on the last word that the clear
       writes
     - caught (``reset_core``)
   * - 1, ``ge_vertex_update.sv`` ``select_evict``
     - an eviction to one record bank of tile 3 never issues, so the tile
       never goes idle
     - ``+test=link``: every bin of every tile filled with five vertices back
       to back
     - caught (``link``)
   * - 12, ``ge_record_ram.sv`` ``byte_bit``
     - the comparator of record RAM 0 in tile 7 reports bit 61 for a first
       failing bit 63
     - ``+test=bist_fail`` with a stuck-at-1 at bit 63 of every SRAM, with the
       report of every macro of tile 7 read back
     - caught (``bist_fail``, bit 63)
   * - 15, ``ge_bist_sequencer.sv`` ``settle_count``
     - the core takes the status 8 cycles after applying a request instead
       of 16
     - none, see below
     - survives
   * - 18, ``ge_drain_search.sv`` ``group_first``
     - one drain search of tile 7 offers the wrong way of a bin when the
       lower positions of its group are empty
     - ``+test=link``: every bin of every tile filled with five vertices back
       to back
     - caught (``link``)
   * - 101, ``ge_axi_read_master.sv`` ``idle``
     - the AXI master reports idle while a read address waits for
       ``m_axi_arready``
     - none, see below
     - survives

Two of the new tests fill bins, which the cluster bench had not done
outside one bin of tile 2. The link run now ends with a core reset and 10,240
link words in ADD mode, five distinct vertices for every bin of every tile,
bin after bin. The fifth vertex of a bin evicts a way, and the four left
drain one after another while the other bins of the search group are empty,
so every position of every group is offered alone at some point. The run
checks the counters, that the cluster goes idle, and the records of 160
vertices, five in one bin of each record bank of each tile.

The record clear test (in the ``reset_core`` run) already sent 32 words to
one bin of tile 2 while the tiles cleared their records. It now sends five
vertices to one bin of every tile first, in record bank tile mod 4, so that
each record bank is covered in two tiles. The first of the five vertices lies in
word 255, which the clear writes last, and the fifth evicts it about 150
cycles before the clear gets there. The specification says that such an
event waits for the clear and is then added to the cleared record. A second
eviction in the same tile would wait behind the first in the tile's
two-entry eviction queue, which is why each tile gets one bin.

The MBIST runs tested the first failing bit at bits 77 and 54 only, both in
the middle of a byte. The first run now makes every record RAM fail with a
stuck-at-0 at bit 126, in the top byte, and the second every SRAM with a
stuck-at-1 at bit 63, the top bit of a bin word and of the lower half of a
record word. With several macros failing, the bench reads the report of
every macro of tile 7 as well as one macro of each tile. The single-macro
case (macro 82, bit 77) is still covered by the MBIST simulation of the
final netlist.

Survivors that stay
-------------------

Mutant 15 makes the core take the BIST status 8 cycles after applying a
request instead of 16. The specification only bounds the delay (BIST_STATUS
reflects a change of RUN or SEL after at most eight ``tck`` cycles), and an
IR scan from BIST_CTRL to BIST_STATUS alone takes longer than that. The
request and acknowledge handshake repeats continuously, so even a status
taken too early is replaced within one more round trip. No sequence at the
TAP can see it.

Mutant 101 drops ``ar_valid`` from the AXI master's idle term. A read
address only exists while its tile has the edge-list burst outstanding, and
the tile's own ``stat_idle`` stays low from the request to the last beat.
``STATUS.IDLE`` needs both, so the term is redundant at the ports. The
sign-off's proof cuts the tiles out and so finds a difference, but no input
sequence of the cluster shows one.

CI time
-------

``make ci`` ran its twelve steps one after another. The steps now run in
two lanes under ``make -j 2``, each step with its own log and result in
``build/ci``:

* the layout steps in order (synthesis and placement of both levels,
  equivalence of the placed tile, the early sign-off of both levels and the
  floorplan checks) and then the tile's function checks, all at 4 threads,
  the router included
* the cluster's function checks (lock, design, bench, coverage and mutants)
  at 11 threads

The two lanes add up to the machine's 15 cores. The early sign-off of the
cluster now runs on the DEF that CI places (``build/ge_cluster/place/4_place.def``)
instead of the synthesized netlist. CI has only the placed tile's slow and
fast views, while the cluster's configuration names the routed tile's
views, which include a typical one. The early run therefore reads the tile
without Liberty and does not judge paths into and out of the tiles, as
before on the netlist.

We timed CI with ``.ci/run`` in a clean copy of the tree, with ``shared/``
beside it, an empty HOME and its own build folder. The first such run took
1,258 s and failed one step, because the mutant check now passes and the
sign-off then fails the pending row that still stood for it::

   FAIL  mutants      2 of 3 items passed, 1256 s
           fail pending/all: nothing fails under the pending row ge_cluster:mutants:all: remove the row
           note: survivor 15 (all): rtl/ge_bist_sequencer.sv:103: bit 3 of a constant inverted ...
           note: survivor 101 (control): rtl/ge_axi_read_master.sv:228: '!ar_valid' stuck at 1, ...

The row is removed. The lanes' steps took these times in that run:

.. list-table::
   :header-rows: 1

   * - lane
     - steps (s)
     - total
   * - layout, 4 threads
     - synth-tile 25, tile-place 109, equiv-tile-place 33, early-tile 301,
       tile-floorplan-check 2, synth-cluster 89, cluster-place 144,
       early-cluster 315, cluster-floorplan-check 5, check-tile 205
     - 1,228 s
   * - function, 11 threads
     - check-cluster 1,257 (bench 307, coverage 356 and mutants 1,256, which
       the sign-off command runs side by side)
     - 1,257 s

The machine carried a load average of 13 to 29 from other jobs during that
run, so both early runs took more than twice their earlier time (127 s and
74 s for each check). The second run, with the row removed, met a load of
7 to 15 and took 936 s, with check-cluster at 935 s and the layout lane
ending with check-tile after about 830 s. The two lanes now end within half a minute of each
other, so a further cut needs both shorter. The bench runs took 52 s in all
against the sign-off's 40 s guidance, up from 31 s, mostly from the TAP
reads of the MBIST runs and the bin fill.

.. list-table::
   :header-rows: 1

   * - run
     - cluster mutants (all, control)
     - CI
   * - before, steps one after another
     - 25 of 30, 19 of 20
     - 25.6 minutes
   * - after, clean copy, first run
     - 29 of 30, 19 of 20
     - 21.0 minutes (1,258 s), 11 passed, 1 failed (pending row)
   * - after, clean copy, with the row removed
     - 29 of 30, 19 of 20
     - 15.6 minutes (936 s), 12 passed, 0 failed

Not run
-------

The four-state simulator was not run on the changed cluster bench
(``make bench-ge_cluster-four-state``), and neither was gate-level
simulation, so the bench's new parts are checked in Verilator only. The
tile's bench is unchanged, and its checks ran only inside CI (26 of 30 and
18 of 20 mutants, bench and coverage passed). The survivors were first
checked against the sign-off's mutated netlist with a bench build outside
the project, and then by the sign-off runs inside CI, not by a separate
``--only mutants`` run.
