Output buffer sized to its use
==============================

Release 1.3's output buffer held four candidates behind its output register,
and the sender had five credits. At most two candidates are ever in flight
between a candidate FIFO read and the return of its credit at T = 2
(specification, Candidate output), so words 2 to 4, their enables, the wider
select of the output register and the wider pointers and counts served no
function. The change keeps one word and two credits at T = 2, and no word
and one credit at T = 1. The port's valid/ready rule, the stall tree, the
credit return and the held region are unchanged, and the tile does not
change.

Derivation
----------

The saving was derived before the RTL changed, from synthesis of
``dsc_cand_output`` alone with the project's synthesis script and settings,
the top's clock and the candidate port's budgets, once with release 1.3's
file and once at the new size, and from release 1.3's synthesized top. The
specification (Candidate output) gives the table and the credit loop.

.. list-table:: Expected and measured, synthesized netlists
   :header-rows: 1
   :widths: 40 20 20 20

   * - Netlist
     - Flops
     - Cells
     - Cell area
   * - unit, four words and five credits
     - 702
     - 1,489
     - 289.6 um2
   * - unit, one word and two credits
     - 400
     - 989
     - 165.4 um2
   * - expected fall of the top
     - -302
     - -500
     - -124.2 um2
   * - top, release 1.3
     - 8,900
     - 29,757
     - 38,497.9 um2
   * - top, this change
     - 8,598
     - 29,113
     - 38,357.7 um2
   * - measured fall of the top
     - -302
     - -644
     - -140.2 um2

Flops fell by the derived amount. Cells fell by 644 against 500 (29% more)
and cell area by 140.2 um2 against 124.2 um2 (13% more), so the target of
the derived fall within 10% is missed. The candidate output itself fell by
the derived amount. Counted in the top's netlists by the same rule (its
named registers, the clock gates that clock only them, and the logic whose
fan-out reaches only the unit or whose fan-in comes only from it), it takes
1,479 cells and 290.3 um2 in release 1.3 and 978 cells and 166.1 um2
after the change, a fall of 501 cells and 124.2 um2. The other 143 cells came out
of the prism path, whose flat synthesis came out 120 cells and 14.8 um2
smaller with nothing of it changed, and a few tens of cells in mask merge and
the other units. Synthesis of the tile bus alone gave the same netlist with
and without its new parameter. The tile's netlist is release 1.3's.

Credit loop
-----------

A trace of mask merge and the candidate output at the edges showed that the
credit loop is 7 cycles when the freed read meets no FIFO write, and 8 when
it waits behind one. A candidate that leaves at edge R frees a read at R+3,
since the returned count is registered at the port and passes two more
registers on its way west. Under mask merge's peak rate of one write every 4
cycles the reads of a backlog settle onto the edge after each write, so the
read goes at R+4, arrives at R+7 and leaves at R+8. Two credits then carry
exactly the peak rate. The specification states both loops and that a higher
write rate needs more credits and words.

Checks
------

``make check-output-bound`` builds the locked top-level testbench with a
checker bound into ``dsc_cand_output`` and runs the 12 runs of the bench. The
checker fails on a candidate that arrives while the output register and the
word are full and ``cand_ready`` is low, and on a FIFO read that waits for a
credit while ``run3`` is high. It writes each run's port transfers (cycle,
ID, mask), and ``make check-candidate-transfers`` compares them with release
1.3's, held in ``tests/transfers/release_1_3.txt`` as a count, a SHA-256, and
the first and last transfer of each run (``make
candidate-transfers-reference`` writes it from commit 574b471). All 12 runs
passed, with every transfer equal to release 1.3's (17,118 transfers, 2,453
of them in the workload run and 8,511 in stall_phase). Only stall_phase (100
arrivals) and counters (one) ever put a candidate behind a waiting output
register.

``make check-cand-output-zero-spare`` drives the zero-spare pattern through
the candidate output alone, with the stall tree as the top builds it and a
FIFO that mask merge writes every 4 cycles (every 8 at T = 1). At T = 2 it
saw A read at edge 7 and in the output register at 10, B read at 11 and in
the word behind A at 14, A leaving at 15 and B at 16, A's credit back at 18
and C read at 19, which are the specification's edges. At T = 1 each
candidate leaves before the next read.

``make check-output-bound-faults`` shows each of the three checks failing on
two copies of ``rtl/`` in ``build/``. On a copy with one credit at T = 2 the
checker failed in 11 of the 12 runs (the idle run carries no candidate)::

    workload: OUTPUT BOUND FAIL: cycle 200: a candidate FIFO read waited for a credit while run3 was high

