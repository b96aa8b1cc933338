Idle power
==========

The idle-power check compares the standard-cell power of the bench's idle run
with that of its workload run. Both are simulated at gate level on the final
netlists of the top and the tiles, and the power is reported at the SS corner
with the extracted parasitics of both levels. It runs with
``make check-idle-power``, and ``make signoff`` runs it as its idle-power step.

The netlists and parasitics default to ``build/flow/dsc_{tile,top}/final`` and
can be given as ``POWER_TILE_NETLIST``, ``POWER_TOP_NETLIST``,
``POWER_TILE_SPEF`` and ``POWER_TOP_SPEF``, and ``POWER_ACTIVITY_DIR`` takes
the activity files of another build, which is only read. The results table
comes from the release run's final netlists. The sections on the method and
the comparison with the old sample were made on the earlier netlists of the
frozen walker (SHA-256 prefixes: tile netlist e89f468f5840, top netlist
3e9bfdeb1e50, tile SPEF 427f927bbe57, top SPEF 76a60170f3df).

Whole windows
-------------

The previous version of this check took full load from 1,000 ns in the middle
of the workload run (17,950.5 to 18,950.5 ns), because a value-change dump of
every cell pin cost about 1 GB and 8 minutes a microsecond. The simulator now
counts toggles instead (SAIF) from the window's start to its end, so each
activity file covers the bench's whole window: 3,958.9 to 33,274.0 ns of the
workload run and 29.8 to 1,933.5 ns of the idle run. The whole workload window
takes 4.4 minutes on 4 threads, and its file is 13 MB (52 MB once put onto
the pins).

The simulator writes each net once, at the scope that declares it, and leaves
out the cells whose ports are all nets. Read as it is, the file annotated 512
of the 924,809 pins. ``scripts/pin_activity.py`` therefore puts each net's
counts onto the pins of the cells on it, taking a macro's or tie cell's own
scope where the file has one, and fails on any instance or net of the netlists
that the file lacks. Both runs then annotate all 924,809 pins, and the check
now fails on a single pin without activity. It used to allow 5%.

Two faults in the runs turned up on the way and are fixed:

* The kit's cell models set a 10 ps precision, and it carried into the bench
  files listed after them, so the earlier gate-level runs clocked at 0.94 ns
  rather than 0.941 ns. The bench is now listed first. The SAIF time unit is
  1 ps, and its clock net shows 4,033 toggles in the 1,899.7 ns idle window of
  a trial run.
* The idle test ends exactly at the end of its window, which the bench prints
  to 0.1 ns. When the printed value rounded up, the bench finished before the
  wrapper did, and the windowed run was refused (it was seen with the bench's
  traffic seed 2). The wrapper now prints the run's real end, and the check
  takes the duration from it, to 1 ps.

Parasitics and axi_clk
----------------------

The power report now reads the top's SPEF and the tile SPEF once for each of
the eight tile instances (``read_spef -path``). It links the netlists from
Liberty alone, as the flat timing check does. With LEF read first the link is
flat, the tile pins that the top's SPEF names do not exist, and a trial left
185,047 drivers without parasitics. Now 104 drivers have none, and every one
of them is a tie cell or drives nothing::

   CLOCK clk_period=941.0 axi_clk_period=1882.0
   PARASITICS unannotated=104 partial=0 ties_or_unloaded=104 loaded_unannotated=0

The warning in the previous record (``clock axi_clk vcd period 1879.699
differs from SDC clock period 0.000``) came from the order of the session. A
generated clock's period was only worked out at the first timing update, and
the activity was read before any, so the reader compared it with 0. The same
session gave 1,882 ps once the clocks were reported. Every pin took its
activity from the dump, so the old figures did not depend on that period. The
session now checks that axi_clk has twice the period of clk right after the
constraints are read, before parasitics and activity, and stops if it has not.

Results
-------

Each level's power is the sum over its cells (the top's own cells, and the
eight tiles together). Macros are left out, as in the specification's limit.

.. list-table:: Standard-cell power, SS, extracted parasitics (release run,
   commit 65175ad, ``make check-idle-power`` within ``make signoff``)
   :header-rows: 1

   * - Seed
     - Level
     - Full load (mW)
     - Idle (mW)
     - Idle share
   * - 1
     - tiles
     - 36.89
     - 1.448
     - 3.93%
   * - 1
     - top
     - 12.67
     - 1.250
     - 9.86%
   * - 1
     - whole
     - 49.56
     - 2.697
     - 5.44%
   * - 2
     - tiles
     - 36.89
     - 1.448
     - 3.93%
   * - 2
     - top
     - 12.67
     - 1.240
     - 9.79%
   * - 2
     - whole
     - 49.56
     - 2.688
     - 5.42%

