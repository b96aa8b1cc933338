=====================
Codroipo-DSC releases
=====================

Release 1.1
===========

Release 1.1 is commit fb2f346e209d (tag ``v1.1``). It takes area out of
release 1.0: the tile's core is sized so that the routed tile is 58% full
(57.9%), the top's die follows from the smaller tile, and the layout's
don't-use list is set before every step that sizes or inserts cells. One
``make signoff`` from a clean checkout with ``build/`` empty took 52 minutes
on 8 threads. The README's results, ``runs/signoff.csv`` and the excerpts in
``runs/`` come from that run, and ``runs/release_1_1.rst`` holds its step
lines. Later commits add only documents.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Level
     - Verdict
     - Open items
   * - ``dsc_tile``
     - SIGNOFF PASS
     - none
   * - ``dsc_top``
     - SIGNOFF OPEN
     - the prism interval goal, 1.015 against at most 1.0, listed in
       ``signoff/pending`` with its causes

Every project check passed (13 steps), among them the routed tile's
utilization band and the count of don't-use cells. The tile's die is
6,808.2 um2 (82.404 x 82.62 um, 7,224.2 in release 1.0) and the top's
90,093 um2 (446.094 x 201.96 um, 94,383 in release 1.0). The figures of both
releases are in ``runs/area_recovery.rst``. ``make handoff`` on the same run
built all 22 views and passed its read-back checks. Its manifest::

   commit fb2f346e209da001d92186ed5c11a17cb6594c22
   work tree with 1 uncommitted changes:
      M runs/signoff.csv
   written 2026-12-23T14:41:52+00:00
   
   sha256                                                                  bytes  file
   02797b489750fa9f1c87f11e0c0e6537a9b54ed07d536ccdb3ab76eabe52a1e1        78190  dsc_tile.func.sdc
   d8208bb97c03ca7256b86de1dfc74c553fbcdfd40f0f7578412161bffbcad64d     27109316  dsc_tile.gds
   c743bb087b93bce2a6aba510994bfd49d081932a05949854d11bd30b090462e0        25892  dsc_tile.lef
   476d4b3eb59e93c0899c1fbc11833096fa13fef5f296cc4107db9d374a8666c2        78348  dsc_tile.shift.sdc
   f1ea8bf798da453fe866cade9db3041dc5ff73f3a87ca8f3adc1f70ace39726c      2739742  dsc_tile.v
   33448cf8e2d6f375180b6fe418665e68b51a369454940737a6b25fc892f14166       415822  dsc_tile_fast.lib
   12e65530b7f3df2825ffce3de17be68bc1235fefd3ee474a07c20e351259df06     19578953  dsc_tile_fast.spef
   0c3fcfc24624780ad77e995297b09103a42969841e1454a61a1c67b033c83a2f       415692  dsc_tile_slow.lib
   5cd0d466d4005b64222ee15e8107d584e99bb2344b0d85237e52b10f45203b97     19578913  dsc_tile_slow.spef
   3928036a5aae8677066cab8ac3969e9147569cf480c3017451d73f055b87ed08       414820  dsc_tile_typical.lib
   8d10764ba3cdd5b1c484895b4f74b682157a6a70f75fe1f52384c3f03433497c     19578909  dsc_tile_typical.spef
   8a75c38d0f0e4892388d695ee1e99a75b284d065fce11e109e6173d6098769f3       231857  dsc_top.func.sdc
   635731f2d19a6817800e424849504bea078da0a458aaa62553a21eab3d4f7791     97414320  dsc_top.gds  (the six SRAM cells are empty, since the kit has no SRAM layout)
   4b8684cf059c110bd7a1c9444ab0003fb029e87774e8ad06de9995737c71c4dd        81206  dsc_top.lef
   9daa640cddd19f59d1f466d5a59053893618777e9d96e59e82cde7cf9965eca5       232694  dsc_top.shift.sdc
   72df28b7fbf6ca9a1c0253f7783b1bfda4a5fb391196eff2bd7ccb7006b4ea8a      5649169  dsc_top.v
   bb261a071a15513338e2985753baf876229c7ae3d8da8e002facfa79a64713f6      1307234  dsc_top_fast.lib  (estimate where an arc passes through an SRAM, whose views are typical only; the header lists such ports)
   053841c557c3f54daf18c5110f23bbd93e0910f8e59da8b12cd89903069ebf34     63940409  dsc_top_fast.spef
   ee7d7f853b9b41311b8d8244ffead048a2716e6a2bbdf5411b4880f9a9157e07      1322783  dsc_top_slow.lib  (estimate where an arc passes through an SRAM, whose views are typical only; the header lists such ports)
   653713dc04050ebbf12676f78a021b09b48c08e2926aa024b4fc59293be048d7     63940412  dsc_top_slow.spef
   6965c4c59d5876a250199f0e828017156d6158244c2998ff0e151b3b8caf271b      1303984  dsc_top_typical.lib
   f5bac85c6b7cca68412c13933bac568754e814097aa2df6c09de1a2ac01d789e     63940409  dsc_top_typical.spef

Release 1.0
===========

