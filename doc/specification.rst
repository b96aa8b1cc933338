==========================
Codroipo-DSC specification
==========================

Codroipo-DSC is the displaced-shell culler of one ray-tracing unit. It sits
between the ray scheduler and the intersection units. The scheduler sends it a
group of up to 64 rays whose direction signs agree, followed by the displaced
base triangles that the group is to be tested against. For each triangle the
culler walks the min-max displacement pyramid, tests each subtriangle prism
against the group's interval frustum, and tests each leaf prism that survives
exactly against every ray of the group. The output is a stream of candidates.
Each candidate is a 32-bit prism ID with a 64-bit mask of the rays that may hit
that prism. Every test rounds outward, so a ray that hits the displaced surface
is never dropped while the surface lies inside the 16-bit frame (Prism
bounds), and the block is bit-exact against the reference model.

The GPU has 48 cullers, one per ray-tracing unit. The block is hardened on
ASAP7 at 1.0625 GHz (941 ps) at the slow corner (SS, 0.63 V, 100 C) as two
levels. ``dsc_tile`` holds eight rays and their slab testers and is placed
eight times. ``dsc_top`` contains the feeder units, the six SRAMs and the eight
tiles. The estimates are 21,000 cells for a tile and 17,000 for the top, about
185,000 placed cells in all. A faster grade of the same block runs at
1.125 GHz (Speed grade of 1.125 GHz).

What is seen at the ports and registers is specified in the Codroipo-DSC
interface document. This document describes how the block works inside.


Operation
=========

A group starts with its first ray and ends with the ray that has ``ray_last``
set. The group loader writes each ray into the ray staging memory and keeps a
running minimum and maximum of the origins, inverse directions and t range.
When the group ends, these bounds form the group descriptor, which is pushed
into the group bounds memory.

Triangles arrive as 45 beats each and are written into a free slot of the
pyramid store. The pyramid walker takes a stored triangle once its group's
descriptor is available. It sends the root prism to the frustum culler, then
the four children of each node that survives, down to level 4. A triangle
therefore yields at most 1 + 4 + 16 + 64 + 256 = 341 prisms, of which 256 are
leaves. Surviving interior nodes go back to the walker and surviving leaves go
to the broadcast queue.

The tile bus sends each surviving leaf to all eight tiles at once. Each tile
tests it against its own eight rays and returns an 8-bit mask after a fixed
latency. Mask merge joins the eight masks into the 64-bit mask, drops the leaf
if the mask is empty, and otherwise writes the mask and the prism ID into the
candidate FIFO. The candidate output carries the FIFO's entries to the east
edge, where they leave on the candidate port.

While the tiles test group g, the group loader fills the tiles' shadow banks
with the rays of group g+1, using the bus cycles that the broadcast leaves
free. Once the triangles of group g can emit no more prisms, the walker emits
an end-of-group token. The token follows the last leaf of the group through the
broadcast queue and becomes a swap on the tile bus, after which the tiles test
group g+1.

As an example, take a group of 20 rays and one triangle whose root and two
level-1 nodes survive the culler, with 12 of the resulting leaves surviving.
The culler sees 1 + 4 + 8 + 32 + 128 prisms at most along the way, one per
cycle. The 12 leaves are broadcast 8/T cycles apart, and mask merge writes one
candidate for each leaf whose mask has at least one of bits 0 to 19 set. Bits
20 to 63 are always zero, because the tile slots for rays 20 to 63 hold no
valid ray.


Data formats
============

Coordinates are 16-bit two's complement fixed point in the group frame. The
unit of origins, vertices, box bounds and of t is the same (the origin unit).
Heights are 8-bit unsigned.

Ray record
----------

A ray record is one 128-bit beat on ``ray_data``.

==========  =================  ================================================
Bits        Field              Format
==========  =================  ================================================
15:0        origin x           two's complement
31:16       origin y           two's complement
47:32       origin z           two's complement
59:48       mantissa x         12-bit two's complement
63:60       shift x            unsigned, 0 to 15
75:64       mantissa y         12-bit two's complement
79:76       shift y            unsigned, 0 to 15
91:80       mantissa z         12-bit two's complement
95:92       shift z            unsigned, 0 to 15
111:96      t_min              unsigned
127:112     t_max              unsigned
==========  =================  ================================================

The inverse direction on an axis has the value mantissa x 2^shift x 2^-11.
A mantissa of 1024 with a shift of 1, for example, is an inverse direction of
1.0.

Triangle record
---------------

A triangle record is exactly 45 beats of 128 bits on ``tri_data``, numbered 0
to 44, with ``tri_last`` on beat 44.

Beat 0 is the header.

==========  =====================  ============================================
Bits        Field                  Meaning
==========  =====================  ============================================
23:0        tag                    triangle tag, returned in the prism ID
24          last_of_group          this triangle closes its group
25          skip                   the record is not walked
31:26       reserved               0
39:32       root min height
47:40       root max height
79:48       level-1 min heights    node k at bits 48+8k+7 to 48+8k
111:80      level-1 max heights    node k at bits 80+8k+7 to 80+8k
127:112     reserved               0
==========  =====================  ============================================

Beats 1 and 2 hold the vertices and the displacement direction.

======  ==========  ==========================================================
Beat    Bits        Field
======  ==========  ==========================================================
1       15:0        v0.x
1       31:16       v0.y
1       47:32       v0.z
1       63:48       v1.x
1       79:64       v1.y
1       95:80       v1.z
1       111:96      v2.x
1       127:112     v2.y
2       15:0        v2.z
2       31:16       disp.x
2       47:32       disp.y
2       63:48       disp.z
2       127:64      reserved, 0
======  ==========  ==========================================================

Beats 3 to 44 hold pyramid levels 2 to 4, eight nodes per beat. Node n of
level L is in beat base(L) + (n >> 3), lane j = n & 7. Its minimum height is
at bits 8j+7 to 8j and its maximum height at bits 64+8j+7 to 64+8j.

=======  =======  =========  ===========
Level    Nodes    base(L)    Beats
=======  =======  =========  ===========
2        16       3          3 and 4
3        64       5          5 to 12
4        256      13         13 to 44
=======  =======  =========  ===========

Because the four children 4n to 4n+3 of a node always lie in the same beat, one
read of the pyramid store gives the heights of all four children.

Prism box
---------

The exact prism box is 96 bits. It is what the tile bus carries to the tiles.

==========  ==========
Bits        Field
==========  ==========
15:0        lo.x
31:16       lo.y
47:32       lo.z
63:48       hi.x
79:64       hi.y
95:80       hi.z
==========  ==========

All six bounds are two's complement.

Prism ID and candidate
----------------------

==========  ===================================================================
Bits        Prism ID field
==========  ===================================================================
31:8        triangle tag
7:0         leaf index at level 4 (level-1 digit in bits 7:6)
==========  ===================================================================

A candidate is a prism ID on ``cand_id`` and a 64-bit mask on ``cand_mask``.
Mask bit i belongs to ray i of the group, counted from 0 in arrival order.

Group descriptor
----------------

The group descriptor is one 256-bit word of the group bounds memory.

==========  =========  ========================================================
Bits        Field      Content
==========  =========  ========================================================
15:0        omin.x     least origin x
31:16       omin.y     least origin y
47:32       omin.z     least origin z
63:48       omax.x     greatest origin x
79:64       omax.y     greatest origin y
95:80       omax.z     greatest origin z
111:96      imin.x     least inverse direction x (mantissa 11:0, shift 15:12)
127:112     imin.y     least inverse direction y
143:128     imin.z     least inverse direction z
159:144     imax.x     greatest inverse direction x
175:160     imax.y     greatest inverse direction y
191:176     imax.z     greatest inverse direction z
207:192     tmin       least t_min
223:208     tmax       greatest t_max
230:224     count      number of rays, 1 to 64
255:231     reserved   0
==========  =========  ========================================================

The inverse directions are compared by their value, mantissa <<< shift as a
signed 28-bit integer, and the field keeps the mantissa and shift of the ray
that holds the extreme. On a tie the earlier ray is kept.


Pyramid geometry
================

The root is node 0 of level 0. Child c (0 to 3) of node n at level L is node
4n+c at level L+1, so a leaf index is the path of child digits from the root,
with the level-1 digit in bits 7:6.

Each node is a subtriangle whose corners (A, B, C) are barycentric weights
scaled by 16, three integers that sum to 16. The root has A = (16,0,0),
B = (0,16,0) and C = (0,0,16). With the edge midpoints AB = (A+B)/2,
BC = (B+C)/2 and CA = (C+A)/2, the children are:

