Top floorplan by data flow, release 1.3
=======================================

Release 1.2's top is an ECO on release 1.1's routed top, and in that top the
feeders were not where the floorplan puts them. The placer spread the walker
along the whole south margin and part of the culler along the north margin.
On release 1.1's placed top the cell density (standard-cell area over each
part's area less its macros) was 32.6% in the west strip, 30.7% in the south
margin and 19.0% in the north margin, against 40.1%, 10.8% and 10.3% in
release 1.0. Global routing of that placed top had 208 overflowing gcell
edges and 528,543 um of wire, and flat skew at SS rose to 62.4 ps. Nothing
but the outline and the SRAMs held the feeders in the strip, and only the
tile-bus bank and the output buffer had regions.

Release 1.3 lays the top out again from the sources with the feeders held in
regions of the west strip in the order of the data flow, on the same outline
and with every pin where release 1.2 has it. The tile does not change.

Sources
-------

Release 1.2's patches are now the sources: the refused-cycle counter in
``rtl/`` and the patched testbenches in ``tb/``, which equal the locked
testbench. The top synthesized from ``rtl/`` is release 1.2's patched
synthesis byte for byte (sha256 5323ea33df409fac6ca601b65d03c647e1adfe35781b07bf871a753f3dc1fd16
for both, compared on the first synthesis of this work tree against release
1.2's release-run build). The tile synthesized from the changed package is
unchanged too: its netlist, DEF, LEF, SPEF and slow and fast Liberty views
equal release 1.2's byte for byte.

The ECO patches, the ECO's sign-off configuration and its CI steps left
main. The planted wrong event (the refused-cycle counter counting the
prisms that the culler takes) is now a fault of ``signoff/dsc_top.toml`` on
``rtl/``, and a run of ``signoff run signoff/dsc_top.toml --only
lock,design,bench,faults`` caught it (faults 1 of 1, bench 15 of 15, prism
interval 1.015, survivor interval 4.041, 40,041 cycles). ``s_axi_wdata[6]``
left the unread-input list.

Pins
----

``scripts/pin_table.py`` read release 1.2's abstract (the hand-off LEF of
commit 52a016a, whose checksum it takes from that hand-off's manifest) and
wrote ``flow/dsc_top/pins.release_1_2.txt``: 513 pins, 511 signal pins with
one rectangle each and the two supplies with 21 M9 straps each. The LEF's
rectangles equal the pin placement in release 1.2's DEF at all 513 pins.
``flow/dsc_top/pins.tcl`` places every signal pin from the table as a fixed
pin before the pin placer, which then finds nothing to move, and stops the
flow if any pin differs from the table. The abstract check compares each pin
of the new LEF with the table. On release 1.2's own LEF it passed, and on a
copy with ``cand_id[0]`` moved up one M4 track it failed::

    DIFF  changed cand_id[0]: M4 446010 2256 446094 2280, release 1.2 M4 446010 2208 446094 2232
    MISS  pins as in release 1.2's table, 513 pins (1 differ) {cand_id[0]}
    FAIL check_abstract dsc_top: 1 misses

Regions
-------

The derivation of the regions is in the specification (Floorplan, Feeder
regions). Each unit's region holds its placed cell area of release 1.1's
placed top at 60%, with the logic counted in the unit of the register
nearest to it in the netlist, and the counters and the register interface
keep 144.4 um2 more free, the cell area of release 1.2's change.

The global placer keeps every cell outside a group out of the group's box,
also where the region is inclusive, and detailed placement does the same.
That decided the method, over the runs below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 55

   * - Run
     - Change
     - Result
   * - 43
     - regions holding the feeder registers only
     - The logic was kept out of the regions and pushed around them:
       placement HPWL 1,680,511 um against 417,344 um in release 1.1, and
       the router's estimate had 37.9% of the die over capacity. Stopped at
       global route.
   * - 44
     - every cell of logic joins the group of its nearest register
     - 30,994 tracks over on 18,898 gcell edges, 845,715 um. The 674
       inferred clock gates, which carry no unit's name, stood in the south
       margin beside the strip, with their gated clocks and enables
       crossing into it.
   * - 45
     - the clock gates join the group of the registers that they clock
     - 44 overflowing edges, 539,459 um, and the floorplan check passed on
       the placed top (west strip 46.4%, south 8.1%, north 0.5%). The
       output port ``cand_valid`` missed by 195.7 ps at placement, through
       the run control held in the register interface's region.
   * - 46
     - run 45 with global placement not timing-driven
     - 28,922 tracks over. Not taken.
   * - 47
     - run 45 with the reset and run control in no region, whole flow
     - The clock tree stage found no room in the rows for hold cells and
       ended at -269 ps of setup. Legalization also keeps cells out of the
       groups, and the regions cover most of the strip.
   * - 48
     - the groups are taken out after global placement
     - Setup -113.1 ps in the flow's final report. The gated clock of an
       output-buffer clock gate, inside its region, was routed 190 um round
       the output corner.
   * - 49
     - the output buffer's clock gates join no group, repair aims at 32 ps
     - Sign-off setup +55.3 ps and hold +11.7 ps, but the electrical check
       failed: the last ``scan_en`` delay cell, which repair may not size,
       drove the tree's first buffers at 0.355 ns of slew (limit 0.32 ns).
   * - 50
     - placer density 0.70
     - 29,150 tracks over on 13,446 edges, 801,629 um. Not taken.
   * - 51
     - a plain buffer behind the ``scan_en`` delay cells takes the tree
     - Sign-off setup +35.4 ps, hold +10.7 ps, electrical passed. 95
       overflowing edges, 528,250 um. The floorplan check passed on the
       routed top.
   * - 52
     - the group loader across the strip beside both of its SRAMs, the
       output buffer's logic in its group, the bus bank's group taken out
       too
     - Sign-off setup +42.4 ps, hold +11.2 ps, 102 edges, 533,344 um, flat
       skew 56.4 ps (SS) and 33.8 ps (FF). Repair then drew 7 registers of
       the bus bank east out of the strip, so the bank keeps its region.
   * - 53
     - partial placement blockages on the SRAMs' pin edges, tree skew bound
       20 ps
     - Detailed placement's check failed (DPL-0033). Dropped.
   * - 54
     - run 52 with the bus bank's region kept
     - 92 edges, 534,257 um, no negative slack in the flow's final report.
   * - 55
     - the rows along the north edge left to the AXI and scan port buffers
     - 54 edges, 517,700 um. The overflow at the strip's north-east corner,
       where the port buffers had crowded at the register interface's east
       end, was gone. The flow's final report read -15.6 ps, from
       ``ray_valid`` into the group loader's root clock gate. The tree's
       skew bound at 20 ps instead of 30 ps gave the same layout.
   * - 56
     - the clock gates join their groups after the registers
     - 32 edges, 512,687 um. Sign-off setup +54.6 ps, hold +11.1 ps, flat
       skew 36.8 ps (SS) and 36.1 ps (FF), the floorplan check passed on
       the placed and the routed top. Taken (commit c9c2acc).
   * - 57
     - run 56 with the bus bank's logic in the bank's group
     - 4 edges, 509,745 um, but sign-off hold +6.5 ps and setup +23.4 ps,
       and the flow's final report read +4.1 ps. Not taken, since hold
       would fall below release 1.2's +10.0 ps.

Runs 55 and 56 differ only in the order in which the clock gates join the
groups, so the 40 ps of setup and the 22 overflowing edges between them are
the spread of one floorplan between placements, not the effect of a change.
Runs 43 to 57 ran in a scratch copy of the work tree on 6 to 8 threads; run
56 gave the same layout on 6 and on 8 threads.

The congestion map of the release run's placed top is
``doc/images/dsc_top_congestion.png`` (``make pictures``). The remaining
overflow of run 56 is vertical, 1 to 4 tracks on each edge,
along the north edge of the bus bank's region and the spine's west end (23
of the 32 edges). The bank's multiplexers stand outside its region and pile
at its edge. Run 57 took them into the region and cleared that overflow, but
moved hold and setup below the targets, so the miss stays.

Hold repair of the divided clock
--------------------------------

The flow's hold repair loads the slow and fast corners in one session. The
closing notes of the sign-off command say that there a divided clock can get
the slow corner's latency up to its gate at the fast corner too. We measured
it on release 1.1's top, whose hold buffers release 1.2 kept, with
``scripts/hold_buffers.tcl`` and sessions of one and of two corners:

- Of its 2,277 hold buffers (180.2 um2), 1,382 are on ``clk`` to ``clk``
  paths, 868 on input ports to ``clk`` registers, 16 on ``axi_clk`` to
  ``clk``, 5 on inputs to ``axi_clk`` registers, 4 on ``clk`` to
  ``axi_clk`` and 2 on inputs timed by ``clk`` into ``axi_clk`` registers.
  By end, 973 feed SRAM inputs, 875 come from ports and 429
  are between registers.
- The layout tool gives ``axi_clk`` the same fast-corner latency in both
  sessions: 176.0 to 201.5 ps at the gate's output and 238.4 to 282.9 ps at
  the registers.
- With the hold buffers taken out of the clock-tree database, the two-corner
  session found 1,044 endpoints under the 12 ps margin and the fast-only
  session 1,043. Slack differs by at most 0.56 ps between them, and the
  one endpoint more reads 11.75 ps.
- A fast-only repair at the clock tree took 1,310 buffers instead of 1,476,
  but left slow setup at -57.6 ps on the ``ray_data`` inputs. After global
  route it ended with 2,329 buffers against 2,293 for the flow's way.

So the flow does not over-repair the divided clock here, and there is no
cause to fix in this layout. The new layout needs fewer hold buffers, since
the feeders' ports and SRAMs are close to their registers.

Results of the release run
--------------------------

The release run was ``make signoff`` on a clean checkout of commit 574b471
with ``build/`` empty, on 8 threads, with version 1.6d of the sign-off
command. It took 8,093 s, of which the first 23 minutes shared the machine
with a run of the CI steps. Steps: 14 passed, 1 open (the top's sign-off),
0 failed. The tile gave SIGNOFF PASS with the figures of release 1.2, and the
top SIGNOFF OPEN, with 29 checks passed and the prism interval goal (1.015)
open. ``make handoff`` on the same build wrote all 22 views, and the abstract
check found all 513 pins equal to release 1.2's table. The top's LEF is
release 1.2's byte for byte.

.. list-table:: The placed and the routed top against release 1.2
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.2
     - Release 1.3
   * - cell density, west strip, placed / routed
     - 32.6% / 38.4%
     - 46.4% / 54.7%
   * - cell density, south margin, placed / routed (at most 10.8%)
     - 30.7% / 37.8%
     - 7.8% / 9.1%
   * - cell density, north margin, placed / routed (at most 10.3%)
     - 19.0% / 25.4%
     - 1.1% / 1.1%
   * - cell density, spine, placed / routed
     - \- / 6.0%
     - 2.9% / 5.9%
   * - feeder registers outside the west strip (routed)
     - 1,929
     - 0
   * - free area beside the counters and the register interface
     - no region
     - 634.4 um2 routed, 240.7 um2 needed
   * - global route of the placed top, overflowing gcell edges (at most 24)
     - 208
     - 32
   * - global route of the placed top, wire (at most 451,128 um)
     - 528,543 um
     - 512,687 um
   * - routed wire at sign-off
     - 475,890 um
     - 448,768 um
   * - flat skew, SS / FF (aim 38.5 / 40.3 ps)
     - 62.4 / 43.4 ps
     - 36.8 / 36.1 ps
   * - setup slack at sign-off, SS (at least +20 ps)
     - +14.4 ps
     - +54.6 ps
   * - status gate's enable, sign-off SS / flow's final report
     - +14.4 / +12.0 ps
     - +103.6 / +95.5 ps
   * - hold slack at sign-off, FF
     - +10.0 ps
     - +11.1 ps
   * - hold buffers (area)
     - 2,304 (release 1.1's 2,277 and 27 of the ECO)
     - 1,982 (162.2 um2)
   * - top's chains 16 to 19
     - 2,216, 2,216, 2,216, 2,251
     - 2,224, 2,225, 2,225, 2,225
   * - static IR drop, VDD
     - 8.03 mV (1.15%)
     - 8.19 mV (1.17%)
   * - idle share, top's own cells / whole
     - 9.49% / 5.80%
     - 8.94% / 5.62%
   * - flops behind clock gates, top
     - 99.40%
     - 99.40%
   * - stall hold
     - held from edge 4
     - held from edge 4
   * - prism interval, survivor interval, cycles
     - 1.015, 4.041, 40,041
     - 1.015, 4.041, 40,041
   * - die
     - 90,093 um2
     - 90,093 um2

The densities of release 1.2 were read by the floorplan check on release
1.1's placed top, which is release 1.2's placement, and on release 1.2's
routed top. The flow's figure for the status gate is the ECO's final report
in release 1.2 and a timing session on the router's extraction of the final
top in release 1.3. The floorplan check failed on release 1.2's
routed top with six misses (the two margins and the walker, culler,
counter and register-interface registers outside the strip), and passed on
release 1.3's placed and routed top.

Hold buffers of release 1.3 by clock pair (``make check-hold-buffers``, the
same in both modes)::

    clock pair                            buffers   area um2     slack ps
    clk -> clk                               1238     101.17         17.2
    clk -> output (clk)                       147      11.80         53.9
    input (axi_clk) -> axi_clk                 30       2.54         18.9
    input (clk) -> axi_clk                      2       0.16         49.4
    input (clk) -> clk                        565      46.54         16.3
    total                                    1982     162.20

Flat skew with its registers (``make check-flat-timing``)::

    session       skew ps  earliest register (ps), latest register (ps)
    func.fast        36.1  u_cand_output.west[57]$_DFFE_PP_ (226.1), gen_tile[5].u_tile/rst2$_DFF_P_ (262.2)
    func.slow        36.8  u_cand_output.mid_valid$_DFF_P_ (378.0), u_tile_bus.data_q[89]$_DFFE_PP_ (414.7)

The sign-off figures of the top, release 1.2's delivered top against
release 1.3's:

.. Generated by scripts/release_figures.py from the build folders of two
   make signoff runs on clean checkouts:
   before commit 52a016a
   after commit 574b471

.. list-table:: dsc_top
   :header-rows: 1

   * - Figure
     - before
     - after
   * - sign-off verdict
     - OPEN
     - OPEN
   * - die size (um)
     - 446.094 x 201.960
     - 446.094 x 201.960
   * - die area (um2)
     - 90,093.1
     - 90,093.1
   * - core size (um)
     - 441.774 x 197.640
     - 441.774 x 197.640
   * - core area (um2)
     - 87,312.2
     - 87,312.2
   * - routed utilization (%)
     - 77.57
     - 77.37
   * - synthesized cells
     - 29,743
     - 29,743
   * - placed cells (final)
     - 48,620
     - 46,586
   * - hold buffers (holdN instances)
     - 2,304
     - 1,982
   * - HB cells (all)
     - 1,327
     - 1,168
   * - standard-cell area (um2)
     - 7,589.5
     - 7,414.1
   * - wire length (um)
     - 475,890
     - 448,768
   * - worst setup slack, func SS (ps)
     - +14.4
     - +54.6
   * - worst setup slack, func TT (ps)
     - +166.0
     - +178.0
   * - worst setup slack, func FF (ps)
     - +234.1
     - +238.6
   * - worst setup slack, shift SS (ps)
     - +6631.0
     - +6786.4
   * - worst setup slack, shift TT (ps)
     - +6865.1
     - +7007.9
   * - worst setup slack, shift FF (ps)
     - +6996.4
     - +7129.5
   * - worst hold slack, func SS (ps)
     - +33.9
     - +35.9
   * - worst hold slack, func TT (ps)
     - +19.3
     - +19.3
   * - worst hold slack, func FF (ps)
     - +10.0
     - +11.1
   * - worst hold slack, shift SS (ps)
     - +33.9
     - +35.9
   * - worst hold slack, shift TT (ps)
     - +19.3
     - +19.3
   * - worst hold slack, shift FF (ps)
     - +10.0
     - +11.1
   * - sign-off power (mW)
     - 90.808
     - 90.331
   * - total leakage (mW)
     - 0.8034
     - 0.8002
   * - IR drop, worst rail (% / mV)
     - 1.147 / 8.03
     - 1.170 / 8.19
   * - IR drop, VDD (% / mV)
     - 1.147 / 8.03
     - 1.170 / 8.19
   * - IR drop, VSS (% / mV)
     - 0.895 / 6.26
     - 0.914 / 6.39
   * - idle share, the top's own cells (%)
     - 9.49 (worst of 2 seeds)
     - 8.94 (worst of 2 seeds)
   * - idle share, the whole die (%)
     - 5.80 (worst of 2 seeds)
     - 5.62 (worst of 2 seeds)
   * - flat setup, func slow (ps)
     - +12.0
     - +27.4
   * - flat setup, func fast (ps)
     - +234.9
     - +234.3
   * - flat setup, shift slow (ps)
     - +6592.3
     - +6733.5
   * - flat setup, shift fast (ps)
     - +6976.7
     - +7097.7
   * - flat hold, func slow (ps)
     - +32.9
     - +36.1
   * - flat hold, func fast (ps)
     - +9.4
     - +10.8
   * - flat hold, shift slow (ps)
     - +32.9
     - +36.1
   * - flat hold, shift fast (ps)
     - +9.4
     - +10.8
   * - flat skew, func slow (ps)
     - 62.4
     - 36.8
   * - flat skew, func fast (ps)
     - 43.4
     - 36.1
   * - flat skew, shift slow (ps)
     - 62.4
     - 36.8
   * - flat skew, shift fast (ps)
     - 43.4
     - 36.1

Not run or not met
------------------

- Global route of the placed top has 32 overflowing gcell edges against at
  most 24, and 512,687 um of wire against at most 451,128 um. The overflow
  is 1 to 4 tracks an edge, 23 of the edges along the bus bank's north edge
  (run 57 above). The wire is 3% below release 1.2's. Run 29's figure was
  reached with pins that the pin placer put next to their logic, and the
  pins now keep release 1.2's places; that cause was not measured.
- The static IR drop is 0.16 mV above release 1.2's, at the same point.
- Flat skew is within both aims, and setup, hold, idle power, gated share,
  stall hold and the bench's figures are no worse than release 1.2's.
- The sessions of one and of two corners were compared on release 1.1's
  top only. On release 1.3 only the count by clock pair was made.
- Runs 43 to 57 were judged in a scratch copy, not from a clean checkout.
  The release run rebuilt run 56's layout exactly (the same cell count,
  cell area, overflow and wire).
- The before column of the generated table reads release 1.2's delivered top
  from the ECO's build folders of its release run.
