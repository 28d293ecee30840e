Cluster ECO against sign-off's timing
=====================================

The cluster's last layout stage repairs setup, hold and limits on the routed
database before the final files are written. Until this run it timed only the
functional mode file, on the router's own extraction, and sign-off then
disagreed with it in three ways. The runs below were made on the rebuild of
the cluster from floorplan to final (route stage stamp ``df0cb32d67457492``)
with the tile's final views.

What sign-off saw
-----------------

``signoff run signoff/ge_cluster.toml --only slack,electrical,parasitics``
on the final files of that rebuild (``build/so_eco_before``) passed setup and
hold, with 21.2 ps of setup slack at SS and 7.8 ps of hold at FF in every
mode, but failed the slew limit at SS in all four modes::

  fail slew/func/SS: 2 pins over; worst load_slew58962/A 0.3746 ns (at most 0.32),
    load_slew33999/Y 0.3711 ns (at most 0.32)

The ECO stage itself had ended with status 2, after ``6_eco.odb`` was
written::

  Check timed: not checked, 9 end(s) of paths are not timed
  The run ends: not checked (skipped).

Diagnosis
---------

**The slew.** ``load_slew33999`` is an ``HB1xp67`` at the end of the buffer
chain from the ``test_mode`` port, and it drives 15.9 fF of wire to
``load_slew58962``. Every mode file holds ``test_mode`` constant (low in the
functional and MBIST modes, high in shift and capture), and the flow's own
constraints hold it low too. The timer gives a net under a constant no
transition, so the flow saw 0 ps at ``load_slew33999/Y`` and no limit, in
every mode and with any extraction. Sign-off checks slew on every net, held or
not. The router saw the real edge only in its crosstalk warning, which is
not a repair target::

  [WARNING RSZ-9976] ... 650 pin(s) have such: load_slew58962/A has 375.836.

The extraction was not the cause here. Both extractions give the net about
2.4 kOhm and 15 to 16 fF.

**The extraction.** The router's repair extracts with its own engine, exactly
only for the nets near a limit or the worst slack, and the rest quickly with
their couplings grounded. The technology LEF also gives the cut layers no
resistance, so every via was a short. Sign-off runs OpenRCX with the kit's
rules and sets the via resistances of the PDK's ``setRC.tcl`` (17.2 ohm for
V1 to V3, 11.8 for V4 and V5, 8.2 for V6 and V7, 6.3 for V8 and V9). OpenRCX
run by ``flow/lib/extract_rc.tcl`` on the same DEF, with those values, wrote
a SPEF whose body is byte for byte that of sign-off's ``parasitics/SS.spef``.

**A second cause in the timer.** With that identical SPEF the AXI read-data
paths still read 44 ps better in the flow's session of two corners and four
modes (65.8 ps against 21.2 ps at ``u_axi.r_data[132]``), and 26.0 ps in a
session of one corner and one mode. Those paths start at ``m_axi_rdata``,
whose input delay counts from a reference pin's clock arrival. We take this
to be the timer mixing corners in a reference pin's latency, as it does for
generated clocks, but we have not proved it. The stage keeps its 40 ps setup
margin, which covers most of it.

**The end check.** The run's end check of timed ends counts the nine inputs
that nothing reads: ``link_in_data[55:48]``, which are reserved in a link
word, and ``m_axi_rresp[0]``, because a read fails on ``rresp[1]``. No
constraint can time a port without a load. The stage's
``check_run -allow {STA-9764}`` only let the timer's message pass. The other
stages end on a failed setup or hold check first, with status 1, which make
lets through.

Fix
---

``flow/ge_cluster/eco.tcl`` now works as follows:

#. The routed database is written as DEF and extracted by OpenRCX, as
   sign-off does. Every scene reads that SPEF.
#. Slew and capacitance are repaired first under the level's constraints
   read with no mode, so that neither ``test_mode`` nor ``scan_en`` is held
   and their buffer trees have edges.
#. The four mode files are read, each with a scene at SS and at FF (the
   functional mode keeps the corners' own scenes). The modes are not merged.
#. Two rounds follow. Each runs ``repair_design`` (20% slew margin),
   ``repair_timing`` for setup (40 ps) and hold (5 ps) over all eight scenes,
   detailed placement, incremental global routing and detailed routing, and
   extracts again with OpenRCX.
#. The stage lists the untimed ends and passes the timed-ends check only when
   they are exactly the nine unread inputs. The router's own part of this is
   in ``tools/pnr_steps.tcl``.

