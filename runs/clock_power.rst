Clock network for its load
==========================

Release 1.4's clock network took 20.75 mW of the die's 49.87 mW of
standard-cell power at full load (idle-power check, SS, extracted parasitics,
seed 1). Synthesis gave every enable gates of about six registers, 723 in a
tile and 1,405 at the top, and the tree builder put a BUFx8 behind 716 of
the tile's gates. Release 1.5 merges the gates by placed spread, sizes them
for their registers, keeps the tree builder from their nets, and builds the
tile's tree from smaller buffers (specification, Clock gates and tree). The
RTL and the testbench do not change.

Breakdown before the change
---------------------------

The idle-power check now splits each level's power into gates, tree buffers
classed by the gates between them and the clock port, registers, hold
buffers and other logic (record "Idle power", Parts of the power). On
release 1.4's release run it gives, at full load:

==================================  ==========  ==========  ==========
Part                                Tiles (8)   Top         Whole
==================================  ==========  ==========  ==========
synthesized gates                   2.625 mW    0.817 mW    3.442 mW
unit and root gates                 0.011 mW    0.018 mW    0.030 mW
tree behind a synthesized gate      6.136 mW    1.528 mW    7.664 mW
tree behind a unit or root gate     5.778 mW    2.942 mW    8.720 mW
tree on the free clock              0.359 mW    0.538 mW    0.896 mW
registers                           11.626 mW   3.293 mW    14.919 mW
hold buffers                        0.031 mW    0.187 mW    0.218 mW
other logic                         10.873 mW   3.111 mW    13.984 mW
total                               37.438 mW   12.434 mW   49.872 mW
==================================  ==========  ==========  ==========

Why a buffer stood behind every gate
------------------------------------

An ICGx1 drives six registers at about 49 ps of slew at SS, within the
tree's 60 ps aim, so the aim did not call for the buffers. The tree builder
clusters the registers of every clock net that it builds and gives each
cluster a buffer of its own, and it builds every net behind a gate unless it
is told otherwise. Its log of the placement trial with the gates' nets held
(``set_dont_touch`` on each merged gate's net) shows it leaving them::

    [WARNING CTS-9354] Clock net _04894_ gets no tree: dont_touch.

Listing only the root nets for the tree builder (``-clk_nets``) left the
gates unbuffered too, but built the free clock's tree apart from the gated
one: the two registers on the free clock came 246 ps before the rest. Holding
the gates' nets lets the builder balance the whole tree with the gates'
delays counted.

Trial from release 1.4's placement
----------------------------------

Run 75 took release 1.4's placed tile and ran the merge and the tree in
scratch sessions, with wires estimated from placement and release 1.4's
activity on the cells and nets that keep their names. A trial of synthesis
with a bound on the registers behind a gate came first: 16, 32 and 64
registers gave 274, 141 and 75 gates, but the bits of one gate lay along the
whole tile (``box[79]`` to ``box[95]`` of one gate from 16 to 68 um up the
tile), so the merge is made by placed location instead, from the gates that
synthesis gives.

======================================  =======  ============  =========  ==========
Tile, placement estimate                Gates    Tree buffers  Root gate  Tile power
                                                               to mean
======================================  =======  ============  =========  ==========
release 1.4                             723      849           222.9 ps   4.651 mW
merged, tree as in release 1.4          235      317           226.2 ps   3.709 mW
merged, root nets only                  235      69            238.8 ps   3.465 mW
merged, gates' nets held                235      75            206.1 ps   3.495 mW
as above, BUFx4f to BUFx12f at 75 ps    235      80            202.1 ps   3.440 mW
======================================  =======  ============  =========  ==========

The last row is the tile's setting. The tree with the large buffers, or a
slew aim of 45 or 60 ps with the small ones, moved the tile by less than
0.05 mW and the root gate's delay by less than 4 ps.

Layout runs
-----------

Run 76 laid the tile out with the merge on release 1.4's outline. The gates
fell from 723 to 223 and the placed tile passed the equivalence proof with
the merged gates. The routed tile held 3,477 um2 at 53.9% of the old core,
below the band, so the outline was derived again (run 77 took the cells
without taps and routed at 58.6%, run 78 with them). In run 78 the tile
routed at 57.9% on 77.27 by 77.76 um, and sign-off's slack step read setup
+36.0 ps and hold +11.3 ps on it. The top of run 78, with the tile's tree
settings, passed sign-off's slack and electrical steps at +56.6 ps and
+14.3 ps, but flat timing read 47.7 ps of skew at SS::

    func.slow        47.7  u_cand_output.credit_mid[1]$_DFF_P_ (372.8), u_tile_bus.q_box[1][6]$_DFFE_PP_ (420.5)

The output stage's registers on the free clock at the east end reached the
tree through ten levels, BUFx4f and BUFx8 for the most part. By the
placement estimate they stood in the middle of the top's spread (454 to
482 ps); extracted, they came 15 to 20 ps ahead of the gated registers,
because the estimate overprices the long trunk wires to the east end more
than the short ones. Run 79 turned off the trunks' non-default rule, which
made it worse (51.1 ps). Run 80 built the top's tree from release 1.4's
buffers (BUFx8 to BUFx16f at 60 ps), which reach the east end in fewer
levels: 40.1 ps at SS and 25.3 ps at FF, flat setup +27.6 ps and hold
+11.9 ps, 2,491 hold buffers, for about 0.4 mW more in the top's tree by
the placement estimate. The top keeps that tree and the tile keeps its own.

