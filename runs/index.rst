Run table
=========

Each row is one run of the layout flow that decided something. Figures are at
the slow corner (SS, 0.63 V, 100 C) with ideal clocks unless the stage says
otherwise. WNS and TNS are setup slack, hold is the worst hold slack, overflow
is the global router's total, and area is the standard-cell area. A dash means
the run did not reach that figure. The record named in the last column gives
the cause and the fix.

The RTL is frozen at commit 060442c, after the first whole sign-off of both
levels. A later change to ``rtl/`` needs a reason from a sign-off report, a
review or a failing test, given in its commit. The walker change of commit
39c86f5 is the one such change, with the prism interval goal and its cycle
accounting as the reason (record "Prism interval of the workload run").

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 12 9 10 7 8 6 16 10

   * - Run
     - Level
     - Change
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells / area (um2)
     - Record
   * - 1
     - tile
     - one slab tester (T=1)
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 10,554
     - Tile sizing
   * - 2
     - tile
     - two slab testers (T=2)
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 17,046
     - Tile sizing
   * - 3
     - tile
     - T=1, first floorplan
     - placement
     - -39
     - -39
     - -
     - -
     - -
     - 11,493 / 2,210
     - Tile sizing
   * - 4
     - tile
     - T=2
     - placement
     - -54
     - -107
     - -
     - -
     - -
     - 18,331 / 3,281
     - Tile sizing
   * - 5
     - tile
     - compares in one stage, before repair
     - placement
     - -80.5
     - -336
     - +9
     - -
     - -
     - 18,367 / 3,292
     - Tile compare stage
   * - 6
     - tile
     - compares registered, before repair
     - placement
     - -92
     - -3,083
     - +10
     - -
     - -
     - 18,175 / 3,285
     - Tile compare stage
   * - 7
     - tile
     - compares registered, full adders kept out, repair after placement
     - placement
     - -9.1
     - -65
     - +5.7
     - -
     - -
     - 20,468 / 3,534
     - Tile compare stage
   * - 8
     - top
     - placement density 0.398
     - global route
     - -523
     - -151,812
     - -
     - 1,542
     - -
     - 35,849
     - Top spine
   * - 9
     - top
     - soft blockages on spine and channels
     - global route
     - -687
     - -206,073
     - -
     - 3,121
     - -
     - 36,576
     - Top spine
   * - 10
     - top
     - placement density 0.60
     - global route
     - -86
     - -8,466
     - -
     - 5
     - -
     - 32,898
     - Top spine
   * - 11
     - top
     - scan_en held at 0, output-buffer region at the east corner, repeaters
     - global route
     - +46.7
     - 0
     - -
     - 1,907
     - -
     - 32,624
     - Top regions
   * - 12
     - top
     - south margin 18.36 um, regions at 0.35, bus-bank region
     - global route
     - +57.9
     - 0
     - +23.3
     - 13
     - -
     - 32,616 / 5,667
     - Top regions
   * - 13
     - tile
     - first clock tree, library slew aim
     - clock tree, after repair
     - -98.6
     - -37,020
     - -
     - -
     - -
     - -
     - Clock tree to GDS on both levels
   * - 14
     - tile
     - 60 ps slew aim, RVT root gate
     - sign-off
     - -34.4
     - -46
     - +13.9
     - -
     - 0
     - 23,459 / 3,875
     - Clock tree to GDS on both levels
   * - 15
     - tile
     - LVT root gate
     - sign-off
     - +4.9
     - 0
     - +12.0
     - -
     - 0
     - 23,129 / 3,851
     - Clock tree to GDS on both levels
   * - 16
     - top
     - first routed tile
     - sign-off
     - +26.6
     - 0
     - +14.2
     - -
     - 0
     - 51,280
     - Clock tree to GDS on both levels
   * - 17
     - top
     - routed tile with LVT root gate
     - sign-off
     - +34.3
     - 0
     - +14.6
     - -
     - 0
     - 51,817
     - Clock tree to GDS on both levels
   * - 18
     - tile
     - t_min case in the bench, recorded sign-off (SIGNOFF PASS)
     - sign-off
     - +4.9
     - 0
     - +12.0
     - -
     - 0
     - 23,129 / 3,851
     - Clock tree to GDS on both levels
   * - 19
     - top
     - recorded sign-off (SIGNOFF OPEN: prism interval goal)
     - sign-off
     - +34.3
     - 0
     - +14.6
     - -
     - 0
     - 51,817 / 7,438
     - Clock tree to GDS on both levels
   * - 20
     - tile
     - scan_en held at 0, chains stitched along the clock tree, HB cells in hold repair, 5 ps hold margin
     - sign-off timing
     - +25.0
     - 0
     - +7.6
     - -
     - -
     - 21,545 / 3,695
     - Hold repair on both levels
   * - 21
     - top
     - chains stitched along the clock tree, HB cells in hold repair, 9 ps hold margin, scan_en delay at the port
     - sign-off timing
     - +29.8
     - 0
     - +2.0
     - -
     - -
     - 44,235 / 6,839
     - Hold repair on both levels
   * - 22
     - tile
     - hold repair of run 20, tile outline not yet fixed
     - sign-off
     - +25.0
     - 0
     - +7.6
     - -
     - 0
     - 21,545 / 3,695
     - Hold repair on both levels (goal die_area_um2 7,228.8 over 7,225: the outline then fixed at its frozen core)
   * - 23
     - top
     - walker change (commit 39c86f5), 12 ps hold margin
     - sign-off timing
     - +12.3
     - 0
     - +5.0
     - -
     - -
     - 29,367 synthesized
     - Prism interval of the workload run
   * - 24
     - both
     - release candidate (commit 3784a49), make signoff from a clean checkout
     - sign-off
     - +36.6
     - 0
     - -4.3
     - -
     - 0
     - 44,921 / 7,122 (top)
     - Release 1.0 run (top hold -4.3 ps in the shift mode at an AXI port, flat timing -1.7 ps: the shift mode's AXI budgets then counted from axi_clk)
   * - 25
     - both
     - release 1.0 (commit 65175ad), make signoff from a clean checkout
     - sign-off
     - +9.8 tile, +36.6 top
     - 0
     - +8.5 tile, +11.5 top
     - -
     - 0
     - 21,574 / 3,700 (tile), 44,921 / 7,122 (top)
     - Release 1.0 run (tile SIGNOFF PASS, top SIGNOFF OPEN on the prism interval goal)
