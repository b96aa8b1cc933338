======================
Codroipo-DSC interface
======================

``dsc_top`` takes groups of rays and displaced triangles on two 128-bit
valid/ready inputs and returns candidates, each a prism ID and a 64-bit ray
mask, on a valid/ready output. A 32-bit AXI4-Lite slave gives access to
control, status, error flags and performance counters. This document gives
what is seen at these ports, fully enough to verify the block from. The record
formats are those of the section Data formats of the Codroipo-DSC
specification, and each number that the testbench needs is given once, here
or there.


Ports
=====

Budgets are input and output delays, the part of the cycle taken outside the
block. They count from the mean clock arrival at the block's registers, and
the minimum delay is 0 for all ports. The AXI budgets are against
``axi_clk`` (1882 ps), all others against ``clk`` (941 ps). Ports marked
shift are used in the shift mode only.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 9 9 47

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - 
     - core clock, 941 ps (10 ns in shift)
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - 470 ps
     - core reset, synchronous, active low
   * - ``axi_phase``
     - out
     - 1
     - ``clk``
     - 423 ps
     - 1 in each ``clk`` cycle that ends on an ``axi_clk`` rising edge
   * - ``ray_valid``, ``ray_last``
     - in
     - 1
     - ``clk``
     - 376 ps
     - ray offered, last ray of its group
   * - ``ray_data``
     - in
     - 128
     - ``clk``
     - 376 ps
     - ray record
   * - ``ray_ready``
     - out
     - 1
     - ``clk``
     - 376 ps
     - ray accepted
   * - ``tri_valid``, ``tri_last``
     - in
     - 1
     - ``clk``
     - 470 ps
     - beat offered, last beat of its record
   * - ``tri_data``
     - in
     - 128
     - ``clk``
     - 470 ps
     - triangle record beat
   * - ``tri_ready``
     - out
     - 1
     - ``clk``
     - 470 ps
     - beat accepted
   * - ``cand_valid``
     - out
     - 1
     - ``clk``
     - 423 ps
     - candidate offered
   * - ``cand_ready``
     - in
     - 1
     - ``clk``
     - 423 ps
     - candidate accepted, and stall when low
   * - ``cand_id``
     - out
     - 32
     - ``clk``
     - 423 ps
     - prism ID
   * - ``cand_mask``
     - out
     - 64
     - ``clk``
     - 423 ps
     - bit i set if ray i of the group may hit the prism
   * - ``s_axi_aresetn``
     - in
     - 1
     - ``axi_clk``
     - 941 ps
     - AXI reset, synchronous, active low
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - in, out, in
     - 
     - ``axi_clk``
     - 941 ps
     - write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     - 
     - ``axi_clk``
     - 941 ps
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     - 
     - ``axi_clk``
     - 941 ps
     - write response channel, always OKAY
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - in, out, in
     - 
     - ``axi_clk``
     - 941 ps
     - read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     - 
     - ``axi_clk``
     - 941 ps
     - read data channel, always OKAY
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - shift
     - 1 in the shift mode, 0 in the functional mode
   * - ``scan_in``
     - in
     - 20
     - ``clk``
     - shift
     - chain inputs, bit 2t+c for chain c of tile t, bits 19:16 for the top's own
   * - ``scan_out``
     - out
     - 20
     - ``clk``
     - shift
     - chain outputs, numbered as ``scan_in``

The AXI interface has no AxPROT ports. All AXI responses are OKAY.


Clocks
======

``axi_clk`` is made inside the block from ``clk`` and is high for the high
phase of every second ``clk`` cycle. It is not a port. ``axi_phase`` tells
the AXI master which ``clk`` edges are ``axi_clk`` edges, and is low while
``rst_n`` holds the divider. A master on ``clk`` drives its AXI outputs from
registers enabled by ``axi_phase`` and samples the slave's outputs on the same
edges. The block keeps 941 ps of the 1,882 ps ``axi_clk`` period and leaves
the master the other 941 ps, so the two budgets together take two ``clk``
cycles. A chip's timing sees the master's ``axi_phase``-enabled registers as
ordinary ``clk`` registers, so it needs a setup multicycle of 2 and a hold
multicycle of 1, counted in ``clk`` cycles, on every path between the
master's AXI registers and the ``s_axi_*`` pins, in both directions.


