Idle power
==========

The idle-power check compares the standard-cell power of the bench's idle run
with that of its workload run, both simulated on the final netlists of the top
and the tiles at the SS corner, with every pin's activity from the dump.

A first attempt in Verilator gave no usable activity. A flat build of the
final netlists had not finished the simulator's front end after 27 minutes,
and a build with the tile compiled once wrote dumps without the tile scopes,
which the power report could not read. The four-state simulator ran both tests
on the final netlists. Started purely from X it failed the bench, since the
clock-gate latches stayed unknown, so every flop and latch starts from a random
value (seed 1).

The idle window is the bench's whole idle window (29.7 to 1929.4 ns). Dumping
the whole workload window (about 29 us) would have taken about 29 GB, so the
full-load figure comes from 1,000 ns in the middle of the steady window
(17,950.5 to 18,950.5 ns).

.. list-table::
   :header-rows: 1

   * - Power (mW)
     - Full load
     - Idle
   * - standard cells
     - 48.70
     - 2.716
   * - clock network
     - 20.7
     - 1.33
   * - sequential
     - 15.5
     - 0.386
   * - combinational
     - 12.5
     - 1.00
   * - macros (not counted)
     - 6.93
     - 0.773

Idle is 5.58% of full load, against the limit of 15%. All 924,821 pins were
annotated in both reports. Leakage is 65% of the idle power, and the eight
tiles take 63% of it. The top's clock root still toggles (0.53 mW).

Not checked here: other seeds of the start state, the whole workload window,
and extracted parasitics, which the power reports do not read. The power session warns that the generated clock ``axi_clk`` has
no period in it, so the register interface's clock power rests on the dump's
toggles alone.
