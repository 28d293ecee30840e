Tile global route
=================

The placed tile (53% utilization, WNS 0 at SS) does not route on M2 to M5.
``make tile-groute`` routes it globally with the platform's layer adjustment
of 0.25 and keeps the overflowing route, and
``build/ge_tile/groute/congestion.png`` and ``congestion.txt`` map the
overflow from the congestion report. Every run below was judged at global
route, with timing from the global routes and ideal clocks.

Figures
-------

The first synthesis (35,565 cells) was used for the floorplan trials, and the
last three rows are the synthesis of the present RTL (35,631 cells). The
committed stage gives the row marked *flow*.

.. list-table::
   :header-rows: 1

   * - netlist
     - floorplan and placement
     - overflow (tracks on edges)
     - die over 100%
     - worst gcell
     - wire length (um)
     - WNS (ps)
   * - first
     - stock, adjustment 0.3
     - 48,212 on 34,569
     - 33.3%
     - 211%
     - 633,362
     - -389
   * - first
     - stock, adjustment 0.25
     - 33,893 on 25,833
     - 34.8%
     - 208%
     - 637,827
     - -198
   * - first
     - bin banks next to the record pair that shares their BIST capture bits
     - 32,363 on 25,211
     - 31.8%
     - 236%
     - 620,312
     - -277
   * - first
     - same, record channels 16.2 um, SRAMs back to back
     - 24,596 on 20,436
     - 30.7%
     - 307%
     - 613,166
     - -494
   * - first
     - same, a 15.12 um band of rows above the SRAMs
     - 31,650 on 23,435
     - 30.7%
     - 223%
     - 662,457
     - -439
   * - first
     - same as row 4, pins spread over their whole stretch
     - 42,037 on 34,589
     - 44.9%
     - 346%
     - 664,935
     - -1,595
   * - first
     - bin order, density at the cells' share (no margin)
     - 43,429 on 35,213
     - 43.7%
     - 358%
     - 641,557
     - -845
   * - first
     - record channels 18.4 um, bank registers held in them by regions
     - 176,254 on 91,341
     - 70.4%
     - 1788%
     - 764,674
     - -588
   * - first
     - row 4 at 45% utilization
     - 29,232 on 23,290
     - 26.6%
     - 227%
     - 645,912
     - -288
   * - present
     - stock, adjustment 0.25 (*flow*)
     - 27,276 on 20,665
     - 28.8%
     - 201%
     - 628,482
     - -323
   * - present
     - bin banks next to their record pair
     - 28,664 on 21,983
     - 29.6%
     - 231%
     - 612,692
     - -492
   * - present
     - same as row 4
     - 37,679 on 30,165
     - 33.7%
     - 341%
     - 611,232
     - -317

Routing of rows with the ``-routability_driven`` placer gave the same result
as without it, so it is not listed.

Cause
-----

The overflow sits in the record-RAM channels over their whole height, at
the mouths of the bin-RAM channels and in the rows under the record
channels. Over the record RAMs the router also lays horizontal wires where
M2 to M4 are blocked, which stands for nets that must cross a RAM column.
From the stock run::

  [INFO GRT-9011] Tightest area (75.2, 76.4) (77.5, 78.7) um: 201% of what
  detailed routing can fill; 28.8% of the die is above 100%.
  M3   375363   267974   71.39%
  M4   300717   221153   73.54%

Each record channel takes the 2 x 266 pins of its two RAMs, and every one of
those nets leaves it at its south mouth, because the RAMs hang from the north
edge. A 10.8 um channel has about 364 vertical tracks on M3 and M5 after the
adjustment and the M5 straps, so the mouth alone is short by a third before
any cell in the channel is wired. Widening the channels makes the tile wider
and the band under the RAMs shallower at 53%, and the cluster's 2:1 outline
allows about 7 um more in all.

In row 4 the nets on SRAM pins are half the overflow (record read data 16.5%, record
write data 15.5%, bin read data 11.6%, bin write data 4.2%, addresses and
enables the rest). The 512 record read-data nets have a half perimeter of
89 um each and the 512 bin read-data nets 60 um, together 76,000 of the
394,000 um of the placed design. The BIST engine captures
``(bin_read_data & capture_bin) | (rec_read_data & capture_record)`` in one
512-bit register, so every capture bit joins a bit of bin way i with a bit of
record RAM i/2, and 1,024 nets run from the record columns to the bin
columns. Putting each bin bank beside its record pair shortened the wire by
3% but moved the overflow rather than removing it.

The pins are not the cause. Spreading them evenly over their groups made the
tile worse, since the port registers followed them and the buses behind them
lengthened. Cells in the channels add to the mouths' load, but holding the
channels free (density without margin spread cells into them, and regions
that keep bank registers alone in the channels pushed their logic out) only
moves it. At 45% utilization a quarter of the die still overflows, so the
utilization target does not bind.

Fix and open points
-------------------

The global route is a stage of the flow with the platform's adjustment of
0.25 (``routing_adjustment``), which alone took the overflow from 48,212 to
33,893 tracks. The SRAM columns are a setting (``macro_columns``), which
stays at the stock order, the best on the present netlist. Neither fix
brings the overflow near zero.

The binding item is the BIST capture in the RTL. Capturing and comparing
each SRAM's read data beside it, with the per-macro fail flag and first
failing bit sent to the engine, would remove the 1,024 crossing nets. The
record channels then need only room for their two RAMs' pins at the mouth,
about 16 um each, which the 2:1 outline allows if the SRAMs stand back to
back.

Not checked: detailed routing, the clock tree (the clock is routed as one
signal net of 3,692 pins), and the cluster placement with a new tile
outline, since the committed outline is unchanged (150.98 x 128.52 um core).

The RTL has since moved the BIST compare beside each SRAM. The channel widths
and density that followed are in tile_groute_2.rst.