Rays and groups
===============

A ray transfers on a ``clk`` edge at which ``ray_valid`` and ``ray_ready`` are
both 1. A sender may change or withdraw an offer until it is taken. Rays form groups of 1 to 64 in arrival order. The ray with ``ray_last``
set ends its group, and the next ray starts a new one. Ray i of a group (from
0) owns bit i of the candidate masks of that group. The rays of a group must
have matching direction signs per axis for the culler to be effective, though
a group with mixed signs is still processed correctly.

``ray_ready`` can be low for these reasons: the block is in reset, the stall
holds the pipeline, the ray staging memory is full, the group loader holds as
many closed groups as it can queue for the tiles (the number is free), or the
group loader reads the staging memory in that cycle. The last can take single cycles in the middle
of a group.


Triangles
=========

A triangle record is 45 beats, beat 0 to beat 44, with ``tri_last`` on beat 44
and on no other. A beat transfers on a ``clk`` edge at which ``tri_valid`` and
``tri_ready`` are both 1. A sender may change or withdraw an offer until it is
taken. Triangles belong to groups in order. The first
triangle after reset belongs to group 0, and the triangle whose header has
last_of_group set closes its group's list. The next triangle belongs to the
next group.

A record with skip set is not walked. A skip record with last_of_group set is
how a group with no triangles is closed. Its other fields are ignored, but it
must still be 45 beats long.

``tri_ready`` can be low when the block is in reset or the stall holds the
pipeline. Beats enter a two-beat queue, and ``tri_ready`` is also low when the
queue is full, which happens when no pyramid slot is free or while the
walker's reads hold the writes. With all five slots full the block takes two
beats of the next record and keeps them.

The two inputs are independent. Triangles of group g wait in the pyramid
store until the last ray of group g has arrived, and rays wait for staging
space that older groups free. A sender must therefore offer each stream
without waiting for transfers on the other port, or the block can hang.


Candidates
==========

A candidate transfers on a ``clk`` edge at which ``cand_valid`` and
``cand_ready`` are both 1. Each surviving leaf prism whose mask is not empty
gives exactly one candidate. All candidates of group g leave before any
candidate of group g+1. Within a group the order is free, so a testbench
compares each group as a set. A group whose prisms are all culled, or whose
masks are all empty, gives no candidate, and a group closed by a skip record
gives none.

Once ``cand_valid`` is 1, the candidate stays on ``cand_id`` and ``cand_mask``
with ``cand_valid`` high until it is accepted, except when ``rst_n`` clears
it.


Stall
=====

``cand_ready`` is also the block's stall. When it falls, every pipeline
register in the block holds within four cycles, and no candidate is lost. The
block keeps offering the candidates in its output buffer while held. From the
cycle before the pipeline holds until the cycle before it runs again,
``ray_ready`` and ``tri_ready`` are 0. The pipeline runs again four cycles
after ``cand_ready`` is sampled high. After a release the stall samples
``cand_ready`` from edge 9 on (edges as counted under Resets), so edge 13 is
the first edge that it can hold. The ports still take the first beat at edge
10 and the first ray at edge 11, and STALL_CYCLES counts the held edges from
13 on.

The receiver must drive ``cand_ready`` independently of ``cand_valid``. It
may lower ``cand_ready`` to stall the block, but it must not wait for a
candidate before raising it. Because a low ``cand_ready`` holds the whole
pipeline, a receiver that waits for ``cand_valid`` can wait for ever once the
output buffer is empty.


Register map
============

Offsets are byte addresses on the 12-bit AXI address. Only the listed offsets
are mapped. Any other address, an unaligned one included, reads 0 and ignores
writes, and writes to read-only registers are ignored.
All fields lie in byte 0 of their register, and a write changes them only if
``s_axi_wstrb[0]`` is 1. Unused bits read 0.

