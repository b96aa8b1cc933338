Idle power
==========

The idle-power check compares the standard-cell power of the bench's idle run
with that of its workload run. Both are simulated at gate level on the final
netlists of the top and the tiles, and the power is reported at the SS corner
with the extracted parasitics of both levels. It runs with
``make check-idle-power``, and ``make signoff`` runs it as its idle-power step.

The netlists and parasitics default to ``build/flow/dsc_{tile,top}/final`` and
can be given as ``POWER_TILE_NETLIST``, ``POWER_TOP_NETLIST``,
``POWER_TILE_SPEF`` and ``POWER_TOP_SPEF``. The results table comes from the
release run's final netlists. The sections on the method and the comparison
with the old sample were made on the earlier netlists of the frozen walker
(SHA-256 prefixes: tile netlist e89f468f5840, top netlist 3e9bfdeb1e50, tile
SPEF 427f927bbe57, top SPEF 76a60170f3df).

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

Not checked
-----------

Only the SS corner is reported. The simulation runs without delays, so
glitches are not counted. They would add to full load more than to idle, so
the share is on the high side. SRAM power rests on typical-only views and is
not in the figure (7.22 mW at full load, 0.77 mW idle). A start from reset
alone, without the random start state, is not run, because the clock-gate
latches would stay unknown.
