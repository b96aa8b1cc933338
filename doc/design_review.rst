==========================
Codroipo-DSC design review
==========================

Before any design work, the architecture was given, with the requirements
alone, to reviewers who had no part in it. They worked concrete cases through
it, recomputed its budgets and reported only faults they could show with a
failing case. Each fault below was fixed in the architecture as stated, and the
last column names the test or run meant to check the fix. Later changes to the
architecture get the same review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Between two groups with hits, a group whose prisms are all culled at
       the root never reaches the tiles. The tiles do not swap, test the third
       group's prisms against the first group's rays, and the loader waits
       for ever.
     - high
     - The walker emits an end-of-group token when the group's last triangle
       retires, survivors or not. It travels as a swap on the tile bus and pops
       no prism ID.
     - bench run groups, compared with the model
   * - R2
     - A 10-ray group loaded into a bank that held 64 rays leaves slots 10 to
       63 with old rays that set mask bits. After reset a zeroed slot hits
       every box and an unset one makes ``cand_valid`` unknown.
     - medium
     - Each tile slot has a valid bit, set by the load and cleared when its
       bank is released. An invalid slot never hits.
     - bench run groups (groups of 1 and 64 rays after a 64-ray group),
       four-state reset check
   * - R3
     - With ``cand_ready`` low for 10 cycles and rays always valid, a held
       ``ray_ready`` accepts ten rays into frozen registers. Credit pulses
       returned while the gates are closed are lost, and a held valid at the
       end of the spine is taken on every edge.
     - high
     - ``ray_ready`` and ``tri_ready`` are driven low by the register that
       closes the gates. The output buffer and its credits run ungated, with
       credits as a running count, and each valid leaving the held region
       is qualified by the run enable.
     - bench runs stall_toggle and stall_phase, with the stall hold check on
       their waveforms
   * - R4
     - The candidate FIFO reads entry k just before the gates close. The SRAM
       still clocks the next held read, its output changes and entry k is lost.
       A pyramid read can lose a height word the same way.
     - high
     - Each SRAM is clocked through a gate enabled by its access and its
       unit's run enable, so its read data holds through a stall.
     - bench run stall_phase, compared with the model
   * - R5
     - Counters and flags on ``axi_clk`` see ``clk`` events only on alternate
       edges. Half the prisms are counted and a bad ``tri_last`` is flagged
       about half the time.
     - medium
     - Counters and sticky flags are on ``clk``. The slave only reads them,
       and a clear is a one-cycle ``clk`` pulse.
     - bench runs counters and errors
   * - R6
     - ``rst_n`` stops ``axi_clk``, so ``s_axi_aresetn`` is never sampled and
       the AXI outputs and control registers stay unknown after both resets.
     - high
     - ``rst_n`` also resets the register interface and the control
       registers. ``s_axi_aresetn`` alone clears only the AXI channel state.
     - four-state reset check, bench runs reset_core, reset_axi and
       reset_both
   * - R7
     - In shift mode the divider's clear comes from scan flops, so shifted
       data starts and stops ``axi_clk`` and the AXI chains shift by a
       data-dependent count.
     - high
     - ``axi_clk`` is a clock gate on ``clk`` whose test enable is
       ``scan_en``, so it runs with ``clk`` in shift mode.
     - scan shift simulation
   * - R8
     - Separate broadcast, ray, mask and candidate buses need about 490 wires
       in the west half of the spine against about 273 tracks, so the top's
       global route overflows.
     - high
     - One 128-bit tile bus carries prisms, rays and the swap from a register
       bank at the spine's west end, and the candidate bus runs in the south
       margin. The spine holds about 211 wires.
     - top global route, no overflow (run record)
   * - R9
     - ``axi_clk`` taken from a divider register arrives about 170 ps after
       ``clk``, over the 100 ps skew target and at the expense of the AXI
       master's budget.
     - medium
     - ``axi_clk`` is the output of a clock gate at the depth of the unit
       gates, so the tree balances it.
     - flat skew script
   * - R10
     - A tile side sized from synthesized area at 58% ends at 67 to 77%
       utilization after scan, tree, repair and taps.
     - medium
     - The side is sized from the expected routed area, about 75 um, and
       re-derived from the first placement with scan flops.
     - floorplan check script in CI
   * - R11
     - A 64-bit ray-load bus takes 128 cycles a group, so short groups leave
       the tiles waiting and candidates come every 16 cycles instead of 8.
     - medium
     - Rays travel on the 128-bit tile bus, one in each cycle that the
       broadcast leaves free.
     - bench run workload
   * - R12
     - The end-of-group token overtakes an older triangle of its group. While
       the 256 leaves of triangle A are still walked, triangle B closes the
       group and retires first, so A's last leaves are tested against the
       next group's rays.
     - high
     - The token is emitted only after all triangles of the group have
       retired, behind the group's last leaf, and no triangle of the next
       group starts before it.
     - bench run groups (an all-culled last triangle after a fully surviving
       one), compared with the model
   * - R13
     - A receiver that waits for ``cand_valid`` before raising ``cand_ready``
       hangs the block, because a low ``cand_ready`` holds every pipeline
       register and no new candidate can arrive.
     - medium
     - The interface requires ``cand_ready`` to be driven independently of
       ``cand_valid``. It may fall to stall, but never waits for a candidate.
       The integration notes repeat this for the intersection units.
     - bench runs stall_toggle and stall_phase, which drive ``cand_ready``
       independently of ``cand_valid``
   * - R14
     - After a core reset the AXI port could accept a write that the
       stretched reset then discards, because ``axi_clk`` stops during
       ``rst_n`` with the AXI ready registers frozen high.
     - high
     - The register interface is reset from the reset tree while the divider
       still runs, so at least two ``axi_clk`` edges clear it before
       ``axi_clk`` stops. After release it stays in reset for two more
       ``axi_clk`` edges.
     - bench run reset_core (a master holds ``s_axi_awvalid`` and
       ``s_axi_wvalid`` through the reset), four-state reset check

