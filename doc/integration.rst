===============================
Codroipo-DSC integration notes
===============================

Codroipo-DSC is the displaced-shell culler of one ray-tracing unit. It sits
between the ray scheduler and the intersection units and is placed 48 times
in the GPU. It is delivered as one hard macro, ``dsc_top``, which contains
eight instances of the hardened ``dsc_tile`` and six kit SRAMs. It runs at
1.0625 GHz (941 ps) on ASAP7, and sign-off times it at the slow (SS, 0.63 V,
100 C), typical and fast corners. The ports and registers are specified in
the Codroipo-DSC interface document. These notes cover what the chip needs
around the block.

The figures come from the release run of release 1.8, commit d5e39b2,
which rebuilt both levels of both grades from a clean checkout with ``make
signoff`` and then wrote the hand-off views with ``make handoff``. Release
1.8 keeps release 1.7's RTL and lays out both grades' tops again with every
feeder register inside the west strip. Its tiles are release 1.5's byte for
byte, and the tops keep the same outlines, floorplans and pins. The checks
of the written constraints and abstracts passed, the tiles signed off and
the tops signed off with three open items (see the end). The top's ports,
pins, outline and port budgets are those of release 1.4, whose LEF is
release 1.2's. The insertion delays and the registers that the port budgets
count from changed with the layout (below): at the slow corner the
insertion delay is now 37 to 45 ps longer at the base and 71 to 77 ps longer
at the grade than in release 1.7, and the chip's tree must balance the block
with the new tables.


Hand-off views
==============

``make handoff`` copies or writes these files into ``build/handoff`` from the
routed databases of both levels. ``MANIFEST`` in the same folder gives each
file's size and SHA-256 checksum, the commit and any uncommitted change in the
work tree. In the release run that change was ``runs/signoff.csv``, which
``make signoff`` rewrites with the run's figures.

Both speed grades are delivered in the same folder, and the manifest lists
each grade's files in a table of its own. The table below names the files of
the 1.0625 GHz base. The 1.125 GHz grade has the same 22 files with the
grade's level name in place of the module's, for example ``dsc_tile_1125.lef``,
``dsc_top_1125_slow.lib`` and ``dsc_top_1125.func.sdc``. We name the files
after the level rather than giving each grade a folder, because the two
grades' files can then be copied into one library without overwriting each
other, and a file taken out of the folder still tells its grade. The level
name is also the name of the sign-off configuration that covers the file.
Inside the files the macros, library cells and modules keep their names
(``dsc_top``, ``dsc_tile``), so either grade drops into the chip unchanged.
The chip must read one grade's files only, because both define the same
macros and cells.

The grade's LEFs must equal the base's in outline, pins and supply pins and
in their obstructions on the routing and cut layers. Only the implant
obstructions may differ, since the grade's SLVT cells add ``SLVTN`` and
``SLVTP`` obstructions, and ``make handoff`` fails on any other difference.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Files
     - Content
   * - ``dsc_top.gds``, ``dsc_tile.gds``
     - layout, the top with the eight tiles merged in. The six SRAM cells
       of the top are empty, because the kit has no SRAM layout.
   * - ``dsc_top.lef``, ``dsc_tile.lef``
     - abstract with signal pins, supply pins and obstructions by layer
   * - ``dsc_top.v``, ``dsc_tile.v``
     - final netlists with the scan chains stitched. ``dsc_top.v`` holds only
       the top module, so the chip needs ``dsc_tile.v`` with it.
   * - ``dsc_top_slow.lib``, ``dsc_top_typical.lib``, ``dsc_top_fast.lib``
       and the same three for ``dsc_tile``
     - timing view at each corner, with the clock insertion delay on ``clk``
   * - ``dsc_top_slow.spef``, ``dsc_top_typical.spef``,
       ``dsc_top_fast.spef`` and the same three for ``dsc_tile``
     - extracted parasitics. The kit has one set of extraction rules, so the
       three corners carry the same values.
   * - ``dsc_top.func.sdc``, ``dsc_top.shift.sdc`` and the same two for
       ``dsc_tile``
     - constraints of each mode, written from the routed database with the
       port budgets as numbers. The header of each file gives the clock
       arrival that the budgets count from.


Floorplan and pins
==================

