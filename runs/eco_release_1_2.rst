ECO for release 1.2: the refused-cycle counter
==============================================

Release 1.2 adds counter 6, REFUSED_CYCLES at 0x02C, and reads 0x44534302 at
ID. The counter shows in the chip how often the frustum culler turns a prism
away, the largest cause of the open prism-rate goal (record "Prism interval
of the workload run"). The change came after release 1.1, so it goes in as a
functional ECO on release 1.1's routed top (commit fb2f346). The RTL, the
testbench and the scripts of release 1.1 stay as they are, and ``make``
still rebuilds its databases. The tile does not change.

How the ECO is built
--------------------

``eco/rtl.patch`` and ``eco/tb.patch`` are applied to a copy of ``rtl/``,
``tb/`` and ``model/`` in ``build/eco/src`` (the model needs no change). The
patched top is synthesized with release 1.1's synthesis script and settings,
and that netlist is the ECO's reference for the equivalence check.

``scripts/eco_cones.py`` compares the released and the patched synthesis.
It simulates the next state of every register (its D function and the
enables of the clock gates on its clock path) on 2^18 random patterns in
both netlists. A register is changed when its next state differs or its new
cone reads a new register, since a random pattern seldom reaches a read of
one address. The patterns only pick the cones, and the equivalence check of
the final netlist is the proof.

``flow/eco/eco.tcl`` then edits release 1.1's routed database in one session
and saves a database after each step:

1. the fill is taken out and the cones of the changed registers and gates
   are copied in, the new registers as scan flops of their size, and every
   cell of the released cones that no longer drives anything is removed;
2. the new cells start at the mean of the cells that they connect to and are
   legalized onto free sites with every released cell fixed;
3. the new registers hang on their gates' trees, the new scan flops take
   their test enable from the nearest ``scan_en`` net and form one run in
   the top's chain nearest to them;
4. setup, hold, slew and capacitance are repaired with the don't-use list
   set and release 1.1's margins (20 ps setup, 12 ps hold), while the
   released cells keep their sizes and the released nets their pins, except
   the nets that gained loads;
5. the nets whose pins changed lose their wires and are routed again, and
   the fill is placed back.

The flow's final report and GDS merge then run on the result.

Expected size of the change
---------------------------

This was derived from the patch and the cone script's output before the
first layout run.

- New registers: 35, the 32 bits of counter 6, bit 6 of the clear toggle on
  ``axi_clk`` and of its copy on ``clk``, and bit 6 of the write data
  register.
- Changed registers: the 32 bits of ``s_axi_rdata`` (a new address in the
  read multiplexer, and bits 0 and 1 of the ID), and one clock gate, the
  status gate, whose enable gains the new event and clear (design review
  E3). The other 195 registers behind that gate keep their D functions.
- Cells copied: 537 cone cells of the patched synthesis (538 once the
  unread ``s_axi_wdata[6]`` got its port buffer).
- Cells removed: the released cones of the same 33 pins hold 367 cells of
  the released synthesis, 271 of which feed nothing else, plus the buffers
  that the flow put on them. We expected 300 to 450.
- Cells moved: none.
- Nets routed again: those of the new cells and the ones that they join,
  about 1,100 to 1,200.

The derivation left out the repair's buffers. The new cells land on free
sites up to 50 um from the released cones, since the register block's
region is full, so repair buffers their long wires. The goals of the ECO's
sign-off configuration allow for that.

Runs
----

The runs are rows 38 to 42 of the run table. Figures are from the ECO
session's own timing at global route and from sign-off's layout checks.

- Run 38. The released cells kept their sizes, but repair could buffer every
  net. It buffered 2,257 nets, most of them released, and rerouted 6,171
  nets. Timing at global route was -1,302.7 ps before repair, because every
  new cell had started at the core's corner.
- Run 39. New cells started at the mean of the released cells that they
  join, and the released nets were held too. 292 buffers and 1,493 rerouted
  nets. Sign-off failed parasitics on 113 nets, whose new pins were written
  to the DEF under names with unescaped brackets and so were read as bus
  bits, and the port buffer rule on ``s_axi_wdata[6]``, which release 1.1
  left unread. Hold was +4.5 ps on a scan link from a ``clk`` flop to an
  ``axi_clk`` flop in the new run.
- Run 40. Names escaped as the released ones, and a port buffer copied from
  the neighbouring bit. Sign-off's netlist reader stopped on the buffer and
  its output net, which had the same name, and the 35 new test enables, all
  on the ``scan_en`` net of one released flop, gave that net a slew of
  348 ps at 48 pins (limit 320).
- Run 41. Each new flop took the ``scan_en`` net of its nearest released
  flop, at most four to a net, the nets that gained loads were let open to
  repair, and the scan run takes the next flop on the same clock net first.
  Setup +33.1 ps and hold +10.0 ps at sign-off, but four sinks of a leaf of
  the status clock reached a slew of 68.4 ps at TT (limit 60), after four new
  sinks had gone onto it.
- Run 42. The 32 new counter flops got three leaf buffers of their own, each
  a copy of the nearest leaf's buffer, fed from that buffer's input net, with
  at most 11 sinks, the largest leaf of the gate. Every layout check of
  sign-off passed. Setup +14.4 ps on the status gate's enable, hold
  +10.0 ps.

Release 1.2 run
---------------

The release run is ``make signoff`` on a clean clone of commit 52a016a with
``build/`` empty, 185 minutes on 8 threads, of which the first 19 shared the
machine with a run of the CI steps, with version 1.6d of the sign-off
command. Commit 52a016a differs from 1b19dcd only
in this record, the run table, the sign-off table and excerpts, and the
pictures. It rebuilt the tile and release 1.1's top, ran the ECO, signed off
all three, and ran the project's checks on the delivered netlists, the ECO's
top with the tile. Its sign-off figures of all three levels in
``runs/signoff.csv`` are those of an earlier run of commit 1b19dcd on another
machine (88 minutes), and its tile and top rows are those of the release 1.1
run. The pictures that it drew are the committed ones, byte for byte. Its
step lines::

   --- layout: PASS (543 s)
   --- signoff-tile: PASS (1240 s)
   --- signoff-top: OPEN (3287 s)
   --- signoff-top-eco: OPEN (3509 s)
   --- worst-paths: PASS (1 s)
   --- four-state-reset: PASS (1 s)
   --- stall-hold: PASS (1151 s)
   --- slvt-share: PASS (8 s)
   --- gated-flops: PASS (8 s)
   --- scan-shift: PASS (23 s)
   --- flat-timing: PASS (69 s)
   --- idle-power: PASS (1222 s)
   --- floorplan: PASS (1 s)
   --- floorplan-routed: PASS (0 s)
   --- floorplan-eco: PASS (2 s)
   --- dont-use: PASS (6 s)
   open steps: signoff-top signoff-top-eco
   14 passed, 2 open, 0 failed

``dsc_top_eco`` gave SIGNOFF OPEN with only the prism interval goal open
(30 checks passed, among them frozen, equiv, mutants, gatesim, drc and the
planted wrong event under faults)::

   PASS  frozen       7 of 7 items passed, 313 s
   PASS  equiv        6 of 6 items passed, 230 s
   PASS  mutants      2 of 2 items passed, 2787 s
   OPEN  goals        6 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 137 s
   SIGNOFF OPEN dsc_top_eco (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, record

Expected against measured size of the change (sign-off's figures of the
frozen check):

.. list-table::
   :header-rows: 1

   * - Figure
     - Derived before the first run
     - Goal
     - Measured
   * - cells_added
     - 35 flops and 537 cone cells, and the repair's buffers (not estimated)
     - at most 1,500
     - 1,374 (35 flops, 490 copied cone cells, 83 cells that repair put in
       place of copied ones, 762 repair and hold buffers, 3 clock leaf
       buffers, 1 port buffer)
   * - cells_removed
     - 300 to 450
     - at most 450
     - 409
   * - cells_moved
     - 0
     - 0
     - 0
   * - nets_rerouted
     - about 1,100 to 1,200
     - at most 2,600
     - 2,433

Release 1.1's run (commit fb2f346) against the release 1.2 run (commit
52a016a) for the top. Timing is sign-off's, with extracted parasitics, and
the tile's figures did not change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup slack, func, SS / TT / FF (ps)
     - +32.2 / +167.5 / +233.1
     - +14.4 / +166.0 / +234.1
   * - Hold slack, func, SS / TT / FF (ps)
     - +33.9 / +19.3 / +10.0
     - +33.9 / +19.3 / +10.0
   * - Setup slack, shift, SS / TT / FF (ns)
     - +6.83 / +7.02 / +7.13
     - +6.63 / +6.87 / +7.00
   * - Hold slack, shift, SS / TT / FF (ps)
     - +33.9 / +19.3 / +10.0
     - +33.9 / +19.3 / +10.0
   * - Flat timing, setup SS / hold FF (ps), skew (ps)
     - +25.0 / +9.4, 62.2
     - +12.0 / +9.4, 62.4
   * - Registers of the top
     - 8,865
     - 8,900
   * - Placed cells / cell area (um2)
     - 47,655 / 7,484.7
     - 48,620 / 7,589.5
   * - Wire length (um) / vias
     - 458,537 / 463,220
     - 475,890 / 474,511
   * - Power of the workload (mW, sign-off)
     - 90.71
     - 90.81
   * - Idle share: tiles / top / whole
     - 4.44% / 9.44% / 5.78%
     - 4.44% / 9.49% / 5.80%
   * - Static IR drop
     - 1.15%
     - 1.15%
   * - Scan chains 16 to 19
     - 2,216 each, not inverted
     - 2,216, 2,216, 2,216 and 2,251 (inverted)
   * - Prism interval / survivor interval / bench cycles
     - 1.015 / 4.041 / 40,041
     - 1.015 / 4.041 / 40,041

The worst setup path of the delivered top is now the status gate's enable,
from the walker's box stage to the gate in the register block (+14.4 ps at
SS, +12.0 ps in flat timing). The copied enable cone runs from the culler's
handshake to the register block at the north edge, and the repair's 20 ps
margin read 6 ps less at sign-off. The prism and survivor intervals did not
move, as the counter only observes the culler.

Not checked or left open: the stall-hold check follows the pipeline
registers, the same 239 of the top as in release 1.1. The counters are not
among them, and the testbench's two reads of REFUSED_CYCLES in one stall
agree. No mutant was drawn in the new
logic by the sign-off draw, so the new checks were each shown to fail on a
broken copy instead. The port checks of the sign-off testbench bound
REFUSED_CYCLES and do not give its exact count, which the prism accounting
and the register unit testbench check.
