Core reset at power-up and through the test-mode bypass
=======================================================

The first whole sign-off of the top failed two checks on the core reset. The
gate-level bench failed from every start on both netlists, and the crossings
check found the raw ``core_rst_n`` at the synchronous reset of every core
register of the top. This record covers the change to ``u_core_reset_sync``
and the column registers that followed, and the guard on the RTL assertions
that cleared a second cause inside the tile. Both checks now pass.

Failing lines
-------------

Every gate-level run stopped at the first clock edge on a tile assertion,
from the three random starts and from all ones::

  [1000] %Error: ge_vertex_update.sv:528: Assertion failed in
  ge_cluster_tb.dut.u_u_tile_0.u_vertex_update: 'assert' failed.

The crossings check, in func and mbist::

  reset/core_rst_n  fail  core_rst_n to column_bist_sel[0]: stage 1 of 2
  (column_bist_sel[0]) must feed one flip-flop of its own clock and nothing
  else, and feeds u_tile_0.bist_sel[0], u_tile_4.bist_sel[0], ... and 1164 more

Cause
-----

All 1,194 registers in the crossings finding take ``core_rst_sync_n``, and
synthesis mapped the bypass multiplexer ``test_mode ? rst_in_n : stage2``
into one OAI222 with a consensus term::

  OAI222xp33 _34115_ (A1 !test_mode, A2 !core_rst_n, B1 test_mode,
                      B2 stage2 QN, C1 !core_rst_n, C2 stage2 QN)

With ``test_mode`` held at 0 the output equals ``stage2``, but the C term
still reads ``core_rst_n``. The check follows constants through gates, not
functions, so it saw the raw pin reach every synchronously reset register
and took the first of them for a synchronizer stage. Naming only func and
mbist for the scheme could not help, because the path is there in both
modes. Synthesis of a small test design around the same synchronizer gave
the same form.

The tile reset ``column_rst_n`` was a plain register behind the synchronizer,
so at power-up it held its start value until the first edge. The tile
registers ``rst_n`` once more in ``tile_rst_n``, which is also loaded only on
the clock. The RTL bench never showed either, because Verilator starts every
register at zero there. We added runs of the reset tests from three random
starts and from all ones to ``make bench-cluster`` and ``make bench-tile``,
which fail on the unchanged RTL exactly as the gate-level bench did.

Fix
---

``column_rst_n`` is now cleared asynchronously by ``core_rst_n`` and still
loads ``core_rst_sync_n`` on the clock, so the tile pins are low from the
moment the pin falls and the release keeps its four edges from the pin to
the last tile stage. The bypass is written as
``stage2 | (test_mode & rst_in_n)``, which equals the multiplexer because the
pin also clears ``stage2``. Synthesis maps it as a NAND2 of ``test_mode`` and
``core_rst_n`` into the gates after ``stage2``, with no consensus term.

The four column registers have no scan twin, so the scan swap leaves them
plain and the top's chains are four flops shorter. The stitching then put
the lockup latch after ``u_pass.u_stage_east.data_out[224]`` instead of
``[115]``, so its ``[[allow]]`` entry now names ``scan_lockup_*``. Timing
stops at the clear pins. At placement the pin reached the column clear pins
with 798 ps to spare against the bound of one core period, and the column
registers reached the tile pins with 442 ps.

Assertions before the first reset
---------------------------------

The column change alone does not pass the random-start runs. At the first
edge ``tile_rst_n`` still holds its start value, and a tile runs that cycle
on random state, which the tile's assertions caught because ``tile_rst_n``
alone enabled them.

We checked in the RTL that the cycle stays inside the tile. The crossbar,
the AXI read master, the link, the register block and the BIST sequencer all
reset on ``core_rst_sync_n``, whose two stages the pin clears at once, and so
do the top's tile port registers. Every tile output that reaches them is
taken by a register in that reset or is masked by one. The register block
reads ``tiles_idle`` only through the quiet count, which the reset clears,
and loads ``vacc_rdata`` only when a record access completes, which needs
``vacc_active``. On silicon the cycle is therefore harmless, and what was
wrong is the assertions' claim to hold from time zero.

We tried clearing ``tile_rst_n`` asynchronously by ``rst_n`` in a copy of the
tile outside the repository. With both changes the reset runs of both
benches passed from all ones, but from the random starts 9 of 12 cluster
runs and 1 of 4 tile runs still failed at the first edge. Verilator applies
an asynchronous clear only on an edge of the reset net, so a net whose random
start value is already 0 never clears its register. This small module shows
it with ``+verilator+rand+reset+2 +verilator+seed+5``, where ``q`` prints 1
although ``rst_n`` has been 0 since time zero::

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) q <= 1'b0;
    else q <= 1'b1;

