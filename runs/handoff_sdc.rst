Hand-off constraints
====================

The hand-off SDC of each level and mode is written by the timer from the
final layout, with every port delay tied to the register nearest the mean
clock arrival at SS, and read back in a clean session of the open timer on
the level's netlist (``make handoff-sdc``). The results below are from the
final layouts of both levels at commit 8973607. The first read-back ran on a
tile that had been rebuilt at four threads, because the thread count is part
of every layout stage's hash.

First read-back
---------------

The first read-back compared the endpoints left unconstrained under the
written file with the list that the layout session made under the mode file.
Func passed, and shift failed on the tile::

  unconstrained             11863
  unconstrained, mode files 0
  lost from the mode files  11863
    bist_done$_SDFF_PP0_/SI

The mode file itself, read by the open timer on the same netlist, left 11,400
endpoints unconstrained, so the two timers disagreed and the comparison was
not of the files alone. The kit's clock gate has a ``when`` condition on its
CLK to GCLK arcs, which the open timer leaves unknown under case analysis,
and it stops the clock at every gate. With the list taken from the open timer
too, 463 data inputs fed from the ports were still lost in shift. They were
constrained once the condition was dropped, which points at the clock of the
register that the port delays name as their reference.

The read-back now lists the mode file's endpoints in a session of the same
timer on the same netlist, and reads a run-time copy of the sequential
libraries without that condition. A second fault came from the cluster's
writer session, which stopped because the case analysis ties ``scan_en`` at
the tile model's pins. That message is let through with its reason.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - endpoints
     - unconstrained, hand-off file
     - unconstrained, mode file
   * - ``ge_tile``
     - func, shift, capture
     - 21,231
     - 0
     - 0
   * - ``ge_tile``
     - mbist
     - 22,593
     - 64
     - 64
   * - ``ge_cluster``
     - every mode
     - 24,266
     - 0
     - 0

In shift the tile went from 11,863 lost endpoints to none.

Bad inputs
----------

Three edited copies of the tile's func file were read back, and each failed.
Without its ``set_input_delay`` lines it lost 463 endpoints
(``463 endpoints that the mode file constrains are unconstrained``). With a
reference pin that does not exist it failed on reading
(``does not read: Error 130: ge_tile_func.sdc line 2112, pin  not found``). With a ``source`` of the sign-off procedures and an
``at_mean_arrival`` port delay it failed as a file that sources another.

Not checked
-----------

The read-back proves that each file parses and constrains every endpoint
that the mode file constrains. It does not compare slack under the two, and
it reads the netlist without parasitics. The 64 scan inputs of the tile's
mbist mode are unconstrained under the mode file too, and were not looked at
further.