The placed tile now grows by 1.8% to the routed one, against 5 to 9% before,
so CI's floorplan check of 867c756 failed the placed band (56.9% against
56.7%). The check's band follows the new growth, and it still fails the
merged placement on release 1.4's outline (53.1% against 53.8%).

Release run
-----------

Run 81 was ``make signoff`` and then ``make handoff`` on a clean checkout of
commit 9dc3175 with ``build/`` empty, signoff 1.6d, 8 threads, 3,984 s for
the sign-off and 41 s for the views, beside a CI run for the first 15
minutes. Steps: 20 passed, 1 open, 0 failed.

* ``dsc_tile``: SIGNOFF PASS, 27 checks passed.
* ``dsc_top``: SIGNOFF OPEN, 29 checks passed, with the prism interval goal
  (1.015) its only open item. The planted fault was caught.
* The output bound checker, the transfer comparison, the zero-spare test,
  the idle gate check and each of their bad copies, the four-state reset,
  stall hold, SLVT, gated flops, scan shift, flat timing, idle power,
  floorplan, hold buffer and don't-use checks all passed.
* ``make handoff`` wrote 22 views, every one of the top's 513 pins equals
  the pin table, and the top's LEF is release 1.4's byte for byte.

The merge left no enable as synthesized::

    Clock gates: 723 synthesized, 222 after merging (32 enables, 0 kept as synthesized)
    Clock gates: 1405 synthesized, 437 after merging (149 enables, 0 kept as synthesized)

Power by part
-------------

The idle-power check of the release run, at full load, seed 1 (seed 2 gives
the same full-load figures), beside release 1.4's (record "Idle power",
Parts of the power):

.. list-table:: Standard-cell power at full load, SS, extracted parasitics (mW)
   :header-rows: 1

   * - Part
     - Tiles, 1.4
     - Tiles, 1.5
     - Top, 1.4
     - Top, 1.5
     - Whole, 1.4
     - Whole, 1.5
   * - synthesized gates
     - 2.625
     - 2.642
     - 0.817
     - 0.719
     - 3.442
     - 3.360
   * - unit and root gates
     - 0.011
     - 0.011
     - 0.018
     - 0.029
     - 0.030
     - 0.041
   * - tree behind a synthesized gate
     - 6.136
     - 0
     - 1.528
     - 0
     - 7.664
     - 0
   * - tree behind a unit or root gate only
     - 5.778
     - 2.379
     - 2.942
     - 1.791
     - 8.720
     - 4.170
   * - tree on the free clock
     - 0.359
     - 0.185
     - 0.538
     - 0.488
     - 0.896
     - 0.674
   * - registers
     - 11.626
     - 11.720
     - 3.293
     - 3.329
     - 14.919
     - 15.049
   * - hold buffers
     - 0.031
     - 0.036
     - 0.187
     - 0.178
     - 0.218
     - 0.213
   * - other logic
     - 10.873
     - 10.773
     - 3.111
     - 3.146
     - 13.984
     - 13.919
   * - total
     - 37.438
     - 27.747
     - 12.434
     - 9.680
     - 49.872
     - 37.426

The whole die falls by 12.45 mW (25.0%) to 37.43 mW, below the 42.4 mW
limit and the 40 mW aim. The clock network falls from 20.75 to 8.24 mW and
the rest moves by less than 0.1 mW. The idle shares are 4.02% in the tiles,
9.71% in the top's own cells and 5.50% for the whole (worst of two seeds),
against 4.43, 8.86 and 5.53%; the top's share rises because its full load
falls more than its idle power, which is mostly the free clock's tree.

Derivation against the measure
------------------------------

