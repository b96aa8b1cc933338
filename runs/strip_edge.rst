West strip's edge kept by a placement blockage
==============================================

Fault
-----

The floorplan check wants every feeder register's box inside the west strip,
whose east edge is the tile array's west edge (x = 92.16 um). In the release
run of commit 45b5112 (release 1.7) the grade's top failed it, placed and
routed: ``u_prism_path.u_culler.exit_high3[2][1]`` spanned x = 91.48 to
92.83 um, south-west of tile 0, so the frustum culler had 2,251 of its 2,252
registers in the strip. The base's top passed.

The feeder regions end 1 um short of the edge (the tiles' halo) and are
taken out after global placement, so that the clock tree, repair and hold
buffers find room beside the feeders. From then on nothing kept a register
west of the edge. Reading the grade top's saved databases of that run, with
a probe script that was not kept, the register stood at x = 88.34 um after
the first legalization, and the legalization after the placement repair
moved it 3.1 um east and 1.6 um south, across the edge, where it stayed to
the routed top. Over both tops of that run, the legalizations after global
placement moved feeder registers within 15 um of the edge by up to 5.4 um
(4.5 um east).

Mend
----

Commit d5e39b2 adds a hard placement blockage, 10.8 um wide, along the tile
array's west edge over the core's height (``flow/dsc_top/strip_edge.tcl``,
after the tap cells). The tile rows end at the tiles' halo, so it takes rows
only in the margins and the spine: 192 boxes in 124 rows, one for each row
segment between the 68 fixed tap cells in the band, since the legalizer
refuses a fixed cell under a blockage (its check failed on the first try
with the band as one box). No cell of any later step can straddle the edge,
and a register could cross it only by a legalization move of more than
10.8 um east, twice the largest seen. The blockage is taken out before
filler placement, which moves no cell (``strip_edge_release.tcl``), so the
band's rows are filled as before. The setting applies to both grades' tops.
The tiles have no regions and do not change.

In the new layouts the same probe gave the largest move of a feeder register
within 15 um of the edge as 5.6 um at the base and 8.8 um at the grade (in
the clock tree step), and 4.3 um east. The easternmost feeder register ends
at 92.016 um at the grade and 91.800 um at the base.

Check before and after
----------------------

===========================  ==========================  ==========================
Floorplan check              release 1.7 (45b5112)       d5e39b2
===========================  ==========================  ==========================
base top, placed / routed    PASS / PASS                 PASS / PASS
grade top, placed / routed   FAIL / FAIL (2,251 of       PASS / PASS (2,252 of
                             2,252 culler registers)     2,252)
===========================  ==========================  ==========================

Release run
-----------

One ``make signoff`` on a clean checkout of d5e39b2 with ``build/`` empty
took 4,623 s (8 threads for each layout step, 14 jobs for each sign-off
run): 42 steps passed, 2 were open (both tops' sign-off, on the listed
prism interval, survivor interval and size) and none failed. ``make
handoff`` on the same build passed. The tiles are release 1.5's byte for
byte. Against release 1.7:

=====================================  ==================  ==================
Figure                                 release 1.7         d5e39b2
=====================================  ==================  ==================
base top, sign-off setup / hold        +61.0 / +14.2 ps    +74.6 / +14.0 ps
grade top, sign-off setup / hold       +44.9 / +13.5 ps    +38.1 / +14.2 ps
base top, cells / hold buffers         43,734 / 2,629      44,433 / 2,538
grade top, cells / hold buffers        44,099 / 2,713      44,658 / 2,995
flat setup at SS, base / grade         +27.6 / +23.9 ps    +27.6 / +22.3 ps
flat skew at SS, base / grade          48.6 / 28.4 ps      33.7 / 39.9 ps
clock slew at TT, base / grade top     53.7 / 53.6 ps      50.4 / 53.5 ps
whole die at full load, base / grade   37.14 / 40.25 mW    37.42 / 40.15 mW
idle share of the whole die            5.40 / 5.77%        5.98 / 5.79%
global route overflow, base / grade    1 / 0 edges         1 / 7 edges
insertion delay at slow, base          310.2 to 366.5 ps   355.0 to 403.8 ps
insertion delay at slow, grade         318.9 to 368.8 ps   389.7 to 445.9 ps
=====================================  ==================  ==================

The base's flat skew is now within its aim of 38.5 ps. The grade top's hold
buffers are over the grade's target of 2,740; the hold-buffer check reports
the target and passes. The increase is in hold buffers behind inputs on
``clk`` (1,106 against 720), and it follows the later clock: the tree
builder's own latency at the grade rose from 182.9 to 392.4 ps to 279.7 to
496.3 ps, one level deeper (5 to 13), and at the base from 197.2 to 405.3 ps
to 237.0 to 446.9 ps. At the grade the branch to tile 0's clock pin now runs
from the root through buffers at (213, 110), (175, 69) and (69, 69) um to a
leaf at (90, 116) um, where release 1.7's ran through (207, 110) and
(87, 117) um to a leaf at (94, 106) um, inside what is now the band. The tree
balances the top's registers against the tiles' pins, so every register
comes later.

Two variants of the blockage were laid out on a copy of the build, to see
how much of this the band's width and its spine rows decide; neither was
signed off. With the band left out of the spine's rows, the grade's tree
came out at 210.0 to 426.1 ps with 2,804 hold buffers, and with a band of
2.7 um at 223.2 to 434.5 ps with 2,869. Both are later than release 1.7's
tree and over the target, and a band of 2.7 um is narrower than the moves
seen, so the 10.8 um band was kept. Release 1.6's grade top had 2,949 hold
buffers without any band, so the count varies with the tree by several
hundred. No change was made for it.

The hand-off views give the new insertion delays, and the reference
registers of the hand-off SDC moved to ``u_prism_path.u_walker.u_box.out_box[42]``
(``clk``, 386.5 ps at slow) and ``u_regs.s_axi_rdata[3]`` (``axi_clk``,
385.9 ps) at the base, and ``u_prism_path.u_culler.omax10[6]`` (431.1 ps)
and ``u_regs.write_address[0]`` (431.1 ps) at the grade. The port budgets,
pins, outlines and scan chains are unchanged.