the transfer comparison failed in the same 11 (``first difference at
transfer 3: reference 204 000001e6 0000fffeffffffff, this run 208 000001e6
0000fffeffffffff``), and the directed test missed B's read at 11 and its
place in the word at 14. On a copy with two credits and no word the checker
failed in stall_phase and counters (``a candidate arrived while the output
register and all 0 buffer words were full and cand_ready was low``), which
also ended in BENCH FAIL, and the directed test saw B arrive at a full
output stage.

``make check-idle-gates`` reads the same 12 runs, whose build also binds a
probe into every clock gate of the RTL. While the bench watches the idle
core (its ``idle_watch`` flag, in the idle run's window and for 64 cycles
after a core reset without input), a gate may not pass an edge once the flag
has been high for 8 edges. It was written after the release run of 11978ff
for a mutant of that run's draw that the top-level testbench let through: the
loaded-slot term of the walker's gate enable held at 1, which keeps the
walker's gate open whenever the pipeline runs. All 22 gates other than the AXI clock's divider were
watched (2,013 cycles in the idle run, 56 in reset_core) and passed no edge.
``make check-idle-gates-fault`` runs it on a copy of ``rtl/`` with that
mutant, and it failed at the walker's gate in both runs::

    IDLE GATES FAIL: dsc_tb.dut.u_prism_path.u_walker.u_gate.u_idle_gate_probe was enabled in 2013 of 2013 idle cycles, first at cycle 40

It also failed on a copy of the current logs with every watched count set
to 0, where no gate was watched.

Unit testbench of the top datapath
----------------------------------

The file left the testbench's lock for this release. Its changes:

- it takes ``TESTERS_PER_TILE`` as a parameter and passes it to the tile bus
  and the candidate output, whose size follows it;
- its tile model's latency and its prism spacing check are derived from
  that parameter instead of the package's ``TILE_MASK_LATENCY`` and
  ``PRISM_INTERVAL``, which are equal at T = 2;
- its fill check requires the output buffer to fill to ``T - 1`` words (one
  at T = 2) instead of four.

No check was removed or loosened. The file checks every candidate's ID and
mask in order and not its cycle, so the transfers that move after its credit
phase needed no change. At T = 2 it ran 16,160 cycles with 2,876 stall cycles
(release 1.3: 16,291 and 3,140), with the buffer's one word filled and one
word of candidate FIFO room left at the least (release 1.3: four words and
none). CI's unit step builds it a second time at T = 1, where it ran 24,475
cycles, the buffer never held a word and the FIFO filled to its last word.

Layout
------

The top was laid out again on release 1.3's outline, pins and feeder
regions, with the output buffer's region sized from its new registers at its
stated utilization (197 registers in 13.5 x 15.1 um). The runs below were
made in scratch copies of the work tree, on 8 threads unless stated, and
judged by ``signoff run --only slack,electrical`` on the routed top.