The top's LEF outline is 446.094 by 201.96 um, with its origin at the
south-west corner. The SRAMs and feeder units are on the west side and the
tiles stand in two rows of four from x = 92.2 um to x = 438.1 um. The block
routes signals on M1 to M7 and its supply on M8 and M9, and the LEF obstructs
M1 to M9 over the whole outline, so the chip cannot route over the block.

.. list-table::
   :header-rows: 1
   :widths: 36 10 10 44

   * - Ports
     - Edge
     - Layer
     - Position along the edge (um)
   * - ``ray_*`` (131 pins)
     - west
     - M4
     - y = 127.2 to 201.1
   * - ``tri_*`` (131 pins)
     - west
     - M4
     - y = 12.0 to 108.4
   * - ``cand_*`` (98 pins)
     - east
     - M4
     - y = 0.8 to 13.3, the south end
   * - ``s_axi_*`` (107 pins)
     - north
     - M5
     - x = 0.8 to 91.9
   * - ``scan_en``, ``scan_in``, ``scan_out`` (41 pins)
     - north
     - M5
     - x = 20.7 to 84.4, among the AXI pins
   * - ``rst_n``, ``axi_phase``
     - north
     - M5
     - x = 92.0 and 92.1
   * - ``clk``
     - north
     - M5
     - x = 269.5, above the middle of the tile array
   * - ``VDD``, ``VSS``
     - 
     - M9
     - vertical straps, described under Power

The tile's LEF (79.434 by 79.92 um, release 1.4: 82.404 by 82.62 um) has
every signal pin on its north edge on M3 and M5, placed again for the new
edge at a pitch of about 0.49 um, and its supply on 15 M6 straps for each
net. The top places the tiles in the same array box as before, with 9.34 um
channels between them and the 10 um spine between the rows. The chip needs the
tile's views only for the netlist and for flat timing, since the tiles lie
inside the top's outline.


Clocks
======

The chip supplies only ``clk``. ``axi_clk`` is ``clk`` divided by two inside
the block and is not a port. The top's Liberty view carries the insertion
delay from the ``clk`` pin to the block's registers as its
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, as tables over the
transition at the pin. The chip's tree should balance the block's ``clk`` pin
against the registers that talk to the block, using these values.

.. list-table:: Insertion delay of a rising ``clk`` with a 20 ps transition at the pin (``dsc_top_*.lib``)
   :header-rows: 1
   :widths: 30 35 35

   * - Corner
     - Shortest (ps)
     - Longest (ps)
   * - slow
     - 355.0
     - 403.8
   * - typical
     - 264.7
     - 306.4
   * - fast
     - 212.8
     - 252.7

Inside the block the skew across both levels is at most 100 ps. The flat
timing check over the 43,893 registers of both levels gave 33.7 ps at the
slow corner and 28.5 ps at the fast corner (release 1.7: 48.6 and 22.7 ps).
At the slow corner the earliest register is the reset control's
``u_control.reset_delay[6]`` and the latest the group loader's
``u_group_loader.out_data[1][21]``.

Inside the block most registers are clocked by merged clock gates of ICGx2
to ICGx5 with no buffer behind them, so the slew at the registers is up to
50.9 ps in the tile and 50.4 ps at the top at the typical corner, against
sign-off's limit of 60 ps. The chip sees only the insertion delay above.

The AXI master must be on ``clk`` and use ``axi_phase`` as its enable. It
launches its AXI outputs and samples the block's AXI outputs only at the
``clk`` edges that end a cycle in which ``axi_phase`` is 1. The chip's
timing sees those registers as ordinary ``clk`` registers, so every path
between them and the ``s_axi_*`` pins, in both directions, needs a setup
multicycle of 2 and a hold multicycle of 1, counted in ``clk`` cycles. The
941 ps budgets of the block and of the master are each side's share of those
two cycles. Without the multicycles the chip gives such a path one ``clk``
period. The block's worst AXI path (``s_axi_araddr`` to the read data) takes
about 730 ps of its 941 ps (specification, Speed grade of 1.125 GHz, Deficit
at 888 ps), so a master that uses its whole budget would fail by up to that
much. ``axi_phase`` is 0 while ``rst_n`` holds the divider, and the master
must not advance its AXI state then.


Port budgets
============

