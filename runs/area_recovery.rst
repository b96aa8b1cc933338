Area recovery for release 1.1
=============================

Release 1.0's routed tile was 54.4% full against the specification's 58%,
because its outline had been sized from the synthesized netlist with an
estimated growth that the tree, repair and taps did not reach. This record
covers the runs that took the tile to 58%, derived the top's die from the
smaller tile, and set the layout's don't-use list before every step that
sizes or inserts cells. Runs 26 to 33 of the run table belong to it.

Don't-use list
--------------

The flow sets its don't-use list in its global placement, resize, clock tree
and global route steps. Its floorplan step repairs setup before that, and our
placement repair and the top's repeater hook ran without the list. Release
1.0's final netlists held 2,288 listed cells in the tile and 3,481 in the
top, mostly ``INVxp33``, ``NAND2xp67`` and ``XOR2xp5``, and the synthesized
netlists none. The count comes from ``scripts/dont_use_count.py``
(``make check-dont-use``), which fails on release 1.0's netlists::

   dsc_tile: 2288 instances of 44 refused cells, 908 let in
   dsc_top: 3481 instances of 55 refused cells, 3023 let in
   FAIL: refused don't-use cells in dsc_tile 2288 instances of 44 cells, dsc_top 3481 instances of 55 cells

Each of those hooks now sets the list first. Cells that stay in by a written
exception are the HB hold buffers, which hold repair alone may use, and the
top's two scan-enable delay cells (also HB cells), the synthesized clock
gates, and the tile's root gate, which the tile's clock-tree script puts in
LVT. In release 1.0, 217 HB cells of the top and 17 of the tile had come
from other repair steps. With the list set everywhere, hold repair is the
only step that can add or resize one.