The stage's hash now covers the four mode files, the extraction script and
the router's ECO steps.

Correlation
-----------

Flow slack against sign-off slack on sign-off's ten worst setup ends at SS and
ten worst hold ends at FF of each mode, in ps. "Flow before" is the router's
own extraction as the old stage used it (``-selective``, no via resistance),
and "OpenRCX" is the same session with the SPEF of ``extract_rc.tcl``, both on
the final database before this change. A difference is flow minus sign-off.

.. list-table::
   :header-rows: 1

   * - mode
     - check
     - sign-off worst
     - flow before, mean and largest difference
     - OpenRCX, mean and largest difference
   * - func
     - setup SS
     - 21.2
     - +20.4, +60.9
     - +18.0, +44.6
   * - func
     - hold FF
     - 7.8
     - +1.9, +10.8
     - +0.2, +2.4
   * - capture
     - setup SS
     - 21.2
     - +20.5, +60.9
     - +18.0, +44.6
   * - capture
     - hold FF
     - 7.8
     - +1.9, +10.8
     - +0.2, +2.4
   * - mbist
     - setup SS
     - 21.2
     - +20.4, +60.9
     - +18.0, +44.6
   * - mbist
     - hold FF
     - 7.8
     - +1.9, +10.8
     - +0.2, +2.4
   * - shift
     - hold FF
     - 7.8
     - +1.9, +10.8
     - +0.2, +2.4

Shift setup is left out. Its worst ends have over 1.3 ns of slack, and the
flow picks other paths to them.

Without the four AXI read-data ends, the OpenRCX setup figures lie between
-6.8 and +7.2 ps of sign-off's, and the hold figures between -0.3 and +2.4 ps.
The worst hold end (``u_pass.u_stage_middle.data_out[284]``, 7.8 ps) read
18.6 ps with the old extraction and 7.8 ps with OpenRCX.

After the change
----------------

The new stage has not yet run to its end. Seven tries were made by hand with
the stage's own command line (not through make, whose chain in this copy
reaches back to synthesis). The first four stopped on errors that are now
fixed in the script: the timer refuses a mode file read before its mode has a
scene (STA-3373), the first ``set_mode`` drops the level's constraints on
purpose (STA-3451, now let through), the parasitics of the routed layout no
longer fit the netlist once the limits were repaired (STA-1654, now a second
extraction), and reading the SPEF once for each of the eight scenes took
20 GB. The last three were killed by the kernel for memory, at 7.5 to 19.6 GB,
while other jobs held most of the machine. With one SPEF read for all scenes
the session still grows to about 20 GB in the first round, and the
extraction beside it needs another 3 GB.

The sixth try got through the limits and the first round's repair and
routing before it was killed. Its lines::

  [INFO RSZ-0034] Found 3 slew violations.
  [INFO RSZ-0038] Inserted 18 buffers in 18 nets.
  [WARNING RSZ-9976] ... 643 pin(s) have such: m_axi_araddr[38] has 159.305.

so the repair of limits under the level's constraints found slews that no
mode showed, and ``load_slew58962/A`` dropped out of the crosstalk warning
that had named it at 375.8 ps. The scenes after that step, on OpenRCX
parasitics (``scenes_limits.rpt``, in ps):

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - failing
     - hold at FF
     - failing
   * - func
     - -39.4
     - 12
     - -2.3
     - 3
   * - shift
     - 1,350.2
     - 0
     - -2.3
     - 3
   * - capture
     - -39.4
     - 12
     - -2.3
     - 3
   * - mbist
     - -39.4
     - 12
     - -2.3
     - 3

The first round then reached a setup slack of 39.9 ps against its 40 ps
margin and padded 17 hold ends with 1,750 hold buffers, before its extraction
was killed.

What was not run
----------------

- The stage has not finished, so there is no ``6_eco.odb``, final stage,
  sign-off run or correlation after the change. The build still holds the
  database of the previous stage.
- The router's exact extraction (``-exact``) with the cut layers given
  resistances was not compared with OpenRCX.
- The 44 ps that the session of two corners adds on the AXI read-data paths
  is not explained beyond the comparison above.
- The pending row for the cluster's slack now fails in sign-off, because
  setup and hold pass on the current final files (``nothing fails under the
  pending row ge_cluster:slack:*``).
- The stage needs about 24 GB free. It should run when the machine is quiet,
  or the modes should be merged where that is exact, which was not checked.