==================================  ==================  ==================
Saving at full load                 Derived (76, 80)    Measured
==================================  ==================  ==================
eight tiles                         8.4 mW              9.69 mW
top's own cells                     2.8 mW              2.75 mW
whole die                           11.2 mW (39 mW)     12.45 mW (37.43 mW)
==================================  ==================  ==================

The tiles saved more than derived because the release run's tree ahead of
the gates came out smaller than run 76's, on which the derivation rests (59
buffers behind the root gate, against 115), and run 76's wires were
estimated from placement. The gates' row
behaves as derived: in the tiles its internal power fell from 2.13 to
0.84 mW while its switching rose from 0.47 to 1.79 mW with the leaf nets
that it now drives.

Clock network figures
---------------------

The root gate's delay and the registers' arrivals were read in a scratch
session (not a committed script) from each release's routed tile with its
extracted parasitics and the constraints' 5% late derate. The clock network
check that release 1.6 added reads the same 194.0 ps from release 1.5's
tile; without the derate it is 184.7 ps.

=========================================  =====================  ==================
Figure                                     Release 1.4            Release 1.5
=========================================  =====================  ==================
synthesized gates, tile                    723 ICGx1              222 (218 ICGx5, 1 ICGx4, 1 ICGx3, 2 ICGx2)
synthesized gates, top                     1,405 ICGx1            437 (368 ICGx5, 47 ICGx4, 15 ICGx3, 7 ICGx2)
tree buffers, tile                         849 (833 BUFx8)        67 (35 BUFx4f, 2 BUFx6f, 7 BUFx8, 23 BUFx12f)
tree buffers, top                          1,731 (1,594 BUFx8)    341 (254 BUFx8, 62 BUFx12f, 25 BUFx16f)
root gate to registers' mean, tile, SS     214.1 ps               194.0 ps
same at TT, FF                             153.3, 119.3 ps        138.7, 107.8 ps
tile's clock port to registers, SS         236.3 to 251.0 ps      211.9 to 233.0 ps
clock slew at registers, sign-off (TT)     28.1 ps tile,          50.9 ps tile,
                                           28.8 ps top            52.0 ps top
top's insertion delay, SS (20 ps edge)     321.2 to 386.0 ps      343.9 to 394.0 ps
top's insertion delay, TT                  247.0 to 291.8 ps      261.3 to 298.5 ps
top's insertion delay, FF                  200.2 to 241.1 ps      210.2 to 245.3 ps
flat skew, SS and FF                       55.0 and 31.1 ps       40.1 and 25.3 ps
sign-off clock power, tile (TT)            2.225 of 5.580 mW      0.804 of 4.146 mW
sign-off clock power, top's cells (TT)     6.598 of 20.650 mW     3.448 of 17.527 mW
=========================================  =====================  ==================

The repair after the tree took most tile gates to ICGx5, the largest that
the list allows, for their enables' setup. The top's unit gates, which the
list now lets repair size, came out as ICGx2 to ICGx5. The top's insertion
delay grew by 8 to 23 ps with the tile's shorter one inside it, since the
top's tree now balances the tiles against merged gates that each drive more.
The sign-off clock power counts the cells that sign-off puts in its clock
group (gates and tree buffers) from its own typical-corner run.

Targets
-------

