Tile sizing
===========

The tile was synthesized at the slow corner with one and with two slab
testers, to set ``TESTERS_PER_TILE`` from measured counts as the plan asks.
Synthesis kept every register and inferred clock gates from the enables.

.. list-table::
   :header-rows: 1

   * - Testers
     - Cells
     - Flops
     - Inferred clock gates
     - Placed cells
     - Placed WNS (ps)
   * - 1
     - 10,554
     - 3,350
     - 546
     - 11,493
     - -39
   * - 2
     - 17,046
     - 4,374
     - 718
     - 18,331
     - -54

The estimate is 21,000 cells, so two testers are nearest, and the package
sets ``TESTERS_PER_TILE = 2``. A surviving prism is then tested against the
group every 4 cycles, against the 8 that the requirement sets as the floor.
Without clock-gate inference the counts were 14,886 and 22,084, because the
enables become multiplexers, so the choice does not depend on it.

The top is larger than its estimate. Its first synthesis with the tiles as
black boxes gave 27,791 cells (8,292 registers) against 17,000, and the prism
path alone holds about 4,800 of the registers (node queues, two triangle
contexts, the culler's output queue and its 40-bit bounds). Nothing was cut to
meet the estimate. The ceiling in the limits is 34,000 cells.

Not checked here: routed area and the growth from the clock tree and hold
repair.