=======  ================  ======  ============  ===================================
Offset   Name              Access  Reset         Content
=======  ================  ======  ============  ===================================
0x000    CTRL              rw      0x00000000    bit 0 cull_bypass
0x004    STATUS            ro      live          bit 0 idle, bit 1 stalled
0x008    ERROR             rw1c    0x00000000    bit 0 tri_framing, bit 1 group_overflow
0x00C    COUNTER_CLEAR     wo      reads 0       bits 6:0, bit k clears counter k
0x010    PRISMS            ro      0x00000000    counter 0
0x014    OFFERED_CYCLES    ro      0x00000000    counter 1
0x018    SURVIVORS         ro      0x00000000    counter 2
0x01C    CANDIDATES        ro      0x00000000    counter 3
0x020    DROPPED           ro      0x00000000    counter 4
0x024    STALL_CYCLES      ro      0x00000000    counter 5
0x028    ID                ro      0x44534302    constant
0x02C    REFUSED_CYCLES    ro      0x00000000    counter 6
=======  ================  ======  ============  ===================================

cull_bypass makes all prisms survive the frustum culler, so each leaf is
tested exactly by the tiles. It should be changed only while STATUS.idle is 1.

STATUS.idle is 1 when nothing is stored or in flight in the block.
STATUS.stalled is 1 while the root clock gates are closed by the stall.

The counters are 32 bits wide, count on ``clk``, and wrap at 2^32. Each event
is counted once. Apart from STALL_CYCLES, no counter counts while the pipeline
is held, so an event that the stall holds is counted once it completes.
Writing 1 to bit k of COUNTER_CLEAR clears counter k, and ``rst_n`` clears
them all (see Resets).

=========  ================  ==================================================
Counter    Name              Event
=========  ================  ==================================================
0          PRISMS            a prism enters the frustum culler
1          OFFERED_CYCLES    a cycle in which the walker has work (below)
2          SURVIVORS         a prism survives the culler, leaf or interior
3          CANDIDATES        a candidate is written into the candidate FIFO
4          DROPPED           a leaf is dropped because its mask is empty
5          STALL_CYCLES      a cycle whose clock edge the stall suppresses
6          REFUSED_CYCLES    a prism is offered and not taken (below)
=========  ================  ==================================================

OFFERED_CYCLES counts a cycle in which the culler is offered a prism that is
not an end-of-group token, taken or not. It also counts a withheld cycle, in
which the culler is offered nothing while the walker holds a decided node in a node
queue with its fetch stage free and pops nothing, or holds a loaded triangle
while a descriptor of that parity is held and the triangle waits for a
context, for the previous group's token or for the descriptor of the group
before last to be freed. The walker marks such a cycle when it enters its
five-stage output pipeline, and the counter counts the mark when it reaches
the culler.

REFUSED_CYCLES counts a cycle in which the culler is offered a prism that is
not an end-of-group token and does not take it. Only a leaf can be refused,
when the culler's output queue to the tiles is full because leaves survive
faster than the tiles test them.

In a cycle in which OFFERED_CYCLES counts an offered prism, exactly one of
PRISMS and REFUSED_CYCLES counts as well, and neither counts in a cycle in
which the walker withholds work. After ``rst_n``, or after one write of
COUNTER_CLEAR that clears all three counters (bits 0, 1 and 6), OFFERED_CYCLES
therefore equals PRISMS plus REFUSED_CYCLES plus the withheld cycles, modulo
2^32. The three reads are separate AXI transfers, so the relation holds for
the values read only if no counter moves between them, for example while the
block is idle or held by the stall. OFFERED_CYCLES minus PRISMS minus
REFUSED_CYCLES, taken modulo 2^32, is then the number of withheld
cycles, as long as fewer than 2^32 cycles were offered since the clear.
OFFERED_CYCLES wraps after 2^32 offered cycles, about 4.04 s of sustained work
at 1.0625 GHz, and can then read below PRISMS. A plain comparison such as
OFFERED_CYCLES >= PRISMS therefore holds only before the first wrap.

Over a whole case the leaves among SURVIVORS equal CANDIDATES plus DROPPED.
CANDIDATES equals the number of candidates that leave on the port once the
block is idle.