Measured on the release run, beside release 1.4's release run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Target
     - Limit
     - Release 1.4
     - Release 1.5
   * - whole-die standard-cell power at full load (idle-power check)
     - at most 42.4 mW, aim 40 mW
     - 49.87 mW
     - 37.43 mW, met
   * - idle share, tiles / top / whole
     - at most 15%
     - 4.43 / 8.86 / 5.53%
     - 4.02 / 9.71 / 5.50%, met
   * - flops behind clock gates, tile / top / whole
     - at least 90%
     - 99.95 / 99.48 / 99.86%
     - 99.95 / 99.48 / 99.86%, met
   * - routed tile utilization, outline
     - 57 to 59%, near-square
     - 57.9%, 80.24 x 80.46 um core
     - 57.9%, 77.27 x 77.76 um core, met
   * - tile die
     - at most 6,810 um2
     - 6,808.2 um2
     - 6,348.4 um2, met
   * - channels between tiles, spine
     - at most 10 um
     - 5.4 and 10 um
     - 9.27 to 9.41 um and 10 um, met
   * - top's outline, pins and feeder regions
     - unchanged
     - 
     - die 446.09 x 201.96 um, LEF byte for byte, regions equal; met
   * - clock slew at the registers (sign-off, TT)
     - at most 60 ps
     - 28.1 ps tile, 28.8 ps top
     - 50.9 ps tile, 52.0 ps top, met
   * - tile's root gate to registers' mean arrival, SS
     - at most 218 ps
     - 214.1 ps extracted
     - 194.0 ps extracted, met
   * - flat skew, SS and FF
     - at most 41.2 and 40.3 ps, aim 38.5 ps at SS
     - 55.0 and 31.1 ps
     - 40.1 and 25.3 ps, met; the aim is missed by 1.6 ps
   * - setup at sign-off, SS
     - tile at least +5 ps, top at least +20 ps
     - +6.2 and +58.7 ps
     - +36.0 and +66.5 ps, met
   * - hold at sign-off, FF
     - at least +10 ps
     - +10.7 and +12.2 ps
     - +11.3 and +14.7 ps, met
   * - top's hold buffers
     - at most 2,882
     - 2,882
     - 2,491 (1,608 clk to clk, 851 from clk inputs, 27 from axi_clk inputs, 5 others), met
   * - prism interval, survivor interval, workload cycles
     - 1.015, 4.041 and 40,041 unchanged
     - 1.015, 4.041, 40,041
     - 1.015, 4.041, 40,041, met
   * - global route of the placed top
     - at most 24 edges and 512,687 um
     - 3 edges, 506,159 um
     - 12 edges, 493,148 um, met
   * - IR drop, top and tile
     - at most 1.17% and 0.18%
     - 1.167% and 0.180%
     - 1.163% and 0.142%, met
   * - sign-off verdicts
     - tile PASS, top PASS or OPEN on the prism interval only
     - PASS, OPEN
     - PASS, OPEN on the prism interval only, met

The generated tables below hold the rest of sign-off's figures. The tile's
idle share of 76b5f72 is missing from its table, because that build's group
reports predate the parts; the top's table takes its release 1.4 column
from the output buffer's record, which holds those shares.

.. Generated by scripts/release_figures.py from the build folders of two
   make signoff runs on clean checkouts:
   before commit 76b5f72
   after commit 9dc3175

.. list-table:: dsc_tile
   :header-rows: 1

   * - Figure
     - before
     - after
   * - sign-off verdict
     - PASS
     - PASS
   * - die size (um)
     - 82.404 x 82.620
     - 79.434 x 79.920
   * - die area (um2)
     - 6,808.2
     - 6,348.4
   * - core size (um)
     - 80.244 x 80.460
     - 77.274 x 77.760
   * - core area (um2)
     - 6,456.4
     - 6,008.8
   * - routed utilization (%)
     - 57.89
     - 57.86
   * - synthesized cells
     - 19,410
     - 19,410
   * - placed cells (final)
     - 21,426
     - 20,138
   * - hold buffers (holdN instances)
     - 270
     - 266
   * - HB cells (all)
     - 199
     - 204
   * - standard-cell area (um2)
     - 3,707.4
     - 3,447.4
   * - wire length (um)
     - 95,124
     - 92,524
   * - worst setup slack, func SS (ps)
     - +6.2
     - +36.0
   * - worst setup slack, func TT (ps)
     - +130.6
     - +154.4
   * - worst setup slack, func FF (ps)
     - +200.5
     - +219.3
   * - worst setup slack, shift SS (ps)
     - +7035.2
     - +7065.8
   * - worst setup slack, shift TT (ps)
     - +7159.6
     - +7183.4
   * - worst setup slack, shift FF (ps)
     - +7229.5
     - +7248.3
   * - worst hold slack, func SS (ps)
     - +36.0
     - +31.3
   * - worst hold slack, func TT (ps)
     - +19.4
     - +19.8
   * - worst hold slack, func FF (ps)
     - +10.7
     - +11.3
   * - worst hold slack, shift SS (ps)
     - +36.0
     - +31.3
   * - worst hold slack, shift TT (ps)
     - +19.4
     - +19.8
   * - worst hold slack, shift FF (ps)
     - +10.7
     - +11.3
   * - sign-off power (mW)
     - 5.580
     - 4.146
   * - total leakage (mW)
     - 0.01044
     - 0.007262
   * - IR drop, worst rail (% / mV)
     - 0.180 / 1.26
     - 0.142 / 1.00
   * - IR drop, VDD (% / mV)
     - 0.152 / 1.06
     - 0.139 / 0.98
   * - IR drop, VSS (% / mV)
     - 0.180 / 1.26
     - 0.142 / 1.00
   * - idle share, the tiles (%)
     - missing
     - 4.02 (worst of 2 seeds)

