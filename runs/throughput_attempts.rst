Cluster throughput attempts
===========================

With the crossbar's arbiter fed from registers (run record "Crossbar issue
path timing"), the cluster still measured 7.947 events and 7.961 edges a
cycle on the bench workload against the goal of 8.0. We made three attempts,
each on that RTL alone. Every figure comes from the cluster bench in the
two-state simulator at seed 1, built as make builds it, with ``+test=workload``,
``+test=random_dest`` and ``+test=long_trip +round_trip=80``. The four-state
simulator's figures are given for the workload in the last column.

.. list-table::
   :header-rows: 1

   * - RTL
     - events, edges
     - random destinations
     - 80-cycle round trip
     - workload, four states
   * - registered arbiter inputs (starting point)
     - 7.947, 7.961
     - 6.932, 6.936
     - 6.555, 6.559
     - 7.938, 7.946
   * - 1: lane credit with the grant (kept)
     - 7.976, 8.000
     - 7.051, 7.062
     - 6.634, 6.633
     - 7.978, 8.000
   * - 2: five entries and five lane credits
     - 7.979, 8.000
     - 7.208, 7.161
     - 6.705, 6.715
     - 7.986, 8.000
   * - 3: one wavefront row per lane
     - 7.936, 7.969
     - 6.863, 6.849
     - 6.565, 6.569
     - 7.951, 7.969

Lane credit with the grant
--------------------------

The credit used to leave from the issue register, one cycle after the grant,
because the grant settled too late to reach the tile-edge register
``port_lane_credit``. Now that the arbiter starts from registers, the credit
is the OR of the source's nine column grants and goes straight to that
register. The lane's loop drops from five cycles to four. The entry is still
freed at the end of its read-out cycle, and the returned credit needs the
two port registers and the lane's output register before it comes back as a
write, so a write never finds the buffer full (the source's assertion holds
in every run). Placed at 4 threads, the new path to ``port_lane_credit``
meets with +79.6 ps and the worst crossbar endpoint is ``issue_slot`` at
+67.8 ps, against +70.3 ps without the change, with no cells added (33,734
after synthesis). Edges reach 8.000. Events reach 7.976, which is the
nearest of the three at no cost.

Five entries
------------

Each source buffer and each lane's credit count go from four to five, to
cover the loop with one entry to spare for out-of-order issue. This gave the
best figures, especially with random destinations (7.208). But on the
workload it is only 0.003 events a cycle above the first attempt, which is
inside the gap between the two simulators. It changes the tile's lane credit
count, so the hardened and signed-off tile would have to be rebuilt. It also
adds 17 event entries of 48 bits and makes the oldest-entry choice at the
end of the arbiter loop wider. It was not synthesized, and it is left out.

One wavefront row per lane
--------------------------

The arbiter gets 17 rows of single-lane cells and 17 diagonals, with the two
lanes of a tile swapping between the upper and lower half of the array every
cycle, because the rows below the ninth keep a fixed order among themselves.
It removed the in-row lane choice but did not raise the rate (7.936), since
a tile's two lanes already could take two grants in one cycle. Its timing
was not measured, and it is left out.

Not checked
-----------

None of the attempts reaches 8.0 events a cycle. The remaining loss is in
the cycles in which the maximal match leaves a tile input idle, as before.
Attempt 1 has been through synthesis and placement only, not routing or
sign-off. The attempts were run at one seed each.
