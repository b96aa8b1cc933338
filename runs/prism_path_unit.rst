Prism path unit testbench on the three-context walker
=====================================================

The walker now sends a group's end-of-group token once every undecided node of
the group is a leaf that has left the walker, starts the next group's triangle
behind it, keeps the sibling half of each store word and guards against a
stale descriptor and a restarted slot. The unit testbench of the prism path
(``tb/unit/prism_path_tb.sv``) got directed cases for each of these, and we
checked each case against mutants of a scratch copy of the RTL outside the
tree. All figures are from the RTL with ``dsc_pyramid_walker.sv`` at SHA-1
``2aad76e``.

Directed cases
--------------

The new cases use flat triangles. Their three vertices coincide and only x is
displaced, 64 units per height step, so a node's 10-bit x bounds are its two
heights. Under one descriptor (x direction +1, t from 0 to 4) a node survives
exactly when its low height is at most 128, and each case sets, node by node,
which prisms survive. ``+directed`` runs every case, ``+directed=NAME`` one.

Each group of a case also names the walker conditions that it is built to
reach, and the run fails if one is never seen. Two order checks cover every
run: at the culler input every prism of a group must enter before the group's
token and none of the next group, and at the broadcast port the token must
follow the group's last surviving leaf and come before any leaf of the next
group.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Case
     - Groups
     - Conditions checked
   * - ``token_deferral``
     - Two narrow triangles whose last leaves come from two level-3 nodes far
       apart, a next group loaded behind them, then two whole triangles in
       groups of their own
     - token with leaves of its group undecided, next group's triangle started
       beside a live context of the previous group
   * - ``leaf_only``
     - Narrow, narrow and whole triangles started together (all records loaded
       first), then whole, narrow and root-culled, then the four leaves of one
       level-3 node alone
     - token with leaves undecided, all three contexts live in one group
   * - ``stall_deferral``
     - Ten groups with leaves under three level-3 nodes. From the first cycle
       in which leaves are deferred while the token waits, the core run enable
       drops after 0 to 7 cycles for 1 to 7 cycles, or the broadcast queue
       stops for 30 cycles
     - token with leaves undecided, core stall while deferred, leaf held in the
       emitter by a full output queue
   * - ``stale_descriptor``
     - A group culled at the root, a group of one skip record, then a group
       whose descriptor is held back 40 cycles
     - start held only by the descriptor that the last token frees
   * - ``slot_restart``
     - A whole triangle, four skip records in the same group, then a last
       narrow triangle, so the read pointer comes round to the walked slot
     - read pointer at a slot whose release is on its way to the loader
   * - ``spare_retire``
     - A triangle whose last expansion is level-1 node 1, then one in the same
       context whose first level-1 pop is node 0
     - pop of the node whose heights the retired context left in the spare half
   * - ``culling``
     - The earlier frustum-edge and retire-order groups, unchanged
     - none
   * - ``split_siblings``
     - One narrow triangle whose level-2 nodes 1 to 5 survive, so the children
       of node 1 are popped between siblings 4 and 5, with the high heights of
       leaves 240 to 255 set to zero. It runs last
     - store word read again for the second of two siblings

Mutants
-------

Each mutant is one edit of ``dsc_pyramid_walker.sv`` in the scratch copy, run
against each case alone and against all cases together (Verilator, default
seed). The message is the first error of the first case that kills it.

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - Mutant
     - Killed by
     - First error
   * - Token waits on contexts 0 and 1 only (``&ctx_drained[1:0]``)
     - ``leaf_only``, ``culling``
     - prism 00011270 of group 0 entered the culler after 1 tokens
   * - Token waits on the last started context only
       (``ctx_drained[start_ctx]``)
     - ``leaf_only``, ``culling``
     - group 1 closed after 0 leaves with 257 missing
   * - A level-3 node's four leaves counted in flight at its pop, not as each
       leaf leaves the emitter
     - ``token_deferral``, ``leaf_only``, ``stale_descriptor``,
       ``slot_restart``
     - group 1 closed after 0 leaves with 1 missing
   * - Token waits until every triangle retires (``ctx_drained = ~ctx_valid``)
     - ``token_deferral``, ``leaf_only``, ``stall_deferral``
     - group 0 never reached: token with leaves of its group undecided
   * - Stale-descriptor guard removed (``desc_usable = desc_held``)
     - ``stale_descriptor``
     - group 2 closed after 0 leaves with 4 missing
   * - Slot guard removed (``slot_loaded`` alone)
     - ``slot_restart``
     - group 0: unexpected leaf 0001407b
   * - Slot guard cleared one edge early (on ``release_next``)
     - ``slot_restart``
     - group 0: unexpected leaf 0001407b
   * - ``leaf_emitted`` without ``advance``
     - ``token_deferral``, ``stall_deferral``
     - group 2 never reached: token with leaves of its group undecided
   * - Leaf count on the ungated clock
     - ``stall_deferral``
     - group 3 never reached: token with leaves of its group undecided
   * - Leaf count lowered only for surviving leaves
     - ``stall_deferral``
     - group 3 never reached: token with leaves of its group undecided
   * - ``emit_last_child`` without ``advance``
     - ``token_deferral``, ``leaf_only``, ``slot_restart``, ``culling``
     - only 2 of 4 groups closed
   * - Spare half kept when its context retires
     - ``spare_retire``
     - group 1 closed after 0 leaves with 6 missing
   * - High half of the pyramid store written on every access
       (``dsc_prism_path.sv`` line 69, ``we`` of ``u_store_high`` at 1)
     - ``split_siblings``, random scenario
     - events: prisms 97/93 survivors 39/38 framing 0/0