Release 1.0 is commit 65175ad51f01763d7e9c0c8df77f2b32d0cfb4ca (tag ``v1.0``). At that commit one
``make signoff`` from a clean checkout with ``build/`` empty rebuilt both
levels from the sources to GDS, ran the sign-off command on each level and ran
every project check. It took 61 minutes on 8 threads. The README's results,
``runs/signoff.csv`` and the excerpts in ``runs/`` came from that run until
release 1.1, and ``runs/release_1_0.rst`` holds a short excerpt of its log. Later commits add
the documents of the run and a case of the prism-path unit testbench, and
change no source of the layout or of the top-level testbench. One comment
of the shift constraints was corrected after the run.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Level
     - Verdict
     - Open items
   * - ``dsc_tile``
     - SIGNOFF PASS
     - none
   * - ``dsc_top``
     - SIGNOFF OPEN
     - the prism interval goal, 1.015 against at most 1.0, listed in
       ``signoff/pending`` with its causes

The project's own checks passed: worst paths, four-state reset, stall hold, SLVT share, gated flops, scan shift, flat timing and skew, idle power and the floorplan rules.

The design is not signed off, because the top's prism interval goal stays
open after three changes aimed at it (``runs/prism_interval.rst``). The
README lists the other weaknesses that we know of.

Hand-off views
--------------

``make handoff`` built the views from the run's routed databases. The manifest
that it wrote lists each file with its size and SHA-256 checksum.

The one uncommitted change that the manifest names is ``runs/signoff.csv``, which the run itself wrote and which was committed after it.

::

   commit 65175ad51f01763d7e9c0c8df77f2b32d0cfb4ca
   work tree with 1 uncommitted changes:
      M runs/signoff.csv
   written 2026-12-23T07:32:20+00:00

   sha256                                                                  bytes  file
   b68a6c01245827724be0d8840d8feb5ced6185ff4d32c4ec32bf2b5b40f29e00        77879  dsc_tile.func.sdc
   ca79ec02ed5a66f132f901ace9cab9ae316e10f0ceaaa9cddc312607ef3759d5     27688644  dsc_tile.gds
   8fb593cd4896e563073fe1373298d2593f7a9944378d5107c3243c93c211072b        26020  dsc_tile.lef
   cc8bed27541951f6c0ab9f21734a9b05933cd95ab5cdfbd2e22ae7aafe623289        78037  dsc_tile.shift.sdc
   01246051fa683f258c8e2652f65f1f7e80b287ff4ebcdb58ed226a080e7fd7e0      2755536  dsc_tile.v
   86603afcd2c5332532bfcae15501fe1319cbcaece34db0550199f9d96a6436e2       409628  dsc_tile_fast.lib
   b389272e592aec654fc7fb429ed2f1bed23e40e50875719b8aefae1d72a5034f     19791758  dsc_tile_fast.spef
   4774e9cb2147d171e95bb986a5775c7d199fc1a1241272de80ea8f913cff014c       404517  dsc_tile_slow.lib
   b389272e592aec654fc7fb429ed2f1bed23e40e50875719b8aefae1d72a5034f     19791758  dsc_tile_slow.spef
   6113c6cda0db3b94eaa2e00b5b63a8fb7809d4635c57c8e03532c0565cc266cb       405767  dsc_tile_typical.lib
   b389272e592aec654fc7fb429ed2f1bed23e40e50875719b8aefae1d72a5034f     19791758  dsc_tile_typical.spef
   0e11c7339a74484a717b03440eec58ddba9a726e589eb59caec5b861b375822a       238297  dsc_top.func.sdc
   2b15711c4a4b63c7b874a4df38fbb8424a56eb7537f9731d098c263af9a2980b     91974958  dsc_top.gds  (the six SRAM cells are empty, since the kit has no SRAM layout)
   3686389cad79b8ec7cf6b934542a9fe85d4e9cb44112fcf497b785487192ae1e        81334  dsc_top.lef
   1b1085d19148a8ae3764d17738b48b8cbf8426a56892a9c17ca3c68b30266cb8       239150  dsc_top.shift.sdc
   6d686dadfa932da24284cd84d61e2e7a19e1885f223878763eb2e0b0adedf8f3      5416440  dsc_top.v
   ad3e627e3d5a1d014f4f7cbcc9ec2f447e3c49bdbbe773b7f11847421d84b0e3      1306906  dsc_top_fast.lib  (estimate where an arc passes through an SRAM, whose views are typical only; the header lists such ports)
   3a38f08157c0d6556e5de7ecd61750797e8e918cc0455c56452893aea330c16d     51162262  dsc_top_fast.spef
   8b683ab9705fe5be7e1d27ae20239c019bd6d81fd37ca1c233699c01329d5ee1      1325386  dsc_top_slow.lib  (estimate where an arc passes through an SRAM, whose views are typical only; the header lists such ports)
   286000aaaa24bf0af2d0562814d9747e806cb80520e7389502b591852de789e0     51162259  dsc_top_slow.spef
   ccfd76cd7c500e6cf19d49df282c616746f77000d53fe056f1dc877e6127a0da      1305856  dsc_top_typical.lib
   496c00fd9341bc1e600c9566f32825554bb9b487c0334982b15c75c6531c12aa     51162259  dsc_top_typical.spef


Timing from the Liberty views that rests on the SRAMs' typical-only models is
an estimate, as the header of each view says. The three SPEF files carry the
same values, since the kit has one set of extraction rules.
