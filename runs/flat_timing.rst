Flat timing and skew across the hierarchy
=========================================

Flat timing reads the cluster's final netlist with the tile's final netlist
under each of the eight instances, the cluster's SPEF and the tile's SPEF on
each instance (``read_spef -path``), and times every mode at SS and FF with
propagated clocks (``make flat-timing``). Skew is the spread of clock arrival
over every register and SRAM clock pin of both levels, against the
specification's 100 ps. This record covers the cluster rebuilt from the
floorplan on the frozen RTL, before and after a change to its clock-tree
stage. Each session now runs in the layout tool, in about 30 s and 2.2 GB,
two at a time.

Missing parasitics
------------------

The script used to report drivers without parasitics as a miss and still
give slack and skew figures. A session now stops when a driver that has a
load is not annotated, when a driver is only partly annotated, and when the
annotation report or a path report has a line or section that it cannot
read. Its first form, which stopped on any unannotated driver, failed at
once on the final files of the cluster build (``func SS`` shown)::

  func SS: Error: flat_timing.tcl, 160 flat timing: 139 drivers without
  parasitics, first _52394_/CON  _52397_/CON  _52440_/CON  _52449_/CON
  _52458_/CON, all in build/flat_probe/func_SS/annotation.txt

The 139 drivers are not at the tile boundary, as the pending list said. All
of them are the ``CON`` output of a full adder whose carry is not used: 11 in
the top and 16 in each tile. Each drives a net with no other pin and no wire
(``- _30691_ ( _52394_ CON ) + USE SIGNAL ;`` in the DEF), so the extraction
has nothing to write for it. The check now confirms that such a net has no
load, counts it apart (``unloaded_drivers 139`` in every summary) and lists it
in the report. We saw the check still fail on a bad input: with one loaded
tile net (``_00003_``) taken out of the tile SPEF, the session stopped with
``8 loaded drivers without parasitics, first
u_tile_0/bist_fail_addr[2]$_SDFF_PP0_/QN ...``.

The skew between levels on a path used the path end's source latency, which
the layout tool gives as the clock's source latency alone (0 ps). Both ends
of such a path now take the midpoint latency that the skew figure uses, so
the two figures agree by construction.

Flat against hierarchical
-------------------------

The hierarchical run is ``signoff run signoff/ge_cluster.toml --only
slack,clocks`` on the same final files, with the tile's Liberty views. Its
checks ended in an error because one of its timer sessions was ended by the
machine (``openroad exited with -9``) while memory was short. The reports of
the sessions that did finish are quoted here.

.. list-table:: Worst slack, SS setup and FF hold (ps), before the change
   :header-rows: 1

   * - mode
     - flat setup
     - hierarchical setup
     - flat hold FF
     - hierarchical hold FF
   * - func
     - +41.5
     - +39.0
     - +8.2
     - +7.8
   * - capture
     - +41.5
     - +38.8
     - +8.2
     - +7.8
   * - mbist
     - -29.5 (4 endpoints)
     - +39.0
     - +8.2
     - +7.8

Only mbist disagrees. Its four failing paths run from a tile's ``bist_fail``
register to the BIST sequencer's fail counters (``tile_fail_count``,
``any_fail``). We timed the worst of them in both models on the same
database, and then flat without the tile's own case analysis:

.. list-table:: u_tile_4/bist_fail[7] to u_bist_seq.tile_fail_count[4][2], mbist, SS (ps)
   :header-rows: 1

   * - point
     - flat
     - hierarchical
   * - clock at the tile's clock pin, late
     - 387.9
     - 388.5
   * - clock to the tile's output pin
     - 577.6
     - 578.0 (view arc)
   * - capture clock at the counter, early
     - 715.5
     - 715.5
   * - data at the counter
     - 1940.7 (1865.0 without the tile's case analysis)
     - 1865.7
   * - slack
     - -29.5
     - +45.5

The clocks and the tile's part of the path agree within a picosecond, so the
views and the top's tree are not the cause here. The difference is in the
top's adders of the fail counter. With the tile's mbist case analysis in
place (``u_bist.bist_select*/QN`` at 0), the timer takes the full adders'
direct A-to-SN arc (93.0 ps on ``_50250_``), where without it the worst way
runs through CON (41.9 plus 32.0 ps). The hierarchical run cannot set case
analysis inside a view, so it never sees the slower arcs. This is a real
miss of the top's BIST logic in mbist mode, and no clock change can mend it.

Skew
----

The spread across the hierarchy is a question of the top's tree against the
tiles' insertion delay. The views hold that insertion well. The latencies at
SS in func, from the cluster's clock pin, midway between early and late:

.. list-table:: clk_core latency at SS before the change (ps)
   :header-rows: 1

   * - quantity
     - flat
     - from the views
   * - arrival at the eight tile clock pins
     - 363.1 to 384.1
     - 362.5 to 383.6
   * - tile pin to tile registers, mean
     - 367.2
     - 367.5 (midway between the shortest and longest clock tree path at 17 ps slew)
   * - tile registers
     - 704.6 to 778.8, mean 742.0
     -
   * - top registers
     - 717.1 to 808.9, mean 758.6
     - same tree

So the tiles' registers were clocked 16.6 ps ahead of the top's on average,
and the two earliest tiles (``u_tile_0`` and ``u_tile_4``, whose pins sit
21 ps ahead of ``u_tile_2``) set the early end of the spread. The late end
is the top's own gated crossbar branches. The tile's port budgets play no
part, since neither run reads them.

Fix
---

After the tree is built, the clock-tree stage now delays each tile's clock
pin until the mean arrival at its registers (pin arrival plus the view's
insertion delay) is within 8 ps below the mean arrival at the top's own
registers at SS (``balance_block_clock_pins`` in ``flow/lib/clocks.tcl``).
clk_ctrl is then matched to clk_core as before, so it follows the new
clk_core mean. A BUFx6f ahead of a tile pin adds about 19 ps. A BUFx2 added
36 ps and an HB1xp67 76 ps, both too coarse for this. At the clock-tree stage
seven tiles got one buffer each::

  u_tile_0 registers 11.4 ps ahead of the top's after 0 delay cells
  u_tile_0 registers -8.3 ps ahead of the top's after 1 delay cells
  u_tile_5 registers 6.7 ps ahead of the top's after 0 delay cells
  u_tile_6 registers 17.9 ps ahead of the top's after 0 delay cells
  u_tile_6 registers -1.7 ps ahead of the top's after 1 delay cells

The cluster was rebuilt from the clock-tree stage through routing, the ECO
stage and the final stage at four threads, by running each stage's script as
its make rule does, since the build's stamps came from another copy. The
procedures first sat in the shared clock library. We moved them into the
clock-tree script, so that make rebuilds the cluster from that stage alone,
and ran that stage once more: it gave the same buffers and the same timing
in both runs (setup -265.7 ps at SS and hold +10.0 ps at FF under the
flow's constraints, where the worst paths run from ``scan_en`` into the tck
clock gates, as on the main build). The ECO
stage ended as it does on the main build, with ``Check timed: not checked,
9 end(s) of paths are not timed``, and its database was used as it stands.

Results
-------

``make flat-timing``, flat setup and hold in ps, skew of clk_core in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup before
     - setup after
     - hold before
     - hold after
     - skew before
     - skew after
   * - func
     - SS
     - +41.5
     - +20.4
     - +22.2
     - +22.2
     - 104.3
     - 84.9
   * - func
     - FF
     - +237.0
     - +229.2
     - +8.2
     - +8.2
     - 57.0
     - 48.5
   * - shift
     - SS
     - +1349.9
     - +1382.4
     - +22.2
     - +22.2
     - 104.3
     - 84.9
   * - shift
     - FF
     - +1625.8
     - +1647.2
     - +8.2
     - +8.2
     - 57.0
     - 48.5
   * - capture
     - SS
     - +41.5
     - +15.3
     - +22.2
     - +22.2
     - 104.3
     - 84.9
   * - capture
     - FF
     - +237.0
     - +229.2
     - +8.2
     - +8.2
     - 57.0
     - 48.5
   * - mbist
     - SS
     - -29.5 (4)
     - -25.9 (4)
     - +22.2
     - +22.2
     - 104.3
     - 84.9
   * - mbist
     - FF
     - +237.0
     - +229.2
     - +8.2
     - +8.2
     - 57.0
     - 48.5

After the change the tiles' registers sit at 723.2 to 783.1 ps at SS (mean
755.2) against the top's 719.0 to 803.9 (mean 755.3), so the spread is now
the top's own. The worst hold in every mode is inside a tile
(``u_tile_0/edge_rsp_data_q[225]`` at FF), as in the tile's own sign-off.
The skew figure is the same in every mode at a corner, because no mode stops
a clock in the layout tool (mbist leaves 512 sinks unclocked behind gates
that case analysis holds off, none of them at either end of the spread). The
earlier shift figure of 82.8 ps came from sta, which passes no rising edge
through a clock gate whose test enable is held at 1 and so dropped the gated
registers.

Setup at SS lost 21 ps in func and 26 ps in capture. The worst paths are now
from top input ports (``m_axi_rdata[217]`` to ``u_axi.r_data[217]`` in func,
``core_rst_n`` to ``u_regs.cfg_slice[7]`` in capture), which the rebuilt
routing and ECO stage left with less margin. We did not trace them further.

The hierarchical run on the rebuilt cluster (``signoff run
signoff/ge_cluster.toml --only slack,clocks --out build/so_flat``) passed 84
of its 85 slack items. The one failure is the pending row for the cluster's
slack, which nothing fails under any more::

  FAIL  slack        84 of 85 items passed, 773 s
          fail pending/*: nothing fails under the pending row
          ge_cluster:slack:*: remove the row

.. list-table:: Hierarchical worst slack after the change (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - hold FF
   * - func
     - +56.6
     - +27.0
     - +4.3
   * - shift
     - +1395.7
     - +27.0
     - +4.3
   * - capture
     - +22.6
     - +27.0
     - +4.3
   * - mbist
     - +56.6
     - +27.0
     - +4.3

The clocks check (port skew and clock slew) passed all 44 items. The run's
own figures were ``setup_slack_ns=0.001694 hold_slack_ns=0.00432``. The
setup figure of 1.7 ps is below the worst path of each setup report above,
and we did not find which item gives it.

Hold at FF fell from +7.8 to +4.3 ps on ``u_regs.vacc_request`` to
``u_regs.vacc_valid[7]``, a path from clk_ctrl into clk_core whose two clocks
are matched by their means.

Open
----

* mbist at SS misses setup by 25.9 ps on four paths into the BIST
  sequencer's fail counters. The repair stages time with the flow's
  constraints and the tile views, so they cannot see it. It needs a change in
  the ECO stage or in the fail counter, and is listed in ``signoff/pending``.
* The hierarchical run before the change did not finish cleanly (see
  above), so its figures come from the sessions that finished.
* The ECO stage still ends on the nine untimed path ends.
* Flat timing was run in the layout tool. The same script in sta was not
  rerun after these changes.
