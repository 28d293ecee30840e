Tile clock tree and routing
===========================

This record covers the tile's first runs past placement: the clock tree,
hold repair, global and detailed routing. Each run started from the same
synthesis (35,202 cells, 9,425 registers) and ran at eight threads. Timing is
at SS for setup and FF for hold, with the flow's constraints.

Outline too small for the routed tile
-------------------------------------

The outline was sized for 53% from the synthesized cells with scan flops. The
channel caps keep 60% of the channel area free, so the band of rows under the
SRAMs took the rest, and global placement had to run at a target density of
0.875 there. The clock tree (1,399 buffers for 934 clock gates), placement
repair and hold repair then added 16% to the cell area (5,827 um2 in the
floorplan, 6,764 um2 at global route).

The outline is now sized for 53% with that growth included (``layout_growth``
in ``flow/ge_tile/setup.tcl``), which makes the core 10.8 um taller and the
placement density 0.72. On its own this changed little at global route (9,043
tracks of overflow against 9,406), because most of the overflow had another
cause.

Port delays without the tree
----------------------------

The constraints count the port delays from the clock's mean arrival at the
port registers. That needs ``clock_tree_built`` set and the SDC read again
once the tree exists. Without it every input port seemed to change about
350 ps before its register's clock, and hold repair padded each one::

  Startpoint: edge_rsp_data[73] (input port clocked by clk_core)
  Endpoint: edge_rsp_data_q[73]$_DFFE_PP_
          -415.71   slack (VIOLATED)

With the SDC read again after the tree, those paths meet hold unaided. Hold
repair also moved from the clock tree stage to global routing, because the
routed clock nets shift the leaf arrivals by more than the hold margin, and
hold buffers placed before that were partly wasted. The hold margin went from
10 to 5 ps. The flow constraints also no longer check hold from ``scan_en``,
which every mode file holds constant.

East record channel
-------------------

With the ports fixed, 3,351 of the 4,855 remaining tracks of overflow were
vertical, in the lower half of the channel between record RAMs 2 and 3. The
west channel, with the same pin count, had 201. The nets over capacity there
belong to vertex update banks 2 and 3 and to record RAMs 2 and 3, whose logic
the placer draws east towards the coalescer. That channel is now 21.6 um,
and the west one stays at 16.2 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - core (um)
     - hold buffers
     - overflow (tracks)
     - die over 100%
     - WNS at global route (ps)
     - detailed route
   * - outline from synthesis
     - 160.70 x 117.72
     - 5,500
     - 9,406
     - 15%
     - -251
     - 17,519 violations, then 604 after three rounds; stopped at 69 after six minutes
   * - outline for the routed tile
     - 160.70 x 128.52
     - 7,012
     - 9,043
     - 13%
     - -260
     - 3,884 violations after six minutes, stopped
   * - port delays after the tree, hold at global route
     - 160.70 x 128.52
     - 2,875
     - 4,855
     - 5%
     - -162
     - none left after four minutes
   * - east record channel 21.6 um (*flow*)
     - 166.10 x 124.20
     - 2,628
     - 744
     - 2%
     - 0
     - see below

The first two detailed routes were stopped by hand once it was clear that
they were slower than the fixes. The overflow that remains is spread over the
gap between the bin rows and the mouth of the west record channel, and the
router's own trial route judged the design routable (``check_routability``,
GRT-9041), so detailed routing was started from it.