* child 0: (A, AB, CA)
* child 1: (AB, B, BC)
* child 2: (CA, BC, C)
* child 3: (BC, CA, AB)

At level 4 the weights are still integers, so all corners are exact.


Arithmetic
==========

All products are exact and all rounding is outward. The model and the RTL
follow the rules below bit for bit.

Prism bounds
------------

A corner's position, scaled by 16, is P = w0*v0 + w1*v1 + w2*v2 on each axis.
It fits in 21 signed bits. For each axis a, with the node's heights hmin and
hmax and the displacement component d = disp.a::

   vmin  = min(P_A, P_B, P_C)          vmax  = max(P_A, P_B, P_C)
   hlo   = min(hmin*d, hmax*d)         hhi   = max(hmin*d, hmax*d)
   lo256 = 16*vmin + hlo               hi256 = 16*vmax + hhi
   lo    = floor(lo256 / 256)          hi    = ceil(hi256 / 256)

lo256 and hi256 are coordinates times 256, because a displaced point is the
surface point plus h*disp/256. lo and hi are saturated to -32768 and 32767.
Every displaced corner (P/16 + h*d/256 on each axis, for h from 0 to 255)
must lie inside the 16-bit frame. Saturation narrows the box of a surface
outside it, which may then lose hits.

Example. Take v0 = (100, 200, -50), v1 = (300, 220, -40),
v2 = (180, 400, -60), disp = (30, -20, 200), and level-1 node 1, whose corners
are AB = (8,8,0), B = (0,16,0) and BC = (0,8,8), with hmin = 10 and hmax = 40.

======  ==================  ===========  ===========  ===========  ===========
Axis    P_AB, P_B, P_BC     hlo, hhi     lo256        hi256        lo, hi
======  ==================  ===========  ===========  ===========  ===========
x       3200, 4800, 3840    300, 1200    51500        78000        201, 305
y       3360, 3520, 4960    -800, -200   52960        79160        206, 310
z       -720, -640, -800    2000, 8000   -10800       -2240        -43, -8
======  ==================  ===========  ===========  ===========  ===========

On y the displacement is negative, so the larger height gives the lower bound.
On z, lo256 / 256 is -42.19, which rounds down to -43.

Frustum culler test
-------------------

The culler tests a prism on bounds rounded outward to units of 64::

   lo10   = floor(lo / 64)       hi10   = ceil(hi / 64)
   omin10 = floor(omin / 64)     omax10 = ceil(omax / 64)
   dlow   = lo10 - omax10        dhigh  = hi10 - omin10

The rounded bounds lie in -512 to 512, and dlow and dhigh fit in 12 signed
bits. Each axis is classed from the descriptor. It is positive if value(imin)
is at least 0, negative if value(imax) is below 0, and straddling otherwise.
On a positive axis d_e = dlow and d_x = dhigh, and on a negative axis
d_e = dhigh and d_x = dlow. Then::

   (m_e, s_e) = imin if d_e >= 0, else imax
   (m_x, s_x) = imax if d_x >= 0, else imin
   E_a = (d_e * m_e) <<< s_e
   X_a = (d_x * m_x) <<< s_x

A straddling axis does not constrain the prism. The prism survives if
max(E_x, E_y, E_z, tmin << 5) <= min(X_x, X_y, X_z, tmax << 5). Both sides are
t scaled by 32, and 40 signed bits hold all terms. With ``CTRL.cull_bypass``
set, all prisms survive.

The test is conservative. Any ray of the group that hits the exact box makes
the prism survive, because each rounding widens the box or the group.

Example. A group of two rays, ray 0 with origin (0, 0, -100) and inverse
directions (1024, 1), (2007, 0), (1707, 2), and ray 1 with origin
(40, 30, -60) and inverse directions (1536, 1), (1229, 1), (1400, 2), both
with t from 0 to 1000. The descriptor has omin = (0, 0, -100),
omax = (40, 30, -60), imin = ((1024,1), (2007,0), (1400,2)) and
imax = ((1536,1), (1229,1), (1707,2)). All three axes are positive. Against the
box of the previous example:

======  ===========  ===============  ============  ============  ============
Axis    lo10, hi10   omin10, omax10   d_e, d_x      E_a           X_a
======  ===========  ===============  ============  ============  ============
x       3, 5         0, 1             2, 5          4096          15360
y       3, 5         0, 1             2, 5          4014          12290
z       -1, 0        -2, 0            -1, 2         -6828         13656
======  ===========  ===============  ============  ============  ============

The largest entry is max(4096, 4014, -6828, 0) = 4096 and the smallest exit
is min(15360, 12290, 13656, 32000) = 12290, so the prism survives. In t these
are 128 and 384. Had the group's tmax been 100, its term would be 3200 and the
prism would be culled. On z, d_e is negative, so the entry uses imax.

Tile slab test
--------------

Each tile tests the exact box against each of its rays. For each axis a, with
the ray's mantissa m_a, shift s_a and origin o_a::

   near_a  = lo_a if m_a >= 0, else hi_a
   far_a   = hi_a if m_a >= 0, else lo_a
   enter_a = ((near_a - o_a) * m_a) <<< s_a
   exit_a  = ((far_a - o_a) * m_a) <<< s_a

The differences are 17 bits and the products 17 by 12 bits, shifted by up to
15 into 44 signed bits. The ray hits if its slot is valid and
max(enter_x, enter_y, enter_z, t_min << 11) <= min(exit_x, exit_y, exit_z,
t_max << 11). Both sides are t scaled by 2048.

Example. The two rays above against the same box:

=====  ======  ================  ================  ================  ======
Ray    Axis    near-o, far-o     enter_a           exit_a            Result
=====  ======  ================  ================  ================  ======
0      x       201, 305          411648            624640
0      y       206, 310          413442            622170
0      z       57, 92            389196            628176            hit
1      x       161, 265          494592            814080
1      y       176, 280          432608            688240
1      z       17, 52            95200             291200            miss
=====  ======  ================  ================  ================  ======

Ray 0 enters at 413442 and leaves at 622170 (t of 201.9 to 303.8), so it may
hit. Ray 1 leaves the z slab (291200) before it enters the x slab (494592),
so it misses. The mask of this prism is 0x1. Note that ray 0's interval lies
inside the culler's interval of 128 to 384, as the conservative bound
requires.


Units and pipeline
==================

The units below are all at the top, except the slab testers, which are in the
tiles. Each unit in the held region runs on a root clock gate of its own (see
Stall).

Group loader
------------

The group loader writes each accepted ray into the ray staging memory and
updates the group's bounds in registers. When the group's last ray arrives
(``ray_last``, or the 64th ray), the descriptor is written into the group
bounds memory. Once the tiles' shadow banks are free, the loader reads the next
group's rays from the staging memory and places them on the tile bus with
their slot index, one ray in each cycle that the broadcast leaves free. The
staging memory's single port is shared by the input writes and these reads.
The read takes the cycle, and ``ray_ready`` is low in that cycle.

Triangle loader and pyramid store
---------------------------------

The triangle loader writes each beat as one word into both pyramid memories,
bits 63:0 into the low half and bits 127:64 into the high half, at the same
address. The store holds five triangle slots of 45 words. A slot is handed to
the walker only after its beat 44 has been written. The loader yields to the
walker's reads. Beats enter a two-beat queue. ``tri_ready`` is low when the
queue is full, which happens when no slot is free or while the walker's reads
hold the writes.

Pyramid walker
--------------

The walker is the one control-heavy unit. It reads a slot's header and vertex
words once per triangle, then for each node to expand reads the one word that
holds the heights of its four children. The children of sibling nodes 2k and
2k+1 share that word, so the walker keeps the half that it did not use, and
the sibling's expansion needs no read when it comes next. It forms each
child's prism box with the exact arithmetic above and offers one prism per
cycle to the culler.

To keep the culler busy despite the round trip of a surviving node, the walker
keeps a queue of surviving interior nodes from up to three triangles in
flight. The triangles that still emit prisms belong to one group. A triangle
of group g+1 starts only after the walker has emitted the end-of-group token of
group g into its own output pipeline, and a triangle of group g+2 only after
the culler has decided that token and freed the descriptor of group g. A slot is freed when its triangle's
last node is decided, and it is not started again until the loader has seen
it free.