The seed sets the random start value of every flop and latch, and the bench
keeps its own seed (1), so both seeds run the same traffic. The spread of the
idle share is 0.018 points for the whole (5.425% and 5.443%), 0.073 points for
the top and 0.001 points for the tiles. Full load is the same in both, and
what moves is the idle leakage, which depends on the values held by flops that
no reset clears. All 890,655 pins were annotated in both runs of each seed.

The share of flops behind clock gates, from ``scripts/clock_gate_share.py`` on
the same netlists, is 99.95% in a tile (4,409 of 4,411), 99.41% in the top
(8,813 of 8,865) and 99.85% for the whole (44,085 of 44,153). The limit is at
most 15% idle and at least 90% gated, so both are met at every level and for
both seeds::

   spread of the whole idle share over 2 seeds: 5.425% to 5.443% (0.018 points)
   gated flops, whole: 44085 of 44153 (99.85%)
   PASS: idle standard-cell power at most 5.44% of full load over 2 seeds (limit 15%), every level's flops at least 90% gated

The step took 509 s in the release run. The figures of the earlier netlists,
with the frozen walker and the first hold repair, were 6.01% for the whole
(49.30 mW full load, 2.96 mW idle), and the comparisons below were made on
those netlists.

Parts of the power
------------------

The report also splits each level's standard-cell power into parts, which show
where the clock network's power goes. The clock network is traced forward from
the clock port (``clk``) through buffers, inverters and clock gates, from CLK
to GCLK, using the Liberty cell of every instance and never the net names.

* A gate is a unit or root gate when it is the ``u_icg`` of the RTL's clock-gate
  wrapper (the tile's root gate, the 13 unit and SRAM gates of the top, its
  status counter gate and the ``axi_clk`` gate), and a synthesized gate
  otherwise.
* A tree buffer is behind a synthesized gate when any synthesized gate lies
  between it and the port, behind a unit or root gate when only those do, and
  on the free clock when there is no gate on the way.
* Registers are the flops and latches. Hold buffers are the instances named
  ``hold<N>``, the name that the resizer gives every buffer it inserts for hold
  and keeps when a later repair sizes one to BUFx2 or BUFx4. The rest is other
  logic.

The trace must reach the clock pin of every gate, register and SRAM, it must
find nothing on the network but those pins, buffers and inverters, and
``axi_clk`` must start on it. Otherwise the report stops and names the pins,
with the place where each one's clock comes from. The check prints the parts
of each level for both runs of every seed, with cell counts and internal,
switching and leakage power, and fails when a part is missing from a group
report or has different cell counts in the two runs.

The table gives release 1.4 (commit 76b5f72), reported from the final
netlists, parasitics and activity files of its release run, seed 1. It was
made with the check of this change::

   make check-idle-power POWER_DIR=build/power/release_1_4 POWER_ACTIVITY_DIR=RELEASE/power \
     POWER_TOP_NETLIST=RELEASE/flow/dsc_top/final/dsc_top.v POWER_TILE_NETLIST=RELEASE/flow/dsc_tile/final/dsc_tile.v \
     POWER_TOP_SPEF=RELEASE/flow/dsc_top/final/dsc_top.spef POWER_TILE_SPEF=RELEASE/flow/dsc_tile/final/dsc_tile.spef

where ``RELEASE`` is the release run's build folder. The levels add up to
the release figures (37.44, 12.43 and 49.87 mW at full load, 5.53% idle).

.. list-table:: Standard-cell power by part, release 1.4, SS, extracted
   parasitics, seed 1 (mW)
   :header-rows: 1

   * - Part
     - Tiles (8) cells
     - Tiles full load
     - Tiles idle
     - Top cells
     - Top full load
     - Top idle
     - Whole full load
     - Whole idle
   * - synthesized gates
     - 5,784
     - 2.625
     - 0.021
     - 1,405
     - 0.817
     - 0.016
     - 3.442
     - 0.037
   * - unit and root gates
     - 8
     - 0.011
     - 0.003
     - 15
     - 0.018
     - 0.007
     - 0.030
     - 0.010
   * - tree behind a synthesized gate
     - 5,728
     - 6.136
     - 0.309
     - 1,326
     - 1.528
     - 0.072
     - 7.664
     - 0.381
   * - tree behind a unit or root gate only
     - 992
     - 5.778
     - 0.057
     - 338
     - 2.942
     - 0.063
     - 8.720
     - 0.120
   * - tree on the free clock
     - 72
     - 0.359
     - 0.359
     - 67
     - 0.538
     - 0.538
     - 0.896
     - 0.896
   * - registers
     - 35,288
     - 11.626
     - 0.214
     - 8,598
     - 3.293
     - 0.151
     - 14.919
     - 0.364
   * - hold buffers
     - 2,160
     - 0.031
     - 0.002
     - 2,882
     - 0.187
     - 0.004
     - 0.218
     - 0.006
   * - other logic
     - 121,376
     - 10.873
     - 0.695
     - 32,199
     - 3.111
     - 0.249
     - 13.984
     - 0.944
   * - standard cells
     - 171,408
     - 37.438
     - 1.660
     - 46,830
     - 12.434
     - 1.099
     - 49.872
     - 2.759

