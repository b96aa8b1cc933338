Clock tree to GDS on both levels
================================

The tile and the top were taken from their placements through the clock
tree, global and detailed routing, fill and GDS, and signed off whole. The
tile goes first because the top's tree balances the insertion delay that the
routed tile's views give. All runs below are of ``make final-tile
abstract-tile final-top`` or of the same flow stages on a copy of the
placement, on 8 threads (4 for the top while a sign-off ran).

Tile clock tree
---------------

The first tree was built with the library's own slew aim at the registers
(37.5 ps). The tile's 724 inferred clock gates leave groups of about six
registers each, so every leaf drove six pins and the tree grew to nine
levels.

::

   CTS-0901  Latency 342.4 - 363.8 ps, skew 21.4 ps, largest slew at a register 39.5 ps
   CTS-0018  Created 827 clock buffers.
   Clocked timing after repair: worst slack max -98.6, tns max -37019.6

With 360 ps of insertion delay the 5% derates alone cost about 35 ps on every
register path. The leaves now aim at 60 ps, the kit's limit at a register
clock pin, and the tree is built from BUFx8, BUFx12f and BUFx16f in LVT. The
largest slew at a register stayed at 40 ps.

Tile root clock gate
--------------------

With the shallower tree only two endpoints missed, both on the root gate of
the tile. The gate is clocked about 230 ps ahead of the registers behind it,
while scan_en (600 ps budget) and the gate's enable (470 ps, through tile_id)
arrive by the port budget after the registers' mean arrival.

::

   fail setup/func/SS: -0.034444 ns (at least 0), scan_en to u_root_gate.u_icg/SE;
        2 of 14681 endpoints miss, by 0.04622 ns in all

The gate is now swapped to ICGx1_ASAP7_75t_L before the tree is built, which
has about 15 ps less setup on SE and 20 ps less on ENA. The swap is in
``flow/dsc_tile/clock_tree.tcl``.

Top hold repair
---------------

The top was repaired with a hold margin of 20 ps. Hold repair added 9,407
buffers in the first run and 10,281 in the second, nearly all on scan
links (4,237 SI pins under 20 ps of hold slack after the tree), on the
ray and triangle input registers (about 500, clocked about 40 ps after the
mean arrival that the input budgets count from) and on SRAM data pins (about
450). A trial with a 10 ps margin on the first placement added 5,633. At
sign-off the top's worst hold slack was 14 ps at the fast corner, so the
20 ps margin was kept.

Results
-------

Figures are sign-off's (extracted, 5% OCV), from build/signoff/dsc_tile and
build/signoff/dsc_top. The first top run used the first tile and an older
dsc_top.sv, the second the LVT-gate tile and the RTL without the tile
parameter override.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Skew
     - Latency
     - Placed cells
     - Hold buffers
     - DRC, LVS
   * - tile, first tree (library slew aim)
     - -96 ps at global route
     - not signed off
     -
     - 342 to 364 ps (tree)
     - routed, no GDS
     - 1,751
     -
   * - tile, 60 ps slew aim, RVT root gate
     - -34.4 ps
     - 13.9 ps
     - 26 ps
     - 235 ps
     - 23,459
     - log not kept
     - 0, pass
   * - tile, LVT root gate
     - +4.9 ps
     - 12.0 ps
     - 14 ps
     - 215 ps
     - 23,129
     - 1,314
     - 0, pass
   * - top, first tile
     - +26.6 ps
     - 14.2 ps
     - 60 ps
     - 425 ps
     - 51,280
     - 9,407
     - 0, pass
   * - top, LVT-gate tile
     - +34.3 ps
     - 14.6 ps
     - 37 ps
     - 378 ps
     - 51,817
     - 10,281
     - 0, pass

At these runs the tile's sign-off failed only on mutants (80%, at least 85)
and on the missing row in runs/signoff.csv, and the top on levels (the tile's
run), the prism interval goal (1.009 cycles, at most 1.0) and the same missing
row. The tile's mutants were answered with a t_min case in the workload run
(27 of 30 caught). Static IR drop read 0.18% in the tile and 1.16% at the top,
fed over the top's M9 pins, since the configuration names no bump positions,
so the top's figure is optimistic.

The flat timing check on these final files gave a clock skew of 45 ps over
every register of the top and the tiles (nominal arrivals at the slow corner),
setup +7.4 ps and hold +12.3 ps at the worst corners, all inside tiles.

The recorded runs (rows 18 and 19 of the run table, excerpts in
``runs/signoff_dsc_tile.txt`` and ``runs/signoff_dsc_top.txt``) gave SIGNOFF
PASS for the tile and SIGNOFF OPEN for the top, whose only open item is the
prism interval goal.

Not checked here: IR drop with real bump positions, and idle power, whose
gate-level activity could not be read.