A budget is the part of the cycle taken outside the block, given as the
``-max`` input or output delay. The ``s_axi_*`` budget is the master's share
of the ``axi_clk`` period of two ``clk`` cycles, so the chip's timing of it
needs the multicycles under Clocks. The ``-min`` delay is 0 for every port, so the
chip must not change an input before the reference arrival below. Budgets
count from the clock arrival at one register, which the hand-off SDC names
with ``-reference_pin``. It is the register nearest the mean arrival over all
registers of that clock, and it lies within 0.2 ps of that mean at every
corner. In release 1.8 these are
``u_prism_path.u_walker.u_box.out_box[42]`` for ``clk`` (386.5 ps at the
slow corner, 234.8 ps at the fast corner) and ``u_regs.s_axi_rdata[3]`` for
``axi_clk`` (385.9 and 234.5 ps). Release 1.7 counted from
``u_prism_path.u_walker.u_box.term2[2][2][19]`` (351.7 and 214.0 ps) and
``u_regs.write_data[4]`` (358.2 and 216.7 ps). The block's insertion delay
is longer by that much, and the chip's tree must balance the block with the
new tables above.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Ports
     - Clock
     - Functional mode (ps)
     - Shift mode (ps)
   * - ``ray_*``
     - ``clk``
     - 376
     - 2,500
   * - ``tri_*``
     - ``clk``
     - 470
     - 2,500
   * - ``cand_*``
     - ``clk``
     - 423
     - 2,500
   * - ``s_axi_*``
     - ``axi_clk``
     - 941
     - 2,500
   * - ``rst_n``
     - ``clk``
     - 470
     - 2,500
   * - ``axi_phase``
     - ``clk``
     - 423
     - 2,500
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 188
     - 2,500
   * - ``scan_en``
     - ``clk``
     - held at 0
     - 2,500, held at 1

.. list-table:: Reference registers and their clock arrival (header of ``dsc_top.func.sdc`` and ``dsc_top.shift.sdc``)
   :header-rows: 1
   :widths: 12 46 14 14 14

   * - Clock
     - Reference register
     - Slow (ps)
     - Typical (ps)
     - Fast (ps)
   * - ``clk``
     - ``u_prism_path.u_walker.u_box.out_box[42]$_DFFE_PP_/CLK``
     - 386.5
     - 288.8
     - 234.8
   * - ``axi_clk``
     - ``u_regs.s_axi_rdata[3]$_SDFFE_PP0P_/CLK``
     - 385.9
     - 288.3
     - 234.5


Resets
======

Both resets are synchronous and active low, so the chip must synchronize its
reset to ``clk`` before the ``rst_n`` pin. ``clk`` must run while ``rst_n`` is
low, because the block's reset is clocked through a tree of registers.
``s_axi_aresetn`` is synchronous to ``axi_clk``, so the chip must drive it
from a ``clk`` register that changes only at the edges that ``axi_phase``
marks.

.. list-table::
   :header-rows: 1
   :widths: 22 14 26 38

   * - Reset
     - Clock
     - Minimum length
     - Clears
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
     - the whole block, with its counters and its AXI channel state
   * - ``s_axi_aresetn``
     - ``axi_clk``
     - 1 ``axi_clk`` cycle
     - the AXI channel state only. The culler and its counters keep running.

A typical power-up holds both resets low together for at least the
``rst_n`` minimum and then releases them in either order. A master that drives requests
early simply waits for the ready signals, and no transfer is lost or half
taken. The edge on which each port accepts again after a reset is given in
the reset table of the interface document. After ``rst_n`` the scheduler
starts a new group, because rays, triangles and candidates in flight are
discarded.


Candidate receiver
==================

``cand_ready`` is also the stall of the whole block, so the intersection units
must drive it independently of ``cand_valid``. They may lower it to stall the
block, but must not wait for a candidate before raising it. A low
``cand_ready`` holds the pipeline, and the block can then offer nothing more.
A receiver built as ``cand_ready = cand_valid & space`` hangs the block, while
``cand_ready = space`` is correct. The ray and triangle senders must likewise
offer each stream without waiting for the other port.


Scan
====

The block has 20 scan chains, which shift at 100 MHz with ``scan_en`` at 1.
Chain k enters on ``scan_in[k]`` and leaves on ``scan_out[k]``. The tiles'
chains pass through the top's ports with no top flop on them. The lengths
below come from the scan shift check of the release run, which traced every
chain in the final netlists of both levels and shifted a random pattern
through all 20 in the simulator.