Walker change
=============

The change of the pyramid walker for the prism rate (three triangle contexts,
reuse of each store word for the sibling node, a fetch that moves on at
capture, an early end-of-group token and the new OFFERED_CYCLES) was given,
with the requirements and the specification, to a reviewer who had no part in
it. The reviewer worked the token order, the stall, the two descriptors, slot
release and the node reservations through the RTL cycle by cycle and found no
functional fault. R17 to R20 are the faults that the review showed. R15 and
R16 were found in the frozen walker by the prism-path unit testbench's random
runs while the change was built. Both could be reached at the frozen design,
though no run there failed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R15
     - A group made of one skip record lets a triangle of the group after it
       start on the old descriptor of its parity, because the culler frees a
       descriptor only when it decides that group's token. Its prisms are
       then culled against the wrong frustum.
     - high
     - The walker marks a parity's descriptor stale when it emits the token
       and starts no triangle on it until the culler has freed it.
     - prism-path unit testbench, random runs (seeds 1 to 60 at three stall
       and queue rates)
   * - R16
     - After skip or error records, the walker's read pointer comes back to a
       slot that is still walked, or was released one cycle earlier, and
       starts that triangle again.
     - high
     - A slot is started only once the loader has seen it free.
     - prism-path unit testbench, random runs
   * - R17
     - A triangle that waits for the descriptor of the group before last to be
       freed is not counted in OFFERED_CYCLES, so a walker rule could hold work
       back without a count.
     - low
     - The wait counts while a descriptor of that parity is held, also when
       the new descriptor has not yet arrived.
     - prism accounting of the workload run (the counter equals the probe's
       offered and waiting classes)
   * - R18
     - A skip or error record takes a free context before it is dropped, so a
       group closed by such a record while all three contexts are live sends
       its token up to 14 cycles late.
     - low
     - None. The frozen walker had the same wait, and it costs cycles only in
       that case. The specification states it.
     - bench run groups, compared with the model
   * - R19
     - The interface's definition of OFFERED_CYCLES left out that no node is
       popped in a counted cycle, and its rule that the counter never falls
       below PRISMS fails after a clear of one counter alone.
     - low
     - The interface states both.
     - bench run counters
   * - R20
     - The specification said that group g+1 starts after the token has left
       the walker and that the token goes as soon as the last leaf has left,
       while the RTL starts g+1 with the token in the walker's output pipeline
       and counts a leaf one cycle late.
     - low
     - The specification describes the RTL's order. Nothing of it is seen at
       the ports.
     - none needed
   * - R21
     - The smaller die fits only nine M8 pairs at the grid's 2 um offset and
       21.6 um pitch. The last pair ends at 181.76 um of a 199.8 um core, so
       the core's northmost 18 um, with the clock entry, the AXI feed and the
       tops of the north tiles, is fed from M9 through M7 alone.
     - medium
     - The top's grid script centres the M8 pairs on the core's height, about
       10.8 um from each edge.
     - sign-off grid and IR drop of the release 1.1 run
   * - R22
     - The tile's M5 and M6 straps step from the core's lower-left corner, so
       the smaller core leaves about 4 um at the east and north edges beyond
       the last pair (0.9 to 1.4 um before). A rail stub fed from one side
       over 4.2 um drops up to 2.4 times as much as an interior span.
     - low
     - None. The tile's drop is 0.18% against its 1% share (sign-off of the
       release 1.1 run), and the edge strips are shorter than one strap
       pitch. Centring the straps would change the tile's placement and its
       timing for no measured gain.
     - sign-off IR drop of the tile
   * - R23
     - The specification's outline section ended in an unfinished sentence,
       so the SRAM columns were not checked against the lower die.
     - medium
     - The specification gives the columns' extents in the new die (outer
       column 18.90 to 191.46 um, inner column to 197.46 um plus its halo,
       under the core's top at 199.8 um).
     - floorplan check, placed top
   * - R24
     - The specification still said that the floorplan script sizes the tile
       from its synthesized netlist, gave the tile pin pitch along a 75 um
       edge and the west-to-east distance for the old die.
     - low
     - The specification gives the present outline and marks the estimates
       as such.
     - none needed