.. list-table::
   :header-rows: 1
   :widths: 5 40 55

   * - Run
     - Change
     - Result
   * - 59
     - release 1.3's floorplan with the new netlist
     - 36 overflowing gcell edges (38 tracks), 508,539 um. Setup +50.2 ps,
       hold +10.8 ps. The overflow is 2 to 3 tracks on the vertical edges
       along the north edge of the bus bank's region (x 83 to 92 um,
       y 114 to 116 um), as in release 1.3.
   * - 60
     - the bank's multiplexers join the bank's group
     - 1 edge, 505,670 um, hold +10.2 ps, but setup +12.9 ps from
       ``cand_ready`` into ``u_control.run_east``, the stall tree's first
       register, which the placer had put at (193, 198) um on the north
       edge. In run 59 it stood at (62, 119) um. Nothing held it near the
       pin, which the specification puts at the east edge.
   * - 61
     - run 60 with ``run_east`` in the output buffer's group, beside the
       ``cand_*`` pins
     - 1 edge, 500,791 um, hold +11.2 ps. ``run_east`` stood at (418, 14)
       um. Setup +2.9 ps inside the walker's prism box, where repair had
       ended 12 ps short of its aim at global route, and +9.3 ps from
       ``rst_n`` into the reset entry register, 80 um from its pin. The
       floorplan check failed with one miss, whose line was not kept.
   * - 62
     - run 61 with the reset entry register in the register interface's
       group, beside ``rst_n``; 6 threads
     - 5 edges, 516,131 um, setup +18.1 ps on ``ray_data[94]``, hold
       +10.6 ps, electrical and floorplan checks passed. The flow's final
       report read +11.2 ps on the same input, which repair had left at its
       aim of 32 ps after global routing.
   * - 63
     - run 62 without the bank's multiplexers in its group; 6 threads
     - 39 edges, 511,926 um, setup +43.0 ps, hold +4.6 ps. Not taken.
   * - 64
     - run 62 with repair aiming at 45 ps of setup
     - 3 edges, 506,159 um, setup +63.4 ps, hold +8.6 ps on ``ray_data[60]``
       and +9.7 ps on ``ray_data[39]`` into the group loader's input
       register.
   * - 65
     - run 64 with repair keeping 16 ps of hold
     - 3 edges, 506,159 um, setup +58.1 ps, hold +12.4 ps, floorplan check
       passed. Taken for the release (commit ac28a2a). The electrical check
       failed on two pins, which was missed when the run was judged::

           fail slew/func/SS: 2 pins over; worst gen_tile[0].u_tile/scan_en 0.3125 ns (at most 0.2943), gen_tile[4].u_tile/scan_en 0.3124 ns (at most 0.2943)

   * - 66
     - run 65 with a repair after global routing with the case on
       ``scan_en`` lifted, at a slew margin of 10%
     - Electrical passed, hold +12.6 ps, but setup -71.4 ps from the reset
       entry register to ``cand_valid``. The repair rebuffered 849 nets.
   * - 67
     - run 66 without the slew margin
     - The repair still rebuffered 1,252 nets and resized 910 cells for one
       slew violation. Stopped.
   * - 68
     - run 65 with the buffers that drive a tile's ``scan_en`` pin sized up
       to BUFx6f after global routing
     - 3 edges, 506,159 um. Six drivers were sized up. Setup +58.7 ps,
       hold +12.2 ps, and the electrical and floorplan checks passed.
       ``--only drc,lvs,routing,placement`` on the same layout: all four
       passed (DRC 3 of 3). Commit aacfd7c.

In runs 59 to 65 global placement is the same up to the groups, and the
setup slack moved by up to 60 ps between them with the worst path in
different units each time, as in release 1.3's runs 55 and 56. Hold fell in
release 1.3's run 57, which also grouped the bank's multiplexers, to
+6.5 ps. Here it did not fall with that change (runs 60 to 62, +10.2 to
+11.2 ps). It fell in run 63, without that change, on a different path, and
in run 64 on two inputs once repair worked harder for setup, which the hold
margin of 16 ps then covered.

The tile's ``scan_en`` pins are the only ones under a limit of 0.2943 ns in
that tree, and the flow repairs ``scan_en`` only at placement
(``flow/dsc_top/repeaters.tcl``), with the case analysis lifted. After global
routing the wire from a BUFx2 to tiles 0 and 4 was longer than placement had
estimated, and the flow's later repairs leave ``scan_en`` alone, since the
functional constraints hold it at 0.

First release run
-----------------

The run was ``make signoff`` on a clean checkout of commit 11978ff with
``build/`` empty, on 8 threads, with version 1.6d of the sign-off command. It
took 7,723 s (layout 270 s, tile sign-off 641 s, top sign-off 2,987 s,
stall hold 1,811 s, idle power 1,302 s), alongside scratch layout runs and a
run of the CI steps. Steps: 18 passed, 0 open, 1 failed. The tile gave
SIGNOFF PASS with release 1.3's figures, and its netlist and views other
than the GDS have release 1.3's checksums. The top gave SIGNOFF FAIL, with 28
checks passed, the prism interval goal open and the electrical check
failed::

    FAIL  electrical   11 of 13 items passed, 182 s
            fail slew/func/SS: 2 pins over; worst gen_tile[0].u_tile/scan_en 0.3125 ns (at most 0.2943), gen_tile[4].u_tile/scan_en 0.3124 ns (at most 0.2943)
            fail slew/shift/SS: 2 pins over; worst gen_tile[0].u_tile/scan_en 0.3125 ns (at most 0.2943), gen_tile[4].u_tile/scan_en 0.3124 ns (at most 0.2943)

The run's layout is run 65's, with the same cells, area, overflow, wire and
slack. Its fix is run 68 above, which was not run through a whole
``make signoff``. Every other step passed: the output bound checker in all
12 runs with every port transfer equal to release 1.3's, the zero-spare
test, the three checks failing on the bad copies, the four-state reset, the
stall hold from edge 4, SLVT, gated flops, scan shift through 20 chains,
flat timing, idle power, the floorplan check on the placed and the routed
top, the hold-buffer report and the don't-use count. ``make handoff`` on the
same build wrote all 22 views, and the abstract check found all 513 pins of
the top equal to the pin table. The top's LEF is release 1.3's byte for
byte.

