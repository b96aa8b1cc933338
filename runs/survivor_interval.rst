Survivor interval against 8/T
=============================

The top's goal ``bench_survivor_interval_cycles`` is at most 8/T = 4.0 cycles
with T = 2 (specification, Throughput). The survivors run of the testbench
reads 4.041. The figure is taken over the middle 80% of the run's
candidates, from candidate 153 to candidate 1,382 of 1,536, and that window
holds triangle and group boundaries.

To find where the extra cycles go, we ran the survivors test (seed 1, 941 ps)
in the simulator on a scratch copy of the testbench that prints the gap
between each candidate and the one before it. The copy was not committed. The
gaps in the window::

   gap (cycles)   count
   4              1,226
   8                  1   candidate 256, a change of triangle inside a group
   27                 2   candidates 512 and 1,024, changes of group

Inside a triangle whose leaves all survive, the candidates come exactly 4
cycles apart, which is the tiles' rate. At a change of group the tiles must
drain the active group before the swap makes the shadow bank active, and the
next group's first candidate leaves 27 cycles after the group's last. The
other changes of triangle in the window took 4 cycles. The three long
gaps add 0.041 cycles per candidate over the window's 1,229 gaps.

Meeting 4.0 with these boundaries in the window would need the tiles to start
the next group before the active one has drained, which the bank swap does
not allow. No change was made, and the goal stands open in
``signoff/pending`` at both grades.