The walker emits the end-of-group token once no triangle of the group can
emit another prism, which is when every undecided node of the group is a leaf
that has left the walker's emit stage. A leaf is counted as gone one cycle
after it leaves that stage, so the token can come a cycle later than it
could, never earlier. A skip or error record still takes a free context
before it is dropped, so a group closed by such a record while every context
is live waits for a context before its token goes. The walker's output pipeline and the
culler's output queue keep their order, so the token still follows the group's
last leaf. It does so also when all the group's prisms were culled, and for a
group closed by a skip record. A skip record and a record with an early
``tri_last`` retire without any prism, but the last_of_group flag in their
header still closes the group.

Frustum culler
--------------

The culler accepts one prism per cycle and tests it once on the rounded bounds.
It holds the frustums of the active and the next group, and each prism carries
a group parity bit that selects one of them. Surviving interior nodes return to
the walker, and surviving leaves and the end-of-group token enter the broadcast
queue. A prism's decision is registered 9 cycles after the walker emits it,
and a surviving interior node is back in the walker's queue one cycle later.

Tile bus
--------

The tile bus is one 128-bit bus from a register bank at the west end of the
spine, tapped by all eight tiles. Each bus word has a kind on ``bus_kind``
(0 idle, 1 prism, 2 ray, 3 swap), a 6-bit ray slot and 128 data bits. A
prism word carries the 96-bit exact box. Consecutive prisms are at least 8/T cycles apart, and a swap comes
at least 8/T cycles after the last prism of the group. Ray words use the other
cycles. A swap is sent once the shadow banks hold the whole next group and the
active group has drained. Prism IDs do not travel to the tiles. They wait in
an in-order FIFO at the top, and the swap pops none.

Tile
----

A tile holds the rays of slots 8t to 8t+7 (t = ``tile_id``) in an active bank
and a shadow bank, each ray with a valid bit. A ray word whose slot bits 5:3
equal the tile's index loads shadow slot bits 2:0 and sets its valid bit. A
swap makes the shadow bank active and releases the old active bank, which
clears its valid bits. After reset both banks are empty. A slot whose valid bit
is 0 never hits.

The tile registers all bus inputs on entry. Each of its T slab testers
finishes one ray per cycle, so the tile tests its eight rays in 8/T cycles and
returns an 8-bit mask with ``mask_valid``, which is 1 for one running edge
and stays 1 while the tile is held. The latency from the bus
cycle at the tile's inputs to ``mask_valid`` is fixed for a given T and is
given by ``TILE_MASK_LATENCY`` in the design package, 8 + 8/T cycles (12 at
T = 2). The tester has six stages: ray capture, subtract, partial products,
sum and shift, the sixteen compares, and their join into the hit.
The tiles have no ready signal, because they run in lockstep with the bus.
The tile registers its ``run`` input once, so the edge after the one at which
it samples ``run`` low is its first held edge.

Mask merge and compaction
-------------------------

All eight tile masks of a prism arrive in the same cycle at one register bank
at the west end of the spine. Mask merge joins them into the 64-bit mask, pops
the prism's ID from the ID FIFO, drops the prism if the mask is empty, and
otherwise writes mask and ID into the candidate FIFO. It writes at most once
every 8/T cycles.

Candidate output
----------------

The candidate FIFO is read in the cycles without a write. Its entries travel
along the margin south of the tile array, through one register bank midway, to
the output buffer at the east edge. The output buffer is the output register,
which drives the candidate port, and ``BUFFER_WORDS`` words behind it. The
buffer, its credit counter and the credit return run on the ungated clock.
Credits travel as a running count, so none is lost while the gates are closed.
A tile mask reaches ``cand_valid`` 6 cycles after ``mask_valid`` (mask bank,
FIFO write, FIFO read, west bank, midway bank, output register), so a prism on
the tile bus appears at the port ``TILE_MASK_LATENCY`` + 6 = 18 cycles later
when nothing waits.

The credits and the buffer words follow T. The unit supports only the two
values of the table, and any other T stops its elaboration.

======  =======  ============  ===========  ==============================
T       Credits  Buffer words  Count width  Candidates held at the east
======  =======  ============  ===========  ==============================
1       1        0             1 bit        1, in the output register
2       2        1             2 bits       2, output register and word
======  =======  ============  ===========  ==============================

The sizes come from a bound. At most T candidates are ever in flight between a
FIFO read and the return of its credit, so T credits never hold up a read, the
FIFO holds at most one entry, and the buffer holds at most T - 1 words behind
its output register. We count running edges, the edges that the root gates
pass. Mask merge writes at most once every 8/T = 4 running edges. While
credits are at hand each entry is read at the running edge after its write, so
reads are also at least 4 running edges apart. A candidate read at running
edge n reaches the output register or the buffer at running edge n+3. Outside
a reset, every running edge comes 4 edges after a sample of ``cand_ready``
high, at which the port hands over its oldest candidate if it offers one. The
fifth running edge after n+3 is at least 5 edges later, so the sample of
running edge n+8 comes after the candidate's arrival. Candidates arrive in
order and at least 4 running edges apart, so the one before has left by an
earlier sample, and each candidate leaves by the sample of running edge n+8.
Its credit is back 3 edges after that sample, before running edge n+8. A read
at running edge m thus finds at most one read, from edges m-7 to m-4, still
outstanding, and with its own read at most two are in flight. While the
pipeline is held nothing is read and credits keep returning, so the count only
falls. With T = 1 reads are at least 8 running edges apart, so every read
finds the one before it returned, and the bound is one.

Neither size has a spare. In the example below, at T = 2, the one word fills
and both credits are out until one edge before the next read needs one. A
checker bound into the top-level runs therefore holds the design to two rules.
A candidate never reaches the output buffer while the output register and
every word are full and ``cand_ready`` is low, and a FIFO read never waits for
a credit while the unit's run level (r3) is high.

For example, let ``cand_ready`` be sampled high up to edge 10, low at edges 11
to 14 and high again from edge 15, so edges 15 to 18 are held. Candidate A is
written into the FIFO at edge 6 and read at 7, and it is in the output
register from edge 10. The receiver does not take it at 11, and A waits.
Candidate B, written at 10, is read at 11 with the second credit and reaches
the output buffer at 14, the last running edge, where it goes into the word
behind A. Candidate C is written at 14, but no read can follow until the
pipeline runs again. At edge 15 A leaves and B moves into the output register,
and B leaves at 16. A's credit is back for a read at 18, and C is read at 19,
the first running edge after the stall, one edge after that. It reaches the
output register at 22. Single-cycle releases of ``cand_ready`` 2 cycles apart
in such a stall take A and then B. A third release 2 cycles later finds the
port empty, since the first release lets the pipeline run only on that same
edge. The stall_phase run of the testbench stalls the port with B at each
stage from the read to the buffer, and near the end of each group, and fails
if such releases ever take more than two candidates.

The credits also set a rate. The returned count is registered at the port and
passes two more registers on its way west, so a candidate that leaves at edge
R frees a read at edge R+3. The write has the FIFO's port first, and while
mask merge writes at its peak rate the reads of a backlog settle onto the
edges after its writes. A freed read then goes at R+4, reaches the output
register at R+7 and leaves at R+8. C credits therefore carry C candidates
every 8 cycles, one loop a credit, and at T = 2 the two credits carry exactly
mask merge's peak rate. A read that meets no write goes at R+3 and closes the
loop in 7 cycles. At the top no backlog forms, because the stall also holds
mask merge, so a credit never holds up a read there. Where the pipeline runs
with ``cand_ready`` low, as in the credit phase of the top datapath's unit
testbench, a backlog builds up in the FIFO and does not shrink until the
writes come less often than at the peak. Any change that raises mask merge's
write rate, such as more testers in a tile, must raise the credits and the
buffer words with it.

Release 1.3 had four buffer words and five credits, of which only one word and
two credits could ever be used. The table gives the saving. The unit's figures
come from synthesis of ``dsc_cand_output`` alone with the project's synthesis
script and settings, the top's clock and the candidate port's budgets, once
with release 1.3's file (commit 574b471) and once at the new size. The top's
figures are release 1.3's synthesized top, and the expected top is that less
the difference. In release 1.3's top the unit takes about what it takes alone.
Its 702 registers carry its name, and with the clock gates and logic whose
fan-out reaches only the unit or whose fan-in comes only from its registers,
it comes to 1,479 cells and 290.3 um2. Another 94 cells (10.6 um2) have cones
in the unit and in other units.