.. list-table:: The top against release 1.3, from the project's checks
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.3
     - This run
   * - synthesized flops / cells / cell area
     - 8,900 / 29,757 / 38,497.9 um2
     - 8,598 / 29,113 / 38,357.7 um2
   * - cell density, west strip, placed / routed
     - 46.4% / 54.7%
     - 46.2% / 54.7%
   * - cell density, south margin, placed / routed (at most 10.8%)
     - 7.8% / 9.1%
     - 5.1% / 6.4%
   * - cell density, north margin, placed / routed (at most 10.3%)
     - 1.1% / 1.1%
     - 1.2% / 1.3%
   * - cell density, spine, placed / routed
     - 2.9% / 5.9%
     - 3.1% / 5.3%
   * - free area beside the counters and the register interface, routed
     - 634.4 um2
     - 626.1 um2 (240.7 um2 needed)
   * - global route of the placed top, edges / tracks over (at most 32, aim 24)
     - 32 / 33
     - 3 / 3
   * - global route of the placed top, wire (at most 512,687 um)
     - 512,687 um
     - 506,159 um
   * - flat skew, SS / FF (within 38.5 / 40.3 ps)
     - 36.8 / 36.1 ps
     - 55.3 / 31.0 ps
   * - top's chains 16 to 19
     - 2,224, 2,225, 2,225, 2,225
     - 2,149, 2,149, 2,149, 2,150
   * - flops behind clock gates, top
     - 99.40%
     - 99.48%
   * - stall hold
     - held from edge 4
     - held from edge 4
   * - prism interval, survivor interval, cycles
     - 1.015, 4.041, 40,041
     - 1.015, 4.041, 40,041

The synthesized cells of the project's synthesis include the 14 macros,
which the sign-off command's count leaves out (29,099 below).

Hold buffers by clock pair (``make check-hold-buffers``, the same in both
modes)::

    clock pair                            buffers   area um2     slack ps
    clk -> clk                               2025     152.36         17.8
    clk -> output (clk)                       304      23.15         59.1
    input (axi_clk) -> axi_clk                 28       2.60         20.3
    input (clk) -> axi_clk                      3       0.22         31.6
    input (clk) -> clk                        516      41.77         15.4
    total                                    2882     220.65

Release 1.3 had 1,982 (162.2 um2), 1,238 of them between ``clk``
registers. The 900 more came with the hold margin of 16 ps. By start and end
this run puts 1,387 buffers on register paths into the SRAMs, 644 between
registers, 547 on port inputs and 304 on port outputs; release 1.3's report
was not broken down that way.

Flat skew with its registers (``make check-flat-timing``)::

    session       skew ps  earliest register (ps), latest register (ps)
    func.fast        31.0  u_cand_output.pending$_DFF_P_ (210.9), gen_tile[7].u_tile/rst2$_DFF_P_ (242.0)
    func.slow        55.3  u_control.run$_SDFF_PP1_ (340.6), u_tile_bus.data_q[69]$_DFFE_PP_ (395.9)

The sign-off figures of the top, release 1.3 against this run:

.. Generated by scripts/release_figures.py from the build folders of two
   make signoff runs on clean checkouts:
   before commit 574b471
   after commit 11978ff

