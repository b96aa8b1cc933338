Hold repair on both levels
==========================

In runs 18 and 19 hold repair added 1,310 buffers to the tile and 10,265 to
the top (named ``hold*`` in the final netlists), on a repair margin of 15 and
20 ps on top of the SDC's 10 ps hold uncertainty. Sign-off then read the worst
hold at +12.0 ps in the tile and +14.6 ps at the top. Runs 20 and 21 take the
margins from the difference between the repair's reading and sign-off's,
stitch the chains along the clock tree and let hold repair use the kit's delay
cells. Both levels were taken from synthesis to GDS again and checked with
``signoff run --only slack,electrical`` and the flat timing check.

Cause
-----

The top's hold buffers of run 19 served these endpoints:

=========================  ==============
Endpoints                  Hold buffers
=========================  ==============
scan links (SI)            6,113
register and logic paths   2,154
SRAM inputs                1,153
ray and triangle inputs    833
other inputs               12
=========================  ==============

The chains were stitched along a snake through 5.4 um bands, without regard
to the clock network, so only 3,210 of the top's 8,288 links joined two flops
on one clock net. On the database behind the tree and ahead of repair, 4,398
SI pins were under the 20 ps margin at the fast corner. The 3,968 of them whose
two flops hung on different leaves made up 33.2 of the 33.8 ns of missing
hold, while the 428 links within one leaf needed 0.5 ns in all, about 1 ps
each.

Repair margin
-------------

We ran each level's global-route step again on the recorded databases. It
gave the same hold buffers (2,263 at the top, 187 in the tile) and the same
worst hold slack, and we wrote out the fast-corner hold slack of every endpoint
as the repair left it. The table compares it with sign-off's slack of the same
endpoints at FF, over the endpoints that the repair read within 10 ps of its
margin.

==========  =====  =========  ======  =======  =======  ========
Level       Mode   Endpoints  Median  99%      99.9%    Largest
==========  =====  =========  ======  =======  =======  ========
top         func   5,885      0.3 ps  3.4 ps   6.2 ps   7.6 ps
top         shift  5,885      0.3 ps  3.8 ps   7.1 ps   8.4 ps
tile        both   3,034      0.3 ps  3.0 ps   4.4 ps   4.8 ps
==========  =====  =========  ======  =======  =======  ========

The SDC's 10 ps uncertainty is in both readings, and the SRAMs' own hold is in
their Liberty arcs, so the repair only needs to cover the largest difference.
The top's largest, 8.4 ps, is ``u_regs.aresetn_entry`` in the shift mode, whose
input budget counts from the mean arrival of ``clk`` rather than of
``axi_clk``, which the flow does not time. The margins are now 9 ps at the top
and 5 ps in the tile.

Fixes
-----

* ``flow/common/scan_stitch.tcl`` takes the flops branch by branch down the
  clock network, each step to the nearest flop or branch, and runs twice: after
  the first global placement, where the branches are the clock gates, and from
  ``flow/common/clock_repair.tcl`` ahead of repair, where they are the tree's
  buffers. Buffers left without a load on the old chains are removed (52 at
  the top, 2 in the tile). The chains start at the first scan input once the
  pins are placed. The band setting ``SCAN_BAND_UM`` is gone.
* The kit's HB1xp67 to HB4xp67 fall under the platform's don't-use pattern
  ``*xp*_ASAP7*``. Their LEF pins are drawn as those of BUFx2 to BUFx4: A is a
  0.144 um M1 bar at x = 0.027 um (0.126 um on HB4), Y a 0.216 um bar at the
  cell's right edge. At FF, 1 fF and 10 ps slew they give 16, 24, 33 and 43 ps,
  against 14 ps for BUFx2, and leak 0.5 to 0.7 nW at SS against 1.9 nW. The
  hold repair behind the tree now runs alone, with the HB cells freed by
  ``unset_dont_use`` and barred again after it. The repair at global route
  sets the platform's list again, so its hold buffers are BUFx2 and BUFx4.
  Detailed routing ended with 0 violations and no cell pin without an access
  point.