=========================================  =======  =======  ===========
Synthesized netlist                        Flops    Cells    Cell area
=========================================  =======  =======  ===========
unit, four words and five credits          702      1,489    289.6 um2
unit, one word and two credits             400      989      165.4 um2
difference                                 -302     -500     -124.2 um2
top, release 1.3                           8,900    29,757   38,497.9 um2
top, expected for this release             8,598    29,257   38,373.7 um2
=========================================  =======  =======  ===========

The 302 flops are the three words (288), the two 2-bit pointers, two bits of
the fill count and two bits of each of the four credit counts. The cells
include 48 fewer clock gates (113 against 65). The saving in cells is smaller
than one hold multiplexer for each ungated register would suggest, because
synthesis turns the enables of the buffer words and the output register into
clock gates. The top's cell count includes its 14 macros.

Register interface and control
------------------------------

The register interface is an AXI4-Lite slave on ``axi_clk``. The counters and
the sticky error flags are on ``clk``, where each one-cycle event is seen, and
the slave only reads them. A write-one-to-clear and a counter clear become a
one-cycle pulse on ``clk``. The control unit contains the reset entry register
and the first level of the reset tree, the stall tree up to its second level,
the ``axi_clk`` divider and gate, and ``axi_phase``.


Latencies
---------

The latencies below are those of the RTL with T = 2. Only the tile bus
spacing, the tile latency and the stall and reset trees are fixed by rule.
The others are seen at the ports as timing only.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Path
     - Latency
   * - SRAM access to read data
     - read data valid in the next cycle, held until the next access
   * - prism to prism on the tile bus
     - at least 8/T cycles
   * - last prism of a group to swap
     - at least 8/T cycles
   * - tile bus input to ``mask_valid``
     - ``TILE_MASK_LATENCY`` = 8 + 8/T cycles (12), the same in all tiles
   * - walker emission to culler decision
     - 9 cycles
   * - ``mask_valid`` to ``cand_valid``
     - 6 cycles when no candidate waits ahead of it in the candidate FIFO or
       the output buffer
   * - ``cand_ready`` sampled low to gates closed
     - closed on edge 4 after the sampling edge (r0 to r3)
   * - ``cand_ready`` sampled high to gates open
     - open on edge 4 after the sampling edge
   * - ``rst_n`` to a unit's reset
     - entry register, tree level 1 in the control unit, level 2 in each
       unit or tile


Sizing parameter
================

``TESTERS_PER_TILE`` (T) is the number of slab testers in each tile. It is
planned as 1 and may be 1 or 2. A tile tests its eight rays in 8/T cycles, so
the group is tested against one surviving leaf every 8/T cycles. T was set
after the first synthesis to bring the tile nearest 21,000 cells. The tile
synthesized to 10,554 cells with one tester and 17,046 with two, so T is 2
and a surviving leaf is tested every 4 cycles.


Throughput
==========

The culler accepts one prism per cycle while the walker has work, and one
surviving leaf is tested against the whole group every 8/T cycles. The
testbench's workload run measures the prism interval from the register
counters over a steady window, and the figure depends on the workload and the
input timing. The survivors run measures the survivor interval at the
candidate port, over the middle 80% of its candidates, triangle and group
boundaries included.

The walker has work in a cycle in which it offers the culler a prism other than
a token, whether the culler takes it or not. It also has work in a withheld
cycle, in which it offers nothing although it holds work that only its own
rules keep back. That is the case when a decided node waits in a node queue
while the fetch stage is free and nothing is popped, and when a loaded triangle
waits for a free context, for the previous group's token or for the descriptor
of the group before last to be freed, while a descriptor of its parity is held.
The last case counts even when the triangle's own descriptor has not yet
arrived, because the walker cannot tell the two apart. OFFERED_CYCLES counts
these cycles and PRISMS the prisms that the culler takes, and the prism
interval is OFFERED_CYCLES over PRISMS, at best 1.0. Because a refused prism, a
node held in its queue and a triangle that is not started count in every cycle
in which they wait, holding work back can never lower the interval.

REFUSED_CYCLES counts the offered cycles in which the culler does not take the
prism. The refused share is REFUSED_CYCLES over PRISMS, the refused cycles per
accepted prism. With all three counters cleared together and fewer than 2^32
cycles offered since, the prism interval is 1.0 plus the refused share plus
the withheld cycles per accepted prism. The section Register map of the
Codroipo-DSC interface gives the exact relation between the counters.

The fixed latency of work already under way is not counted when nothing else
waits. Such latency is the store read of a popped node, the header read of a
new triangle, the walker's box stages and the culler's decision of a node whose
children are needed next. Cycles without a loaded triangle or without its
group's descriptor are not counted either, because the input sets them. The
walker marks an empty cycle when it enters the output pipeline, and the mark
travels with the pipeline's valid bits, so the count lines up with PRISMS
cycle for cycle.

The next group's rays must be in the shadow banks before the active group
drains, or the tiles wait. With T = 1 a group of N surviving leaves leaves 7N
free bus cycles, and a full group of 64 rays needs 64 of them, so groups with
at least 10 surviving leaves hide the load. With T = 2 the free cycles are 3N,
and the bound is 22 leaves.


Memories
========

The six SRAMs are kit macros at the top. Each is single-port, with one access
per cycle, and sits behind a wrapper that holds its own clock gate. The macro
is clocked only in a cycle with an access while its unit runs, so its read data
holds until the next access and through a stall. Read data is valid in the
cycle after the access. A single-port macro cannot read and write in one
cycle, so each shared port has an arbitration rule, given in the table. The
kit's views are typical-only, with 218 ps clock to output and 50 ps setup
and hold, so timing that rests on them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 14 9 16 22 18 21

   * - Use
     - Size
     - Macro
     - Organisation
     - Writer and reader
     - Sharing of the port
   * - Pyramid store, low half
     - 256x64
     - fakeram_256x64
     - five triangle slots of 45 words, bits 63:0 of each beat
     - triangle loader writes, walker reads
     - the walker's read wins and the loader waits
   * - Pyramid store, high half
     - 256x64
     - fakeram_256x64
     - same addresses, bits 127:64 of each beat
     - triangle loader writes, walker reads
     - as the low half, on the same cycles
   * - Group bounds
     - 64x256
     - fakeram7_64x256
     - FIFO of group descriptors, one word a group
     - group loader writes and reads for the culler
     - one access a cycle, the other waits a cycle
   * - Ray staging
     - 256x128
     - fakeram_256x128
     - FIFO of ray records, four full groups
     - group loader writes from the ray port and reads for the tile bus
     - the read wins and ``ray_ready`` is low
   * - Candidate masks
     - 256x64
     - fakeram_256x64
     - candidate FIFO, mask field
     - mask merge writes, candidate output reads
     - the write wins, at most one every 8/T cycles
   * - Candidate IDs
     - 256x32
     - fakeram7_256x32
     - candidate FIFO, ID field, same addresses as the masks
     - mask merge writes, candidate output reads
     - as the masks, on the same cycles

The kit ships no simulation model for fakeram7_64x256, so the project has its
own behavioural model of it, which is used in simulation only.


Clocks, resets and modes
========================

``clk`` is the core clock, 941 ps in the functional mode and 10 ns in shift.
``axi_clk`` is ``clk`` divided by two. A divider register on ``clk`` toggles
every cycle and drives the enable of a clock gate on ``clk``, and the gate's
output is ``axi_clk``. It is declared as a generated clock on the gate's
output with edges 1, 2 and 5 of ``clk``, so it is high for the high phase of
every second ``clk`` cycle. The two clocks are synchronous, nothing crosses
asynchronously, and no synchronizer is needed. The gate sits at the same tree
depth as the units' clock gates, so the tree balances ``axi_clk`` with
``clk``. ``axi_phase`` is the divider register itself, so the AXI master can
tell which ``clk`` edge is an ``axi_clk`` edge.

Both resets are synchronous and active low. Each enters through one register
and spreads through a pipelined tree. ``rst_n`` passes an entry register and
tree level 1 in the control unit, and each unit and each tile registers it once
more. While a unit is in reset its root clock gate is open. No flop has an
asynchronous reset, because the kit's scan flops have none.