.. list-table:: dsc_top
   :header-rows: 1

   * - Figure
     - before
     - after
   * - sign-off verdict
     - OPEN
     - FAIL
   * - die size (um)
     - 446.094 x 201.960
     - 446.094 x 201.960
   * - die area (um2)
     - 90,093.1
     - 90,093.1
   * - core size (um)
     - 441.774 x 197.640
     - 441.774 x 197.640
   * - core area (um2)
     - 87,312.2
     - 87,312.2
   * - routed utilization (%)
     - 77.37
     - 77.19
   * - synthesized cells
     - 29,743
     - 29,099
   * - placed cells (final)
     - 46,586
     - 46,830
   * - hold buffers (holdN instances)
     - 1,982
     - 2,882
   * - HB cells (all)
     - 1,168
     - 1,636
   * - standard-cell area (um2)
     - 7,414.1
     - 7,260.4
   * - wire length (um)
     - 448,768
     - 448,132
   * - worst setup slack, func SS (ps)
     - +54.6
     - +58.1
   * - worst setup slack, func TT (ps)
     - +178.0
     - +176.6
   * - worst setup slack, func FF (ps)
     - +238.6
     - +238.5
   * - worst setup slack, shift SS (ps)
     - +6786.4
     - +6743.1
   * - worst setup slack, shift TT (ps)
     - +7007.9
     - +6964.8
   * - worst setup slack, shift FF (ps)
     - +7129.5
     - +7086.9
   * - worst hold slack, func SS (ps)
     - +35.9
     - +40.1
   * - worst hold slack, func TT (ps)
     - +19.3
     - +24.3
   * - worst hold slack, func FF (ps)
     - +11.1
     - +12.4
   * - worst hold slack, shift SS (ps)
     - +35.9
     - +40.1
   * - worst hold slack, shift TT (ps)
     - +19.3
     - +24.3
   * - worst hold slack, shift FF (ps)
     - +11.1
     - +12.4
   * - sign-off power (mW)
     - 90.331
     - 89.288
   * - total leakage (mW)
     - 0.8002
     - 0.7996
   * - IR drop, worst rail (% / mV)
     - 1.170 / 8.19
     - 1.167 / 8.17
   * - IR drop, VDD (% / mV)
     - 1.170 / 8.19
     - 1.167 / 8.17
   * - IR drop, VSS (% / mV)
     - 0.914 / 6.39
     - 0.911 / 6.38
   * - idle share, the top's own cells (%)
     - 8.94 (worst of 2 seeds)
     - 8.85 (worst of 2 seeds)
   * - idle share, the whole die (%)
     - 5.62 (worst of 2 seeds)
     - 5.53 (worst of 2 seeds)
   * - flat setup, func slow (ps)
     - +27.4
     - +27.4
   * - flat setup, func fast (ps)
     - +234.3
     - +237.0
   * - flat setup, shift slow (ps)
     - +6733.5
     - +6691.7
   * - flat setup, shift fast (ps)
     - +7097.7
     - +7057.1
   * - flat hold, func slow (ps)
     - +36.1
     - +36.2
   * - flat hold, func fast (ps)
     - +10.8
     - +11.2
   * - flat hold, shift slow (ps)
     - +36.1
     - +36.2
   * - flat hold, shift fast (ps)
     - +10.8
     - +11.2
   * - flat skew, func slow (ps)
     - 36.8
     - 55.3
   * - flat skew, func fast (ps)
     - 36.1
     - 31.0
   * - flat skew, shift slow (ps)
     - 36.8
     - 55.3
   * - flat skew, shift fast (ps)
     - 36.1
     - 31.0

Release run
-----------

The release run was ``make signoff`` on a clean checkout of commit 76b5f72
with ``build/`` empty, on 8 threads, with version 1.6d of the sign-off
command, followed by ``make handoff`` on the same build. It took 4,446 s
(layout 217 s, tile sign-off 541 s, top sign-off 2,161 s, stall hold 478 s,
idle power 629 s) on a 15-core machine with nothing else running; the
machine was another than the first release run's, so its times do not
compare. Steps: 20 passed, 1 open, 0 failed. The commit holds the first
release run's sources with the fix of run 68 (commit aacfd7c) and the idle
gate check, which changes no design file.

