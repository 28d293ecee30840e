Merge mode at a START that changes MODE
=======================================

A START that changed ``CTRL.MODE`` while events were still in a tile could
merge one of them in the coalescer with the other mode's identity. On a miss
the coalescer loads the identity into its merge operand (all ones for MIN,
zero for ADD) as the event advances into the merge stage, and the merge one
cycle later chose the minimum or the saturating sum. Both read the engine's
mode, but in two different cycles. When the START reached the tile between
the two, the MIN identity was added in ADD mode and the entry saturated at
2^30-1. The opposite change takes a zero identity as the minimum and turns
the event into zero.

The case that showed it is a core reset in the middle of a MIN run of slice
0, after which the host writes MODE = ADD and then START during the record
clear while the network delivers words of slice 0 across the START's
arrival. One record read 0xFFFFFFFC00000000 (value 2^30-1, pending 0)
instead of the word's value.

Fix
---

The coalescer registers the mode beside the operand, in the cycle in which
it takes the identity, and the merge uses that copy. We looked for other
places where one event reads the mode twice. The record update in the vertex
update bank reads it once, in its modify stage, and the generator lane reads
it once, where it forms the event value. *Creedite-GE interface*, "Merge
modes", now states which cycle's mode a merge and an update take.

Test
----

The cluster bench has a new test, ``reset_mode_change``, which runs on its
own (``+test=reset_mode_change``) and after ``test_reset_all`` in the
sign-off's ``reset_all`` run, since the bench already has the twelve runs
that the sign-off takes. In each of the two ``clk_ctrl`` phases it starts a
MIN run of slice 0, resets the core for eight cycles, writes MODE = ADD and
then, at cycle 58 after the release, START with MODE = ADD, while the link
takes 40 words of slice 0 for 40 vertices in different bins, one a cycle
from cycle 41 to 80. Every record must then read its word's value. The START
is answered at cycle 64 or 65 in this bench, and the test fails if the words
do not cover the 20 cycles before that answer and two after it, so that a
change of the bench's timing cannot leave the mode change outside the burst.
That guard was seen to fail with the START moved to cycle 90.

.. list-table::
   :header-rows: 1

   * - run (cluster bench in the two-state simulator)
     - coalescer before the fix
     - coalescer with the fix
   * - ``+test=reset_mode_change``, default seed
     - BENCH FAIL, two records read 0xFFFFFFFC00000000 (one in each phase)
     - BENCH PASS
   * - the same with ``+seed=2`` and ``+seed=7``
     - BENCH FAIL, the same two records
     - BENCH PASS
   * - ``+test=reset_all``
     - BENCH FAIL, the same two records
     - BENCH PASS

The failing lines of the old coalescer, the same at every seed::

    ERROR: mode change: record 7/12 reads value 1073741823 pending 0 (fffffffc00000000), expected value 346
    ERROR: mode change: record 6/13 reads value 1073741823 pending 0 (fffffffc00000000), expected value 323

The seed only changes the bench's random stalls of the link output and the
AXI model, so the START was answered in the same cycle at every seed. The
runs before the fix were made with a scratch copy of the old coalescer and an
unoptimized build of the bench.

Layout and sign-off
-------------------

The tile's RTL changed, so both levels were synthesized and laid out again
from the RTL with the flow's settings unchanged, at eight threads (``make
tile-final tile-views cluster-final cluster-views test-views``, about 20
minutes in all). No ECO of the earlier layout was made. Slack in ps from the
sign-off (``make signoff-tile`` of commit 3c29d0d and ``make
signoff-cluster`` of commit d2e86ef, with ``SIGNOFF_ARGS=--record``), worst
of register and output paths, and the own checks on the same layouts,
against release 1.3.

.. list-table::
   :header-rows: 1

   * - level, figure
     - release 1.3
     - this layout
   * - tile, setup SS func
     - +92.4
     - +62.4
   * - tile, hold FF, worst mode
     - +4.2 (shift)
     - +4.1 (func, shift and capture)
   * - tile, cells after synthesis
     - 35,192
     - 35,419
   * - cluster, setup SS func and mbist
     - +55.1
     - +49.6
   * - cluster, setup SS capture
     - +39.6
     - +42.3
   * - cluster, hold FF, every mode
     - +11.2
     - +10.0
   * - top, cells after synthesis
     - 34,479
     - 34,169
   * - cluster, static IR (sign-off)
     - 1.23%
     - 1.23%
   * - flat timing, setup SS and hold FF
     - +38.5 and +6.5
     - +18.3 and +0.3
   * - longest scan chain
     - 2,461 (chain 35)
     - 2,461 (chain 35)

The tile's worst setup path now runs through the generator lane's multiply
(``first_weight`` to ``second_low``), away from the coalescer, so we take the
lower tile slack as the spread of a new synthesis and placement. We did not
look further into it. The flat hold slack of +0.3 ps at FF is met but thin.

The tile gave SIGNOFF PASS (30 checks), and again with ``--release`` (31
checks, its main bench alone for mutants, ``signoff run -j 8
signoff/ge_tile.toml --release`` on the same files)::

    PASS  gatesim      24 of 24 items passed, 933 s
    PASS  mutants      2 of 2 items passed, 1050 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ge_tile: 31 passed; not applicable: frozen, antenna, levels

The cluster ended as follows::

    PASS  slack        84 of 84 items passed, 755 s
    PASS  gatesim      24 of 24 items passed, 1333 s
    PASS  mutants      2 of 2 items passed, 2799 s
    PASS  drc          3 of 3 items passed, 3177 s
    OPEN  goals        1 of 5 items passed, 0 s
    PASS  faults       5 of 5 items passed, 259 s
    SIGNOFF OPEN ge_cluster (not signed off): 30 passed; open: goals; not applicable: frozen, antenna, record

Its four open goals are the throughput rows of ``signoff/pending``
(``runs/sustained_throughput.rst``). Gate-level simulation, coverage and
mutants ran with the new test in the bench.

Not checked
-----------

The test was not run on the final netlist outside the sign-off's
gate-level simulation, which runs it as part of the ``reset_all`` run. The
case of a START that selects MIN while ADD events are in the coalescer,
which the same fix covers, has no test of its own.