No register-based reset can be shown to hold the tile before the first edge
in this simulator, and a change to the tile would reopen its signed-off
layout, so we changed the assertions instead. Every module with assertions
(11 modules, 44 assertions, tile and top) now keeps a flag ``reset_seen``
that starts at 0 and is set at the first clock edge at which its ``rst_n``
is 0. Each assertion is disabled by ``rst_n !== 1'b1 || !reset_seen``. The
flag, its process and the assertions stand inside ```ifndef SYNTHESIS``,
which synthesis and the sign-off's own RTL reading both define, so the
netlists do not change. The flag gets its 0 from its declaration, which the
simulators apply after the random fill. The runs from all ones would fail
at the first edge otherwise, as they did before.

To see that the guard still lets an assertion fire once the reset has been
seen, we replaced the credit bound of ``ge_gen_requester`` with a constant 0
in a copy outside the repository, with a line that prints every edge in
reset. The tile bench's reset run then stopped
on that assertion at the first edge after the last edge in reset, from seed
2, from all ones and from zero. From the two power-up starts the first edge
found ``tile_rst_n`` high and passed without a report, as it should::

  [13000] edge in reset
  [14000] %Error: ge_gen_requester.sv:140: Assertion failed in
  ge_tile_tb.dut.u_generator.u_requester: 'assert' failed.

Results
-------

The middle column is the column change alone, the last one adds the guard
on the assertions.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - column registers
     - with the guard
   * - crossings, reset/core_rst_n
     - fail, 1,194 registers
     - pass, 8 crossings (the two synchronizer stages and the four column registers)
     - not rerun (netlist unchanged)
   * - crossings, other items
     - pass
     - pass
     - not rerun
   * - structure
     - pass
     - pass with the new latch entry
     - not rerun
   * - RTL reset runs of the top from random starts and all ones
     - 12 of 12 fail
     - 12 of 12 fail
     - 12 of 12 pass
   * - RTL reset runs of the tile from random starts and all ones
     - 2 of 4 fail
     - 2 of 4 fail
     - 4 of 4 pass
   * - other runs of ``make bench-cluster`` and ``make bench-tile``, both simulators
     - pass
     - pass
     - pass
   * - sign-off bench, coverage and rtl (on the placed netlist)
     - not rerun
     - pass
     - pass
   * - gatesim of the top, synthesized and placed netlists
     - every run fails from every start
     - every run fails from every start
     - 24 of 24 runs pass from every start
   * - gatesim of the tile, synthesized and routed netlists
     - not rerun
     - not rerun
     - 24 of 24 pass
   * - top cells after synthesis
     - 32,014
     - 32,125
     - 32,125, netlist identical
   * - tile cells after synthesis
     - 35,173
     - 35,173
     - 35,173, netlist identical
   * - placement, worst setup slack
     - +44.1 ps
     - +80.3 ps
     - unchanged

The figures of the column change come from ``make synth-cluster`` and ``make
cluster-place``, ``signoff run signoff/ge_cluster.toml --only
structure,crossings``, ``--only gatesim`` and ``--only bench,rtl,coverage``
on the placed DEF, and ``make bench-cluster`` and ``make bench-tile``.
Synthesis spent 111 more cells and 11.6 um2 around the changed reset path.

With the guard we synthesized both levels again in a separate build folder.
The tile netlist is byte for byte the one synthesized from the committed
RTL, and the top netlist the one of the column change, so the placed and
routed layouts stand.
Both benches passed in full (``make bench-tile``, ``make bench-cluster``).
``signoff run -j 4 signoff/ge_cluster.toml --only gatesim`` on the placed DEF
passed every run from the three random starts and from all ones, and failed
only on its pending row, which nothing failed under any more and which is
now removed::

  FAIL  gatesim      24 of 25 items passed, 667 s
        fail pending/*: nothing fails under the pending row ge_cluster:gatesim:*: remove the row

The tile's ``--only gatesim`` passed 24 of 24 in 221 s. Its netlists hold no
RTL assertions, so that run does not exercise the guard. ``--only
bench,rtl,coverage`` passed on the top (rtl in 190 s, bench 17 of 17,
coverage 3 of 3), and the design check passed with the guards in place.

Not run
-------

Crossings and gatesim ran on the placed layout, since no routed layout of
this change exists. The routed top, its whole sign-off and the netlist
simulations of the final netlist (scan shift, four-state and MBIST) have not
run on this change. Structure and crossings were not rerun with the guard,
because the netlists did not change. The top's gatesim has not run again
since its pending row was removed.

``--only mutants`` on the top (1,563 s) caught 24 of 30 against 26, one
fewer than before, and 19 of 20 in control logic::

  note: survivor 28 (all): rtl/ge_reset_sync.sv:26: u_core_reset_sync.rst_in_n
  stuck at 0 in 'test_mode & rst_in_n', in the logic of u_core_reset_sync.rst_out_n

The new survivor is in the bypass term of the column change, which the
guard does not touch, since the mutants are drawn from the RTL as synthesis
reads it. No run asserts ``core_rst_n`` while ``test_mode`` is high, so the
stuck pin never shows. It needs a reset run in test mode and stands in
``signoff/pending`` with the other five survivors until then.
