Scan enable timing
==================

Every mode file held ``scan_en`` constant, so its tree to the scan flops' SE
pins and the clock gates' enables was timed in no mode, and the flow timed it
at the core period. The cluster's final report of release 1.1 showed
-95.7 ps from ``scan_en`` to clock-gate SE pins, left unexplained. The shift
mode now times ``scan_en`` as an input at the shift period (10 ns), from the
tester's 4 ns strobe at the cluster and from half the period at a tile's pin,
with setup at SS and hold at FF against the same edge. The other modes still
hold it constant. The integration notes state the tester's side: at least
one shift period between the edge after which ``scan_en`` falls and the
launch pulse.

First reading on the release layout
-----------------------------------

We ran the sign-off's timing group alone (``signoff run --only timing``) on
the release 1.1 databases with the new shift mode files.

.. list-table::
   :header-rows: 1

   * - level
     - worst ``scan_en`` setup at SS
     - worst ``scan_en`` hold at FF
   * - tile
     - +4,472 ps (``clockgate$_11/SE``)
     - +10.3 ps (``u_vertex_update.g_bank[1].u_bank.s3_value[15]``/SE)
   * - top, tile views without a hold arc on ``scan_en``
     - +4,962 ps (``clockgate$_627/SE``)
     - +25.3 ps (``u_crossbar.g_source[2].u_source.entry_data[3][10]``/SE)

Both trees met setup and hold as they stood, so no repair was added to
either. The input delay counts from the registers' mean clock arrival, so
the hold margin is the tree's own delay less the spread of the clock.

Tile
----

Timing ``scan_en`` over eight core periods in the tile's layout changed the
tile's repair and moved some of its pins (a first rebuild), for no miss at
all, so the tile's layout constraints stay those of release 1.1 and only
their comment changed. The tile's timing views now leave out the layout's
hold false path on ``scan_en``, so they carry the pin's hold arc (about
165 ps at FF), which the cluster's shift mode times.

Rebuilt at 8 threads, the tile's netlist, DEF and LEF equal those of release
1.1 byte for byte. Its GDS does too once the library and structure dates
(GDS records BGNLIB and BGNSTR) are left out of the comparison, and each
Liberty view differs by exactly one added ``hold_rising`` block on
``scan_en``. The comparison was made by hand, with ``cmp`` and a short
Python reading of the GDS records, and is not part of the flow.

Cluster
-------

The cluster's layout constraints time ``scan_en`` over the eight core and
four control periods of one shift period with ``-end`` multicycle paths,
from the 4 ns strobe, with hold at the launch edge, and bound its path to the
TAP's ``tck`` clock gates by the shift period. The first try counted the hold
multicycle at the launching clock and kept the core-period bound to ``tck``,
and placement read -2,981.8 ps on that bound (runs/crossbar_queues.rst).

With the misses on ``scan_en`` gone, the end check of the clock tree, route
and final stages found the nine inputs that nothing reads (the reserved link
bits 55:48 and ``m_axi_rresp[0]``). In release 1.1 the final stage had found
them too, but the run had already ended as failed on the -95.7 ps, so the
check never stopped it. Those stages now accept exactly those nine, as the
ECO stage did.

Layout of commit 7013345, 8 threads, with the crossbar of release 1.1:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - hold buffers
   * - clock tree
     - +23.5
     - +10.1
     -
   * - global route
     - +48.5
     - +2.8
     - 7,119 (5.17%)
   * - ECO, mode files, func
     - +49.1
     - +11.0
     -
   * - final, flow constraints
     - +11.2 (was -95.7 in release 1.1)
     - +11.3
     - 8,631 (6.00%)

The router left no violation. The worst paths of the final report now run
from tile 3 into the AXI master's request heads, and no ``scan_en`` path is
among the five worst of any group.

Sign-off, own checks and hand-off of commit 7013345
---------------------------------------------------

``make signoff THREADS=14 SIGNOFF_ARGS=--record`` on a clean clone of commit
7013345 gave these summary lines (sign-off command version 1.6d; the figures
are in ``runs/signoff.csv`` and ``doc/release_1.2.rst``):

.. code-block:: text

   SIGNOFF PASS ge_tile: 29 passed; not applicable: lock, frozen, antenna, levels, record
   OPEN  goals        1 of 3 items passed, 0 s
           fail bench_events_per_cycle: 7.969 (at least 8) [open: ...]
           fail bench_edges_per_cycle: 7.992 (at least 8) [open: ...]
   SIGNOFF OPEN ge_cluster (not signed off): 29 passed; open: goals; not applicable: lock, frozen, antenna, record