Review of the release 1.2 change
================================

Release 1.2 adds counter 6, REFUSED_CYCLES, and the ID 0x44534302 by a
functional ECO on release 1.1's routed top. The plan of the change was read
against the requirements and the released design by a reviewer who had no
part in it, looking for failures at limits, resets, the stall, scan shift and
the sign-off checks. Each finding was checked against the design's files and
the plan was changed as stated.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - The plan compared REFUSED_CYCLES with a count taken at the culler's
       input inside the top-level testbench. That testbench may not reach
       inside the design and already has its twelve runs, and the gate-level
       runs have no such signal. A clear and a refusal in one cycle cannot be
       arranged from the ports.
     - high
     - The top-level testbench checks only what the ports show, inside its
       existing runs. The exact count is compared in the culler input's
       cycle accounting, and the same-cycle clear in the register unit
       testbench.
     - patched top-level testbench runs, patched prism accounting, patched
       register unit testbench
   * - E2
     - A share of refused prisms over accepted ones (0.94%) cannot equal the
       accounting's refused share, which is per window cycle (0.63%), and a
       workload clear of 0x3F leaves counter 6 counting from reset.
     - medium
     - The workload clears all seven counters with 0x7F, and the accounting
       samples counter 6 at its window's end and requires it to equal its own
       count of refused cycles. A share is defined per accepted prism.
     - workload run and prism accounting on the patched copy
   * - E3
     - The status clock gate's enable is combinational and lies outside the
       copied register cones. A clear of bit 6 alone while idle then gets no
       clock edge and the counter keeps its value. A synthesized gate copied
       into the layout has its test enable tied low, so in shift mode the new
       flops would lose bits.
     - high
     - The ECO replaces the enable cone of every clock gate whose enable
       changed (the status gate's), and the new flops take their test enable
       from the scan_en tree. The change needs no new gate.
     - register unit testbench and top-level case with a bit-6 clear while
       idle, equivalence of the ECO netlist with the patched synthesis, scan
       shift check on the ECO netlist
   * - E4
     - The change adds 35 flops. Stitched into one of the top's chains, it
       makes that chain 2,251 long and, since the kit's scan flop inverts,
       changes its polarity, so the chain table of the integration notes
       would be wrong.
     - medium
     - The chain change is stated as a change at the scan ports. The
       integration notes and the release note give the lengths, the
       polarity, the flop total and the shift time.
     - scan shift check on the ECO netlist, floorplan check of the chain
       lengths
   * - E5
     - "PRISMS plus REFUSED_CYCLES never exceeds OFFERED_CYCLES" fails once
       OFFERED_CYCLES wraps and PRISMS has not, and the released rule that
       OFFERED_CYCLES is never below PRISMS has the same flaw.
     - low
     - The interface states the relations modulo 2^32, and the testbench
       checks them so.
     - interface specification, counter relations in the patched testbench

Review of the release 1.3 floorplan
===================================

Release 1.3 lays the top out again from the sources, which now hold release
1.2's change, with the feeder units held in regions of the west strip in the
order of the data flow. The plan was read against the requirements and the
released layouts before the change was made, and each finding was checked
against the design's files.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - The pin script gave each pin group only its edge, and the pin placer
       picked each spot from where the driven cells lay. Moving the loaders,
       the walker and the register interface would move the ``ray_*``,
       ``tri_*`` and ``s_axi_*`` pins that the integration notes record, while
       the abstract check read only each pin's edge and layer, so a changed
       LEF would still pass.
     - high
     - Release 1.2's pin placement is written once into a pin table by a
       committed script, and every signal pin is placed from it as a fixed
       pin before placement. The abstract check compares each pin's layer
       and rectangle with the table. The views that change with the layout
       (insertion delays, the hand-off SDC's reference register, the chains
       stitched again by location) are listed with their new figures.
     - ``make handoff`` with the abstract check finding every pin equal; the
       check seen to fail on a LEF with one pin moved by one track; scan
       shift check on the new chains
   * - F2
     - With release 1.2's change in the sources, the ECO patches no longer
       apply, so CI would fail at the first landing. The hand-off took the
       top from the ECO build, the planted fault patched the ECO's copy, and
       the top's configuration listed ``s_axi_wdata[6]`` as unread with a
       reason that was no longer true.
     - high
     - In the same landing the ECO patches, the ECO's configuration and its
       CI steps leave, the hand-off takes the top from its own flow, the
       planted fault becomes a fault of ``signoff/dsc_top.toml`` on ``rtl/``,
       and the unread-input list follows the RTL. The ECO script and the
       cone finder stay, uncalled.
     - ``make ci``; ``signoff run signoff/dsc_top.toml`` with the fault
       caught; ``make handoff`` manifest from the top's own build
   * - F3
     - Targets taken from layouts they do not fit. Release 1.0 read 40.3 ps
       of skew at FF, so "at most 40 ps" fails release 1.0 itself, and skew
       moved 24 ps between runs on one outline. A wire length of 427,694 um
       predates the don't-use list on every step, and the margin figures
       were densities, not shares of the top's cells.
     - medium
     - Skew is reported per corner with its registers and aims at 38.5 and
       40.3 ps, explained where above. The wire-length bound is run 29's
       451,128 um on today's flow and outline, and the margin targets are
       densities.
     - flat timing check per corner with its earliest and latest
       registers; global route of the placed top
   * - F4
     - Release 1.2's worst path (+14.4 ps, flat +12.0 ps) was the status
       gate's enable from the culler's handshake into the register block.
       With the walker in the south-west and the register interface at the
       north edge, that path would grow by 100 to 180 um across the SRAM
       column, and a repair that stops at +20 ps signs off up to 12 ps lower.
     - medium
     - The counters and the status gate get a region beside the frustum
       culler, so only their read path reaches the register interface. The
       repair aims at 32 ps, the 20 ps target and the measured 12 ps gap.
     - sign-off's SS setup item and the flow's final report on the status
       gate's enable, both at +20 ps or more
   * - F5
     - The free area kept beside the register interface was sized for about
       540 cells, while release 1.2 added 1,374 (762 of them repair and hold
       buffers, because new cells landed up to 50 um from their cones).
     - low
     - The reserve is sized for 1,374 cells (144.4 um2) at the regions'
       utilization, and the floorplan check reports the free area beside the
       counters and the register interface against it.
     - floorplan check on the placed and the routed top

Review of the release 1.4 output buffer
=======================================

Release 1.4 sizes the output buffer and its credits from the in-flight bound,
with one buffer word and two credits at T = 2 and no word and one credit at
T = 1. The plan was read against the requirements and the whole architecture
before the change was made. The bound was worked edge by edge through the
zero-spare case of the specification (Candidate output), and stalls at each
edge of a candidate's trip, a core reset in mid-transfer, scan shift and the
phase of ``axi_clk`` showed no fault. Each finding below was checked against
the design's files.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - Nothing can show the bound failing. With one word, a candidate beyond
       the bound overwrites the word or is refused, and no port shows which.
       The locked top-level testbench cannot see inside the design, and an
       RTL assertion that a credit never holds up a read would fire in the
       credit phase of the top datapath's unit testbench, where reads are
       held by design.
     - medium
     - A checker that the top-level build binds into the design fails when
       a candidate reaches the output buffer while the output register and
       the word are full and ``cand_ready`` is low, and when a FIFO read
       waits for a credit while the run level is high. A directed test
       drives the zero-spare pattern through the unit and checks that B goes
       into the word and that every candidate leaves in order.
     - ``make check-output-bound`` in every top-level run; its failing run
       on a copy with one credit (``make check-output-bound-faults``); the
       directed test (``make check-cand-output-zero-spare``)
   * - G2
     - While mask merge writes at its peak rate the credit loop is 8 cycles,
       so two credits carry two candidates every 8 cycles, no more than the
       writes bring. In the credit phase of the top datapath's unit
       testbench a backlog forms and drains only as the writes thin out, so
       every later transfer of that file moves, beyond its fill check.
       Release 1.3 sends such a backlog on five cycles in a row, and this
       release sends it in pairs 7 or 8 cycles apart.
     - medium
     - The specification states the credit-limited rate and that a higher
       write rate needs more credits and words. The top datapath's unit
       testbench follows that rate where its transfers move, with each
       change listed in the run record and no check removed or loosened.
     - the top datapath's unit testbench at the new depth; the port
       transfers of every top-level run compared with release 1.3's
       (``make check-candidate-transfers``)
   * - G3
     - A saving estimated by hand does not match what synthesis builds. The
       freed words suggest about 600 cells, and a hold multiplexer on every
       ungated register about 800 to 850, but synthesis gates those enables
       with inferred clock gates, and the unit alone falls by 500 cells. A
       10% window around either estimate would fail a correct change.
     - low
     - The saving is derived before the change from synthesis of the
       candidate output unit alone at both depths and from release 1.3's
       netlist. It comes to 302 flops, 500 cells and 124.2 um2
       (specification, Candidate output), and the top's change is judged
       against it.
     - synthesis of the unit at both depths; the top's synthesized cells and
       area in the output buffer's run record
   * - G4
     - The tile's netlist fixes T = 2, so the T = 1 sizing (no word, a
       one-bit count) would never be elaborated, and a zero-length array or
       a zero-width pointer would go unseen.
     - low
     - The candidate output and the tile bus take T as a parameter, and the
       T = 1 sizing has its own branch without a word. The top datapath's
       unit testbench also runs at T = 1.
     - CI's unit step, with the top datapath's unit testbench also at
       T = 1 (``make unit-check``)

