Top regions
===========

After the spine was clear, three path groups set the top's timing (placed,
before repair, ideal clocks):

* ``scan_en`` to every flop of the die, timed as a data input with no buffer
  tree.
* ``cand_ready`` to the output buffer's registers (-86 to -523 ps). The port
  drives the enables of about 100 flops, and the buffer had been placed at
  x = 93 um, about 350 um from its east port.
* ``u_tile_bus.data_q`` to tiles 3 and 7 (-54 to -384 ps), over a 330 um trunk
  buffered only by slew repair.

The earlier fences had matched every instance of the candidate output,
including the west and midway transport banks, which belong along the south
margin. We now hold only the output buffer (its output register, words,
pointers and counters) in a region at the east end of the south margin, and
the tile-bus register bank in a region at the spine's west end, both found by
query. ``scan_en`` is held at 0 by case analysis in the functional
constraints, and long nets get repeaters with a wire limit of 180 um (at
100 um repair took 1,681 of the 1,761 repeaters out again). Setup repair runs
after placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS before / after repair (ps)
     - Overflow
   * - P1
     - case analysis, output region flush with the east edge, 100 um wire limit
     - -365 / +46.7
     - 1,907
   * - P2
     - region utilization 0.2, bus-bank region, 180 um wire limit
     - -656 / +27.2
     - 1,660
   * - P3
     - region 12 um back from the pin corner
     - -655 / +32.2
     - 366
   * - P4
     - region utilization 0.35
     - -587 / +62.7
     - 508
   * - P5
     - south margin 18.36 um
     - -478 / +57.9
     - 13

P4 ran out of horizontal tracks in the 13 um south margin, so P5 widened it to
18.36 um and the die grew to 455.17 x 207.36 um. The remaining overflow of 13
is around the output-buffer region (9 gcells) and the west feeders (2), none
in the spine. The named paths now have ``cand_ready`` to the output register
at +87 ps and the bus bank to tiles 3 and 7 at +117 ps. Hold is +23.3 ps with
ideal clocks. ``scan_en`` gets 594 buffers for 9,677 loads, 24 levels deep,
because that tree is built for slew and not for balance.

After P5 the RTL was changed so that the reset flag no longer reaches the
output buffer's enables, which had been the worst path before repair (-655
ps), and the output unit's idle flag is registered before STATUS reads it.
P5 ran on the RTL before that change.

Not checked here: the clock tree, hold repair, routing and the fast corner.