ID gives the revision of the block. This document describes revision
0x44534302 (release 1.2), which added REFUSED_CYCLES. In revision 0x44534301
(release 1.1) offset 0x02C is unmapped and reads 0, and bit 6 of
COUNTER_CLEAR is ignored. The bits of COUNTER_CLEAR above bit 6 are ignored
in both.


Errors
======

The two ERROR flags are sticky. They are set on ``clk``, so each event is
seen, and are cleared by writing 1 to them or by ``rst_n``.

Early ``tri_last``
  A record whose ``tri_last`` comes before beat 44 ends at that beat. It is
  not walked and sets tri_framing. If its header has last_of_group set, it
  still closes the group.

Missing ``tri_last``
  A record that reaches beat 44 without ``tri_last`` is taken as complete and
  walked, and sets tri_framing. The following beats are discarded up to and
  including the next beat with ``tri_last``.

A 65th ray
  A group that reaches 64 rays without ``ray_last`` is closed after its 64th
  ray and sets group_overflow. The next ray starts a new group, which takes
  the next triangle list.

A group with no triangles
  A skip record with last_of_group set closes the group without any prism. The
  group gives no candidate, and the tiles pass on to the next group. This is
  not an error and sets no flag.


Resets
======

``rst_n`` and ``s_axi_aresetn`` are each synchronous to their clock and
active low. ``rst_n`` resets the whole block, and ``s_axi_aresetn`` resets
only the AXI channels of the register interface. No port accepts a transfer
while the logic behind it is in reset, and a reset that meets its minimum
length leaves the block in the same state from any start state.

Edges are counted on ``clk``. On entry, edge 0 is the first edge that samples
``rst_n`` low. On release, edge 0 is the first edge that samples the reset
high again, and the table gives the first edge on which each port can
complete a transfer.

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 30 30

   * - Reset
     - Clock
     - Minimum length
     - Clears
     - Ports accept again
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
     - all core state, rays, triangles and candidates in flight, the
       divider, CTRL, ERROR, the counters and the register interface with
       its AXI channel state. The memory contents are kept, but no FIFO
       pointer or slot survives, so they are never seen.
     - ``tri_ready`` at edge 10, ``ray_ready`` at edge 11, the AXI channels at
       edge 12. ``cand_valid`` rises once a new candidate is ready.
   * - ``s_axi_aresetn``
     - ``axi_clk``
     - 1 ``axi_clk`` cycle (low at one ``axi_clk`` edge)
     - the AXI channel state, so a transfer in progress is dropped without a
       response. CTRL, ERROR, the counters and the core keep their values,
       and rays, triangles and candidates keep flowing.
     - the AXI channels at edge 2, the next ``axi_clk`` edge
   * - both together
     - both
     - both minimum lengths
     - as ``rst_n``
     - as ``rst_n``, or edge 2 after ``s_axi_aresetn`` rises if it rises
       later

Inside the block ``rst_n`` passes an entry register and is stretched, so the
core stays in reset for 7 cycles more than ``rst_n`` is low. The unit
registers are reset from edge 3 on. The divider is held from edge 7 for as
many edges as ``rst_n`` was low, which stops ``axi_clk``, and ``axi_phase`` is
0 meanwhile. From a power-up or scan state the stretcher can ask for the hold
before edge 7. The hold then begins once the register interface has
registered the reset on an ``axi_clk`` edge, so the interface is in reset
before ``axi_clk`` stops from any start state.
After the release ``axi_clk`` restarts with an edge at edge 8, and the
register interface stays in reset through that edge and the next one.
``s_axi_aresetn`` is not sampled while ``axi_clk`` is stopped, which does no
harm because ``rst_n`` resets the interface anyway.

The ports close on entry as follows:

* ``ray_ready`` and ``tri_ready`` are 0 in every cycle after edge 0, so a
  transfer can complete at edge 0 at the latest. The reset discards it.
