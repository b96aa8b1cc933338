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
accounting as the reason (record "Prism interval of the workload run"). Release 1.3 took release 1.2's
counter (record "ECO for release 1.2") into ``rtl/``, and its synthesis is
release 1.2's netlist. The output buffer's resizing changed the candidate output and the tile
bus, with the in-flight bound of the specification as the reason (record
"Output buffer sized to its use"). Commit 21cf0e9 changed the control unit,
the register interface and the candidate output, with two unit tests that
fail before it as the reason (record "Power-up reset and STATUS.idle
mends").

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
   * - 26
     - tile
     - don't-use list set before every sizing step, release 1.0 outline
     - final report
     - +6.8
     - 0
     - +30.0 (SS)
     - -
     - -
     - 21,412 / 3,712.5
     - Area recovery for release 1.1
   * - 27
     - tile
     - core 79.866 x 79.92 um, sized from the cells without taps
     - sign-off
     - +20.7
     - 0
     - +10.1
     - -
     - 0
     - 21,404 / 3,718.5
     - Area recovery for release 1.1
   * - 28
     - top
     - top on run 27's tile, SRAM columns sorted by object handle
     - final report
     - +8.6
     - 0
     - +34.7 (SS)
     - -
     - -
     - 47,410 / 7,438.8
     - Area recovery for release 1.1
   * - 29
     - top
     - SRAM columns sorted by instance name
     - final report
     - +24.0
     - 0
     - +32.6 (SS)
     - -
     - -
     - 45,651 / 7,268.5
     - Area recovery for release 1.1
   * - 30
     - tile
     - core 80.244 x 80.46 um, sized from the cells with taps
     - final report
     - +5.8
     - 0
     - +27.7 (SS)
     - -
     - -
     - - / 3,713.2
     - Area recovery for release 1.1
   * - 31
     - both
     - tile repair aims at 20 ps of setup slack; top on that tile
     - sign-off (tile), final report (top)
     - +8.1 tile, +39.1 top
     - 0
     - +7.9 tile
     - -
     - 0 (tile)
     - - / 3,709.5 (tile), 44,727 / 7,101.0 (top)
     - Area recovery for release 1.1
   * - 32
     - top
     - release 1.0 outline with the don't-use list and the columns by name
     - final report
     - +7.3
     - 0
     - +35.6 (SS)
     - -
     - -
     - 45,263 / 7,236.1
     - Area recovery for release 1.1
   * - 33
     - both
     - tile hold margin 8 ps; top on that tile
     - sign-off (tile), final report (top)
     - +7.9 tile, +23.6 top
     - 0
     - +7.7 tile
     - -
     - 0 (tile)
     - - / 3,708.4 (tile), 44,816 / 7,205.9 (top)
     - Area recovery for release 1.1
   * - 34
     - tile
     - tile hold margin 12 ps
     - sign-off slack
     - +6.2
     - 0
     - +10.7
     - -
     - -
     - 21,426 / 3,707.4
     - Area recovery for release 1.1
   * - 35
     - tile
     - run 34's settings at release 1.0's outline
     - sign-off slack
     - +15.6
     - 0
     - +11.3
     - -
     - -
     - 21,405 / 3,709.7
     - Area recovery for release 1.1
   * - 36
     - both
     - release candidate (commit 10cbaf6), make signoff from a clean checkout
     - sign-off
     - +6.2 tile, -6.4 top
     - -0.007 (top)
     - +10.7 tile, +10.9 top
     - -
     - 0
     - 21,426 / 3,707.4 (tile), 45,257 / 7,225.8 (top)
     - Area recovery for release 1.1 (tile SIGNOFF PASS; top SIGNOFF FAIL on cand_ready into the output register, flat timing -5.7 ps)
   * - 37
     - both
     - release 1.1 (commit fb2f346), make signoff from a clean checkout
     - sign-off
     - +6.2 tile, +32.2 top
     - 0
     - +10.7 tile, +10.0 top
     - -
     - 0
     - 21,426 / 3,707.4 (tile), 47,655 / 7,484.7 (top)
     - Area recovery for release 1.1 (tile SIGNOFF PASS, top SIGNOFF OPEN on the prism interval goal)
   * - 38
     - top
     - ECO on release 1.1's routed top, first run: repair free on every net
     - ECO to GDS
     - -107.9 (flow report)
     - -1,773
     - +32.9 (flow report, SS)
     - -
     - 0
     - -
     - ECO for release 1.2
   * - 39
     - top
     - ECO: new cells start at the mean of their released neighbours, released nets held
     - sign-off, layout
     - +31.3
     - 0
     - +4.5
     - 4
     - 0
     - not counted / 7,542.2
     - ECO for release 1.2 (parasitics failed on unescaped names, port buffer rule on s_axi_wdata[6])
   * - 40
     - top
     - ECO: names escaped, port buffer for s_axi_wdata[6]
     - sign-off, layout
     - +33.2
     - 0
     - +10.0
     - -
     - 0
     - not counted / 7,543.3
     - ECO for release 1.2 (name clash, scan_en net slew 348 ps)
   * - 41
     - top
     - ECO: test enables spread, nets with new loads open to repair, scan run by clock net
     - sign-off, layout
     - +33.1
     - 0
     - +10.0
     - -
     - 0
     - not counted / 7,579.4
     - ECO for release 1.2 (status clock leaf slew 68.4 ps at TT)
   * - 42
     - top
     - ECO: three new leaf buffers for the counter's flops
     - sign-off, layout
     - +14.4
     - 0
     - +10.0
     - 4
     - 0
     - 48,620 / 7,589.5
     - ECO for release 1.2 (every layout check passed)
   * - 43
     - top
     - feeder regions holding registers only
     - placement, global route
     - -
     - -404,534 (placement)
     - -
     - 1,275,595
     - -
     - -
     - Top floorplan by data flow (logic kept out of the regions)
   * - 44
     - top
     - logic joins its nearest register's group
     - placement, global route
     - -
     - -45,483 (placement)
     - -
     - 30,994
     - -
     - -
     - Top floorplan by data flow (inferred clock gates in the south margin)
   * - 45
     - top
     - clock gates join their registers' groups
     - placement, global route
     - -195.7
     - -206.7
     - +8.4
     - 44
     - -
     - 34,768 / 6,204.7
     - Top floorplan by data flow (run control in the interface's region)
   * - 46
     - top
     - run 45, placement not timing-driven
     - placement, global route
     - -
     - -
     - -
     - 28,922
     - -
     - -
     - Top floorplan by data flow (not taken)
   * - 47
     - top
     - reset and run control in no region, whole flow
     - clock tree
     - -269.1
     - -
     - -
     - -
     - -
     - -
     - Top floorplan by data flow (no room for hold cells)
   * - 48
     - top
     - groups released after global placement
     - final report
     - -113.1
     - -3,083.3
     - +28.8
     - 58
     - 0
     - 48,528 / 7,464.8
     - Top floorplan by data flow (gated clock routed round the corner)
   * - 49
     - top
     - output buffer's gates in no group, repair at 32 ps
     - sign-off slack
     - +55.3
     - 0
     - +11.7
     - 92
     - 0
     - 47,498 / 7,500.0
     - Top floorplan by data flow (scan_en delay cell slew)
   * - 50
     - top
     - placer density 0.70
     - placement, global route
     - -
     - -
     - -
     - 29,150
     - -
     - -
     - Top floorplan by data flow (not taken)
   * - 51
     - top
     - plain buffer behind the scan_en delay cells
     - sign-off slack
     - +35.4
     - 0
     - +10.7
     - 97
     - 0
     - 48,005 / 7,520.8
     - Top floorplan by data flow
   * - 52
     - top
     - group loader across the strip, output buffer's logic grouped, bank released
     - sign-off slack
     - +42.4
     - 0
     - +11.2
     - 107
     - 0
     - 47,175 / 7,440.8
     - Top floorplan by data flow (bank registers drawn out of the strip)
   * - 53
     - top
     - partial blockages on SRAM pin edges
     - detailed placement
     - -
     - -
     - -
     - -
     - -
     - -
     - Top floorplan by data flow (DPL-0033)
   * - 54
     - top
     - bus bank keeps its region
     - final report
     - 0
     - 0
     - +33.5
     - 95
     - 0
     - 46,836 / 7,459.5
     - Top floorplan by data flow
   * - 55
     - top
     - rows on the north edge left to the port buffers
     - final report
     - -15.6
     - -
     - +29.3
     - 56
     - 0
     - 46,787 / 7,412.4
     - Top floorplan by data flow (ray_valid into the loader's root gate)
   * - 56
     - top
     - clock gates join their groups after the registers
     - sign-off slack
     - +54.6
     - 0
     - +11.1
     - 33
     - 0
     - 46,586 / 7,414.1
     - Top floorplan by data flow (taken)
   * - 57
     - top
     - bus bank's logic in its group
     - sign-off slack
     - +23.4
     - 0
     - +6.5
     - 4
     - 0
     - 46,565 / 7,385.6
     - Top floorplan by data flow (not taken)
   * - 58
     - both
     - release 1.3 run (commit 574b471), make signoff from a clean checkout
     - sign-off
     - +6.2 tile, +54.6 top
     - 0
     - +10.7 tile, +11.1 top
     - 33
     - 0
     - 21,426 / 3,707.4 (tile), 46,586 / 7,414.1 (top)
     - Release 1.3 run (tile SIGNOFF PASS, top SIGNOFF OPEN on the prism interval goal)
   * - 59
     - top
     - release 1.3's floorplan with the one-word output buffer
     - sign-off slack
     - +50.2
     - 0
     - +10.8
     - 38
     - 0
     - 46,634 / 7,290.6
     - Output buffer sized to its use (not taken)
   * - 60
     - top
     - bus bank's multiplexers in its group
     - sign-off slack
     - +12.9
     - 0
     - +10.2
     - 1
     - \-
     - \-
     - Output buffer sized to its use (not taken)
   * - 61
     - top
     - stall tree's first register beside the cand_* pins
     - sign-off slack
     - +2.9
     - 0
     - +11.2
     - 1
     - \-
     - \-
     - Output buffer sized to its use (not taken)
   * - 62
     - top
     - reset entry register beside rst_n
     - sign-off slack
     - +18.1
     - 0
     - +10.6
     - 5
     - \-
     - \-
     - Output buffer sized to its use (not taken)
   * - 63
     - top
     - run 62 without the bus bank's multiplexers in its group
     - sign-off slack
     - +43.0
     - 0
     - +4.6
     - 41
     - \-
     - \-
     - Output buffer sized to its use (not taken)
   * - 64
     - top
     - repair aims at 45 ps of setup
     - sign-off slack
     - +63.4
     - 0
     - +8.6
     - 3
     - \-
     - \-
     - Output buffer sized to its use (not taken)
   * - 65
     - top
     - repair keeps 16 ps of hold
     - sign-off slack
     - +58.1
     - 0
     - +12.4
     - 3
     - \-
     - 46,830 / 7,260.4
     - Output buffer sized to its use (taken; its electrical miss was not seen)
   * - 66
     - top
     - repair after global routing with scan_en's case lifted, 10% slew margin
     - sign-off slack
     - -71.4
     - -72.0
     - +12.6
     - 3
     - \-
     - \-
     - Output buffer sized to its use (not taken)
   * - 67
     - top
     - run 66 without the slew margin
     - global route
     - \-
     - \-
     - \-
     - 3
     - \-
     - \-
     - Output buffer sized to its use (stopped)
   * - 68
     - top
     - drivers of the tiles' scan_en pins sized up after global routing
     - sign-off slack
     - +58.7
     - 0
     - +12.2
     - 3
     - 0
     - 46,830 / 7,260.7
     - Output buffer sized to its use (commit aacfd7c)
   * - 69
     - both
     - run of commit 11978ff, make signoff from a clean checkout
     - sign-off
     - +6.2 tile, +58.1 top
     - 0
     - +10.7 tile, +12.4 top
     - 3
     - 0
     - 21,426 / 3,707.4 (tile), 46,830 / 7,260.4 (top)
     - Output buffer sized to its use (tile SIGNOFF PASS, top SIGNOFF FAIL on two slew pins)
   * - 70
     - both
     - run of commit 76b5f72, make signoff from a clean checkout (release 1.4)
     - sign-off
     - +6.2 tile, +58.7 top
     - 0
     - +10.7 tile, +12.2 top
     - 3
     - 0
     - 21,426 / 3,707.4 (tile), 46,830 / 7,260.7 (top)
     - Output buffer sized to its use (tile SIGNOFF PASS, top SIGNOFF OPEN on the prism interval only)
   * - 71
     - top
     - release run's build, the repairs without their last step
     - sign-off slack
     - +55.1
     - 0
     - +13.3
     - 3
     - \-
     - \-
     - Output buffer sized to its use (flat skew 39.7 ps at SS; scratch, not released)
   * - 72
     - top
     - release run's build, the clock tree kept through the repair after global routing
     - sign-off slack
     - +57.3
     - 0
     - +11.8
     - 3
     - \-
     - \-
     - Output buffer sized to its use (flat skew 41.2 ps at SS; scratch, not released)
   * - 73, 74
     - top
     - run 72 with the tree builder's skew limit at 24 and 20 ps
     - sign-off slack
     - +57.3
     - 0
     - +11.8
     - 3
     - \-
     - \-
     - Output buffer sized to its use (netlist equal to run 72's)
   * - 75
     - tile
     - release 1.4's placement: gates merged by placed spread, the tree built as before, on root nets only, with the gates' nets held, and from BUFx4f to BUFx12f at 75 ps
     - clock tree (placement estimate)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 235 gates, 69 to 317 tree buffers
     - Clock network for its load (scratch; root gate to mean 202.1 ps, tile 3.440 mW against 4.651)
   * - 76
     - tile
     - merged gates in the flow, release 1.4's outline
     - routed
     - 0
     - 0
     - +33.3
     - \-
     - \-
     - 223 gates / 3,447.0
     - Clock network for its load (53.9% routed, below the band)
   * - 77
     - tile
     - outline from the routed cells without taps, 76.95 x 77.22 um core
     - routed
     - 0
     - 0
     - +31.5
     - \-
     - \-
     - \- / 3,455.4
     - Clock network for its load (58.6% with taps, at the band's top)
   * - 78
     - both
     - tile outline 77.27 x 77.76 um with taps; top with the tile's tree settings
     - sign-off slack
     - +36.0 tile, +56.6 top
     - 0
     - +11.3 tile, +14.3 top
     - \-
     - \-
     - 3,447.4 (tile)
     - Clock network for its load (tile 57.9%; flat skew 47.7 ps at SS)
   * - 79
     - top
     - run 78 without the trunks' non-default rule
     - flat timing
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Clock network for its load (flat skew 51.1 ps at SS, not taken)
   * - 80
     - top
     - run 78 with release 1.4's tree buffers (BUFx8 to BUFx16f) at 60 ps
     - flat timing
     - +27.6 (flat)
     - \-
     - +11.9 (flat)
     - \-
     - \-
     - 2,491 hold buffers
     - Clock network for its load (flat skew 40.1 ps at SS, 25.3 ps at FF)
   * - 81
     - both
     - run of commit 9dc3175, make signoff from a clean checkout (release 1.5)
     - sign-off
     - +36.0 tile, +66.5 top
     - 0
     - +11.3 tile, +14.7 top
     - 12
     - 0
     - 20,138 / 3,447.4 (tile), 44,304 / 6,778.5 (top)
     - Clock network for its load (tile SIGNOFF PASS, top SIGNOFF OPEN on the prism interval only; 37.43 mW at full load)
   * - 82
     - tile
     - 1.125 GHz grade from release 1.5's netlist, Vt step ahead of the placement's setup repair
     - placement
     - -2.1
     - -2.1
     - \-
     - \-
     - \-
     - 157 SLVT cells, 68 left after repair
     - The 1.125 GHz speed grade
   * - 83
     - tile
     - run 82 with the Vt step behind setup repair, its SLVT cells held from later repairs
     - placement
     - +34.3
     - 0
     - \-
     - \-
     - \-
     - 108 SLVT cells, 3,391.0
     - The 1.125 GHz speed grade
   * - 84
     - tile
     - run 83 to GDS, flops left free of the hold, SLVT fill
     - final report
     - +27.9
     - 0
     - +32.3
     - \-
     - \-
     - 125 SLVT cells, 3,457.7; pins moved
     - The 1.125 GHz speed grade
   * - 85
     - top
     - on run 84's tile, base settings
     - final report
     - +46.5
     - 0
     - +38.8
     - 1
     - \-
     - 44,733; 3,090 hold buffers
     - The 1.125 GHz speed grade
   * - 86
     - tile
     - run 84 with release 1.5's pins from its hand-off table
     - final report
     - +22.6
     - 0
     - +28.5
     - \-
     - \-
     - 89 SLVT cells, 3,475.5
     - The 1.125 GHz speed grade
   * - 87
     - top
     - on run 86's tile, base settings (repair at 45 ps)
     - final report
     - +10.2
     - 0
     - +34.3
     - 2
     - \-
     - 44,610; 3,407 hold buffers
     - The 1.125 GHz speed grade
   * - 88
     - top
     - run 87 with repair at 35 ps
     - final report
     - +35.2
     - 0
     - +31.7
     - 0
     - \-
     - 44,576; 3,103 hold buffers; flat +23.7 / +11.5
     - The 1.125 GHz speed grade
   * - 89
     - top
     - run 88 with no buffer removal in any repair
     - final report
     - -117.6
     - \-
     - +30.4
     - 54
     - \-
     - 50,118; 2,626 hold buffers
     - The 1.125 GHz speed grade
   * - 90
     - top
     - run 88 with no buffer removal after global routing
     - final report
     - -4.5
     - \-
     - +31.7
     - 0
     - \-
     - 45,653; 3,103 hold buffers
     - The 1.125 GHz speed grade
   * - 91
     - top
     - run 88 with the kit's hold buffers in the repair after global routing
     - final report
     - +36.0
     - 0
     - +32.2
     - 0
     - \-
     - 3,343 hold buffers
     - The 1.125 GHz speed grade
   * - 92
     - top
     - run 88 timed at 941 ps, with run 86's tile
     - hold buffers
     - \-
     - \-
     - \-
     - \-
     - \-
     - 2,800 hold buffers
     - The 1.125 GHz speed grade
   * - 93
     - tile
     - run 86 with hold repair at 15 ps
     - final report
     - +20.1
     - 0
     - +37.2
     - \-
     - \-
     - 89 SLVT cells, 3,469.1; sign-off slack +22.8 / +12.3 at FF
     - The 1.125 GHz speed grade
   * - 94
     - top
     - run 88's settings on run 93's tile
     - final report
     - +40.0
     - 0
     - +38.4
     - 1
     - \-
     - 44,388; 2,949 hold buffers; flat +23.9 / +12.6, skew 40.4 ps
     - The 1.125 GHz speed grade
   * - 95
     - both
     - run of commit 6521984, make signoff from a clean checkout (release 1.6, both grades)
     - sign-off
     - +22.8 tile, +36.8 top (grade)
     - 0
     - +12.3 tile, +13.7 top (grade)
     - 1 (grade top)
     - 0
     - 20,395 / 3,469.1 (grade tile), 44,388 / 6,821.1 (grade top)
     - The 1.125 GHz speed grade (grade tiles SIGNOFF PASS, grade top SIGNOFF OPEN on the prism interval only; 40.39 mW at full load; base equal to release 1.5)
   * - 96
     - both
     - run of commit 2cee5d7, make signoff from a clean checkout, with the reset and idle mends
     - sign-off
     - +61.0 top (base), +47.6 top (grade)
     - 0
     - +14.2 top (base), +11.9 top (grade)
     - 1 (base top)
     - 0
     - 43,734 / 6,729.3 (base top), 44,523 / 6,804.7 (grade top)
     - Power-up reset and STATUS.idle mends (tiles equal to release 1.5; base top SIGNOFF OPEN; grade top SIGNOFF FAIL on 64.7 ps of clock slew at TT on the candidate output's west bank; stopped in the grade's checks). A run of 49ddbc0 before it gave the same DEFs and was stopped during the top's sign-off
   * - 97
     - both
     - run of commit 45b5112, make signoff from a clean checkout (release 1.7, both grades), with the clock gates' wire estimate bounded by the half-perimeter
     - sign-off
     - +61.0 top (base), +44.9 top (grade)
     - 0
     - +14.2 top (base), +13.5 top (grade)
     - 1 (base top), 0 (grade top)
     - 0
     - 43,734 / 6,729.3 (base top), 44,099 / 6,769.4 (grade top)
     - Power-up reset and STATUS.idle mends (tiles equal to release 1.5; both tops SIGNOFF OPEN on the prism and survivor intervals and the size; grade top floorplan check failed on one culler register 0.6 um outside the west strip; 4,924 s)
   * - 98
     - both
     - run of commit d5e39b2, make signoff from a clean checkout (release 1.8, both grades), with a hard placement blockage 10.8 um wide along the tile array's west edge from the tap cells up to filler placement
     - sign-off
     - +74.6 top (base), +38.1 top (grade)
     - 0
     - +14.0 top (base), +14.2 top (grade)
     - 1 (base top), 7 (grade top)
     - 0
     - 44,433 / 6,795.0 (base top), 44,658 / 6,806.2 (grade top)
     - West strip's edge kept by a placement blockage (tiles equal to release 1.5; both tops SIGNOFF OPEN on the prism and survivor intervals and the size; floorplan checks pass at both grades; grade top 2,995 hold buffers, over its target of 2,740; 4,623 s)
   * - 99
     - top (grade)
     - the blockage left out of the spine's rows, and, in a second run, 2.7 um wide; layouts of d5e39b2 with that one edit on a copy of the build
     - routed (flow's final report)
     - +40.3 and +37.4
     - 0
     - +38.4 and +40.2
     - not read
     - not run
     - 2,804 and 2,869 hold buffers
     - West strip's edge kept by a placement blockage (the tree later than release 1.7's in both; 10.8 um kept)
