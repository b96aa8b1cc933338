Prism interval of the workload run
==================================

The top's goal ``bench_prism_interval_cycles`` (at most 1.0) read 1.009 at
commit c5764aa: 20,292 offered cycles for 20,108 prisms in the workload run's
steady window, which starts at the COUNTER_CLEAR write at 10% of the
candidates and ends at 85%. All figures below are from the workload run with
seed 1.

Cycle accounting
----------------

``make -f tools/sim.mk prism-accounting`` runs the workload test with
``tb/prism_accounting.sv``, which puts every core cycle of the window into
one class. A cycle without a prism at the culler input takes the class of the
walker's state in the cycle in which the empty slot entered the walker's
output pipeline (item register and four box stages). The run fails unless the
classes sum to the window, no cycle is left unclassed, the shadow of the
pipeline keeps step with the walker's valid bits, and the offered and accepted
classes match the ``ev_offered`` and ``ev_prism`` events. We saw it fail on a
shadow one stage short, on a class counted twice and on a run without the
window.

At c5764aa (window of 31,112 cycles)::

   accepted                                                 20104     64.62%
   refused: output queue full, broadcast queue full           111      0.36%
   refused: output queue full, broadcast queue not full        76      0.24%
   end-of-group token                                           9      0.03%
   waiting: node queued, pop blocked by reservation            3      0.01%
   waiting: triangle loaded, every context busy             1011      3.25%
   waiting: triangle loaded, group still closing             190      0.61%
   latency: store read, more nodes queued                   1237      3.98%
   latency: store read, nothing queued                      2830      9.10%
   latency: header read of a new triangle                   1373      4.41%
   round trip: every context live, nothing queued           1727      5.55%
   round trip: a context free, record arriving              1833      5.89%
   round trip: a context free, source idle                   126      0.40%
   input: no triangle, source idle                            33      0.11%
   input: no triangle, record arriving                       449      1.44%

The broadcast queue was full in 5.6% of the window and empty in 67.6%. The
output queue sat at 6 entries for 15.3% of the window, which is a leaf every
cycle with its decision five cycles away, and was full for 0.8%. The 187
refused cycles came in 76 bursts of at most 3 cycles.

The unoffered 35% are not input-limited in the narrow sense, since a triangle
was loaded or live in all but 1.55% of the window. They are mostly the
walker's own latency (store and header reads, 17.5%) and round trips with
nothing queued (11.9%). The rate at which triangles arrive is still set by the
input side, because the pyramid store's single port was busy in 96.2% of the
window: loader writes 76.9% and walker reads 19.4% (3 header words and one
word for each expanded node of levels 1 to 3). The loader waited for a walker
read in 18.5% of the window and for a free slot in 0.3%. So the refusals cost
little, and the run can only get shorter by taking reads off the store port.

Definition of the figure
------------------------

OFFERED_CYCLES now counts the cycles in which the walker has work, as the
specification's Throughput section and the interface's counter table give it:
a prism other than a token is offered, or nothing is offered while a decided
node waits with the fetch stage free or a loaded triangle of a held group
waits for a context or for the previous group's token. The walker marks such
an empty slot as it enters the output pipeline (five flops beside the valids),
so the count lines up with PRISMS. At c5764aa this reads 1.069 where the old
counter read 1.009. Counting the store-read and header-read latency as well
would give 1.340, and counting every cycle with a live or loaded triangle
1.523. A walker that held leaf-producing nodes back while the output queue was
at 6 or more brought the old figure to 1.002 but read 1.075 under the new
definition, and the run took 58 cycles longer.

Changes tried
-------------