``rst_n`` resets all core state, the divider and the control registers. The
entry register and the stretch chain behind it have no reset, so they can
hold any value at power-up or after a scan test. The register interface's
reset (``axi_rst``) is a register on ``axi_clk`` that samples ``rst_n`` low or
the core reset. The stretch chain asks for the divider to be held from the
sixth cycle of a reset, and the hold takes effect only once ``axi_rst`` has
been seen high on ``clk``. Until then ``axi_clk`` keeps running, so from any
start state the interface is in reset before ``axi_clk`` stops. From a
running state one ``axi_clk`` edge registers ``axi_rst`` and the next clears
the AXI registers and the write toggles. Where ``axi_rst`` is already 1 at
power-up, ``axi_clk`` may have no edge while ``rst_n`` is low. The AXI
outputs are then 0 from the start, and the registers and toggles are cleared
at release edges 8 and 10, while the core is still in reset. CTRL's holding
register is cleared with the toggles, so a write pulse left by the reset can
only load 0. After ``rst_n`` rises the
divider restarts, and the interface stays in reset for two more ``axi_clk``
edges. ``s_axi_aresetn`` resets only the AXI channel state. The divider
register is not on a scan chain.

The modes are ``func`` and ``shift``. In shift mode ``scan_en`` is 1, ``clk``
runs at 100 MHz, and each clock gate passes the clock through its test enable,
which is ``scan_en``. ``axi_clk`` then runs with ``clk`` whatever the divider
holds, and the AXI registers shift on the same chains as the rest. Each tile
has two chains and the top has four of its own.


Stall
=====

When ``cand_ready`` falls, every pipeline register in the top and the tiles
holds within four cycles and no candidate is lost. ``cand_ready`` is
registered at the east edge (r0) and travels through a register tree of equal
depth to each unit and into each tile (r1, r2, r3). All root clock gates
close on the same edge, edge 4 after ``cand_ready`` is sampled low, and reopen
together four edges after it is sampled high. Because the gates of the tiles
and the bus close on one edge, the lockstep between them is kept.

Pipeline banks are held by their clock gates and the few ungated registers by
their enables. Each valid that leaves the held region is qualified by r3, so
it is not taken again while held. ``ray_ready`` and ``tri_ready`` are driven
low by the r3 register of their unit, from the cycle before the gates close
until the cycle before they reopen, so no input transfer completes into a held
register. The SRAMs hold their read data because their clocks are gated with
their units. The candidate FIFO and the output buffer's credits absorb what is
in flight during the four cycles.

The held region is all top units except the output buffer, its credit counter,
the counters and flags, the register interface, and the reset, stall and clock
logic. The output buffer follows the valid/ready rule on ``cand_ready`` itself
and never withdraws a presented candidate.


Floorplan
=========

The top is about 2:1. The eight tiles stand in two rows of four on the east,
with plain channels of at most 10 um between them. The SRAMs and the feeder
units are on the west side. Rays and triangles enter on the west edge, the
AXI ports are on the north edge above the feeders, and candidates leave on the
east edge at the end of the south margin. The clock enters on the north edge
above the centre of the tile array. The sizes below are estimates, to be
replaced by the first placement with scan flops.

Tile size
---------

A tile of 21,000 cells at about 0.12 um2 each is about 2,520 um2 of
synthesized cells. The scan swap adds about 7%, and the clock tree, repair
and taps add another 8 to 24% on ASAP7. The 58% utilization is judged on the
routed tile, so we size the side from the expected routed area.

=====================================  ==============================
Growth after synthesis                 Side at 58% utilization
=====================================  ==============================
scan only (x1.07)                      68 um
scan and middle of range (x1.07x1.16)  73 um
scan and top of range (x1.07x1.24)     76 um
=====================================  ==============================

We take 75 um, which holds up to 21% growth beyond the scan swap. Sizing from
the synthesized area alone would give 66 um, which ends at 62% after the scan
swap and at 67 to 77% once routed.

Tile signal pins are on the tile's north edge on M3 and M5. The north-row
tiles are mirrored (MX), so the pins of all tiles face the spine. A tile has about
160 signal pins (136 bus wires, mask and valid, control, tile index and scan),
a pitch of about 0.48 um along its 75 um edge against track pitches of 36 nm
(M3) and 48 nm (M5). On the present tile's 82.4 um edge the pitch is 0.52 um.

Array and spine
---------------

The array is 4 x 75 + 3 x 10 = 330 um wide and 2 x 75 + 10 = 160 um tall. The
horizontal channel between the rows is the spine. The top has no horizontal
signal layer over the tiles (M7 is vertical), so all east-west wires inside
the array must fit in the spine.

==========================================  ================  ==============
Wires in the spine                          Direction         Count
==========================================  ================  ==============
tile bus (128 data, 2 kind, 6 slot)         east              136
run and reset to the tiles                  east              2
tile masks (8 x 8) and their valids (8)     west              72
stall from the east edge                    west              1
total                                                         211
==========================================  ================  ==============

The 10 um spine has 208 M4 tracks (48 nm pitch) and 156 M6 tracks (64 nm
pitch). With the router's 0.25 adjustment that leaves about 273 tracks, so the
spine is about 77% full. We do not count M2, which is left to the cells and
repeaters in the channel. The candidate bus (64 mask, 32 ID and a valid, 97
wires) runs in the margin south of the array instead.

SRAM columns and outline
------------------------

The SRAMs stand in two columns, mirrored (MY) so that their M4 pins face east,
toward the feeders between them and the tiles. The macros block M1 to M4 only,
so wires from the first column can cross the second on M5 to M7. The two
candidate memories share a column, which puts them next to mask merge at the
west end of the spine.

=====================  ======================================  ========  ========
Column                 Macros                                  Width     Height
=====================  ======================================  ========  ========
loaders' column        ray staging, two pyramid halves         16.7 um   168 um
candidates' column     group bounds, candidate masks and IDs   33.3 um   131 um
=====================  ======================================  ========  ========

The heights are 84 + 42 + 42 um and 46.8 + 42 + 42 um from the kit's abstracts.
The west strip is about 90 um wide, 50 um of macros, about 5 um of halos and
about 35 um of rows for the feeders, which are placed in regions (Feeder
regions, below).

=============================================  ========
Outline                                        Size
=============================================  ========
west strip                                     90 um
tile array                                     330 um
east edge, output buffer and candidate pins    10 um
width                                          430 um
tile array                                     160 um
south margin, candidate bus and its registers  18 um
north margin, clock entry and AXI feed         18 um
height                                         196 um
=============================================  ========

The outline is 430 by 196 um, a ratio of 2.2 to 1. The taller SRAM column
(168 um) fits the height with room for feeder rows above and below.

Sizes from the first placement
------------------------------

At the first placement the floorplan script sized the tile from its
synthesized netlist in the same way: it added the scan swap from each flop's scan twin, multiplied by 1.16 for
the tree, repair and taps, and divided by 0.58. It still prints that
estimate, but the core is now fixed from the routed tile (below). The tile synthesized larger
than the estimate, mostly because its 17-bit subtracts are kept out of the
full-adder cells for speed, so the core came out at 82.51 by 83.16 um.

=======================================  ==============  ==================
Figure                                   Estimate        First placement
=======================================  ==============  ==================
tile cells                               21,000          20,468
tile core                                75 x 75 um      82.51 x 83.16 um
tile utilization (placed, before tree)   about 50%       52%
top cells, tiles excluded                17,000          32,616
top die                                  430 x 196 um    455.17 x 207.36 um
south margin                             18 um           18.36 um
=======================================  ==============  ==================

The top's die grew with the tile and with the south margin, which needed
18.36 um of horizontal tracks for the candidate bus and the output buffer. Its
ratio stays about 2.2 to 1. The placements are recorded in the run table
(runs 7 and 12).

Outlines from the routed tile
-----------------------------

Utilization is the area of every standard cell, tap cells included and
filler and decap cells left out, over the core area. It is the figure that
sign-off reports for the placement. The 58% is held on the routed tile,
within 57 to 59%.

The first outline was sized from the synthesized netlist and its estimated
growth. The tree, repair and taps then added less than estimated, and release
1.0's routed tile held 3,731.3 um2 of cells in a core of 6,861.7 um2, which
is 54.4%. For 58% those cells need a core of 6,433 um2. A near-square core on
the site grid (0.054 um) and on whole row pairs (0.54 um) is 1,486 sites by
149 row pairs, 80.244 by 80.46 um (6,456.4 um2), which would put release
1.0's cells at 57.8%. The core is now fixed at that size, and the die adds
1.08 um on each side.

The band allows for two effects. One row pair more or less changes the core
by 43 um2, or 0.4 points. The routed cell area of the same netlist also moves
with the outline and the repair margins, by up to 19 um2 (0.5%) between
release 1.0 and the layouts of runs 26 to 35, which is 0.3 points. One point
each way holds both.

The top's outline is derived from the tile as before (floorplan script), and
only the tile's size changes in it.