* The ray and triangle input registers are not clocked late. Their nominal
  arrival lay within a few ps of the mean at both corners in run 19, and it
  does in run 21:

  ===============================  =============  =============
  Registers                        FF, median     SS, median
  ===============================  =============  =============
  ``u_group_loader.in_ray`` (128)  +1.0 ps        -3.9 ps
  ``u_prism_path.u_loader.queue``  +6.9 ps        +5.6 ps
  (262)
  ===============================  =============  =============

  The 35 to 40 ps come from the derates: the hold check takes the reference
  register's early arrival (215.4 ps at FF in run 21) against the capturing
  register's late one, and a reference pin gets no reconvergence credit, so a
  register at the mean reads 35 ps after it. Moving these registers to the
  mean changes nothing, so we left the tree as it is. Clocking them about
  25 ps early would save most of the 717 buffers that these inputs still take,
  but needs an entry under ``[[timing.offset]]`` and a look at the port skew,
  and was not tried.
* The tile's functional SDC now holds ``scan_en`` at 0 as the top's does, with
  the same reason in both files. ``flow/dsc_tile/scan_enable.tcl`` lifts the
  case while repair builds its buffer tree, as ``flow/dsc_top/repeaters.tcl``
  does at the top.
* ``scripts/flat_timing.tcl`` times ``scan_en`` in the shift sessions with the
  case lifted and the mode's port budget, and ``scripts/flat_timing_check.py``
  fails on a negative slack there. On the first layout of run 21 it failed at
  the top, where ``u_group_loader.in_ray[12]`` hung on the port's own net
  (hold -51.0 ps at FF, -71.4 ps at SS; -42.9 and -55.7 ps on the final files
  of run 19). ``flow/dsc_top/repeaters.tcl`` now puts two HB4xp67 delay cells
  at the port, after which the flat check passed.

Results
-------

Sign-off figures are from ``signoff run --only slack,electrical`` (extracted,
5% OCV), both levels PASS in both groups. Leakage is from ``report_power`` on
the final layout with its extracted parasitics at SS, standard cells only (the
top without its tiles and SRAMs).

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile, run 18
     - Tile, run 20
     - Top, run 19
     - Top, run 21
   * - hold buffers
     - 1,310
     - 275
     - 10,265
     - 2,584
   * - of which HB cells
     - 0
     - 139
     - 7
     - 1,251
   * - placed cells
     - 23,129
     - 21,545
     - 51,817
     - 44,235
   * - cell area (um2)
     - 3,851
     - 3,695
     - 7,438
     - 6,839
   * - leakage at SS (uW)
     - 124.9
     - 113.3
     - 238.8
     - 219.0
   * - scan links on one clock net
     - 1,817 of 4,409
     - 3,670 of 4,409
     - 3,210 of 8,288
     - 6,860 of 8,288
   * - setup func SS / TT / FF (ps)
     - +4.9 / +94.3 / +139.0
     - +25.0 / +146.6 / +212.6
     - +34.3 / +158.8 / +222.7
     - +29.8 / +160.9 / +229.2
   * - hold func SS / TT / FF (ps)
     - +36.8 / +20.4 / +12.0
     - +27.7 / +13.3 / +7.6
     - +44.1 / +28.0 / +16.1
     - +29.8 / +16.0 / +9.4
   * - setup shift SS (ns)
     - +7.05
     - +7.05
     - +6.80
     - +6.74
   * - hold shift SS / TT / FF (ps)
     - +36.8 / +20.4 / +12.0
     - +27.7 / +13.3 / +7.6
     - +44.1 / +28.0 / +14.6
     - +29.8 / +11.8 / +2.0

The die's standard-cell leakage at SS, the top's own cells and eight tiles,
fell from 1,238 to 1,125 uW. The top's remaining hold buffers serve register
and logic paths (1,282), the ray and triangle inputs (717), the SRAM inputs
(520) and scan links (62). Of the first group, 434 sit right behind a flop
and 405 behind a repeater. These paths join different branches of the tree,
and this run did not look at them.

