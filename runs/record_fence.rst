Record fence after a core reset
===============================

A host write made at once after a core reset could be overwritten by a word
of the ended run. After the release each tile clears its records for 257
cycles, and the events that the link takes meanwhile wait in the bins. The
host's access waited for the clear as well, and when the clear ended the
vertex update unit served it first, since it puts a host access ahead of
evictions and drained entries. In a MIN run of slice 0 (the reset value of
``SLICE``), a word of value 5 taken during the clear then lowered a record
that the host had just written with 1000, and in ADD mode, with START
written during the clear, the words were added to it.

Fix
---

The register block now holds a record fence (*Creedite-GE interface*,
"Resets"). A count of 288 cycles from the release of the tile ports, started
again while BIST holds the SRAMs, ends later than any tile's clear can. The
link input then closes, and the fence opens once the link, the crossbar and
every tile have held no event for eight cycles. Each tile reports this on a
new output, ``stat_drained``: no event in its input port, input queue,
coalescer, bins or update queues, and no clear running. Until the fence
opens the tiles see RUNNING low, so their generators add no event, and
record accesses go to the tiles only once it is open. The core takes an
access at once, with the index and data of its ``VACC_CTRL`` write, so a
ctrl reset while it waits leaves it to complete.

We looked at two lighter fixes first. Closing the link for the whole clear
breaks the rule that words arriving during the clear are applied to the
cleared records, and the bench's record clear run checks that rule. Holding
START back until the fence opened made the reset_core and link runs fail,
because their words, sent during the clear, carry the new run's slice and
were dropped. Waiting for ``STATUS.IDLE`` instead
of the tiles' drained flags would wait for a whole ADD run started by such a
word, with the link input closed all that time.

Tests
-----

.. list-table::
   :header-rows: 1

   * - run
     - RTL before the fence
     - RTL with the fence
   * - cluster bench ``+test=reset_link_clear``, MIN
     - record reads 5, written 1000
     - reads 1000, written by cycle 318 after the release
   * - the same, ADD with START during the clear
     - record reads 1012
     - reads 1000
   * - cluster bench ``+test=reset_ctrl_fence``
     - first version of the fence: BUSY 0 at once, record reads 0
     - BUSY 1 after the ctrl reset, record reads as written
   * - every other cluster bench run, Verilator, seed 1
     - pass
     - pass

The sign-off takes twelve bench runs at most, and the cluster already had
twelve, so in its list ``reset_link_clear`` runs after ``reset_core`` in the
same run, and ``reset_ctrl_fence`` after ``reset_ctrl``.

The tile's mutants first fell to 25 of 30 (the bar is 26), because the tile
bench, fixed by the specification, does not connect ``stat_drained``. A
checker bound into the tile (``tb/ge_tile_port_checks.sv``) caught the
surviving mutant, but the sign-off refuses a bench that reaches inside the
design, so it runs only in ``make bench-tile``. An assertion in the tile's
RTL that an idle tile is drained did not help either, since the sign-off
draws its mutants from the RTL as synthesis reads it, without assertions.
A second tile bench, ``ge_tile_drained_tb``, now drives the tile at its
ports and checks ``stat_drained`` against events, record writes and the
clear. As an extra bench of the sign-off it counts for coverage and mutants,
which reach 26 of 30 and 18 of 20. The main bench alone, which is what binds
at a release, still catches 25 of 30.

A review of the fence (rows R20 to R25 of the design review) found the lost
access on a ctrl reset, the missing test and three points of the
specification, all fixed or stated. It ran no netlist simulation, coverage
or mutants, and left timing to the layout.

Layout and sign-off
-------------------

The tile's ports changed, so both levels were synthesized and laid out
again from the RTL, with the flow's settings unchanged. The tile's layout
took about three minutes and the cluster's about twelve at eight threads.
Slack in ps from the sign-off (``make signoff-tile`` and ``make
signoff-cluster`` with ``SIGNOFF_ARGS=--record``), worst of register and
output paths, against release 1.2.

.. list-table::
   :header-rows: 1

   * - level, figure
     - release 1.2
     - record fence
   * - tile, setup SS func
     - +87.2
     - +92.4
   * - tile, hold FF, worst mode
     - +8.0
     - +4.2 (shift)
   * - tile, cells after synthesis
     - 35,161
     - 35,192
   * - cluster, setup SS func and mbist
     - +48.6
     - +55.1
   * - cluster, setup SS capture
     - +48.6
     - +39.6
   * - cluster, hold FF, every mode
     - +11.0
     - +11.2
   * - top, cells after synthesis
     - 33,868
     - 34,479
   * - cluster, static IR (sign-off)
     - 1.24%
     - 1.23%
   * - longest scan chain
     - 2,456
     - 2,461 (chain 35)

The tile gave SIGNOFF PASS (30 checks). The cluster's first run failed on
three more items than its goals: the check of levels read the tile's report
of a run that had failed on mutants, the edge goal with even destinations
now passes (8.000), so its pending row had to go, and the count of excepted
endpoints (6,848) moved from the recorded 6,780. The runs named in the
table record their figures in ``runs/signoff.csv``. The second cluster run,
after the tile's passing run and with the pending rows brought up to date,
ended as follows::

    OPEN  goals        2 of 5 items passed, 0 s
    PASS  faults       5 of 5 items passed, 161 s
    SIGNOFF OPEN ge_cluster (not signed off): 30 passed; open: goals; not applicable: frozen, antenna, record

Scan capture reference
----------------------

The own scan capture check failed once on the new layout. Four flops
(``bist_fail_addr`` of two record RAMs in tile 4) unloaded x against a known
reference. Their clock gate's enable comes from the RAMs' unknown read data,
so the gated clock is x during the capture, and their D changes in the same
time step as the edge. The kit's flop model then goes to x, and the
reference's flop model, which looked at D only when the clock changed, kept
the old value. The reference flop now also goes unknown when D changes while
the clock is unknown. Seed 1 then matches all 84,377 compared bits (872 not
comparable), and seed 2, which failed on five such flops, passes too. Two
smaller gaps of that reference were found by reading and are not fixed: its
list of output names does not match the ``DFFHQNx`` cells' ``QN``, so an
unknown unscanned flop of that kind can never be labelled unscanned, and
its ``DFFASRHQNx1`` takes D on a clock edge from 0 to x, where the kit's
model is more pessimistic.

Not checked
-----------

- The four-state reset check of the tile netlist (a bench fixed by the
  specification) does not see ``stat_drained``. The cluster's four-state
  check covers the cluster's outputs only.
- ``make bench-*-four-state`` judges a run by its last line, so an RTL
  assertion that fails in the four-state simulator, which carries on, does
  not fail the target. The sign-off's bench check does see it.
- No run sends a word between the end of the clear and the closing of the
  link (about cycles 262 to 293 after the release), and none starts BIST
  while the fence is closed.