Run 26 set the list in every step of the tile at release 1.0's outline. The
flow's final report gave setup +6.8 ps, the same as release 1.0's flow report
on that outline, with 3,712.5 um2 of cells against 3,699.7 um2. An earlier
attempt that set the list in the placement repair alone (record "Hold
repair") had left the placed tile at -45.3 ps. The later repairs, which
always had the list, recover that.
Run 32 placed and routed the top at release 1.0's outline with
the list set (flow report setup +7.3 ps on ``cand_ready`` into the output
buffer, global-route wire length 440,607 um).

Tile outline
------------

Utilization is counted as sign-off counts it, all standard cells with the
tap cells, without fill and decap. Release 1.0's routed tile held 3,731.3
um2 of such cells in a core of 6,861.7 um2. Run 27 first sized the core
from the cells without taps (3,699.7 um2 over 0.58), 79.866 x 79.92 um, and
routed at 58.7%. Sized from the count that sign-off uses, the core is 80.244
x 80.46 um (1,486 sites, 149 row pairs), and runs 30 and 31 routed it at
58.0%. The specification gives the derivation and the band of 57 to 59%.

The floorplan check (``make check-floorplan-routed``) now holds the routed
tile to the band. On release 1.0's routed tile::

   MISS  routed utilization 54.4% within 57.0 to 59.0% (3731.3 of 6861.7 um2)
   FAIL check_floorplan dsc_tile: 1 misses

Tile timing
-----------

Run 30, the first at the new core, closed at +5.8 ps in the flow's final
report on a slab tester's comparator, a ripple of 15 ``MAJx2`` cells of which
12 were still RVT::

   gen_tester[0].u_tester.scaled_enter[2][0]$_DFFE_PP_ -> gen_tester[0].u_tester.compare_ok[2]$_DFFE_PP_
   ... 12 x MAJx2_ASAP7_75t_R, 41 ps each, 3 x MAJx2_ASAP7_75t_L, 31 ps each
                               5.8   slack (MET)

Repair stops once a path meets the SDC, so the chain was left in RVT. Run 27
on the denser core had the same kind of path at +17.5 ps, so the slack
followed the repair's stopping point, not the density. From run 31 on, the
tile's repair aims at 20 ps of setup slack (``SETUP_SLACK_MARGIN``). The slab
testers' worst paths then signed off at +31.4 ps, against +9.8 ps in release
1.0.

The tile's worst setup path is now the root clock gate's enable, from a port
budget of 470 ps counted from the registers' mean clock arrival, while the
gate itself is clocked at the tile's root. Its slack moved between +6 and
+16 ps from run to run. Run 35 repeats run 34's settings at release 1.0's
outline, so the two differ only by the core::

   run 34 (new core)        tile_id[0] -> u_root_gate.u_icg   +6.2 ps
     reference arrival 243.0 ps, enable arrival 877.2 ps (rising), gate clock 24.6 ps, setup 54.2 ps
   run 35 (release 1.0 core) tile_id[0] -> u_root_gate.u_icg  +15.6 ps
     reference arrival 240.3 ps, enable arrival 882.0 ps (falling), gate clock 24.0 ps, setup 39.4 ps

The enable arrives 4.8 ps earlier on the smaller tile, so the shrink costs
the path nothing. What sets the slack is the edge that ends it: the clock
gate's setup time is 54 ps for a rising enable and 39 ps for a falling one,
and which edge is worse depends on the polarity that repair leaves in the
seven cells between the port buffer and the gate. Release 1.0 had a falling
edge there (+12.8 ps), run 27 neither edge below +20.7 ps. The repair cannot
shorten the path further (its last rounds end with the enable as the worst
endpoint), so it is listed under the weaknesses.

Hold read +7.9 ps at sign-off in run 31 with the repair's 5 ps margin, and
+7.7 ps in run 33 with 8 ps, both on a tester's ``delta_mant`` into
``capture_origin`` (release 1.0: +8.5 ps). With 12 ps the tile reads
+10.7 ps (run 34), with 3,707.4 um2 of cells against 3,708.4 um2 in run 33.

Top outline and congestion
--------------------------

The top's die follows from the tile's view in the top's floorplan script.
Its width falls by four tile widths less, its height by two, and the die from
455.17 x 207.36 um to 446.09 x 201.96 um. The specification gives the
derivation.

Run 28, the first top on the smaller tile, showed the SRAM columns in a new
order: the group bounds had gone to the bottom of the inner column, and the
staging SRAM to the bottom of the outer one. The column lists were sorted by
the database objects' handles, whose order follows memory addresses and had
turned over with the new tile view. The placed wire length rose from 339,480
um to 408,496 um, and the global router's from 443,124 um to 524,844 um, with
the feeder logic spread along the south margin. The columns are now sorted by
instance name and put in release 1.0's order (run 29: 346,138 um placed,
451,128 um routed globally).

The release candidate (run 36, commit 10cbaf6) failed the top's sign-off on
one slack item, and the flat timing on the same path::

   fail setup/func/SS: -0.006447 ns (at least 0), cand_ready to u_cand_output.out_q[11]$_DFFE_PP_/D; 2 of 20953 endpoints miss, by 0.006569 ns in all
   FAIL: build/flat/func.slow.rpt: setup slack -5.7 ps

The flow's final report had read every path at +6.0 ps or more. The output
register was clocked 58 ps ahead of the registers' mean arrival, from which
the port budget of ``cand_ready`` counts, and hold repair had put three
buffers (89 ps) on its D pin. The top's repair now aims at 20 ps of setup
slack as the tile's does. The top's slack check then read setup +32.2 ps
(``cand_ready`` into ``out_q[87]``) and hold +10.0 ps, and the flat timing
setup +25.0 ps, hold +9.4 ps and 62.2 ps of skew. It costs 259 um2 of the
top's cells (7,225.8 to 7,484.7 um2).

The same commit centres the top's M8 pairs on the core, since at the smaller
height the grid's fixed offset fitted only nine pairs and left the core's
northmost 18 um without M8 (design review R21).