The layout is run 68's: 46,830 placed cells, 3 overflowing gcell edges and
506,159 um of wire at global route, and six ``scan_en`` drivers sized up.
The tile gave SIGNOFF PASS with release 1.3's figures, and its netlist and
views other than the GDS have release 1.3's checksums. The top gave SIGNOFF
OPEN, with 29 checks passed and only the prism interval goal open::

    PASS  electrical   13 of 13 items passed, 211 s
    PASS  slack        36 of 36 items passed, 214 s
    OPEN  goals        2 of 3 items passed, 0 s
    SIGNOFF OPEN dsc_top (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, record

The mutant draw left the same seven survivors as in the first release run.
Every other step passed: the output bound checker in all 12 runs with every
port transfer equal to release 1.3's, the zero-spare test, the idle gate
check (22 gates watched, none enabled while idle), the four checks failing on
their bad copies, the four-state reset, the stall hold from edge 4, SLVT,
gated flops, scan shift through 20 chains, flat timing, idle power, the
floorplan check on the placed and the routed top, the hold-buffer report and
the don't-use count. ``make handoff`` wrote all 22 views, the abstract check
found all 513 pins of the top equal to the pin table, and the top's LEF is
release 1.3's byte for byte.

An earlier run of 76b5f72, started the same way on the first machine, was
cut off by the machine's shutdown during the stall-hold step. Its sign-off
of both levels had ended with the same verdicts and the same figures as the
run above; nothing of it is used here.

.. list-table:: The top against release 1.3, from the project's checks
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.3
     - Release run
   * - synthesized flops / cells / cell area
     - 8,900 / 29,757 / 38,497.9 um2
     - 8,598 / 29,113 / 38,357.7 um2
   * - cell density, west strip, placed / routed
     - 46.4% / 54.7%
     - 46.2% / 54.7%
   * - cell density, south margin, placed / routed (at most 10.8%)
     - 7.8% / 9.1%
     - 5.1% / 6.4%
   * - cell density, north margin, placed / routed (at most 10.3%)
     - 1.1% / 1.1%
     - 1.2% / 1.3%
   * - cell density, spine, placed / routed
     - 2.9% / 5.9%
     - 3.1% / 5.3%
   * - free area beside the counters and the register interface, routed
     - 634.4 um2
     - 626.1 um2 (240.7 um2 needed)
   * - global route of the placed top, edges / tracks over (at most 32, aim 24)
     - 32 / 33
     - 3 / 3
   * - global route of the placed top, wire (at most 512,687 um)
     - 512,687 um
     - 506,159 um
   * - flat skew, SS / FF (within 38.5 / 40.3 ps)
     - 36.8 / 36.1 ps
     - 55.0 / 31.1 ps
   * - top's chains 16 to 19
     - 2,224, 2,225, 2,225, 2,225
     - 2,149, 2,149, 2,149, 2,150
   * - flops behind clock gates, top
     - 99.40%
     - 99.48%
   * - stall hold
     - held from edge 4
     - held from edge 4
   * - prism interval, survivor interval, cycles
     - 1.015, 4.041, 40,041
     - 1.015, 4.041, 40,041

Hold buffers by clock pair and by start and end (``make check-hold-buffers``,
the same in both modes)::

    clock pair                            buffers   area um2     slack ps
    axi_clk -> axi_clk                          2       0.15         26.8
    axi_clk -> clk                              4       0.41         81.4
    clk -> clk                               2025     152.36         17.7
    clk -> output (clk)                       304      23.15         59.1
    input (axi_clk) -> axi_clk                 28       2.60         20.6
    input (clk) -> axi_clk                      3       0.22         32.7
    input (clk) -> clk                        516      41.77         14.9
    total                                    2882     220.65

    start and end                         buffers   area um2     slack ps
    port -> register                          547      44.59         14.9
    register -> SRAM                         1387     112.34         28.7
    register -> port                          304      23.15         59.1
    register -> register                      644      40.58         17.7
    total                                    2882     220.65

Release 1.3 had 1,982 (162.2 um2). The 900 more came with the hold margin of
16 ps (run 65). The first release run's excerpt above has no ``axi_clk``
rows; its total is the same.

Flat skew with its registers (``make check-flat-timing``)::

    session       skew ps  earliest register (ps), latest register (ps)
    func.fast        31.1  u_cand_output.pending$_DFF_P_ (210.7), gen_tile[7].u_tile/rst2$_DFF_P_ (241.9)
    func.slow        55.0  u_control.run$_SDFF_PP1_ (340.7), u_tile_bus.data_q[69]$_DFFE_PP_ (395.7)

At SS the earliest registers are on the ungated clock of the stall and
credit path. In the routed database ``u_control.run`` hangs on the leaf
buffer ``clkbuf_leaf_28_clk`` (BUFx8) with four other loads, and
``u_control.core_rst`` and ``u_cand_output.rst2`` on leaf buffers of one
load each (``clkbuf_leaf_30_clk``, ``clkbuf_leaf_29_clk``). The latest
register, ``u_tile_bus.data_q[69]``, is behind the tile bus's clock gate on
``clkbuf_0__09513_``. The scratch runs below trace these early branches to
the repair after global routing.

The sign-off figures of the top, release 1.3 against the release run.
Release 1.3's build folder was not kept, so its column is read back from the
table above:

.. Generated by scripts/release_figures.py from the build folders of two
   make signoff runs on clean checkouts:
   the earlier folder is no longer kept, and its column is read back from
   the table that this script generated from it in runs/output_buffer.rst
   before commit 574b471
   after commit 76b5f72

.. list-table:: dsc_top
   :header-rows: 1

   * - Figure
     - before
     - after
   * - sign-off verdict
     - OPEN
     - OPEN
   * - die size (um)
     - 446.094 x 201.960
     - 446.094 x 201.960
   * - die area (um2)
     - 90,093.1
     - 90,093.1
   * - core size (um)
     - 441.774 x 197.640
     - 441.774 x 197.640
   * - core area (um2)
     - 87,312.2
     - 87,312.2
   * - routed utilization (%)
     - 77.37
     - 77.19
   * - synthesized cells
     - 29,743
     - 29,099
   * - placed cells (final)
     - 46,586
     - 46,830
   * - hold buffers (holdN instances)
     - 1,982
     - 2,882
   * - HB cells (all)
     - 1,168
     - 1,636
   * - standard-cell area (um2)
     - 7,414.1
     - 7,260.7
   * - wire length (um)
     - 448,768
     - 448,172
   * - worst setup slack, func SS (ps)
     - +54.6
     - +58.7
   * - worst setup slack, func TT (ps)
     - +178.0
     - +177.8
   * - worst setup slack, func FF (ps)
     - +238.6
     - +238.8
   * - worst setup slack, shift SS (ps)
     - +6786.4
     - +6735.8
   * - worst setup slack, shift TT (ps)
     - +7007.9
     - +6960.0
   * - worst setup slack, shift FF (ps)
     - +7129.5
     - +7083.5
   * - worst hold slack, func SS (ps)
     - +35.9
     - +40.3
   * - worst hold slack, func TT (ps)
     - +19.3
     - +24.6
   * - worst hold slack, func FF (ps)
     - +11.1
     - +12.2
   * - worst hold slack, shift SS (ps)
     - +35.9
     - +40.3
   * - worst hold slack, shift TT (ps)
     - +19.3
     - +24.6
   * - worst hold slack, shift FF (ps)
     - +11.1
     - +12.2
   * - sign-off power (mW)
     - 90.331
     - 89.290
   * - total leakage (mW)
     - 0.8002
     - 0.7996
   * - IR drop, worst rail (% / mV)
     - 1.170 / 8.19
     - 1.167 / 8.17
   * - IR drop, VDD (% / mV)
     - 1.170 / 8.19
     - 1.167 / 8.17
   * - IR drop, VSS (% / mV)
     - 0.914 / 6.39
     - 0.911 / 6.38
   * - idle share, the top's own cells (%)
     - 8.94 (worst of 2 seeds)
     - 8.86 (worst of 2 seeds)
   * - idle share, the whole die (%)
     - 5.62 (worst of 2 seeds)
     - 5.53 (worst of 2 seeds)
   * - flat setup, func slow (ps)
     - +27.4
     - +27.4
   * - flat setup, func fast (ps)
     - +234.3
     - +235.7
   * - flat setup, shift slow (ps)
     - +6733.5
     - +6683.8
   * - flat setup, shift fast (ps)
     - +7097.7
     - +7053.3
   * - flat hold, func slow (ps)
     - +36.1
     - +36.2
   * - flat hold, func fast (ps)
     - +10.8
     - +10.5
   * - flat hold, shift slow (ps)
     - +36.1
     - +36.2
   * - flat hold, shift fast (ps)
     - +10.8
     - +10.5
   * - flat skew, func slow (ps)
     - 36.8
     - 55.0
   * - flat skew, func fast (ps)
     - 36.1
     - 31.1
   * - flat skew, shift slow (ps)
     - 36.8
     - 55.0
   * - flat skew, shift fast (ps)
     - 36.1
     - 31.1

Flat skew after the release run
-------------------------------

The top's register clock arrivals at SS, nominal and without derates, were
read in the layout tool from the release run's databases, with the wires
estimated from placement on each (a scratch session, not a committed
script). After the clock tree stage (``4_cts.odb``) they spread 29.2 ps,
from 388.4 to 417.6 ps, with ``u_control.run`` at 395.5 ps. After global
routing (``5_1_grt.odb``) ``u_control.run`` arrived at 373.8 ps and the
spread was 51.0 ps, as in the final database. The routed extraction of the
final database gives 340.7 ps for it and lists 15 registers of the top below
357.2 ps, which a spread of 38.5 ps from the latest, 395.7 ps, would need:
``u_control.run``, the four credit registers, ``run3``, ``core_rst``,
``rst2``, ``pending``, ``buf_used``, ``run_mid``, ``run_east``,
``out_valid`` and the two ``popped`` bits, on seven leaf nets. The repair
after global routing reports the change in its last step::

    [INFO RSZ-9941] For it, 0 registers changed their clock net, 5 clock cells their size, and 1 were added. The span of latencies grew by 0.0 ps.

By the repair's own estimate the span did not grow, but over the routed
wires the branch of the stall tree's register came 21.7 ps earlier. Four
scratch runs from the release run's build, each judged by the flat timing
check at SS and FF and by ``signoff run --only slack,electrical``:

.. list-table::
   :header-rows: 1
   :widths: 5 40 55

   * - Run
     - Change
     - Result
   * - 71
     - the repairs of the top without their last step (``SKIP_LAST_GASP``)
     - 3 edges. Flat skew 39.7 ps at SS (``u_cand_output.buf_used`` at
       353.9 ps to ``u_tile_bus.data_q[81]`` at 393.6 ps), 29.3 ps at FF.
       Setup +55.1 ps, hold +13.3 ps, electrical passed. The repair after
       the clock tree changed too, so the whole layout from there differs.
   * - 72
     - the standing tree kept through the repair after global routing
       (``clock_tree_synthesis -keep_tree`` before it)
     - 3 edges. The last step no longer touched the tree. Flat skew
       41.2 ps at SS (``buf_used`` at 355.6 ps to ``data_q[69]`` at
       396.8 ps), 29.6 ps at FF. Setup +57.3 ps, hold +11.8 ps, electrical
       passed.
   * - 73, 74
     - run 72 with the tree builder's skew limit at 24 and at 20 ps
     - the builder reported the same tree of 29.2 ps, which it said passes
       either limit, and the netlist equals run 72's
   
Keeping the tree out of the last repair step takes the SS skew from 55.0 to
41.2 ps. The rest comes from the output buffer's and the stall tree's leaf
nets at the east end, about 3 ps earlier than the aim allows, which the tree
builder leaves so at any of the limits tried. Neither change is in the
release, whose layout stays run 68's; the next layout of the top should take
run 72's change and balance those leaf nets.

Targets of the change
---------------------

Measured on the release run of 76b5f72, against release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Target
     - Result
     - Verdict
   * - synthesized cells and area fall by the derived 500 cells and
       124.2 um2, within 10%
     - 644 cells, 140.2 um2
     - missed; the unit fell by 501 cells and 124.2 um2, the prism path's
       synthesis by 120 more cells
   * - tile's netlist equal to release 1.3's
     - equal checksum
     - met
   * - every top-level run passes with the bound checker, transfers equal
     - 12 of 12, 12 of 12 equal
     - met
   * - prism interval, survivor interval, cycles unchanged; stall hold
       from edge 4
     - 1.015, 4.041, 40,041; edge 4
     - met
   * - gated share and idle share no worse
     - 99.48% (99.40%); 8.86% top (8.94%), 5.53% whole (5.62%)
     - met
   * - setup at least +20 ps at SS, hold at least +10 ps at FF
     - +58.7 ps, +12.2 ps
     - met
   * - global route at most 32 edges (aim 24) and 512,687 um
     - 3 edges, 506,159 um
     - met
   * - flat skew within 38.5 ps (SS) and 40.3 ps (FF)
     - 55.0 ps, 31.1 ps
     - missed at SS; the repair after global routing resized the clock
       tree and made the stall and credit path's leaf nets early. Keeping
       the tree through it gave 41.2 ps in scratch run 72, not in the
       release
   * - IR drop no worse than 1.17%
     - 1.167%
     - met
   * - die at most 90,100 um2
     - 90,093 um2
     - met
   * - ``dsc_tile`` SIGNOFF PASS, ``dsc_top`` PASS or OPEN on the prism
       interval only
     - PASS; OPEN on the prism interval only
     - met (the first release run, of 11978ff, failed on two slew pins)

Not run or not met
------------------

- The derived fall of the synthesized top and the flat skew at SS are
  missed (above).
- The first release run failed the top's sign-off on two slew pins. Run
  65's electrical failure was in its report when it was taken for the
  release, and was not read.
- Runs 59 to 68 were judged in scratch copies of the work tree, not from a
  clean checkout. The run of 11978ff rebuilt run 65's layout exactly, and
  the release run rebuilt run 68's.
- Run 61's floorplan miss was not kept, and runs 62 and 63 ran on 6 threads.
- The top-level bound checker runs on the RTL and at T = 2 only.
- The unit testbench of the top datapath left the testbench lock for this
  change and has not been locked again; the lock is held outside the
  project.
- Release 1.3's build folder was not kept, so the release run's generated
  table reads release 1.3's figures back from the first release run's table.