.. Generated by scripts/release_figures.py from the build folders of two
   make signoff runs on clean checkouts:
   the earlier folder is no longer kept, and its column is read back from
   the table that this script generated from it in runs/output_buffer.rst
   before commit 76b5f72
   after commit 9dc3175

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
     - 77.19
     - 72.43
   * - synthesized cells
     - 29,099
     - 29,188
   * - placed cells (final)
     - 46,830
     - 44,304
   * - hold buffers (holdN instances)
     - 2,882
     - 2,491
   * - HB cells (all)
     - 1,636
     - 1,520
   * - standard-cell area (um2)
     - 7,260.7
     - 6,778.5
   * - wire length (um)
     - 448,172
     - 436,698
   * - worst setup slack, func SS (ps)
     - +58.7
     - +66.5
   * - worst setup slack, func TT (ps)
     - +177.8
     - +186.4
   * - worst setup slack, func FF (ps)
     - +238.8
     - +245.3
   * - worst setup slack, shift SS (ps)
     - +6735.8
     - +6820.3
   * - worst setup slack, shift TT (ps)
     - +6960.0
     - +7019.2
   * - worst setup slack, shift FF (ps)
     - +7083.5
     - +7129.6
   * - worst hold slack, func SS (ps)
     - +40.3
     - +38.5
   * - worst hold slack, func TT (ps)
     - +24.6
     - +25.3
   * - worst hold slack, func FF (ps)
     - +12.2
     - +14.7
   * - worst hold slack, shift SS (ps)
     - +40.3
     - +38.5
   * - worst hold slack, shift TT (ps)
     - +24.6
     - +25.3
   * - worst hold slack, shift FF (ps)
     - +12.2
     - +14.7
   * - sign-off power (mW)
     - 89.290
     - 74.695
   * - total leakage (mW)
     - 0.7996
     - 0.7927
   * - IR drop, worst rail (% / mV)
     - 1.167 / 8.17
     - 1.163 / 8.14
   * - IR drop, VDD (% / mV)
     - 1.167 / 8.17
     - 1.163 / 8.14
   * - IR drop, VSS (% / mV)
     - 0.911 / 6.38
     - 0.910 / 6.37
   * - idle share, the top's own cells (%)
     - 8.86 (worst of 2 seeds)
     - 9.71 (worst of 2 seeds)
   * - idle share, the whole die (%)
     - 5.53 (worst of 2 seeds)
     - 5.50 (worst of 2 seeds)
   * - flat setup, func slow (ps)
     - +27.4
     - +27.6
   * - flat setup, func fast (ps)
     - +235.7
     - +242.1
   * - flat setup, shift slow (ps)
     - +6683.8
     - +6768.8
   * - flat setup, shift fast (ps)
     - +7053.3
     - +7101.3
   * - flat hold, func slow (ps)
     - +36.2
     - +31.5
   * - flat hold, func fast (ps)
     - +10.5
     - +11.9
   * - flat hold, shift slow (ps)
     - +36.2
     - +31.5
   * - flat hold, shift fast (ps)
     - +10.5
     - +11.9
   * - flat skew, func slow (ps)
     - 55.0
     - 40.1
   * - flat skew, func fast (ps)
     - 31.1
     - 25.3
   * - flat skew, shift slow (ps)
     - 55.0
     - 40.1
   * - flat skew, shift fast (ps)
     - 31.1
     - 25.3

What failed or went unchecked
-----------------------------

* The flat skew's aim of 38.5 ps at SS is missed (40.1 ps). The earliest
  register is still on the output stage's free clock at the east end
  (``u_cand_output.credit_west[1]``, 357.4 ps), the latest is behind the
  walker's gates (397.4 ps).
* The root gate's delay, the registers' arrivals and the tile's clock
  slews in the table above come from scratch sessions on the routed
  databases, not from a committed script. Sign-off's own clock slew and
  the flat timing check are the committed measures.
* The derivation's figures rest on wires estimated from placement and on
  release 1.4's activity mapped by name, so cells that the merge or the
  tree made new had no activity of their own there. The release run's
  figures come from the idle-power check with the new netlists' own runs.
* The top keeps the large tree buffers, which cost about 0.4 mW against the
  tile's buffers by the placement estimate (run 78 against run 80). A top
  tree of small buffers with the east end balanced by hand was not tried.
* The slew at the registers rose from 28 to 51 ps at the typical corner, by
  design, and leaves 9 ps to sign-off's limit in the tile and 8 ps at the
  top. The tile's clock-to-output and setup at the registers are slower by
  that slew, which the timing at every corner includes.
* The bench's reset_core run orders two processes differently in the
  simulator that now runs the project's bound checks, so its transfer
  reference was written again from release 1.3's commit in that simulator
  (tools/README.rst). Only that run's cycles moved.