Review of the release 1.5 clock network
=======================================

Release 1.5 lowers the power at full load by designing the clock network for
its load: merged clock gates sized for their registers, no buffer behind a
gate that can drive its group, a tree set from sign-off's slew limit, and the
tile's outline derived again. The RTL and the testbench do not change. The
plan was read against the requirements, release 1.4's full-load breakdown
and the tile's timing before the change was made.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - H1
     - The routed tile holds 3,737.9 um2 of cells at 57.9% of a 6,456.4 um2
       core, and the band is 57 to 59%, so only 58 um2 may go. Removing the
       716 BUFx8 behind the gates (125 um2) gives 56.0%, and merging gates
       takes it lower on the fixed outline.
     - high
     - The near-square outline is derived again at 58% from the routed
       cells after the change, the tile's pins are placed again by its
       script, and the array is spaced again with channels of at most
       10 um. The top's die, pins and feeder regions stay, and the freed
       width goes to the channels and the rows' margins (specification,
       Outlines from the routed tile).
     - floorplan check on the placed and routed tile (utilization band,
       near-square core) and on the top (channels, spine); sign-off's die
       area goal of the tile
   * - H2
     - The tile's worst path, +6.2 ps at SS, runs from the port budget into
       the root gate's enable, which is captured about 218 ps ahead of the
       registers' mean clock arrival. A tree of smaller buffers at a higher
       slew aim adds to that delay and costs the path a ps for each ps.
     - high
     - The delay from the root gate's clock pin to the registers' mean
       arrival is held at 218 ps or less, and the removed buffers' gain is
       spent there first. The tile's tree uses LVT buffers up to BUFx12f
       at a 75 ps aim only because the trial showed the delay falling to
       206 ps with them.
     - the tile's sign-off setup at SS (at least +5 ps) and the root gate's
       delay from the routed tile in the run record
       (``runs/clock_power.rst``)
   * - H3
     - The buffers behind the gates carry 7.8 mW, but the leaf nets'
       switching stays when they go, so removing them saves about 6 mW and
       leaves about 43.9 mW against the 42.4 mW target.
     - medium
     - The saving is derived per part before the layout is judged, from the
       breakdown and a placement trial of the tile and the top: the removed
       buffers' internal power and pins, the gates' fewer clock pins on the
       tree, and the merged gates' own internal power (specification, Power
       of the clock network).
     - the idle-power check's breakdown on the final netlists against the
       derivation, in the run record
   * - H4
     - No step makes larger gates: synthesis infers ICGx1 only, the layout's
       don't-use list holds every ICG, and the don't-use count refuses any
       ICG but ICGx1 and the tile's LVT root gate. The tree builder buffers
       gates whose six registers an ICGx1 drives at 49 ps.
     - medium
     - A script after global placement merges and sizes the gates by placed
       spread (``flow/common/clock_gates.tcl``) and keeps their nets from
       the tree builder, which buffers every gated net that it builds. The
       don't-use list frees the RVT gates up to ICGx5, with its reason in
       the flow's settings, and the count's exception for ICGx1 goes.
     - gate counts and sizes in the placed and final netlists; the don't-use
       count; the equivalence proof of the placed tile, which holds the
       merged gates
   * - H5
     - The breakdown counted a tree buffer as behind a gate only when a
       synthesized gate drove it directly, so the buffers behind the root
       gate and every second level behind a merged gate fell into the other
       row, and rows moved when only the tree's shape changed.
     - low
     - Each tree buffer is classed by tracing its input up to the clock
       root: behind a synthesized gate, behind a unit or root gate only, or
       on the free clock.
     - the idle-power check's breakdown (``make check-idle-power``), which
       fails on a netlist whose gate it cannot trace

