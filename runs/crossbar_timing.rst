Crossbar issue path timing
==========================

The cluster's setup misses at SS in func, capture and mbist all sat in the
crossbar: -31.6 ps on 10 endpoints in make signoff, and +21.2 ps only after
the ECO stage on the routed database. The worst path ran from one source's
``issue_slot`` register to another's, through 1.08 ns of cells and wire
buffers::

   Startpoint: u_crossbar.g_source[2].u_source.issue_slot[1]$_DFF_P_
   Endpoint: u_crossbar.g_source[16].u_source.issue_slot[3]$_DFF_P_
                                       2.0013   data arrival time
                                      -0.0316   slack (VIOLATED)

Every cycle that loop formed the requests from the entry flops less the entry
being read out, rotated them into the arbiter's columns, ran the wavefront,
rotated the grant back and chose the oldest entry for the granted
destination. Only the wavefront has to be in the loop, so we moved the rest
out of it.

Each source now keeps its requests in a nine-bit register by column. The
register shifts by one column every cycle with the rotation, drops the
granted column unless a second available entry has the same destination, and
takes the column of a written entry. The destinations' availability is a
register by column in the arbiter too. It is loaded from the credit counts
(what is left after this cycle's read-out and returns, with and without a
grant) and from the current match. The credit counters, the grant and
read-out cycles and every port stay exactly as they were. Two new assertions
check each register against the old formula through the rotation, and
dropping the second-entry term from the request update makes the first one
fire in the workload run.

Results
-------

Both designs were synthesized and placed with the same flow at 4 threads.
Placed slacks come after the placement's own setup repair, with estimated
wires and ideal clocks. "Crossbar alone" is the crossbar synthesized by
itself against a 450 ps clock, which shows how short each loop can be made.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - crossbar alone, longest register to register path
     - 615 ps
     - 502 ps
   * - placed, worst crossbar endpoint
     - +44.1 ps (``issue_slot``)
     - +70.3 ps (``column_request``)
   * - placed, ``issue_slot`` and ``issue``
     - +44.1 and +71.3 ps
     - +78.0 and +106.4 ps
   * - placed, tile event port registers and link output queue
     - +90.8 and +160.4 ps
     - +159.0 and +226.2 ps
   * - cluster synthesis, cells and area
     - 32,014 and 115,430 um2
     - 34,187 and 115,620 um2
   * - bench workload, events and edges a cycle
     - 7.947 and 7.961
     - 7.947 and 7.961
   * - random destinations and 80-cycle round trip, events a cycle
     - 6.932 and 6.555
     - 6.932 and 6.555

We also tried registering only the granted destination and finding the
entry at read-out. That shortened the loop further (the whole crossbar at
470 ps), but the search then sat in front of the tile ports and the link
queue, which fell to +71.4 and +64.0 ps placed. So we kept the entry choice
at the grant.

The cell count grew by 2,173 while the area grew by 0.2%. Most of the count
comes from synthesis choosing smaller cells in a different effort. The top's
cell ceiling was already exceeded before this change.

Not checked
-----------

The cluster was not routed with this RTL, so sign-off slack, the rtl check
(which needs the final netlist) and equivalence were not run. In the
area-driven synthesis the cells still fill most of the period. The placed
arbiter loop carries about 860 ps of cells, of which the wavefront is about
680 ps, so the margin in the routed design is still to be measured. The
cluster bench never runs a tile out of input credits and never fills the
link output queue. An availability register that ignores the grant passes
the workload, random-destination and link runs, and the old availability
rule had the same gap.