.. list-table::
   :header-rows: 1
   :widths: 20 40 16 24

   * - Chains
     - Contents
     - Flops each
     - ``scan_out``
   * - 2t (t = 0 to 7)
     - chain 0 of tile t
     - 2,205
     - inverted
   * - 2t+1
     - chain 1 of tile t
     - 2,206
     - not inverted
   * - 16 and 18
     - the top's own chains
     - 2,149
     - inverted
   * - 17 and 19
     - the top's own chains
     - 2,150
     - not inverted

The chains are stitched by location on each layout. Releases 1.7 and 1.8
have one flop more at the top than release 1.6 (``u_control.axi_rst_seen``),
and the top's own chains hold 2,149, 2,150, 2,149 and 2,150 flops, where
release 1.6's held 2,149 three times and 2,150 once. Since every scan flop of the kit
inverts, the odd lengths invert. Test patterns made for an earlier release
do not fit chains 16 to 19 and must be made again from the order of flops on
each chain, which the final netlists give. The tiles' chains are release
1.5's.

The 43,886 scan flops are all on chains. The divider register is the one flop
without scan. A full load takes as many shift cycles as the longest chain,
now a tile's, 2,206 cycles or 22.06 us at 100 MHz (2,225 and 22.25 us in
release 1.3). Each
clock gate passes the clock in the shift mode and ``axi_clk`` runs with
``clk``, so the AXI registers shift on the same chains as the rest. The shift
is the only timed test mode, and there is no separate capture mode in the
constraints. ``scan_en`` must be 0 in functional operation, and ``rst_n``
should be applied after a scan test before functional use.


Power
=====

The block has one supply, ``VDD`` and ``VSS``. Each net has 21 vertical
straps on M9, 1.6 um wide at a pitch of 21.6 um, running from y = 2.15 um to
y = 199.81 um. The ``VSS`` straps lie 3.2 um west of the ``VDD`` straps. The
chip's grid must connect to every one of these shapes, because sign-off feeds
each net over all 21 of them.

The static IR drop limit is 3% per rail, shared between the levels because
their drops add. A tile may lose 1% from its M6 pins to its cells and the top
2% from its M9 pins to the tile pins, the SRAMs and its own cells. Sign-off
computes the drop at the typical corner (0.7 V) with the power of the
testbench's workload run, 74.7 mW for the whole block (release 1.4:
89.3 mW). That is about 107 mA at 0.7 V, an estimate because it includes the
SRAMs' assumed power of 24 mW.

.. list-table:: Static IR drop (sign-off reports of ``dsc_tile`` and ``dsc_top``)
   :header-rows: 1
   :widths: 14 12 22 22 30

   * - Level
     - Limit
     - ``VDD``
     - ``VSS``
     - Fed over
   * - tile
     - 1%
     - 0.98 mV (0.14%)
     - 1.00 mV (0.14%)
     - every M6 pin shape
   * - top (estimate)
     - 2%
     - 8.12 mV (1.16%)
     - 6.35 mV (0.91%)
     - every M9 pin shape

The top's worst point is at the low half of the pyramid store, an SRAM on the
west side. The drop from the bumps through the GPU's grid to the M9
pins comes on top of these figures and is the chip's to budget. The analysis
assumes 4 mW for each of the six SRAMs. If the memories that the chip finally
uses draw more, the top's drop must be checked again.


The 1.125 GHz grade
===================

The grade is a drop-in for the base. Its ports, pins, outline, supply pins,
port budgets and scan chains are the base's, and so are the top's LEF and the
tile's but for one ``SLVTN`` and one ``SLVTP`` obstruction in each. Its
files are ``dsc_top_1125.*`` and ``dsc_tile_1125.*`` in the hand-off folder
(Hand-off views). Every figure below comes from the release run of release
1.8, commit d5e39b2.