In the tile's functional mode the worst path is now the root clock gate's
enable, from ``tile_id[0]`` through the input buffer to
``u_root_gate.u_icg/ENA``, at +25.0 ps (SS). The worst path between registers
is ``gen_tester[0].u_tester.delta_mant[0][8]`` to
``partial_near_high[0][18]`` at +28.1 ps. In run 18 these were +17.4 and
+12.3 ps, behind ``scan_en`` at +4.9 ps.

The flat timing check on the final files of runs 20 and 21 passed in all four
sessions:

::

   shift.fast: setup=7112.9 hold=5.0 scan_en setup=5941.5 scan_en hold=79.3 skew=39.0
   shift.slow: setup=6728.7 hold=28.0 scan_en setup=4247.5 scan_en hold=220.0 skew=62.7
   func.fast: setup=225.7 hold=7.7 skew=39.0
   func.slow: setup=21.7 hold=28.0 skew=62.7

The scan shift check passed on the final netlists (20 chains, 43,580 scan
flops), and the tile's placed netlist is equivalent to the RTL with
``scan_en`` at 0. The floorplan and scan rules passed on both placements.

Run 20's synthesis took the new functional SDC and gave 19,410 cells, against
19,383. Its placed setup repair reached +16.5 ps with ideal clocks, against
-9.1 ps for the placement behind run 18.

Open points
-----------

On run 21 we repeated the comparison of the repair's reading with sign-off's.
Outside the register interface the largest difference was 5.7 ps. Within
it, eight endpoints of ``u_regs`` read 10.5 to 12.0 ps worse at sign-off: seven
AXI registers behind the ports in the shift mode, whose budget counts from
``clk`` there, and one SI link (``u_regs.status_reset``, 11.4 ps in both
modes). These set the top's
worst hold, +2.0 ps in the shift mode at FF. A 12 ps margin would cover them
for every endpoint of the die, and timing the shift mode's port budgets in the
flow would cover them alone. In the tile the largest difference stayed at
4.7 ps.

The placement step's setup repair (``flow/common/place_repair.tcl``) and the
top's repeater hook run before the flow sets its don't-use list, so cells of
the ``*xp*`` pattern enter there (1,986 in the final tile and 3,911 at the
top of run 19). With the list set in the tile's placement repair, the worst
placed slack went from +16.5 to -45.3 ps, since the repair could no longer
rebuild the comparators with them. The list is left as it was.

Not run: the whole sign-off (DRC, LVS, clocks and port skew, levels, power and
the rest), ``--early`` on either placement, the equivalence check of the top,
and idle power.

Margin after run 21
-------------------

The top's margin was then set to 12 ps, the largest difference seen in runs
19 and 21, so that it covers those eight endpoints as well. On the same RTL
that layout took 2,338 hold buffers, and ``signoff run --only
slack,electrical`` read setup +26.0 ps at SS and hold +11.3 ps (func) and
+9.3 ps (shift) at FF. With the changed walker (commit 39c86f5) it read setup
+12.3 ps and hold +5.0 ps, with 2,458 hold buffers. The release run's figures
are in the run table.

In the release run (commit 65175ad) the top had 2,394 hold buffers, 1,554 of
them HB cells, and the tile 290. The tile's worst functional setup path was
then ``gen_tester[0].u_tester.delta_mant[1][8]`` to
``partial_far_high[1][21]`` at +9.8 ps (SS), and its worst path from a port
``tile_id[0]`` to the root gate's enable at +12.8 ps. Idle power was 5.58% of
full load in run 19 (a 1,000 ns sample without parasitics), 6.01% on the
netlists of run 19 over the whole windows with parasitics, and 5.44% in the
release run, which also holds the walker change, so the hold repair's own
share of that change was not measured apart.

Tile outline (run 22)
---------------------

The whole sign-off of the tile after run 20 failed its die-area goal::

   FAIL  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 7228.8 (at most 7225)

The floorplan sized the tile's core from each synthesized netlist, and the
functional SDC with ``scan_en`` held at 0 moved the netlist's area enough to
add one site column (core 82.57 um wide against the frozen 82.512 um). That
would also have widened the top by four columns. The floorplan now takes the
frozen core, 82.512 by 83.16 um, and prints the estimate beside it, which
fills 58.0% of it. The release run's tile was 7,224.2 um2.