* The AXI ready and valid outputs are 0 from the first ``axi_clk`` edge that
  samples ``rst_n`` low, which is edge 0 or edge 1. A transfer that completes
  on that ``axi_clk`` edge is discarded without a response. A 1-cycle pulse
  can fall between two ``axi_clk`` edges, so this rule alone needs 2 cycles,
  because a ``clk`` register cannot drive the AXI outputs in the half
  ``axi_clk`` period that is left. After a power-up or a scan test the first
  ``axi_clk`` edge of the reset can come as late as edge 7, and a transfer on
  it is discarded in the same way. An interface that powers up in reset gives
  no edge while ``rst_n`` is low, and its outputs are 0 from the start.
* ``cand_valid`` is 0 in every cycle after edge 0, like the input readies.
  A candidate taken at edge 0 is complete and leaves the block. One that was
  offered and not taken is withdrawn and lost with the rest of the
  candidates in flight.

For example, with ``rst_n`` low for 8 cycles and ``s_axi_awvalid`` held high
throughout, the slave gives no ``s_axi_awready`` until the ``axi_clk`` edge at
release edge 12.

A sender may offer a transfer in the first cycle after a reset ends. It
completes when the block raises the matching ready. After ``rst_n`` the first
ray starts group 0 and the first triangle belongs to it.

The minimum of 8 cycles comes from the divider. From an unknown start state
(power-up) the divider only becomes known when the reset holds it, which
begins at edge 7 at the latest, so ``axi_phase`` is known after the release only if
``rst_n`` stays low for at least 8 cycles. The testbench runs reset_core and
reset_both at 8 cycles, the four-state reset check uses 8 cycles, the unit
testbench of the control and register units powers up 4,000 times from random
start states at 8 cycles, and the
AXI and port rules above were also seen to hold down to 2 cycles in
reset_core.


Shared resources
================

The table lists each place where two requests can meet on one address or
resource, and the outcome.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Resource
     - Requests
     - Outcome
   * - Ray staging memory
     - ray input write and ray load read in one cycle
     - The read wins. ``ray_ready`` is 0 in that cycle and the ray is taken
       in a later cycle. A record is read only after it has been written.
   * - Pyramid store
     - triangle beat write and walker read in one cycle
     - The walker's read wins, and the beat waits in the two-beat input
       queue, so ``tri_ready`` falls only when that queue is full. The walker
       reads a slot only after all 45 beats of its record are written, and a
       slot is written again only after its triangle has retired.
   * - Group bounds memory
     - descriptor write at the end of a group and descriptor read for the
       culler
     - One waits a cycle, and which one is free. A descriptor is read only
       after it has been written. Nothing is seen at the ports except timing.
   * - Candidate FIFO
     - mask merge write and candidate output read in one cycle
     - The write wins and the read waits a cycle. Writes come at most once
       every 8/T cycles. An entry is read only after it has been written.
   * - A counter (0 to 6)
     - COUNTER_CLEAR for it and an event in the same ``clk`` cycle
     - The clear wins. The event of that cycle is not counted and the counter
       reads 0 afterwards.
   * - An ERROR flag
     - write-one-to-clear and a new error in the same ``clk`` cycle
     - The event wins and the flag stays set.
   * - CTRL
     - a write and a read at the same time, or a write while prisms are in
       flight
     - The order between an AXI read and an AXI write is free, and the read
       returns the old or the new value. A cull_bypass change applies from
       some prism on, each prism being tested under one setting. The model
       matches only if it is changed while STATUS.idle is 1.
   * - A register write
     - ``s_axi_aresetn`` or ``rst_n`` during the write, in any cycle of its
       handshake or of its transfer into ``clk``
     - The write takes full effect or none, and the order is free. A write
       dropped by the reset gets no response.
   * - STATUS and the counters
     - a read and an event in the same cycle
     - The read returns the value before or after the event, whichever it
       samples. Each read returns one consistent 32-bit value.


Scan
====

In the shift mode ``scan_en`` is 1 and ``clk`` runs at 100 MHz. Each clock
gate passes the clock, ``axi_clk`` runs with ``clk``, and each chain shifts
from ``scan_in`` to ``scan_out`` by one bit per ``clk`` cycle. Chain 2t+c is
chain c of tile t (t from 0 to 7, c 0 or 1), and chains 16 to 19 are the top's
own. The divider register is on no chain. In the functional mode ``scan_en``
must be 0.
