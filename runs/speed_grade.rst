The 1.125 GHz speed grade
=========================

Release 1.6 adds a grade at 1.125 GHz (888 ps) beside the 1.0625 GHz base:
release 1.5's RTL and synthesized netlists, outlines, floorplans and pins,
laid out again at the grade's period with SLVT only on the paths that need
it (specification, Speed grade of 1.125 GHz). The grade's levels are
``dsc_tile_1125`` and ``dsc_top_1125``, each with its own build folder,
sign-off configuration and hand-off views. Runs 82 to 95 in the run table
belong to this record.

Cause
-----

At 888 ps every path inside one clock loses 53 ps. Release 1.5's final
layouts timed at the new period (speed grade derivation) leave two failing
classes, both in the slab testers: 29 product endpoints a tile (232 flat,
worst -25.4 ps) and 6 compare endpoints (48 flat, -15.1 ps). No top path
fails, but its worst flat path keeps only +5.4 ps.

The Vt step
-----------

The grade loads SLVT beside RVT and LVT and lets it in only through the Vt
step (``flow/common/vt_step.tcl``), a setup repair that may only swap cells
for others of the same footprint at another threshold, a few cells at a
time. Where the step stands decided how much of it survived:

* Run 82 put the step ahead of the placement's setup repair. It took the
  placed tile from -21.2 ps to +34.5 ps with 157 SLVT cells, but the repair
  after it sized 89 of them back to thresholds that it may use, and the tile
  ended at -2.1 ps.
