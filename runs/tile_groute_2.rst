Tile global route after the local BIST compare
==============================================

Each SRAM wrapper now compares its own read data, so the 1,024 capture nets
between the record and bin columns are gone. With the stock floorplan the
tile still overflowed by 15,882 tracks at global route. This record covers
the floorplan that followed. Every run used the present synthesis (35,053
instances after the floorplan, 5,689 um2 of cells with scan), was judged at
global route with ideal clocks at SS, and ran the flow's own stages.

Cause
-----

The congestion map of the stock run puts almost all of the overflow inside
the SRAM channels, in the vertical direction::

  [INFO GRT-9011] Tightest area (75.2, 42.2) (77.5, 44.5) um: 200% of what
  detailed routing can fill; 21.9% of the die is above 100%.

  record channels, vertical   9,594 tracks on 2,923 edges
  bin channels, vertical      7,331 tracks on 2,719 edges
  under the bins, horizontal  2,542 tracks on   580 edges

Counting the nets on the SRAM pins gives the load of each channel. A record
pair has 533 pin nets, and every one of them leaves at the channel's south
mouth because the RAMs hang from the north edge. A bin bank has 331 signal
nets (write data and addresses are shared by the ways) and 256 more from the
tie cells on the write-mask pins. After the 0.25 adjustment and the M5
straps a channel has about 33 free vertical tracks per um on M3 and M5, so a
10.8 um channel offers about 360 tracks against 533.

The channels also hold logic. The placer put about 3,300 cells into each
10.8 um record channel (the bank registers of the vertex update unit and the
logic behind them) and 2,500 to 2,800 into each bin channel, which is the
block's average density. Their own wiring comes on top of the nets that pass
through. Widening the channels alone showed this: at 16.2 um the placer
filled the wider channel too, and its vertical overflow stayed at 8,955
tracks.

Fix
---

The record channels are 16.2 um, enough for their 533 nets, and the bin
channels 13.5 um. Columns that stand back to back now abut, since no pins
face those edges, which gives back 6.5 um of the width. Every channel gets a
placement density cap of 40% (``channel_density``) for global placement.
The cap is turned into a soft blockage before legalization, because the
legalizer counts the taps under a partial blockage as misplaced. The
placement density takes the capped share out of the free area.

We tried caps of 20, 30, 40 and 60%. At 20% the rest of the core was packed
to the 0.95 limit, placement missed timing by 125 ps and the overflow moved
into the band under the SRAMs. The results between 20 and 60% are not
monotonic, so the placer's own spread is large, and 40% was the only setting
that cut the overflow by more than half.

Results
-------

.. list-table::
   :header-rows: 1

   * - floorplan
     - overflow (tracks on edges)
     - die over 100%
     - worst gcell
     - wire length (um)
     - placed WNS (ps)
     - routed WNS (ps)
     - routed TNS (ps)
   * - stock, channels 10.8 um
     - 15,882 on 11,939
     - 21.9%
     - 200%
     - 546,761
     - 0
     - -307
     - -6,037
   * - channels 16.2 and 13.5 um, back to back
     - 11,457 on 8,818
     - 19.4%
     - 136%
     - 536,371
     - 0
     - -630
     - -114,866
   * - same, cap 60%
     - 10,564 on 8,843
     - 18.4%
     - 138%
     - 553,884
     - 0
     - -992
     - -17,069
   * - same, cap 30%
     - 10,039 on 8,291
     - 20.1%
     - 138%
     - 557,494
     - 0
     - -703
     - -20,770
   * - same, cap 20%
     - 8,342 on 6,673
     - 18.3%
     - 137%
     - 526,045
     - -125
     - -644
     - -5,362
   * - same, cap 40% (*flow*)
     - 4,266 on 3,296
     - 9.4%
     - 135%
     - 526,849
     - 0
     - -303
     - -15,229

The tile grows from a core of 150.98 x 124.20 um to 160.70 x 117.72 um (die
162.86 x 119.88 um), and the outline is still sized for 53% (55.3% as placed,
after repair). The cluster becomes 688.2 x 319.7 um, an aspect ratio of 2.15,
with 10.8 um channels between the tiles. It places with a worst setup slack
of +9.5 ps and a hold slack of -6.0 ps before repair, and both floorplan
checks pass.

What is left on the map sits at the mouth of the east record channel, in the
rows under the middle record RAMs, and in the 2.16 um gap between the upper
and lower bins where the two bin banks stand back to back.

Timing
------

The committed run misses setup at 307 endpoints at global route. Two groups
hold most of it:

.. list-table::
   :header-rows: 1

   * - paths
     - endpoints
     - worst (ps)
     - TNS (ps)
   * - ``u_vertex_update`` into ``g_bank[3]``
     - 128
     - -212
     - -5,231
   * - ``u_bist.bist_expected`` to the wrappers' ``bist_fail_bit``
     - 40
     - -303
     - -4,323
   * - ``u_vertex_update`` into ``g_bank[2]``
     - 39
     - -111
     - -1,440

The BIST path starts at one register that drives the expected data into the
compare of all 12 wrappers, and then passes the first-failing-bit encoder in
the same cycle. Its worst case has 612 ps of wire over 240 um of route, so
no floorplan will close it. A copy of the expected bit registered in each
wrapper would remove the long net. The ``g_bank[3]`` paths have nets routed
up to 143 times their direct length round the overflow that is left under
the SRAMs, and should shorten once the remaining overflow is cleared.

Not checked
-----------

The overflow is not zero, so detailed routing was not run. The clock is
still routed as a signal net, and hold was not repaired. The cluster was
placed with the new tile view, but not routed.