The store mutant survived the top-level testbench's mutation run. A read with
the write enable stuck high still returns the old word but leaves the loader's
queue head in the high half, and the walker normally never reads that word
again, because the second sibling takes the kept half. The word is read again
when a deeper node is popped between two surviving siblings, which the random
scenario reaches at seed 1 (level-2 nodes 4 and 5 of tag 000003). In
``split_siblings`` the second read returns zero maxima, so the culled level-3
node 22 passes as a survivor. The case fails on the mutant and passes without it
at seeds 1 to 3 (RTL of commit ``65175ad``, mutant in a scratch copy), and it
also passes alone with ``+stall=20``, ``+bq=10`` and ``+bq=90 +tri=100``. No
top-level case reaches the condition yet, so the top-level mutation run still
sees this mutant survive.

Three mutants survive every case, and we hold them to be equivalent:

* ``leaf_emitted`` on the ungated clock. The flop samples logic that the gated
  clock holds still, so a stalled edge loads the value that it already has.
* ``token_now`` without ``~emit_valid``. A node in the emitter has children that
  are live and not yet counted as emitted leaves, so its context is not
  drained.
* ``sibling_now`` without the context compare. A pop can meet a fetch's capture
  only when the popped node was decided at most two cycles after the fetched
  one. Sibling indices of two contexts come from parents of the same index, and
  their decisions are at least three cycles apart.

The mutants run at seeds 1 to 5 with their first killing case were killed at
every seed. The three stall mutants of the leaf count are killed because the
count overshoots and the token then waits for retirement. An overshoot that
equals the pending count while the emitter is idle would send the token early
instead. No case forces that exact count, so the order checks have not seen it.
Mutants of the culler, the box stages, the loader and the offered-cycles
counter were not tried.

Checks seen to fail
-------------------

Every new check was seen to fail once on a bad input, each a scratch copy of
the testbench with one edit:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Bad input
   * - tag walked in two groups
     - ``spare_retire`` with both triangles tagged 150
   * - prism of no walked triangle at the culler
     - one triangle left out of the tag table
   * - prism after its group's token at the culler
     - two mutants above
   * - token with leaves undecided
     - the retire-token mutant
   * - start beside a previous group's context
     - ``token_deferral`` with the second group's descriptor held 1,000 cycles
   * - core stall while deferred
     - stalls set 40 cycles late
   * - leaf held by a full output queue
     - a 1-cycle hold with the broadcast queue always ready (``+bq=100``)
   * - start held by a stale descriptor
     - ``stale_descriptor`` without the first descriptor's hold
   * - read pointer at a releasing slot
     - ``slot_restart`` with two skip records
   * - pop of a retired spare
     - ``spare_retire`` with the second triangle's first pop at node 2
   * - all contexts in one group
     - ``leaf_only`` without the first descriptor's hold
   * - store word read again for the second sibling
     - ``split_siblings`` with every culled node's high height at zero, so
       that every node survives
   * - unknown case name
     - ``+directed=nonexistent``

``make unit-check`` was seen to fail with the stale-descriptor mutant.

Runs
----

``make unit-check THREADS=3`` builds the four unit testbenches in 65 s and
runs them in under 1 s in total. Every run passes. The prism path's directed
cases also passed at seeds 1 to 10, alone and with ``+stall=20``, ``+bq=10``
and ``+bq=90 +tri=100``. In the four-state simulator (seed 1) the random
scenario and every directed case passed, and ``stale_descriptor`` failed on
the stale-descriptor mutant.

The top-level testbench (``make -f tools/sim.mk bench``, seed 1, 63 s with the
build) passed 11 of its 12 runs, workload and groups among them.
``reset_core`` failed: STATUS after a core reset without input read 00000003,
expected 00000001. The test reads STATUS while the candidate receiver's ready
is random, and it passed at seeds 2, 3 and 4, as did workload and groups.