Release 1.5 merges the tile's clock gates and drops the buffers behind them
(Clock gates and tree), which took about 260 um2 of cells out of the routed
tile. On release 1.4's core the tile routed at 54%, below the band, so the outline
was derived again from that layout's routed cells, 3,477 um2 with taps. At
58% they need 5,995 um2, and the near-square core on the site grid and whole
row pairs is 1,431 sites by 144 row pairs, 77.274 by 77.76 um (6,008.8 um2).
The tile's die is 79.43 by 79.92 um, 6,348 um2. The tile's pins are placed
again by the same script along the new north edge, at a pitch of about
0.49 um.

The block keeps its footprint, so the top's die, its pins and the feeder
regions stay. The top now takes the tile array's box as fixed, 345.82 by
175.24 um from release 1.1's tile, and the tiles free 10.7 um of its width and
5.4 um of its height. The width goes to the three channels, which grow from
5.4 to 9.34 um on whole sites, still within the 10 um limit. The spine stays
at 10 um, since it is a channel too, and the height goes to the rows'
margins, 2.7 um to the south margin and 2.7 um to the north one. The spine's
middle, which places the SRAM columns and the tile-bus bank, does not move,
so neither do the feeder regions. The output buffer's region ends under the
south row and grows 2.7 um taller, so it is narrower for the same area.

=============================================  ==============  ==============  ==============
Part of the top's outline                      Release 1.0     Release 1.1     Release 1.5
=============================================  ==============  ==============  ==============
tile die                                       84.67 x 85.32   82.40 x 82.62   79.43 x 79.92
west margin                                    2.16            2.16            2.16
west strip (SRAM columns, channel, feeders)    89.97           89.97           89.97
tile array (four tiles, three channels)        354.89          345.82          345.82
east margin                                    8.10            8.10            8.10
width (whole sites)                            455.17          446.09          446.09
south margin (candidate bus, output buffer)    18.36           18.36           18.36
tile array (two tiles, spine)                  180.64          175.24          175.24
north margin                                   8.10            8.10            8.10
height (whole row pairs)                       207.36          201.96          201.96
die area                                       94,383 um2      90,092 um2      90,092 um2
ratio                                          2.20 to 1       2.21 to 1       2.21 to 1
=============================================  ==============  ==============  ==============

The spine keeps its 10 um and its wires, so its tracks are as full as before
and it is 9 um shorter. The west strip keeps its width and loses 5.4 um of
height. Its columns still fit: the outer one stands from 18.90 to 191.46 um,
and the inner one from 62.10 to 197.46 um, with its halo under the core's top
at 199.8 um. The strip still has about 12,400 um2 outside the macros, and the
top's own cells take 23.5% of the core outside the macros once placed.

Feeder regions
--------------

Nothing but the outline and the SRAMs held the feeders in the west strip, so
the placer spread the walker along the south margin and part of the culler
along the north margin in release 1.1, and its margins reached 30.7% and
19.0% of cell density. Each feeder unit now has a region in the strip, in the
order of the data flow, and the margins must stay at or below release 1.0's
densities, 10.8% in the south margin and 10.3% in the north margin. Density
here is the standard-cell area, tap cells included, over a part's area less
its macros.

Each region is sized for its unit's placed cell area at 60% utilization. The
area is taken from release 1.1's placed top, which is release 1.2's placement
before its change, with each cell of logic counted in the unit of the
register nearest to it in the netlist. The counters and the register
interface each get 144.4 um2 more, the cell area of release 1.2's change
(1,374 cells, 35 of them registers), so a change of that size finds free rows
beside them. The regions cover most of the strip's 12,400 um2 outside the
macros, and the rest is left to the clock tree, repair and hold buffers.

====================  =========  ============  ==========================  ============
Unit                  Registers  Placed area   Region (x, y in um)         Utilization
====================  =========  ============  ==========================  ============
triangle loader and   3,093      2,422 um2     2.16-63.88, 2.16-106.38     60.0%
pyramid walker
frustum culler        2,252      1,589 um2     63.88-91.16, 2.16-95.85     62.2%
counters and status   238        181 um2       63.88-84.03, 95.85-122.85   59.8%
clock gate                       (+144.4)
tile-bus bank         136        49.6 um2      84.03-91.16, 95.85-115.85   35% (registers)
tile-bus queues       797        512 um2       63.88-91.16, 122.85-154.98  60.0%
mask merge and        101        99 um2        51.62-63.88, 106.38-119.88  59.8%
compaction
group loader          1,498      895 um2       2.16-91.16, 154.98-194.67   60.9%
register interface    68         44 um2        2.16-91.16, 194.67-199.80   58.4%
                                 (+144.4)
====================  =========  ============  ==========================  ============

The walker and the triangle loader stand beside both pyramid store halves and
the triangle pins, from the south edge to the top of the upper half. The
culler fills the strip east of them up to the tile-bus bank at the spine's
west end, and the counters and the status clock gate stand on its north edge,
since they take the culler's events every cycle and only their read path
reaches the register interface. The tile-bus queues are north of the
counters and west of the bank, mask merge and compaction east of the
candidate mask and ID SRAMs, and the group loader across the strip beside
the ray staging SRAM and east of the group bounds, whose pins face the tiles.
The register interface takes the rows under the AXI pins. The culler's
region is capped by the bank and holds its area at 62%, and the group
loader's by the queues at 61%.

After flat synthesis only the registers carry their unit's name, and the
global placer keeps every cell outside a group out of the group's box. Each
cell of logic therefore joins the group of its nearest register for global
placement, and each inferred clock gate the group of the registers that it
clocks. Once global placement has put every unit in its region, the groups
are taken out, so that the clock tree, repair and hold buffers find room
beside the feeders, except the tile-bus bank's, which repair would otherwise
draw east, and those of the counters and the register interface, which keep
their free area. The output buffer keeps its region at the east end of the
south margin, sized for its registers at 35% and holding its logic for global
placement too. With one word its 197 registers take 13.5 x 15.1 um (release
1.3: 491 registers in 33.9 x 15.1 um).

Once the groups are out, only a hard placement blockage keeps the feeder
registers west of the tile array. It is 10.8 um wide and lies along the
array's west edge in the rows of the margins and the spine, from the tap
cells up to filler placement, leaving the tap cells out. No cell can then
straddle the edge, and a register could only cross it by a legalization
move of more than 10.8 um east, twice the largest move of a register near
the edge in release 1.7's placements. It is taken out before filler
placement, which moves no cell, so the band's rows are filled like the rest.

The tile-bus bank's multiplexers join the bank's group, since outside it
they piled along its north edge and overflowed the vertical tracks there.
Two registers of the reset and run control join a region beside their pins,
since each samples a port and the placer otherwise put them wherever their
loads drew them. The stall tree's first register (r0), which samples
``cand_ready``, stands in the output buffer's region, and the reset entry
register, which samples ``rst_n``, in the register interface's region
beside the pin at the strip's north-east corner.


Layers and power grid
=====================

Tiles route on M1 to M6 and have their supply pins on M6. The top routes
signals on M1 to M7 and crosses the tiles on M7 only, vertically. Power is on
M8 and M9 at the top. The GPU's grid feeds the block over every M9 pin shape,
so sign-off feeds each supply net over all of its M9 pins. The drop from the
bumps through the GPU's grid to those pins lies outside the block's 3% and is
the chip's to budget.

The static IR drop limit of 3% per rail (18.9 mV at 0.63 V) is shared between
the levels, because their drops add. A tile may lose 1% (6.3 mV) from its M6
pins to its cells, and the top 2% (12.6 mV) from its M9 pins to the tile pins,
the SRAMs and its own cells. The tile gets the smaller share because its grid
ends at M6 and cannot use the thick upper layers. Each SRAM is assumed to draw
4 mW (24 mW for the six, about 38 mA at 0.63 V) in the IR-drop analysis, so
the top's figure is an estimate.


Clock tree and skew
===================

The clock enters above the centre of the tile array, so the paths to the two
tile rows and to the west strip are short and similar. Each tile has a clock
gate at its root, enabled by its r3 register, and each top unit has its own
root gate. The ``axi_clk`` gate is at the same depth. The top's tree takes the
tiles' internal insertion delay from their timing views and balances its own
sinks against it.

Skew across the hierarchy must stay within 100 ps. It is measured in flat
timing over both levels, with ``clk`` and ``axi_clk`` registers in one figure.
The top's tree is built with an explicit skew bound, so that it does not trade
skew for slack on the top-to-tile paths.