The top's own cells on the placed top, by part of the core (standard cells
without fill, over the area outside the macros), and the global route of
the placed top (``flow/common/congestion.tcl``, adjustment 0.25)::

   part of the core          release 1.0   release 1.1
   west strip                 40.1%         32.6%
   spine (soft blockage)       2.5%          3.1%
   south margin               10.8%         30.7%
   north margin               10.3%         19.0%
   whole free core            22.1%         23.5%   (floorplan check)

   overflowing gcell edges    24 (24 tracks)           208 (218 tracks), all with free tracks
   tightest area              94% at (91.2, 16.0) um   108% at (96.9, 11.4) um
   wire length                427,694 um               528,543 um

The spine keeps its width and its wires and carries no more than before. The
west strip lost 5.4 um of height, but the placer did not crowd it: in the
release run it moved part of the feeder logic out along the south margin
(and, less, the north margin), so the strip is emptier and the margins fuller,
and the tightest area is now the strip's south-east corner, where the feeders
meet the south margin. Run 29, on an almost identical outline, had kept that
logic in the strip with 3 overflowing edges, so the spread is a choice of the
placer between runs and not forced by the outline. Detailed routing closed
it (sign-off's routing and DRC items in the release run).

Before and after
----------------

Release 1.0's run against release 1.1's (``make signoff`` on clean checkouts
of commits 65175ad and fb2f346). The tables are the output of
``scripts/release_figures.py`` on the build folders of the two runs.

.. Generated by scripts/release_figures.py from the build folders of two
   make signoff runs on clean checkouts:
   before commit 65175ad
   after commit fb2f346

.. list-table:: dsc_tile
   :header-rows: 1

   * - Figure
     - before
     - after
   * - sign-off verdict
     - PASS
     - PASS
   * - die size (um)
     - 84.672 x 85.320
     - 82.404 x 82.620
   * - die area (um2)
     - 7,224.2
     - 6,808.2
   * - core size (um)
     - 82.512 x 83.160
     - 80.244 x 80.460
   * - core area (um2)
     - 6,861.7
     - 6,456.4
   * - routed utilization (%)
     - 54.38
     - 57.89
   * - synthesized cells
     - 19,410
     - 19,410
   * - placed cells (final)
     - 21,574
     - 21,426
   * - hold buffers (holdN instances)
     - 290
     - 270
   * - HB cells (all)
     - 184
     - 199
   * - standard-cell area (um2)
     - 3,699.7
     - 3,707.4
   * - wire length (um)
     - 99,392
     - 95,124
   * - worst setup slack, func SS (ps)
     - +9.8
     - +6.2
   * - worst setup slack, func TT (ps)
     - +135.0
     - +130.6
   * - worst setup slack, func FF (ps)
     - +201.1
     - +200.5
   * - worst setup slack, shift SS (ps)
     - +7041.8
     - +7035.2
   * - worst setup slack, shift TT (ps)
     - +7164.0
     - +7159.6
   * - worst setup slack, shift FF (ps)
     - +7230.1
     - +7229.5
   * - worst hold slack, func SS (ps)
     - +30.0
     - +36.0
   * - worst hold slack, func TT (ps)
     - +17.1
     - +19.4
   * - worst hold slack, func FF (ps)
     - +8.5
     - +10.7
   * - worst hold slack, shift SS (ps)
     - +30.0
     - +36.0
   * - worst hold slack, shift TT (ps)
     - +17.1
     - +19.4
   * - worst hold slack, shift FF (ps)
     - +8.5
     - +10.7
   * - sign-off power (mW)
     - 5.532
     - 5.585
   * - total leakage (mW)
     - 0.009236
     - 0.01044
   * - IR drop, worst rail (% / mV)
     - 0.196 / 1.37
     - 0.180 / 1.26
   * - IR drop, VDD (% / mV)
     - 0.196 / 1.37
     - 0.152 / 1.06
   * - IR drop, VSS (% / mV)
     - 0.182 / 1.28
     - 0.180 / 1.26
   * - idle share, the tiles (%)
     - 3.93 (worst of 2 seeds)
     - 4.44 (worst of 2 seeds)

.. list-table:: dsc_top
   :header-rows: 1

   * - Figure
     - before
     - after
   * - sign-off verdict
     - OPEN
     - OPEN
   * - die size (um)
     - 455.166 x 207.360
     - 446.094 x 201.960
   * - die area (um2)
     - 94,383.2
     - 90,093.1
   * - core size (um)
     - 450.846 x 203.040
     - 441.774 x 197.640
   * - core area (um2)
     - 91,539.8
     - 87,312.2
   * - routed utilization (%)
     - 77.12
     - 77.45
   * - synthesized cells
     - 29,620
     - 29,455
   * - placed cells (final)
     - 44,921
     - 47,655
   * - hold buffers (holdN instances)
     - 2,394
     - 2,277
   * - HB cells (all)
     - 1,554
     - 1,301
   * - standard-cell area (um2)
     - 7,122.2
     - 7,484.7
   * - wire length (um)
     - 370,895
     - 458,537
   * - worst setup slack, func SS (ps)
     - +36.6
     - +32.2
   * - worst setup slack, func TT (ps)
     - +175.0
     - +167.5
   * - worst setup slack, func FF (ps)
     - +244.0
     - +233.1
   * - worst setup slack, shift SS (ps)
     - +6796.7
     - +6825.1
   * - worst setup slack, shift TT (ps)
     - +7019.8
     - +7022.5
   * - worst setup slack, shift FF (ps)
     - +7140.7
     - +7131.7
   * - worst hold slack, func SS (ps)
     - +33.7
     - +33.9
   * - worst hold slack, func TT (ps)
     - +18.9
     - +19.3
   * - worst hold slack, func FF (ps)
     - +11.5
     - +10.0
   * - worst hold slack, shift SS (ps)
     - +33.7
     - +33.9
   * - worst hold slack, shift TT (ps)
     - +18.9
     - +19.3
   * - worst hold slack, shift FF (ps)
     - +11.5
     - +10.0
   * - sign-off power (mW)
     - 89.224
     - 90.711
   * - total leakage (mW)
     - 0.7955
     - 0.8022
   * - IR drop, worst rail (% / mV)
     - 1.101 / 7.71
     - 1.148 / 8.03
   * - IR drop, VDD (% / mV)
     - 1.101 / 7.71
     - 1.148 / 8.03
   * - IR drop, VSS (% / mV)
     - 0.894 / 6.26
     - 0.895 / 6.27
   * - idle share, the top's own cells (%)
     - 9.86 (worst of 2 seeds)
     - 9.44 (worst of 2 seeds)
   * - idle share, the whole die (%)
     - 5.44 (worst of 2 seeds)
     - 5.78 (worst of 2 seeds)
   * - flat setup, func slow (ps)
     - +6.8
     - +25.0
   * - flat setup, func fast (ps)
     - +239.4
     - +235.0
   * - flat setup, shift slow (ps)
     - +6727.1
     - +6772.5
   * - flat setup, shift fast (ps)
     - +7101.0
     - +7100.8
   * - flat hold, func slow (ps)
     - +30.6
     - +32.9
   * - flat hold, func fast (ps)
     - +8.7
     - +9.4
   * - flat hold, shift slow (ps)
     - +30.6
     - +32.9
   * - flat hold, shift fast (ps)
     - +8.7
     - +9.4
   * - flat skew, func slow (ps)
     - 38.5
     - 62.2
   * - flat skew, func fast (ps)
     - 40.3
     - 43.4
   * - flat skew, shift slow (ps)
     - 38.5
     - 62.2
   * - flat skew, shift fast (ps)
     - 40.3
     - 43.4