``clk`` runs at 888 ps and ``axi_clk`` at 1,776 ps. The port budgets stay in
ps as the table under Port budgets gives them, so the AXI master keeps 941 ps
outside the block and the block 835 ps inside. The two shares take two
``clk`` cycles, as at the base, and the chip needs the same multicycles on
the master's AXI paths (Clocks). The master's 941 ps is more than one 888 ps
``clk`` period. The top's scan ports keep a fifth of the period in the
functional mode, 177 ps. The hand-off SDC counts the budgets from
``u_prism_path.u_culler.omax10[6]`` for ``clk`` (431.1 ps at the slow
corner, 270.7 ps at the fast corner) and ``u_regs.write_address[0]`` for
``axi_clk`` (431.1 and 276.9 ps).

.. list-table:: Insertion delay of a rising ``clk`` with a 20 ps transition at the pin (``dsc_top_1125_*.lib``)
   :header-rows: 1
   :widths: 30 35 35

   * - Corner
     - Shortest (ps)
     - Longest (ps)
   * - slow
     - 389.7
     - 445.9
   * - typical
     - 300.0
     - 343.4
   * - fast
     - 249.5
     - 286.0

The skew over the 43,893 registers of both levels is 39.9 ps at the slow
corner and 26.0 ps at the fast corner, and the clock slew at the registers is
up to 48.5 ps in the tile and 53.5 ps at the top at the typical corner.

Sign-off's workload run draws 79.7 mW at the typical corner, about 114 mA at
0.7 V, with the SRAMs counted at 4.25 mW each, the base's 4 mW scaled with
the clock. The static IR drop stays within the levels' shares:

.. list-table:: Static IR drop at the grade (sign-off reports of ``dsc_tile_1125`` and ``dsc_top_1125``)
   :header-rows: 1
   :widths: 14 12 22 22 30

   * - Level
     - Limit
     - ``VDD``
     - ``VSS``
     - Fed over
   * - tile
     - 1%
     - 1.04 mV (0.15%)
     - 1.02 mV (0.15%)
     - every M6 pin shape
   * - top (estimate)
     - 2%
     - 8.62 mV (1.23%)
     - 6.74 mV (0.96%)
     - every M9 pin shape

The grade's standard cells take 40.15 mW at full load at the slow corner
(base 37.42 mW), of which 5.79% stays when the core is idle. Each tile holds
86 SLVT cells on its slab testers' paths, and no other cell of either level
is SLVT.


Typical-only SRAM views
=======================

The kit's SRAMs have typical views only (TT, 0.7 V, 25 C), so every figure
that rests on them is an estimate. The header of each top Liberty view states
that no port arc passes through an SRAM, because registers stand between
every port and every SRAM. The clock tree path arcs do include the SRAM clock
pins' typical capacitance. The constraints widen the SRAMs' typical delays
by 10% early and late at every corner, and sign-off marks each path that
touches an SRAM as an estimate. The top's power and IR drop rest on the SRAM
power assumed under Power. DRC and LVS took the SRAMs as their LEF pins, and
their cells in the GDS are empty. The chip must merge the layout of the
memories that it uses and check the top's timing and IR drop again with their
views.


Open items
==========

The block is not signed off in full at either grade. Three items are open
at both tops and are listed with their causes in ``signoff/pending``. The
prism interval depends on the workload and the input timing, and the
workload run (seed 1, with 5% input gaps) took 1.015 cycles per prism into
the culler against at most 1.0. No other workload was measured. The
survivors run took 4.041 cycles per surviving leaf against 8/T = 4.0, because
each change of group costs 27 cycles while the tiles drain. The top's
synthesized netlist has 29,161 cells against the size check's bar of 25,500.
These concern the block's throughput and size only and change no port rule
or figure in these notes.

These were not run or rest on assumptions:

* The IR drop holds every M9 strap at an ideal supply, as the GPU's grid is
  taken to feed each of them. The drop up to the straps is not in the
  block's figures.
* The kit has no LVS deck. Sign-off traced the metal and vias of the GDS to
  the cells' pins and extracted no device, and at the top it checked the
  tiles only as far as their pins.
* DRC ran on a sample of windows (189 of the top's 945 and 36 of the
  tile's 64).
* The equivalence checks compare the functional mode only (``scan_en`` at 0),
  and the scan paths are covered by the shift simulation above. The check of
  the netlists against the RTL is not a full proof at either level. At the
  top 217 of 27,773 compare points, and in the tile 444 of 13,242, rest on
  20,000 random cycles (at the grade 224 and 444).
* No timing of the chip around the block was run with the hand-off views.