Clock gates and tree
====================

Synthesis infers one ICGx1 for about six registers of an enable, since that
is what an ICGx1 drives, and the tree builder then put a BUFx8 behind almost
every gate. The builder clusters the registers of every clock net that it
builds and drives each cluster from a buffer of its own, however few
registers the net has, so the slew aim did not decide it. Release 1.4's tile
had 723 synthesized gates for 4,411 flops and 716 buffers behind them, and
the top 1,405 gates for 8,598 flops. Each gate's clock pin (2.06 fF) loads
the tree like four or five registers.

Release 1.5 merges the gates after global placement. The registers of one
enable, traced through the enable's repair buffers, are split by location
into clusters, halving the larger side of a cluster's box until the largest
allowed gate drives it within the slew aim. Each cluster keeps the enable's
gate nearest to its centre, moved there and sized for the cluster's load,
and the enable's other gates are removed. A cluster's load is its clock pins
plus 0.17 fF per um of wire, taken as 0.7 sqrt(N A) plus half the box's
perimeter for N pins over a box of area A. The merged gates' nets are kept
from the tree builder, so the gates drive their registers directly. An enable
whose gates also drive anything but registers, or that would need more gates
than synthesis gave it, keeps its synthesized gates and gets a tree behind
them. In release 1.5 no enable is kept so.

The gates are the RVT ICGx1 to ICGx5, which share ICGx1's clock pin. The DC
gates drive more but load the tree with 5.56 fF each. The slew aim at the
registers is 48 ps at the typical corner, four fifths of sign-off's 60 ps
limit, which leaves room for the routed wire beyond the estimate. At the slow
corner the same gates and buffers give about 1.55 times the typical slew,
so the aim there is 75 ps.

=========  ======================  ==================================
Gate       Load within 48 ps (TT)  Registers of a placed cluster
=========  ======================  ==================================
ICGx1      5.1 fF                  up to 8
ICGx2      10.1 fF                 up to 16
ICGx3      14.9 fF                 up to 24
ICGx4      19.6 fF                 up to 29
ICGx5      23.7 fF                 up to 39
=========  ======================  ==================================

The loads come from the gates' Liberty tables at 48 ps of slew on the clock
pin (``scripts/clock_gate_loads.py``). The register counts are the largest
clusters of each size in the tile's first placement with the rule. The
repair after the tree may size a gate up further for its enable's setup.

The tile's tree ends at the gates and at the registers behind the root gate
alone. It is built from LVT buffers from BUFx4f to BUFx12f at the 75 ps aim.
The top's tree spans the die and keeps the large LVT buffers (BUFx8 to
BUFx16f) at 60 ps, because with the tile's buffers the output stage's
registers at the east end sat ten levels deep and came out 15 to 20 ps
early once extracted. The top's tree is also held as built through the
repair after global routing, whose last step had resized clock buffers
there.

Root gate delay
---------------

The tile's worst path in release 1.4 ran from the port budget into the root
gate's enable, at +6.2 ps at SS. The enable is captured at the root gate's
clock pin, about 218 ps ahead of the registers' mean clock arrival, and the
port budget counts from that mean, so each ps added to that delay costs a ps
of slack. That delay is held at 218 ps or less. In the tile's first layout
with merged gates it fell from 222.9 to 206.0 ps by the placement estimate
(194.0 ps extracted in the release run, against 214.1 ps), since the removed
buffers took about 7 ps out of every branch and the tree ahead of 223 gates
is shorter than ahead of 723. The merged gates' enables are captured at
their own clock pins, which arrive as early against their registers as the
synthesized gates' did.

Power of the clock network
--------------------------

Release 1.4's full-load run gives 49.87 mW of standard-cell power for the
whole die (idle-power check, SS, extracted parasitics, seed 1), 20.75 mW of
it in the gates and the tree. The limit for release 1.5 is 42.4 mW, 15% less,
and the aim is 40 mW.

Removing the buffers behind the gates alone saves their internal power and
leakage and the switching of their input pins, but not the switching of the
leaf nets, which the gates then drive. In the eight tiles that is 4.04 mW of
internal power, 0.26 mW of leakage and 0.47 mW of gate output switching
(the gates drove only the buffers' inputs), against 1.84 mW of leaf switching
that stays. At the top it is 1.01, 0.06 and 0.12 mW. The whole saving is
about 6.0 mW, which leaves about 43.9 mW.

The merge adds the rest. The tree ahead of the gates switches their clock
pins every cycle that the root gate is open. With 1,784 gates in the tiles
instead of 5,784, their pin load falls from 11.9 to 3.7 pF, and the tree
that drives it needs fewer and smaller buffers. Each merged gate spends
more internal power per edge than an ICGx1 (about 0.44 against 0.34 uW
at full load), but there are a third as many. The figures below come from
the tile's first layout with merged gates, routed on release 1.4's outline
(run 76), with release 1.4's activity on the cells and nets that keep their
names and wires estimated from placement, beside release 1.4's tile in the
same estimate.

==================================  =====================  =====================
Part of one tile                    Release 1.4            Merged gates (run 76)
==================================  =====================  =====================
synthesized gates                   723, 0.306 mW          223, 0.338 mW
tree behind a synthesized gate      716, 0.770 mW          none
tree behind the root gate only      124, 0.743 mW          115, 0.431 mW
tree on the free clock              9, 0.047 mW            8, 0.026 mW
registers                           1.430 mW               1.417 mW
hold buffers and other logic        1.352 mW               1.391 mW
total                               4.651 mW               3.604 mW
==================================  =====================  =====================

The gates' row grows by 0.03 mW because it now carries the leaf nets'
switching (0.238 against 0.060 mW), while its internal power falls from
0.244 to 0.098 mW. The tree ahead of the gates loses 0.31 mW, mostly
switching. The tile saves 1.05 mW, 8.4 mW over the eight tiles. The top's
trial, with the same method, takes its gates and tree from 5.85 to 2.65 mW
with the tile's buffers and to 3.07 mW with the large ones that it keeps, a
saving of 2.8 mW. The whole die should then come to about 39 mW, below the
42.4 mW limit and near the 40 mW aim. The release run measures it with the
idle-power check on the final netlists and their own activity.

Threshold voltages
==================

At most 25% of the cells at each level may be SLVT. The paths that need them
are the top-to-tile paths behind the root gates, the broadcast fan-out and the
mask merge. Each level's share is measured on its final netlist.


Idle power
==========

With no group loaded and the clocks running, the standard-cell power must be
at most 15% of full load, and at least 90% of the flops must be behind clock
gates. Clock gates at the unit roots close when a unit has no work, and the
tile roots close on a stall. Inside the tiles the ray banks and the tester
stages load only on an enable, and synthesis turns those enables into clock
gates, so an idle tile clocks only its entry bank and the tree up to those
gates.

The ungated flops are the output buffer, its credit counter, the counters and
flags (about 200), the AXI channel state and the control logic, a few hundred
in all. The ray banks alone hold 8 x 16 x 128 = 16,384 flops, so the share of
gated flops is well above 90%. The share is measured on the netlist and the
idle power on the testbench's idle run.


Speed grade of 1.125 GHz
========================

The block has a faster speed grade at 1.125 GHz (888 ps, 18 x 62.5 MHz where
the base is 17 x 62.5 MHz) at the same slow corner, as a drop-in for the base
in the chip. It keeps the base's RTL, the synthesized netlists of both levels,
the floorplan, the outlines and the pins. Only the layout differs, by cells
exchanged for faster ones where a path needs it. Its levels are
``dsc_tile_1125`` and ``dsc_top_1125``, and the modules, clocks, modes and
ports keep their names. The period is set once for each grade, and the
functional constraints of both levels derive ``axi_clk`` (1,776 ps) and the
partition budgets from it. The uncertainties, the 5% OCV and the shift mode
are the base's.

Deficit at 888 ps
-----------------

We timed release 1.5's final netlists and extracted parasitics at 888 ps with
nothing else changed, flat and with the tile on its own constraints (speed
grade derivation, on the layouts of the release run of 9dc3175). A path inside
one clock loses 53 ps. A path from or to a top port loses the same, because
the top's port budgets stay in ps, and the AXI ports lose 106 ps, because
their 941 ps budget now sits in an ``axi_clk`` cycle of 1,776 ps instead of
1,882 ps. The tile's ports lose 27 ps, since their budget is half the period.

Only the slab testers fail, in two of their stages. The product stage (the two
halves of each 17x12 product) misses at 29 endpoints of each tile, and the
compare stage (the enter and exit compares into ``compare_ok``) at 6 more.
Flat timing and the tile on its own read the same slack inside a tile.

=========  =====================  ==============  ============  ===============  ===============
Stage      Endpoint register      Failing a tile  Failing flat  Worst at 941 ps  Worst at 888 ps
=========  =====================  ==============  ============  ===============  ===============
products   ``partial_far_low``    6               48            +27.6 ps         -25.4 ps
products   ``partial_near_high``  9               72            +35.8 ps         -17.2 ps
products   ``partial_near_low``   5               40            +39.6 ps         -13.4 ps
products   ``partial_far_high``   9               72            +43.5 ps         -9.5 ps
compares   ``compare_ok``         6               48            +37.9 ps         -15.1 ps
all                               35              280
=========  =====================  ==============  ============  ===============  ===============

The products start at the ray's mantissa (``delta_mant``) and at the far
differences, and the compares at the scaled enter, exit and t terms. The
worst paths of the 35 failing endpoints of a tile pass through 581 cells
(85.9 um2), 479 of them LVT and none SLVT.

The deficit is taken from this reading. Sign-off extracts the wires itself
and reads the worst product path 8.4 ps better (+36.0 against +27.6 ps at
941 ps). Its slack check of ``dsc_tile_1125`` run on release 1.5's routed
tile reads -17.0 ps at 888 ps, with 19 endpoints failing and the compare path
at -11.1 ps. Flat timing has no such margin, so a tile closed to +5 ps at
its own sign-off would still fail flat by about 3 ps.

No endpoint of the top fails. Its worst flat paths at 888 ps come from its
ports and the prism path, and the top-to-tile paths keep over 70 ps.

===================================================  =========  =========
Path                                                 At 941 ps  At 888 ps
===================================================  =========  =========
``cand_ready`` to the output buffer's ``buf_used``   +58.4 ps   +5.4 ps
``ray_data`` to the group loader's ``in_value``      +60.9 ps   +7.9 ps
culler entry distance (``enter_low3``)               +64.4 ps   +11.4 ps
walker's box sweep (``sweep_low2``)                  +65.5 ps   +12.5 ps
tile masks into mask merge                           +123.5 ps  +70.5 ps
tile bus into a tile's root gate                     +155.1 ps  +102.1 ps
AXI ports (``s_axi_araddr`` to read data)            +209.8 ps  +103.8 ps
===================================================  =========  =========

Hold does not depend on the period here. Sign-off's check of release 1.5's
tile at 888 ps reads +11.3 ps at FF, as at the base.

Vt rule
-------

The grade loads the SLVT cells beside RVT and LVT, so that taps and fill stay
as in the base, and keeps them out of every step of the layout by the
don't-use list but one, the Vt step. The step is a setup repair on the
endpoints under the repair's margin that may only exchange a cell for one of
the same footprint and pins, mostly the same cell at another threshold
voltage. It changes a few cells at a time and times each change.
It follows setup repair on the placement and again behind the clock tree,
and keeps its SLVT cells other than flops and clock gates from the repairs
after it, which would otherwise size them back to the thresholds that they
may use. It lifts only the SLVT entry of the don't-use list, so the SLVT
versions of cells that the list refuses for other reasons stay out.
The step fails when SLVT cells pass 5% of the level's cells (taps, fill and
decap left out), which is the grade's aim, while the limit stays at 25%.
Synthesis never maps to SLVT, and the top does not run the step.