The clock network (gates and tree) takes 20.75 mW, 42% of the whole at full
load. After the registers and the other logic, the largest part is the tree
behind the unit and root gates, 8.72 mW from 1,330 buffers, of which 5.50 mW
is switching power on the nets that carry the clock to the synthesized gates.
At idle, 0.892 of the 1.081 mW of internal and switching power is in the tree
on the free clock, and the rest of the idle power is mostly leakage.

An earlier split counted a buffer as behind a gate when any gate drove its
input directly: 5,736 buffers in the tiles and 1,325 at the top. The trace
moves the buffer right behind each tile's root gate (8 in all) and the 15
behind the top's unit gates into the unit row, and adds 16 top buffers that
sit one level below a synthesized gate. A change that only reshapes the tree
behind a gate now stays in one row.

The hold buffers are 3,152 HB1xp67 to HB4xp67 cells and 1,890 BUFx2 and BUFx4
cells, all named ``hold<N>``. The netlists hold 76 more HB cells, which stay
in other logic: 74 port buffers (``input<N>``, 9 a tile and 2 at the top)
that were placed as BUFx3 in the tile and BUFx2 at the top and sized down
later, when only the hold repair may use these cells, and the two scan_en
delay cells of the top's repeater script. The report lists both kinds on its
``HOLD_BUFFERS`` line.

Before and after
----------------

The middle row is a trial of the new activity files in a copy of the report
script without the parasitics step, to separate the two changes.

.. list-table:: Whole-die standard-cell power, seed 1
   :header-rows: 1

   * - Run
     - Full load (mW)
     - Idle (mW)
     - Idle share
   * - previous record: 1,000 ns sample, no parasitics, 0.94 ns clock
     - 48.70
     - 2.716
     - 5.58%
   * - whole windows, no parasitics (trial)
     - 44.84
     - 2.746
     - 6.12%
   * - whole windows, extracted parasitics (the check)
     - 49.30
     - 2.962
     - 6.01%

Without parasitics in either, the 1,000 ns sample ran 9% above the average of
the whole window. The parasitics add 4.46 mW at full load and 0.22 mW at idle.

Run time
--------

On 4 threads the whole check took 9 minutes 38 seconds for two seeds. Each
seed runs the workload test to its end (about 7 s), counts its window (about
4.5 minutes), runs the idle test twice (a few seconds each), puts both files
onto the pins (10 s each) and reports each one (8 s each). In a trial of the
previous session's set-up (LEF read, flat link), the power report alone took
5.4 minutes, against 3.6 s now.

On release 1.4's netlists one power report takes 12 to 14 s on 4 threads and
1.2 GB, and the trace of the clock network adds no time that can be measured
(14.2 s against 14.4 s for the report before the change). The whole check on
reports alone, without simulation, took 58 s for two seeds.

Failing inputs
--------------

Each of these was given to the check once and failed it:

* a simulator file without one tile's scope, or without one net, or with the
  wrong top scope, which the pin expansion refuses and writes nothing for
* a pin file without one cell (9 pins), which the report reads and the check
  refuses for its unannotated pins
* a tile SPEF cut after half its nets (91,848 loaded drivers without
  parasitics), and a tile SPEF that does not exist
* constraints in which axi_clk runs at the clk rate, or has no clock at all
* a SAIF duration 1 ns short, a windowed log without its end line, and one that
  ended 133.5 ns early
* idle reports equal to the full-load ones (100%), a gated-flop log of 88%, a
  missing gated-flop log and a group report cut short
* a top netlist that does not exist
* a copy of the tile netlist in which the clock pin of one synthesized gate
  (``clockgate$_100``) is tied to 0, and one in which it is left open; the
  report stops on the 56 clock pins that the trace no longer reaches (the gate
  and its six flops in each tile)
* a copy of the tile netlist in which a clock net also drives an AND2 input;
  the report stops on the 8 pins off any clock path
* group reports in the old form (``clock_gate``, ``clock_tree``) and with the
  top's free-clock row left out

Not checked
-----------

Only the SS corner is reported. The simulation runs without delays, so
glitches are not counted. They would add to full load more than to idle, so
the share is on the high side. SRAM power rests on typical-only views and is
not in the figure (7.22 mW at full load, 0.77 mW idle). A start from reset
alone, without the random start state, is not run, because the clock-gate
latches would stay unknown.
