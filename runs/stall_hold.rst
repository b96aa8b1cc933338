Stall hold
==========

When ``cand_ready`` falls, every pipeline register of the top and the tiles
must hold within four cycles. The stall tree closes every root clock gate on
edge 4, counting the edge that samples ``cand_ready`` low as edge 0, so a
register may still change at edges 1 to 3 and must be still from edge 4 until
the stall ends. The stall-hold check now follows this on the final netlists
of both levels. Until now it read a dump of the RTL only, which it still
does with ``scripts/stall_hold_check.py rtl``.

How the check works
-------------------

``make check-stall-hold`` lists every flop of the top's netlist and of the
tile netlist, once for each of the eight tile instances, and names it by its
register, since synthesis keeps the register names (for example the flop
``u_tile_bus.q_box[3][17]$_DFFE_PP_`` is bit 17 of word 3 of
``u_tile_bus.q_box``). The read data of the six SRAMs, which the memory models
hold in a register, is followed as well. The netlists are then simulated in
three testbench runs from a random start state of every flop and latch
(seed 1), and the dump holds the flop outputs and ``clk``, ``rst_n``,
``cand_ready`` and ``scan_en`` only.

For each register the check reports the edge from which it held, that is one
after the last edge at which it was seen to change, counted from the fall of
``cand_ready``, and takes the latest over all stalls. It fails when a register
changes at a held edge, when it changes between clock edges, when ``scan_en``
is not 0 at an edge (so scan shifting is not part of the check), and when the
dump is missing a flop or stops before the end of its run. Stalls that start
within 16 edges of a reset are not checked. The registers outside the held
region are those of the specification, with the reason for each in the script.
The netlist shows the output buffer's words as flops
(``u_cand_output.buffer``), which the RTL's register list did not hold, so
they are now named among the output buffer's registers. They did not change at
a held edge when a trial on stall_toggle followed them.

The three runs are stall_toggle and stall_phase, the bench's stall runs under
load, and the idle run with ``+idle_stall``. The idle run keeps ``cand_ready``
high throughout, so this argument lowers it for the first 100 of each 200
cycles between its register reads. In that variant the idle run also expects
STALL_CYCLES to equal the cycles with ``cand_ready`` low, where it expected 0
before.

Results
-------

The figures are from the release run (``make signoff`` on a clean checkout
of commit 65175ad), on its final netlists ``dsc_tile.v`` (MD5 604cd3d2) and
``dsc_top.v`` (MD5 dbdfc408). The check followed 239 registers of the top
(8,680 flops, the SRAM read data included) and 107 registers (4,410 flops) in
each of the eight tiles. An earlier run of the check on the netlists of the
frozen walker (tile MD5 8f2ac7a2, top a18639b4) passed as well.

.. list-table::
   :header-rows: 1

   * - Run
     - Falls of ``cand_ready``
     - Held edges
     - Registers that moved in edges 0 to 3
     - Latest hold edge
     - Changes at held edges
   * - stall_toggle
     - 1,900
     - 3,585 of 7,097
     - 1,045 of 1,095
     - 4 (1,039 registers)
     - 0
   * - stall_phase
     - 1,681
     - 4,380 of 47,931
     - 944 of 1,095
     - 4 (918 registers)
     - 0
   * - idle with ``+idle_stall``
     - 8
     - 800 of 2,053
     - 0
     - none moved
     - 0

::

  stall_toggle: 1900 falls of cand_ready, 3585 held edges of 7097, the latest held from edge 4 (1039 registers, such as u_cand_output.mid), limit 4
  stall_phase: 1681 falls of cand_ready, 4380 held edges of 47931, the latest held from edge 4 (918 registers, such as u_cand_output.mid), limit 4
  idle_stall: 8 falls of cand_ready, 800 held edges of 2053, no register moved in the edges before a hold, limit 4
  STALL HOLD PASS

The stall_phase run now holds more stalls than before, because it also runs
the output buffer's directed stall case. The step took 400 s in the release
run.

Every register that moves near a stall holds from edge 4, and none moved at
a held edge, so the netlists meet the four-cycle limit in these runs. All
three runs ended with BENCH PASS, which covers the loss of a candidate. The
report of each run (``build/stall_hold/final/RUN.rpt``) lists every register
with its hold edge.

The whole check took 4 minutes 2 seconds on 3 threads, beside other
simulations on the same machine: the flop list 4 s, the runs 78, 67 and 44 s,
and reading the three dumps 49 s. The idle run took 1.4 s without the dump,
so most of each run's time goes to building the 44,000 dumped nets. The dumps
are 41, 93 and 2 MB.

Failing demonstration
---------------------

``make check-stall-hold-ungated`` copies the top's netlist with the 96 flops
of ``u_cand_output.west`` (the candidate path's west bank) clocked from
``clk`` instead of their gated clock, and runs the check on stall_toggle.
The target passes only when the check fails and names that register. It
took 1 minute 23 seconds.

::

  377.4 ns: u_cand_output.west changed at edge 4 of a stall, where it must hold from edge 4 (96 flops)
  ...
  stall_toggle: 2036 falls of cand_ready, 3770 held edges of 7479, the latest held from edge 5 (1 register, such as u_cand_output.west), limit 4
  stall_toggle: registers that moved while held: u_cand_output.west
  STALL HOLD FAIL

The west bank changed at 236 held edges, each at edge 4 of its stall. The
bench passed that run, so this check alone sees the fault. An earlier try
ungated ``u_tile_bus.data_q`` instead. The check named it as well, but a
candidate then came with a wrong mask and the run went on until the bench's
watchdog, so we kept the west bank for the target. The check was also seen to
fail on a dump cut in half, on a missing dump and on a dump with an unreadable
line.

Not checked
-----------

* The idle run has no work in flight, so no register moved near its stalls.
  It shows only that nothing changes while held.
* Registers that never moved within three edges of a fall in either stall
  run have no measured hold edge. They are the reset copies (``rst2``,
  ``reset_q``), ``u_prism_path.u_culler.straddle3``, the loader's error state
  (``discarding``, ``slot_error``), ``u_tile_bus.room``, a few testers'
  ``*_ray_valid`` flags, and bank 0 of the ray banks of tiles 5 to 7. None of
  them changed at a held edge.
* One start state (seed 1) and one bench seed, zero-delay cells without
  specify blocks, and scan shifting, which has its own check.
* The clock gates' latches are not followed as registers. A gate that opens
  late shows up as a flop that changes at a held edge.
