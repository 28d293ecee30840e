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