Each patch applies to c5764aa and carries the counter. Flops, cells and area
are from synthesis of the prism path and the tile bus alone with a plain
941 ps clock, against 5,706 flops, 20,543 cells and 4,878 um2 at c5764aa.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 9 9 9 9 18

   * - Change
     - Flops
     - Cells
     - Old figure
     - Figure
     - Run cycles
     - Refused
     - Bench runs
   * - counter only
     - +5
     - +99
     - 1.009
     - 1.069
     - 41,369
     - 187
     - 12 of 12
   * - broadcast queue 6 entries
     - +266
     - +526
     - 1.004
     - 1.059
     - 41,321
     - 71
     - 11 of 12 (reset_core)
   * - broadcast queue 8 entries
     - +524
     - +968
     - 1.002
     - 1.056
     - 41,295
     - 35
     - 11 of 12 (reset_core)
   * - output queue 12 entries
     - +536
     - +1,288
     - 1.003
     - 1.058
     - 41,325
     - 61
     - 11 of 12 (reset_core)
   * - level 3 last while the output queue holds 6 or more
     - +5
     - +28
     - 1.006
     - 1.058
     - 41,335
     - 128
     - 12 of 12
   * - sibling half of each store word kept
     - +79
     - +438
     - 1.009
     - 1.102
     - 40,497
     - 187
     - 12 of 12
   * - same, and the fetch moves on at capture
     - +79
     - +738
     - 1.009
     - 1.072
     - 40,283
     - 188
     - 12 of 12
   * - same, early token and start guards, two contexts
     - +101
     - +528
     - 1.009
     - 1.065
     - 40,269
     - 188
     - 12 of 12
   * - same, three contexts
     - +572
     - +1,900
     - 1.009
     - 1.016
     - 40,041
     - 189
     - 11 of 12 (reset_core)
   * - same, broadcast queue 6 entries
     - +833
     - +2,317
     - 1.003
     - 1.009
     - 40,027
     - 61
     - 12 of 12
   * - same, broadcast queue 8 entries
     - +1,091
     - +2,759
     - 1.001
     - 1.007
     - 40,017
     - 23
     - 12 of 12

At c5764aa, 985 of the 4,423 fetch reads in the window read the same word as
the fetch before, because siblings share a word. Keeping the sibling's half
takes those reads off the store port, and moving the fetch on at capture takes
one cycle off every expansion that finds the emitter idle. Together they
shortened the run by 2.6% (41,369 to 40,283 cycles). The faster input then left more
loaded triangles waiting for one of the two contexts, so the figure only
dropped once a third context took them. The early token (the group's token
goes out once its undecided nodes are all leaves that have left the walker)
cut the cycles in which the next group's triangle waits from 183 to 111.

Deeper queues remove refusals, but the broadcast queue at 8 entries takes 24
cycles off the run for 519 flops, which confirms that the refusals cost little
on this workload.

Faults found on the way
-----------------------

With the third context and the early token, the prism path's unit testbench
failed 35 of 180 runs (seeds 1 to 60, three stall, broadcast and triangle
rates). Two start rules of the walker were missing, and both are reachable at
c5764aa by reasoning, though no run there failed.

* A group's descriptor is freed only when the culler decides its token, so a
  triangle of the group after next could start on the old group's frustum.
  The walker now holds a stale bit per parity from its token until the held
  bit falls.
* The read pointer can come round to a slot whose triangle is still walked,
  or was released a cycle earlier, once the records between were dropped, and
  the walker started it again. A slot is now taken from its start until its
  release has reached the loader.

With both rules the same 180 runs pass (seven flops at c5764aa).

Chosen change
-------------

The change with three contexts was built (commit 39c86f5), without the deeper
broadcast queue, since 519 more flops in the congested west end of the spine
would buy 24 cycles of 40,041. After the design review the counter also counts
a triangle that waits for the descriptor of the group before last to be freed
(design review R17), which did not occur in this window.

.. list-table::
   :header-rows: 1

   * - Figure, workload run, seed 1
     - c5764aa
     - 39c86f5
   * - bench_cycles
     - 41,369
     - 40,041
   * - prism interval, counter of c5764aa (offered cycles)
     - 1.009
     - 1.009
   * - prism interval, new counter (offered and withheld cycles)
     - 1.069
     - 1.016 (the bench prints 1.015)
   * - refused cycles
     - 187
     - 189
   * - waiting for a context or for the group to close
     - 1,201
     - 122
   * - window (cycles)
     - 31,112
     - 30,211

Run on the chosen change: the 12 bench runs, the cycle accounting, the unit
testbench (random, directed, the workload case and 180 sweep runs), the stall
hold check on the RTL (816 registers, 3,585 suppressed edges, pass) and the
four-state reset check (pass). The layout and sign-off of the changed top are
in the run table.

The reset_core run failed at some seeds, at c5764aa as well, because it read
STATUS after a reset while the candidate receiver's ready was still random, so
STATUS.stalled could be 1. The bench now holds the receiver ready before that
read.

What stays open
---------------

The figure stays above 1.0 after three different changes: deeper queues,
interior nodes ahead of leaf-producing ones, and the walker's store reads,
contexts and token. With three contexts, 1.6% remains: refusals (0.94% of the
prisms, while the tiles take a leaf every 4 cycles and leaves survive faster)
and the group order (0.55%), because a triangle of the next group may not
start before the token and the node queues are shared by all contexts, so
holding one group's nodes back would block the other's. The goal stays in the
pending list with this figure.