Review of the release 1.6 speed grade
=====================================

Release 1.6 adds a 1.125 GHz grade (888 ps) beside the 1.0625 GHz base: the
same RTL, netlists, floorplan, outlines and pins, laid out at the grade's
period with SLVT only where a path needs it. The plan was read against the
requirements and release 1.5's final netlists timed at 888 ps before the
grade's layout was judged.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - J1
     - The plan counted the tile's -17 ps at sign-off and flat timing's
       -25.4 ps as two deficits. They are one class, the slab testers'
       products, which sign-off's extraction reads about 8 ps better than
       the flow's parasitics and flat timing. A tile closed to +5 ps at its
       own sign-off would still fail flat. The tile's path from the
       ``tile_id`` straps into its root gate does not exist flat, since the
       top ties the straps.
     - high
     - The deficit is taken from flat timing, and the grade aims at flat
       setup of at least +5 ps at SS (about +13 ps at the tile's sign-off).
       The ``tile_id`` path is budgeted from the half period like every
       other tile input (specification, Speed grade of 1.125 GHz).
     - the speed grade derivation (``make grade-derivation``), which lists
       the failing endpoints of release 1.5's layouts at 888 ps by class;
       the tester paths as sign-off, the flow's report and flat timing read
       them side by side (``make tester-paths``) in the release run
   * - J2
     - A new synthesis of the tile at 888 ps grows its cells on a fixed
       outline, and a routed utilization that is only reported would let
       60.5% pass against the band of 57 to 59%.
     - medium
     - The grade lays out the base's synthesized netlists, and a named Vt
       step after setup repair swaps cells on the failing cones for others
       of the same footprint, which keeps the cell area. Synthesis at
       888 ps is a second attempt only, with the band held.
     - the floorplan checks on the grade's placed and routed tile with the
       band unchanged
   * - J3
     - The abstract writer keeps the implant layers as obstructions, so the
       first SLVT cell adds SLVTN and SLVTP obstructions and a LEF that
       must equal the base's byte for byte fails.
     - medium
     - The grade's LEFs equal the base's in size, pins (name, direction,
       layer and shape), supply pins and routing-layer obstructions. The
       implant obstructions are the listed difference.
     - ``make handoff`` with the abstract checks of both grades and the
       comparison of the grade's LEFs with the base's
       (``scripts/compare_abstracts.tcl``), which also runs on faulty copies
   * - J4
     - The plan's leakage figures for a NAND2x1 (1.9, 12.3 and 77.6 nW) are
       its worst input state. The state-averaged values are 1.02, 7.24 and
       46.3 nW, so a quarter of the die in SLVT adds about 2.3 mW, not about
       4 mW.
     - low
     - The derivation uses each swapped cell's state-averaged leakage from
       its Liberty.
     - the derived leakage of the swapped cells against the idle-power
       check's leakage of the SLVT cells on the grade's final netlists, in
       the run record (``runs/speed_grade.rst``)
