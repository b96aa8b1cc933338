===============================
Codroipo-DSC integration notes
===============================

Codroipo-DSC is the displaced-shell culler of one ray-tracing unit, placed 48
times in the GPU, between the ray scheduler and the intersection units. It is
delivered as one hard macro, ``dsc_top``, which contains eight instances of
the hardened ``dsc_tile`` and six kit SRAMs. The block runs at 1.0625 GHz on
ASAP7. Its timing is closed at the slow corner (SS, 0.63 V, 100 C) and checked
for hold at the fast corner (FF, 0.77 V, 0 C) as well. The ports and registers are specified in the
Codroipo-DSC interface document. These notes cover what the chip needs around
the block.


Hand-off views
==============

The Makefile builds every view from a clean checkout (``make handoff``), from
the routed databases of both levels. ``MANIFEST`` in the same folder lists each
file with its size, SHA-256 checksum and the commit that it was built from.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - ``dsc_top`` with the eight tiles merged in
   * - LEF
     - abstract of ``dsc_top`` and of ``dsc_tile``, with signal pins, supply
       pins (M9 at the top, M6 in the tile) and obstructions by layer
   * - Liberty
     - timing view of each level at the slow, typical and fast corners. The
       kit's SRAM views are typical only, so an arc that passes through an
       SRAM is an estimate at the slow and fast corners. The header of each
       view lists such ports.
   * - Netlist
     - final Verilog netlist of ``dsc_top`` and ``dsc_tile`` with scan
       stitched
   * - SPEF
     - extracted parasitics of both levels at the slow, typical and fast
       corners. The kit has one set of extraction rules, so the three files
       carry the same values.
   * - SDC
     - one file per level and mode, ``func`` and ``shift``, written from the
       routed database. It sources no other file. Port delays are numbers,
       counted from the clock arrival at the register that ``-reference_pin``
       names, and the file's header gives that arrival at each corner.

The ``func`` constraints define ``clk`` at 941 ps and ``axi_clk`` as a clock
generated on the output of the divider's clock gate, with the port budgets of
the interface document. The ``shift`` constraints define ``clk`` at 10 ns
with ``scan_en`` at 1.


Clocks
======

The chip supplies only ``clk``. ``axi_clk`` is divided from it inside the
block and is not a port. The clock pin is on the north edge above the centre of
the tile array. The Liberty view gives the block's insertion delay, and the
chip's tree should balance the block's ``clk`` pin against the registers that
talk to it. Inside the block the skew across both levels is at most 100 ps,
and the port budgets count from the mean clock arrival at the block's
registers.

The AXI master must be on ``clk`` and use ``axi_phase`` as its enable. It
launches its AXI outputs and samples the block's AXI outputs only at the
``clk`` edges that end a cycle in which ``axi_phase`` is 1. The AXI ports have
941 ps budgets against ``axi_clk``, which is one ``clk`` cycle, so the master's
paths are ordinary single-cycle paths on ``clk``. ``axi_phase`` is 0 while
``rst_n`` holds the divider, and the master must not advance its AXI state
then. ``s_axi_aresetn`` is synchronous to ``axi_clk``, so the chip must drive
it from a ``clk`` register that changes only at those same edges.


Reset sequencing
================

``rst_n`` is synchronous to ``clk``, so the chip must synchronize its reset to
``clk`` before the block's pin, with a 470 ps budget. ``clk`` must run while
``rst_n`` is low, because the block's reset is clocked through a tree of
registers and because the register interface needs ``axi_clk`` edges before
the divider is held. The minimum length of each reset is in the reset table of
the interface document.

A typical power-up holds ``rst_n`` and ``s_axi_aresetn`` low together for at
least the longer minimum length, then releases both. The two resets can be
released in either order. The AXI interface answers once both have ended and
two further ``axi_clk`` edges have passed. A master that is already driving
requests simply waits for the ready signals, and no transfer is lost or half
taken. Resetting ``s_axi_aresetn`` alone, for example after a bus error in the
AXI fabric, leaves the culler and its counters running.

After ``rst_n`` the scheduler starts a new group. Rays, triangles and
candidates that were in flight are discarded, and the counters and error flags
read 0.


Candidate receiver
==================

``cand_ready`` is also the stall of the whole block. The intersection units
must drive it independently of ``cand_valid``. They may lower it to stall the
block, but must not wait for a candidate before raising it, because a low
``cand_ready`` holds the pipeline and the block can then offer nothing more.
A receiver built as ``cand_ready = cand_valid & space`` hangs the block, while
``cand_ready = space`` is correct.

The ray and triangle senders must likewise offer each stream without waiting
for the other port.


Scan
====

The block has 20 scan chains, shifted at 100 MHz with ``scan_en`` at 1.

==========  ===============================  ==================
Bits        Chain                            Level
==========  ===============================  ==================
2t+c        chain c (0, 1) of tile t (0-7)   ``dsc_tile``
19:16       the top's own four chains        ``dsc_top``
==========  ===============================  ==================

Each clock gate passes the clock in the shift mode, and ``axi_clk`` runs
with ``clk``, so the AXI registers shift on the same chains as the rest. The
divider register is on no chain. The chain lengths follow from the stitched
netlist. Only the shift is a timed mode. There is no separate capture mode in
the constraints. ``scan_en`` must be held at 0 in functional operation, and
``rst_n`` should be applied after a scan test before functional use.


Power
=====

The block has one supply, VDD and VSS, on M8 and M9. The chip's grid must
connect to every M9 pin shape of the block, because the block's sign-off feeds
each supply net over all of them. The static IR drop inside the block is at
most 3% per rail, 1% inside a tile and 2% at the top, counted from the M9 pins.
The drop from the bumps through the chip's grid to those pins comes on top of
these and is the chip's to budget.

The IR-drop analysis assumes 4 mW for each of the six SRAMs. If the memories
that the chip finally uses draw more, the top's drop has to be checked again.


Floorplan and pins
==================

The outline is about 430 by 196 um (2.2 to 1). The final size is in the LEF.
The SRAMs and feeders are on the west side and the tiles in two rows of four on
the east.

=================================  ===============================
Ports                              Edge
=================================  ===============================
``ray_*``, ``tri_*``               west
``cand_*``                         east, at the south end
``s_axi_*``                        north, above the feeders
``clk``                            north, above the tile array
=================================  ===============================

The LEF gives the exact position and layer of every pin, including ``rst_n``,
``axi_phase`` and the scan ports. The block uses M1 to M7 for signals and M8
and M9 for power, so the chip cannot route over it.


What is not yet delivered
=========================

These notes give no layout or sign-off figures. Those results, with what has
passed and what has not, are in the results table of the README, which also
says whether the block is signed off. Views built from a database that is not
signed off are marked so there.