* Run 83 put it behind setup repair, and kept its SLVT cells from later
  repairs: +3.8 ps after repair, +34.3 ps after the step, 108 SLVT cells.
  Flops and clock gates stay free of that hold, because the chains are
  stitched again behind the tree (the first route stopped on ODB-0370 at a
  chain's scan input), and the fill takes SLVT fillers, which it needs
  beside SLVT cells (DPL-0050).
* The derivation's trial showed the step lifting the don't-use entry of
  every SLVT cell, so that 34 of its 201 swaps went to SLVT cells of
  families that the list refuses for other reasons (INVxp33 and others).
  The step now lifts only the SLVT entry.

The tile's pins
---------------

The first routed grade tile (run 84) met timing at +27.9 ps in the flow's
report, but its hand-off LEF matched the base's in no signal pin: the base's
pin script gives the pin placer only the north edge, and the placer puts each
pin where the placement pulls it. The grade's tile now takes release 1.5's
pins from a table written from its hand-off LEF
(``flow/dsc_tile_1125/pins.release_1_5.txt``), drawn as the table gives them,
since ``place_pin`` rounded 97 pin edges by 1 nm (run 86).

The top's hold buffers
----------------------

With the base's settings the grade's top ran into its hold-buffer target of
2,740 (release 1.5's 2,491 plus 10%). The repair after global routing
resized cells on about 800 endpoints that missed setup over the routed wires
and took out over a thousand buffers, and hold repair then put back 1,173 to
1,445 against 761 at the base. Five runs tried the cause:

.. list-table::
   :header-rows: 1

   * - Run
     - Change on the grade's top
     - Setup, flow's report
     - Hold buffers
   * - 87
     - base settings (repair aims at 45 ps)
     - +10.2 ps
     - 3,407
   * - 88
     - repair aims at 35 ps, the base's margin less the 10 ps by which the
       grade's sign-off aim is lower
     - +35.2 ps
     - 3,103
   * - 89
     - run 88 with no buffer removal in any repair
     - -117.6 ps, 54 overflowing edges
     - 2,626
   * - 90
     - run 88 with no buffer removal after global routing only
     - -4.5 ps
     - 3,103
   * - 91
     - run 88 with the kit's hold buffers let into the repair after global
       routing
     - +36.0 ps
     - 3,343
   * - 92
     - run 88 timed at 941 ps, with the grade's tile
     - \-
     - 2,800

Run 92 shows the period itself costing about 300 buffers: with the tighter
setup, hold repair finds fewer places where a buffer fits. Run 88's settings
are the grade's, and the target is missed (README, Open items).

Hold at the tile's sign-off
---------------------------

The third release run (commit 578d023) signed the grade's tile off at
+25.4 ps of setup but only +9.5 ps of hold at FF, under the grade's 10 ps
aim, on an input port into its register::

    func hold: worst 3 of 15 reported paths
          +9.5 ps  FF  bus_data[3] -> entry_data[3]$_DFF_P_
         +10.7 ps  FF  bus_data[85] -> entry_data[85]$_DFF_P_
         +11.5 ps  FF  bus_data[5] -> entry_data[5]$_DFF_P_

The tile's hold repair keeps 12 ps because sign-off read hold up to 4.8 ps
under the repair's own reading, which allows 7.2 ps, not 10. The grade's
tile keeps 15 ps (run 93). Its sign-off slack check then read +12.3 ps of
hold and +22.8 ps of setup, and the top built on it (run 94) came out with
2,949 hold buffers, still over the target. The run was stopped by hand and
started again from commit 6521984.

Release run
-----------

Run 95 was ``make signoff`` and then ``make handoff`` on a clean checkout of
commit 6521984 with ``build/`` empty, signoff 1.6d, 8 threads, 5,637 s for
the sign-off and 53 s for the views. Steps: 42 passed, 2 open, 0 failed.

* ``dsc_tile`` and ``dsc_tile_1125``: SIGNOFF PASS, 27 checks passed each.
* ``dsc_top`` and ``dsc_top_1125``: SIGNOFF OPEN, 29 checks passed each,
  with the prism interval goal (1.015) the only open item. The planted
  fault was caught at both.
* The base's synthesized, placed and routed netlists and DEFs, its LEFs,
  Liberty, SPEF, SDC and pictures equal release 1.5's byte for byte. Its GDS
  files differ only in the dates of their library and structure records.
  Its rows of ``runs/signoff.csv`` did not change.
* Every project check passed on both grades' final netlists. The hold-buffer
  check printed the grade's miss::

      MISS: 2949 hold buffers, over the target of 2740

* ``make handoff`` wrote 22 views of each grade, and the comparison of the
  grade's LEFs with the base's passed::

      PASS compare_abstracts dsc_top: dsc_top_1125 equals dsc_top but for implant obstructions (446.094 x 201.96 um, 511 signal pins, 2 supply pins, obstructions on 15 layers)
      PASS compare_abstracts dsc_tile: dsc_tile_1125 equals dsc_tile but for implant obstructions (79.434 x 79.92 um, 156 signal pins, 2 supply pins, obstructions on 12 layers)

The Vt step in the grade's tile::

    Vt step placed: setup slack -7.6 ps before, 0 of 19883 cells in SLVT
    Vt step placed: setup slack 34.8 ps after, 71 of 19883 cells in SLVT (0.36%), 71 swapped
    Vt step clocked: setup slack -23.5 ps before, 71 of 19956 cells in SLVT
    Vt step clocked: setup slack 1.2 ps after, 89 of 19956 cells in SLVT (0.45%), 18 swapped

Behind the tree the step stops short of its margin, since the worst path
runs from the ``tile_id`` straps into the root gate's enable, where no
threshold swap helps. The final tile holds 86 SLVT cells of the step's 89.

The testers' products as the three readings give them (design review J1),
setup at SS in ps:

=====================  ========  =============  ============
Grade                  Sign-off  Flow's report  Flat timing
=====================  ========  =============  ============
base                   +36.0     +27.6          +27.6
1.125 GHz              +28.0     +23.9          +23.9
=====================  ========  =============  ============

The leakage of the swapped cells (design review J4): the derivation gave
0.072 mW over the eight tiles for 137 SLVT cells a tile on release 1.5's
routed tile, about 66 nW a cell above the cells' old thresholds. The
idle-power check on the grade's final netlists reads 38.0 uW for the tiles'
688 SLVT cells at full load, against 6.0 uW with each at its LVT twin, so
32.0 uW, about 47 nW a cell, under the simulated activity.

Grade against base
------------------

.. list-table:: Release run of commit 6521984, SS unless stated
   :header-rows: 1

   * - Figure
     - Base tile
     - Grade tile
     - Base top
     - Grade top
   * - setup, functional, SS / TT / FF (ps)
     - +36.0 / +154.4 / +219.3
     - +22.8 / +132.3 / +192.4
     - +66.5 / +186.4 / +245.3
     - +36.8 / +139.7 / +198.1
   * - hold, functional, SS / TT / FF (ps)
     - +31.3 / +19.8 / +11.3
     - +36.0 / +21.1 / +12.3
     - +38.5 / +25.3 / +14.7
     - +39.0 / +24.7 / +13.7
   * - setup, shift, SS (ns)
     - +7.07
     - +7.08
     - +6.82
     - +6.86
   * - flat setup (SS) / hold (FF)
     - \-
     - \-
     - +27.6 / +11.9 ps
     - +23.9 / +12.6 ps
   * - flat skew, SS / FF
     - \-
     - \-
     - 40.1 / 25.3 ps
     - 40.4 / 32.1 ps
   * - root gate to the registers' mean arrival
     - 194.0 ps
     - 192.6 ps
     - \-
     - \-
   * - clock slew at the registers, TT, sign-off
     - 50.9 ps
     - 48.5 ps
     - 52.0 ps
     - 52.4 ps
   * - SLVT / LVT cells
     - 0% / 21.8%
     - 0.42% / 27.7%
     - 0% / 27.2%
     - 0% / 35.0%
   * - placed cells / cell area
     - 20,138 / 3,447.4 um2
     - 20,395 / 3,469.1 um2
     - 44,304 / 6,778.5 um2
     - 44,388 / 6,821.1 um2
   * - routed utilization
     - 57.9%
     - 58.2%
     - \-
     - \-
   * - power at full load, eight tiles and top (idle-power check)
     - 27.75 mW
     - 30.07 mW
     - 9.68 mW
     - 10.32 mW
   * - idle share, worst seed
     - 4.02%
     - 4.32%
     - 9.71%
     - 9.98%
   * - static IR drop, ``VDD``
     - 0.14%
     - 0.15%
     - 1.16%
     - 1.23%
   * - global route of the placed top
     - \-
     - \-
     - 12 edges, 493,148 um
     - 1 edge, 489,005 um
   * - hold buffers of the top
     - \-
     - \-
     - 2,491
     - 2,949

The whole die's standard-cell power at full load is 40.39 mW at the grade
against 37.43 mW at the base (limit 41.6 mW), and its idle share 5.76%
against 5.50%. The clock network takes 9.17 mW (base 8.24 mW), with 935 tree
buffers behind the gates against 750.

What failed or went unchecked
-----------------------------

* The top's hold buffers miss the grade's target (above).
* The first release run, on commit 3a21aa1, stopped when the build disk
  filled up. The second, on commit 81331dd, stopped at the grade's pictures:
  the router writes no congestion report for a placed top with no
  overflowing edge, which the grade's top was. Commit 578d023 writes an
  empty one in that case. The third was stopped by hand for the tile's hold
  (above). Nothing from the three is used.