On release 1.5's routed tile with its extracted parasitics at 888 ps the step
at the repair's 20 ps margin exchanges 201 cells: 137 go to SLVT (134 from
LVT, 3 from RVT), 61 go from RVT to LVT and 3 back from LVT to RVT. The tile
ends at +19.9 ps with no failing endpoint, and 0.68% of its 20,137 cells are
SLVT. A swap gains a median of 5.1 ps on the worst path
through its cell or the nets that it loads. At a 5 ps margin the step
exchanges 142 cells, 104 of them to SLVT (0.52%), and ends at +5.6 ps. The
speed grade derivation lists every swap with its gain and leakage.

Leakage and power
-----------------

A swapped cell's leakage is its state-averaged Liberty figure at SS, the mean
over the input states of its leakage groups. A NAND2x1 reads 1.02, 7.24 and
46.3 nW in RVT, LVT and SLVT, so SLVT leaks 6.4 times as much as LVT. The
swaps at 20 ps add 8.98 uW to a tile, 0.072 mW over the eight tiles, and
those at 5 ps add 0.077 mW. The idle-power check on the grade's final
netlists weights each cell's states by the simulated activity instead, so
its leakage of the same cells can differ from this figure.

Internal and switching power scale with the clock, by 18/17, and leakage
does not. Release 1.5's whole-die standard-cell power at full load, 37.43 mW
(idle-power check, seed 1), holds 0.843 mW of leakage, so the grade comes to
39.58 mW before the swaps and 39.65 mW with the swaps at 20 ps, below its
limit of 41.6 mW. The idle share stays at 5.49% at worst over both seeds,
against 5.50% at the base.

Partition budgets
-----------------

The tile's ports keep half the period outside the tile, and the top's scan
ports a fifth, both rounded down to a whole ps. The top's other port budgets
stay in ps, which is stricter than scaling them with the period. The shift
mode keeps 2,500 ps on every port.

========================================  ===========  ======  =========
Ports in the functional mode              Clock        Base    1.125 GHz
========================================  ===========  ======  =========
every port of ``dsc_tile``                ``clk``      470 ps  444 ps
``scan_in``, ``scan_out`` of ``dsc_top``  ``clk``      188 ps  177 ps
``ray_*``                                 ``clk``      376 ps  376 ps
``tri_*``, ``rst_n``                      ``clk``      470 ps  470 ps
``cand_*``, ``axi_phase``                 ``clk``      423 ps  423 ps
``s_axi_*``                               ``axi_clk``  941 ps  941 ps
========================================  ===========  ======  =========

At 444 ps the tile's worst input paths end at the root gate's enable, which
is captured about 218 ps ahead of the registers' mean clock arrival (Root gate
delay). On release 1.5's tile ``bus_slot`` keeps +9.8 ps and ``tile_id``
+9.2 ps there, and ``bus_kind`` +33.5 ps. Through the top the same slot path
starts at the tile bus's bank and keeps +102.1 ps, so the tile's figure is
its budget's.

The top ties each tile's ``tile_id`` to constants, 12 TIEHI and 12 TIELO
cells for the 24 pins, so flat timing times no path through them. The tile
is signed off on its own, where the straps are ports, and its constraints
budget them from the half period like every other input rather than declare
them static, which would need a proof from the top's netlist. Sign-off read
this path at +36.8 ps at the base, which gives about +9.8 ps at 444 ps, close
to the flow's reading above. The slot path into the same gate keeps as much,
so declaring the straps static would gain the root gate at most 0.6 ps.

Timing aims
-----------

The grade is closed against flat timing, which reads the testers worst.

=========================================  ================================
Figure                                     Aim
=========================================  ================================
flat setup at SS                           at least +5 ps
setup at the tile's sign-off               about +13 ps, which gives +5 ps
                                           flat with sign-off's 8.4 ps
setup at the top's sign-off                at least +10 ps
hold at FF, both levels and flat           at least +10 ps
SLVT cells at each level                   at most 5%
=========================================  ================================

The grade's layout keeps the base's settings but three, each derived from
these aims. The tile's pins are placed from release 1.5's hand-off LEF, so
that both grades' tiles are the same macro to the top. The tile's hold repair
keeps 15 ps, because sign-off reads hold up to 4.8 ps under the repair and the
grade aims at 10 ps. The top's setup repair aims at 35 ps, the base's 45 ps
less the 10 ps by which the grade's sign-off aim at the top is lower.


Risks
=====

* The broadcast and the stall reach thousands of pins across eight tiles every
  cycle, and the four-cycle stall bound stops retiming from hiding them.
* The 64 mask bits converge on one compaction point next to the candidate
  SRAMs, which drives timing and congestion at the west end of the spine.
* The root clock gates add insertion delay to the top-to-tile paths, and SLVT
  is capped at 25%.
* The candidate path runs the length of the die, about 380 um from the west
  SRAMs to the east port, with one register bank midway.
* The spine is about 77% full, so any wire added to it must be counted first.
* The tile roots are gated by the stall only, so the idle figure depends on the
  gates that synthesis infers inside the tiles.
* SRAM timing and power rest on typical-only views and an assumed 4 mW each.