The clone's own checks did not finish in that run, whose session ended
during the static IR step, so ``make own-checks`` was run again on the same
clone and build. It rebuilt no layout and ended ``own checks: 8 passed, 0
failed``. Excerpts:

.. code-block:: text

   PASS     hold buffers      ge_tile     2.75%    under 10%  2758 buffers, 179.3 of 6527.2 um2
   PASS     hold buffers      ge_cluster  6.00%    under 10%  8631 buffers, 617.4 of 10294.6 um2
   PASS     hold buffers      cluster     3.28%    under 10%  30695 buffers, 2052.1 of 62512.1 um2
   PASS     chain balance     cluster     3.75% over  5% over  longest chain 32 of 2456 against a mean of 2367.3 over 36 chains
   PASS     static IR VDD     tile + top  1.788%   3.000%     worst tile point added to the worst top point
   PASS     static IR VSS     tile + top  1.650%   3.000%     worst tile point added to the worst top point

   mode     corner  setup WNS  hold WNS  skew  verdict
   func     SS      11.8       22.2      69.7  pass
   func     FF      264.9      8.2       42.4  pass
   shift    SS      888.0      22.2      69.7  pass
   shift    FF      1434.4     8.2       42.4  pass
   capture  SS      11.8       22.2      69.7  pass
   capture  FF      263.3      8.2       42.4  pass
   mbist    SS      11.8       22.2      69.7  pass
   mbist    FF      264.9      8.2       42.4  pass
   FLAT TIMING PASS

   scan capture: 85224 scan flops, 84681 compared with the reference, 84681 matched, 543 not comparable
   SCAN CAPTURE PASS

The flat timing rows keep five of the report's columns (times in ps; skew
is that of ``clk_core`` over both levels' registers and SRAM clock pins).

The hand-off collected by that run differs from release 1.1's, by the SHA-256
sums of the two ``MANIFEST.sha256`` files (compared outside the flow), in the cluster's
GDS, netlist, SPEF, timing views and SDCs, the tile's GDS (only in its dates: all
8,495,627 GDS records match once BGNLIB and BGNSTR are left out, read by a
short Python script, not committed), the tile's timing views and shift SDC,
and the top's chain order. The cluster's LEF is identical, so its outline and
pins did not move; the tile's LEF, netlist and SPEF and the BIST macro map
are identical too.

Release run of the cluster
--------------------------

``signoff run signoff/ge_cluster.toml --release -j 6`` on the same clean
clone and layout, run after the own checks above, ended:

.. code-block:: text

   FAIL  goals        1 of 3 items passed, 0 s
   ERROR faults       4 of 5 items passed, 379 s
           error stuck_capture_input: the command fails without the fault: ERROR: scan_capture_reference:
           build/netsim/final/scan_capture_load.tsv: No such file or directory; ...
   SIGNOFF FAIL ge_cluster (not signed off): 29 passed; failed: goals, faults; not applicable: lock, frozen, antenna

The sign-off's fault runs work on copies of the project that leave out built
files over 1 MB. The scan capture's load table (5.3 MB) was written as a side
file of the rule for the load pattern (67 KB), so a copy kept the pattern,
lost the table, and make did not write it again. In the record run the own
checks had not run yet, neither file existed, and the fault passed. Commit
09729ed makes both files targets of one rule and the simulation depend on
both. With the table moved away, ``make -n scan-capture-sim NETSIM_STAGE=final``
listed no step that writes it under the old rule and the pattern's step
under the new one, and ``signoff run signoff/ge_cluster.toml --only faults`` on commit
09729ed then passed 5 of 5 (426 s).

The whole release run was then made again, ``signoff run
signoff/ge_cluster.toml --release -j 14`` on a clean clone of commit 09729ed
with the same layout (about 1 h 45 min, beside CI):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5314 s
   FAIL  goals        1 of 3 items passed, 0 s
           fail bench_events_per_cycle: 7.969 (at least 8) [open: ...]
           fail bench_edges_per_cycle: 7.992 (at least 8) [open: ...]
   PASS  faults       5 of 5 items passed, 425 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL ge_cluster (not signed off): 30 passed; failed: goals; not applicable: lock, frozen, antenna

Under the release bars the open goal rows fail, as expected; every other
check passed, the recorded figures included.
