=====================
Codroipo-DSC releases
=====================

Release 1.8
===========

Release 1.8 is commit d5e39b2. It keeps every feeder register of both
grades' tops inside the west strip, which release 1.7's grade top broke with
one frustum culler register 0.6 um past the tile array's west edge
(``runs/strip_edge.rst``). A hard placement blockage 10.8 um wide now lies
along that edge from the tap cells up to filler placement, so that no
legalization after the feeder regions are released can move a register
across it. The RTL is release 1.7's, and the tiles do not change. Both
grades' tops were laid out again on the same outlines, floorplans and pins.

One ``make signoff`` from a clean checkout with ``build/`` empty took
4,623 s with version 1.6d of the sign-off command, 8 threads for each
layout step and 14 jobs for each sign-off run. Steps: 42 passed, 2 open and
none failed. The README's results, ``runs/signoff.csv`` and the excerpts in
``runs/`` come from that run. Later commits add only documents, records and
pictures.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Level
     - Verdict
     - Open items
   * - ``dsc_tile``
     - SIGNOFF PASS
     - none
   * - ``dsc_top``
     - SIGNOFF OPEN
     - the prism interval goal (1.015 against at most 1.0), the survivor
       interval goal (4.041 against at most 4.0) and the size check (29,161
       cells against 25,500). The other 28 checks passed, and the planted
       wrong event was caught.
   * - ``dsc_tile_1125``
     - SIGNOFF PASS
     - none
   * - ``dsc_top_1125``
     - SIGNOFF OPEN
     - the same three items as at the base. The other 28 checks passed, and the
       planted wrong event was caught.

The floorplan check passes on the placed and the routed tops of both grades,
with all 2,252 frustum culler registers in the strip at the grade.

The tiles came out equal to release 1.5's, 1.6's and 1.7's. The base's top
signs off at +74.6 ps of setup and +14.0 ps of hold (release 1.7: +61.0 and
+14.2), and the grade's at +38.1 and +14.2 ps (release 1.7: +44.9 and
+13.5). Flat timing reads +27.6 ps of setup and +11.9 ps of hold with 33.7 ps
of skew at the base, now within its aim of 38.5 ps, and +22.3, +12.6 and
39.9 ps at the grade. The clock trees came out deeper, so the insertion
delays are longer (below), and the grade's top has 2,995 hold buffers, over
its target of 2,740 (release 1.7: 2,713), which the hold-buffer check
reports and passes. The whole die takes 37.42 mW at full load at the base
and 40.15 mW at the grade; the top's own idle share rose from 9.49% to
11.60% at the base, with 90 cells in the free clock's tree against 54, and
the whole die's is 5.98%. The same seven mutants survive at both tops and
the same four at both tiles, and the scan chains keep their lengths.

Views of each grade
-------------------

``make handoff`` on the same build wrote 22 views of each grade and passed
its checks, among them the comparison of the grade's LEFs with the base's,
which differ only by one ``SLVTN`` and one ``SLVTP`` obstruction each. The
tiles' views equal release 1.7's but for the GDS files' record dates.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - View
     - 1.0625 GHz base
     - 1.125 GHz grade
   * - insertion delay at 20 ps transition, slow
     - 355.0 to 403.8 ps
     - 389.7 to 445.9 ps
   * - typical
     - 264.7 to 306.4 ps
     - 300.0 to 343.4 ps
   * - fast
     - 212.8 to 252.7 ps
     - 249.5 to 286.0 ps
   * - reference register of ``clk`` in the hand-off SDC
     - ``u_prism_path.u_walker.u_box.out_box[42]``, 386.5 ps at slow
     - ``u_prism_path.u_culler.omax10[6]``, 431.1 ps at slow
   * - reference register of ``axi_clk``
     - ``u_regs.s_axi_rdata[3]``, 385.9 ps at slow
     - ``u_regs.write_address[0]``, 431.1 ps at slow
   * - scan chains
     - tiles 2,205 and 2,206, top 2,149, 2,150, 2,149 and 2,150
     - the same lengths

The manifest lists ``runs/signoff.csv`` as uncommitted, because the run
records its figures there and the file was committed afterwards::

   commit d5e39b2b46091b8d7d7abc401bc95ed2a54d9fea
   work tree with 1 uncommitted changes:
      M runs/signoff.csv
   written 2026-12-25T23:06:21+00:00

   1.0625 GHz base (clk 941 ps), 22 files
   sha256                                                                  bytes  file
   77964fd3f6e150d92352b41008c51ffdbb6755c87ef91d66863491f7269a6011        78190  dsc_tile.func.sdc
   d3c05856f214c5910b2ec2030b14af5c77f76a5f0cf6869b76ded24d96cbe5cb     26205308  dsc_tile.gds
   8ec596bca77eae3339c7570d275fb2a2e290b5accb03913911eb3efedbf44fe5        25942  dsc_tile.lef
   75e56aa014f604f898956094b9e5b170b986cebe9875be473faa996dba167b55        78348  dsc_tile.shift.sdc
   23b8c787e5175de0be92fdf764755b3b29a60c44795eed9b3634d078735f4af5      2550462  dsc_tile.v
   0478be5488a88bf2eb4a4a0eec4a72bbc446cfada76e13a8a2fff07b5d6a815e       411862  dsc_tile_fast.lib
   7466aaca237b3cf9ac77f6c28c8cfcb2224a8074906d7df2fb977e4a953df7d0     19037509  dsc_tile_fast.spef
   00bf03a8db2ed1248ffc64c575c9da9bcaa2d248d926fda941033a67b41102eb       411759  dsc_tile_slow.lib
   c020eaaac2541ffb975f82f349e4a38dd632ecb071aef9b89d80016b4f5feb58     19037509  dsc_tile_slow.spef
   15842668acef325b40ee9b98f5f547e8a39b776997bda3cad9e86f9b08effc6b       410691  dsc_tile_typical.lib
   fef9169fc2eb6920be8de827190ec46a8380d01265e977dbe907ac6e49bcaf1d     19037508  dsc_tile_typical.spef
   06cecdbf5cc56e9b1a25a9591f9de5395aa78e854bf8d1cc11dc318494ed2a63       236097  dsc_top.func.sdc
   28b7fa8fcc9d87281c064fe78e5743e5a97879b729df82c6f9687b8de23e25bb     92795634  dsc_top.gds  (the six SRAM cells are empty, since the kit has no SRAM layout)
   4b8684cf059c110bd7a1c9444ab0003fb029e87774e8ad06de9995737c71c4dd        81206  dsc_top.lef
   a0c5b1c58c2dddfd5695e0194a378e3fbe54d2150e049dcbb46c68009b7e0690       236944  dsc_top.shift.sdc
   b05c13909fc0de4321f170e17931c4cc4851c485b31f085c5744bac26428937b      5191427  dsc_top.v
   6f9651fbbc0ae57e1b96f4fa68edbd2118e829617f73385df022f36c9bbec302      1310984  dsc_top_fast.lib  (estimate where an arc passes through an SRAM, whose views are typical only; the header lists such ports)
   09919f796c27fd388ded4ea7ac8e37892ba7a9062b29fcadcacd791750edea92     58999285  dsc_top_fast.spef
   8704ff6a354fa756c2da865d7618f83b4327bb53580e9c2f3620dc3ecdea5cf0      1328917  dsc_top_slow.lib  (estimate where an arc passes through an SRAM, whose views are typical only; the header lists such ports)
   46aa313be355f36619da78073f301f40a28e3d262e7e0c5971789f5399ac64ae     58999285  dsc_top_slow.spef
   d4b91e6465287faf465d54e82bdf962412ae91af496b5429c8e42fb6cd0205f3      1321077  dsc_top_typical.lib
   43d0412d953c29b933b725aa9bb233007be04cf2206fa04409ad1018eed0417d     58999283  dsc_top_typical.spef

   1.125 GHz grade (clk 888 ps), 22 files
   sha256                                                                  bytes  file
   d8e850118e5459945995bc242616e5fbcd4e96b3b825a4160d24c326fb1194df        79068  dsc_tile_1125.func.sdc
   82bab46d6666465bf88bb0770b2eb9711ce4e62148b05fa8a41f7867db826fc7     26694798  dsc_tile_1125.gds
   eeced984a514e067dd539311a6fac4b731e0c672ff3ebb07728c12ed4b21545f        26038  dsc_tile_1125.lef
   bdf79b5dcc969861327d1639efdfd6d6eb2067c16c802be9a1c515a204eddd98        79226  dsc_tile_1125.shift.sdc
   d72f833508ed66608eef8bf9d447ac3689c5913add391c523fb141caf54c58a1      2575610  dsc_tile_1125.v
   bc8ecaffacaa91b670f76cd8273488dae0704eedac23c151c4c19ffb1ca0335d       413213  dsc_tile_1125_fast.lib
   84d2f9215e3b1bdc6531d45f4a6da8466e0c2a4e655f011d59d20f3ebaca5a41     19276946  dsc_tile_1125_fast.spef
   a879ac01f2aec5033d3314fc1ca891d2fb6479b443d0ae061fc6d65b9c717f29       413731  dsc_tile_1125_slow.lib
   84d2f9215e3b1bdc6531d45f4a6da8466e0c2a4e655f011d59d20f3ebaca5a41     19276946  dsc_tile_1125_slow.spef
   dd4a21779a54cabe807adbc44cb498077900777cca2ed021cfdf510d23b5fe2e       412290  dsc_tile_1125_typical.lib
   84d2f9215e3b1bdc6531d45f4a6da8466e0c2a4e655f011d59d20f3ebaca5a41     19276946  dsc_tile_1125_typical.spef
   c87b9b534ebd2f4cc1ea5da1f0edc5a83df607604fde7cffb05bef94479bdb8c       230320  dsc_top_1125.func.sdc
   6e799c1727db89cdc6818b1889150e26e2a18d04664abac4393750fb82e8e5a5     93120266  dsc_top_1125.gds  (the six SRAM cells are empty, since the kit has no SRAM layout)
   af3fea6f7dd582b19291023aed6662fa156d64d475fb9c72936fb2c2964f2cf5        81306  dsc_top_1125.lef
   f4b49aa23f7e09fe3ab17111eda90abe4a5671dbafad1cf2798462f2d4aa1d42       231151  dsc_top_1125.shift.sdc
   c6aaf262489183b660a75a79d137d59dd59d1915967609dd064bd5e3a2896ba9      5208742  dsc_top_1125.v
   0d1ccf78d6a3abab62ef365c04dc92d84bddfe4c71fced188d3791ea9a54be5d      1333271  dsc_top_1125_fast.lib  (estimate where an arc passes through an SRAM, whose views are typical only; the header lists such ports)
   f3c2410da5c6b51814d0c992eeaee5a46b8b055dfc484bf98f6698cf904835ca     58224756  dsc_top_1125_fast.spef
   f18fde0bc2f2e74f3f543722ee8fdc4994acf23f177fc7e527a586a38eb21f60      1335997  dsc_top_1125_slow.lib  (estimate where an arc passes through an SRAM, whose views are typical only; the header lists such ports)
   f885ff5f541388c186c5c09052e378669ea87f179082afd5a8925ed7ee54e69b     58224659  dsc_top_1125_slow.spef
   399455b725bbbda8858e0ccd44163ab75cdab58885c4e1a1280551251c83ad98      1332517  dsc_top_1125_typical.lib
   c75a21f5e065d95da985041e2c0dadd3a9c8286ebb247922570b502321316115     58224659  dsc_top_1125_typical.spef


Release 1.7
===========

Release 1.7 is commit 45b5112. It mends two faults of the top's RTL, in the
control unit, the register interface and the candidate output
(``runs/reset_idle_mends.rst``):

* The divider is held in a reset only once ``axi_clk`` has registered the
  register interface's reset, so from any power-up or scan state the AXI
  channels and the write toggles are reset before ``axi_clk`` stops, and
  CTRL's holding register is cleared with the toggles. Before, 87 to 124 of
  4,000 random power-ups failed in the control and register unit
  testbench, which now passes all of them.
* The candidate output's registered idle counts the FIFO read, so
  STATUS.idle stays 0 until the last candidate has left the port.

The tiles do not change. Both grades' tops were laid out again on the same
outlines, floorplans and pins. The clock gate merge now never takes a
cluster's wire below its half-perimeter, which gave a second gate to the
candidate output's west bank at the grade and left every other layout as it
was. The limits now hold the specification's planned cells and survivor
interval, and CI runs the early sign-off of the placed top and of the
grade's top.

One ``make signoff`` from a clean checkout with ``build/`` empty took
4,924 s with version 1.6d of the sign-off command, 8 threads for each
layout step and 14 jobs for each sign-off run. Steps: 40 passed, 2 open and 2 failed. The README's
results, ``runs/signoff.csv`` and the excerpts in ``runs/`` come from that
run. Later commits add only documents, records and pictures.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Level
     - Verdict
     - Open items
   * - ``dsc_tile``
     - SIGNOFF PASS
     - none
   * - ``dsc_top``
     - SIGNOFF OPEN
     - the prism interval goal (1.015 against at most 1.0), the survivor
       interval goal (4.041 against at most 4.0) and the size check (29,161
       cells against 25,500). The other 28 checks passed, and the planted
       wrong event was caught.
   * - ``dsc_tile_1125``
     - SIGNOFF PASS
     - none
   * - ``dsc_top_1125``
     - SIGNOFF OPEN
     - the same three items as at the base. The other 28 checks passed, and the
       planted wrong event was caught.

The two failed steps are the grade top's floorplan check on the placed and
on the routed top. One of the 2,252 frustum culler registers,
``u_prism_path.u_culler.exit_high3[2][1]``, lies 0.6 um past the west
strip's east edge. It is listed in ``signoff/pending`` and the README.

The tiles came out equal to release 1.5's and 1.6's. The base's top signs
off at +61.0 ps of setup and +14.2 ps of hold (release 1.6: +66.5 and
+14.7), and the grade's at +44.9 and +13.5 ps (release 1.6: +36.8 and
+13.7). Flat timing reads +27.6 ps of setup and +11.9 ps of hold with 48.6 ps
of skew at the base, over its aim of 38.5 ps, and +23.9, +12.6 and 28.4 ps at
the grade. The grade's top now has 2,713 hold buffers, within its target of
2,740 (release 1.6: 2,949). The whole die takes 37.14 mW at full load at the
base and 40.25 mW at the grade. The same seven mutants survive at both tops
and the same four at both tiles. The top's own scan chains are now 2,149,
2,150, 2,149 and 2,150 flops long.

The release run of 2cee5d7 before it gave the same base and SIGNOFF FAIL for
``dsc_top_1125`` on the clock slew at a strung-out clock gate's registers
(64.7 ps against 60 ps at TT), and was stopped in the grade's checks. A run
of 49ddbc0 was stopped during the base top's sign-off. Nothing from them is
used.

Views of each grade
-------------------

``make handoff`` on the same build wrote 22 views of each grade and passed
its checks, among them the comparison of the grade's LEFs with the base's,
which differ only by one ``SLVTN`` and one ``SLVTP`` obstruction each. The
tiles' views equal release 1.6's but for the GDS files' record dates.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - View
     - 1.0625 GHz base
     - 1.125 GHz grade
   * - insertion delay at 20 ps transition, slow
     - 310.2 to 366.5 ps
     - 318.9 to 368.8 ps
   * - typical
     - 237.4 to 275.5 ps
     - 238.4 to 283.1 ps
   * - fast
     - 190.4 to 224.8 ps
     - 192.4 to 234.5 ps
   * - reference register of ``clk`` in the hand-off SDC
     - ``u_prism_path.u_walker.u_box.term2[2][2][19]``, 351.7 ps at slow
     - ``u_regs.counter[198]``, 347.5 ps at slow
   * - reference register of ``axi_clk``
     - ``u_regs.write_data[4]``, 358.2 ps at slow
     - ``u_regs.write_data[6]``, 351.4 ps at slow
   * - scan chains
     - tiles 2,205 and 2,206, top 2,149, 2,150, 2,149 and 2,150
     - the same lengths

The manifest lists ``runs/signoff.csv`` as uncommitted, because the run
records its figures there and the file was committed afterwards::

   commit 45b511286d9067560f6ffdcc1870c7b9c7aec70c
   work tree with 1 uncommitted changes:
      M runs/signoff.csv
   written 2026-12-25T20:15:38+00:00

   1.0625 GHz base (clk 941 ps), 22 files
   sha256                                                                  bytes  file
   77964fd3f6e150d92352b41008c51ffdbb6755c87ef91d66863491f7269a6011        78190  dsc_tile.func.sdc
   f67eec2b2d81f8f14073a4afe565db185d61f8da4bc698872827839cc8fc9e0e     26205308  dsc_tile.gds
   8ec596bca77eae3339c7570d275fb2a2e290b5accb03913911eb3efedbf44fe5        25942  dsc_tile.lef
   75e56aa014f604f898956094b9e5b170b986cebe9875be473faa996dba167b55        78348  dsc_tile.shift.sdc
   23b8c787e5175de0be92fdf764755b3b29a60c44795eed9b3634d078735f4af5      2550462  dsc_tile.v
   0478be5488a88bf2eb4a4a0eec4a72bbc446cfada76e13a8a2fff07b5d6a815e       411862  dsc_tile_fast.lib
   7466aaca237b3cf9ac77f6c28c8cfcb2224a8074906d7df2fb977e4a953df7d0     19037509  dsc_tile_fast.spef
   00bf03a8db2ed1248ffc64c575c9da9bcaa2d248d926fda941033a67b41102eb       411759  dsc_tile_slow.lib
   c020eaaac2541ffb975f82f349e4a38dd632ecb071aef9b89d80016b4f5feb58     19037509  dsc_tile_slow.spef
   15842668acef325b40ee9b98f5f547e8a39b776997bda3cad9e86f9b08effc6b       410691  dsc_tile_typical.lib
   fef9169fc2eb6920be8de827190ec46a8380d01265e977dbe907ac6e49bcaf1d     19037508  dsc_tile_typical.spef
   b1aa3907ad3f7b8690821a988b197ecf5049af720e42a64d0fe7efc9a50169f7       238457  dsc_top.func.sdc
   f05eaa58b71ebb7bfe109d540d6bded2ec93c20c7e13e14737d8acc583da6f33     92248238  dsc_top.gds  (the six SRAM cells are empty, since the kit has no SRAM layout)
   4b8684cf059c110bd7a1c9444ab0003fb029e87774e8ad06de9995737c71c4dd        81206  dsc_top.lef
   e8e3de0967e6cc81b9e092318e428873aea8445179aded4f8d056a185ddd4966       239312  dsc_top.shift.sdc
   4522f30e2e60f091c64f9456a9dc969b708fe84b9d603f538b78a939f228c4ee      5126483  dsc_top.v
   1bef27bad701be31e7a16c1bfbd1c93e0795b76a9182d9ee4b6e8467b03fd659      1345815  dsc_top_fast.lib  (estimate where an arc passes through an SRAM, whose views are typical only; the header lists such ports)
   6ef6c7c587849c876f5559df8c56e30254d8ba0ab6d7ce54d339c90dc70c39f4     57637734  dsc_top_fast.spef
   c5a5b5d2e4565d5f55c20f2f169663dfaf64b2ddef720b8410226f9d095b36e9      1346459  dsc_top_slow.lib  (estimate where an arc passes through an SRAM, whose views are typical only; the header lists such ports)
   11fabfea23d39c7d94724f2b12d0b05f284ca8ad4ad8832408a4395f0e0e9196     57637726  dsc_top_slow.spef
   0a911d7b346a0c2506a45f150ff4748052099fed4a6fd8a34de11c854bfc5183      1372612  dsc_top_typical.lib
   ed237f1da695dccfd930e5cf88b1808c5b95ff2d5e0dae9c0c50c625dfae283b     57637730  dsc_top_typical.spef

   1.125 GHz grade (clk 888 ps), 22 files
   sha256                                                                  bytes  file
   d8e850118e5459945995bc242616e5fbcd4e96b3b825a4160d24c326fb1194df        79068  dsc_tile_1125.func.sdc
   861bdaa1212b69a00345c872bf495f52a75c011447b31044057f4686e21a094a     26694798  dsc_tile_1125.gds
   eeced984a514e067dd539311a6fac4b731e0c672ff3ebb07728c12ed4b21545f        26038  dsc_tile_1125.lef
   bdf79b5dcc969861327d1639efdfd6d6eb2067c16c802be9a1c515a204eddd98        79226  dsc_tile_1125.shift.sdc
   d72f833508ed66608eef8bf9d447ac3689c5913add391c523fb141caf54c58a1      2575610  dsc_tile_1125.v
   bc8ecaffacaa91b670f76cd8273488dae0704eedac23c151c4c19ffb1ca0335d       413213  dsc_tile_1125_fast.lib
   84d2f9215e3b1bdc6531d45f4a6da8466e0c2a4e655f011d59d20f3ebaca5a41     19276946  dsc_tile_1125_fast.spef
   a879ac01f2aec5033d3314fc1ca891d2fb6479b443d0ae061fc6d65b9c717f29       413731  dsc_tile_1125_slow.lib
   84d2f9215e3b1bdc6531d45f4a6da8466e0c2a4e655f011d59d20f3ebaca5a41     19276946  dsc_tile_1125_slow.spef
   dd4a21779a54cabe807adbc44cb498077900777cca2ed021cfdf510d23b5fe2e       412290  dsc_tile_1125_typical.lib
   84d2f9215e3b1bdc6531d45f4a6da8466e0c2a4e655f011d59d20f3ebaca5a41     19276946  dsc_tile_1125_typical.spef
   3553506a2dd019634c1dd8e5c44255d2ee7a9b8009a0e3fd296e91fea96d7ea8       220015  dsc_top_1125.func.sdc
   446da7739921cb51e73cc3bf40061e4dbf9c7317a22fc65dc6a4c1498a53aef9     93257444  dsc_top_1125.gds  (the six SRAM cells are empty, since the kit has no SRAM layout)
   af3fea6f7dd582b19291023aed6662fa156d64d475fb9c72936fb2c2964f2cf5        81306  dsc_top_1125.lef
   270d6953adc72ebf37abc41899898d9bdb49bde5a93e03258cc40d31729cb749       220822  dsc_top_1125.shift.sdc
   68745e32b2b475a994d58f38d422019d6b4744b95ce15bb14d139e92bbd3230a      5166246  dsc_top_1125.v
   7bff1bd0aa67668fd9b77dfe3699a168ef4602396a405efa8cd4491c618437c9      1337577  dsc_top_1125_fast.lib  (estimate where an arc passes through an SRAM, whose views are typical only; the header lists such ports)
   74c059255a5e5c0e9dd166f0ad317adb941fc5079803135a2ce3e984c68fee0a     57811956  dsc_top_1125_fast.spef
   a789eb22cc5153b52433705bdef990de32dd549a4fe47701b9d407905f937190      1344666  dsc_top_1125_slow.lib  (estimate where an arc passes through an SRAM, whose views are typical only; the header lists such ports)
   93d797df0dc738f5bf0c69be8cc67ca7e9419ba9ad7d8e19978de72f550f508a     57811955  dsc_top_1125_slow.spef
   e1ad79458b6caff1e01080aaf1e1fc159c7efff12a676f5d33328c466b594dca      1332312  dsc_top_1125_typical.lib
   58048e08fdd4b695b710e3c1e68caf558525fc0d79c0b7534c4c82148a4179a0     57811957  dsc_top_1125_typical.spef


Release 1.6
===========

Release 1.6 is commit 652198471958. It adds a speed grade at 1.125 GHz
(888 ps) beside the 1.0625 GHz base, as the levels ``dsc_tile_1125`` and
``dsc_top_1125``. The grade lays out release 1.5's synthesized netlists on
release 1.5's outlines, floorplans and pins at its own period, and a Vt step
after setup repair puts SLVT cells on the slab testers' cones that still
miss. The RTL, the testbench and the base do not change. The run record is
``runs/speed_grade.rst``, with the runs that decided the grade and the grade
beside the base, and the derivation is in the specification (Speed grade of
1.125 GHz).

One ``make signoff`` from a clean checkout with ``build/`` empty took 5,637 s
on 8 threads with version 1.6d of the sign-off command. It synthesized both
levels once, built and signed off both grades in two pipelines side by side,
and ran the project's checks on each grade's final netlists. Steps: 42
passed, 2 open, 0 failed. The README's results, ``runs/signoff.csv`` and the
excerpts in ``runs/`` come from that run. Later commits add only documents,
records and pictures.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Level
     - Verdict
     - Open items
   * - ``dsc_tile``
     - SIGNOFF PASS
     - none
   * - ``dsc_top``
     - SIGNOFF OPEN
     - the prism interval goal, 1.015 against at most 1.0, as in release
       1.5. The other 29 checks passed, and the planted wrong event was
       caught.
   * - ``dsc_tile_1125``
     - SIGNOFF PASS
     - none
   * - ``dsc_top_1125``
     - SIGNOFF OPEN
     - the prism interval goal, 1.015, as at the base. The other 29 checks
       passed, and the planted wrong event was caught.

The base came out equal to release 1.5: the same netlists, DEFs, views,
pictures and sign-off figures, and GDS files that differ only in their
records' dates. The grade's tile signs off at +22.8 ps of setup and +12.3 ps
of hold, its top at +36.8 and +13.7 ps, and flat timing of the grade reads
+23.9 ps of setup at SS and +12.6 ps of hold at FF with 40.4 ps of skew. The
grade's tiles hold 86 SLVT cells each (0.42%), and the whole die takes
40.39 mW at full load (limit 41.6 mW) with an idle share of 5.76%. Every
project check passed on both grades. The grade misses one target, the top's
hold buffers (2,949 against 2,740), listed in the README.

Three earlier release runs of this change were stopped: the run of 3a21aa1
when the build disk filled up, the run of 81331dd at the grade's pictures,
since the router writes no congestion report for a top with no overflowing
edge (commit 578d023), and the run of 578d023 by hand when the grade's tile
signed off at +9.5 ps of hold, under the grade's 10 ps aim (commit 6521984).
Nothing from them is used.

Views of each grade
-------------------

``make handoff`` on the same build wrote the base's 22 views under release
1.5's names and the grade's 22 under its levels' names (``dsc_tile_1125.lef``,
``dsc_top_1125_slow.lib``), with the macros, cells and modules named as in
the base inside. Every view of the base equals release 1.5's but the GDS
files, whose records' dates differ. The grade's LEFs equal the base's in
outline, pins, supply pins and routing-layer obstructions, and differ only by
one ``SLVTN`` and one ``SLVTP`` obstruction each. The grade's netlists,
Liberty, SPEF and SDC are its own.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - View
     - 1.0625 GHz base
     - 1.125 GHz grade
   * - ``clk`` period in the functional SDC
     - 941 ps
     - 888 ps
   * - insertion delay at 20 ps transition, slow
     - 343.9 to 394.0 ps
     - 353.3 to 410.2 ps
   * - typical
     - 261.3 to 298.5 ps
     - 266.1 to 312.6 ps
   * - fast
     - 210.2 to 245.3 ps
     - 217.2 to 258.3 ps
   * - reference register of ``clk`` in the hand-off SDC
     - ``u_prism_path.u_walker.u_box.term2[2][1][1]``, 372.9 ps at slow
     - ``u_prism_path.u_culler.tmin[14]``, 389.6 ps at slow
   * - reference register of ``axi_clk``
     - ``u_regs.write_address[0]``, 372.1 ps at slow
     - ``u_regs.s_axi_rdata[2]``, 396.2 ps at slow
   * - scan chains
     - tiles 2,205 and 2,206, top 2,149 (x3) and 2,150
     - the same lengths
   * - SLVT cells
     - none
     - 86 in each tile

The hand-off checks passed at both grades, among them the comparison of the
grade's LEFs, which also failed on copies with a moved pin and a missing M2
obstruction. The manifest lists ``runs/signoff.csv`` as uncommitted, because
the run records its figures there and the file was committed afterwards::

   commit 652198471958c55f8d6b7096252a37876781fd55
   work tree with 1 uncommitted changes:
      M runs/signoff.csv
   written 2026-12-25T07:56:58+00:00

   1.0625 GHz base (clk 941 ps), 22 files
   sha256                                                                  bytes  file
   77964fd3f6e150d92352b41008c51ffdbb6755c87ef91d66863491f7269a6011        78190  dsc_tile.func.sdc
   2236bc960e0f938a7cb795ad4d09c09ff4868634c58113eb94859e8b9015c63f     26205308  dsc_tile.gds
   8ec596bca77eae3339c7570d275fb2a2e290b5accb03913911eb3efedbf44fe5        25942  dsc_tile.lef
   75e56aa014f604f898956094b9e5b170b986cebe9875be473faa996dba167b55        78348  dsc_tile.shift.sdc
   23b8c787e5175de0be92fdf764755b3b29a60c44795eed9b3634d078735f4af5      2550462  dsc_tile.v
   0478be5488a88bf2eb4a4a0eec4a72bbc446cfada76e13a8a2fff07b5d6a815e       411862  dsc_tile_fast.lib
   7466aaca237b3cf9ac77f6c28c8cfcb2224a8074906d7df2fb977e4a953df7d0     19037509  dsc_tile_fast.spef
   00bf03a8db2ed1248ffc64c575c9da9bcaa2d248d926fda941033a67b41102eb       411759  dsc_tile_slow.lib
   c020eaaac2541ffb975f82f349e4a38dd632ecb071aef9b89d80016b4f5feb58     19037509  dsc_tile_slow.spef
   15842668acef325b40ee9b98f5f547e8a39b776997bda3cad9e86f9b08effc6b       410691  dsc_tile_typical.lib
   fef9169fc2eb6920be8de827190ec46a8380d01265e977dbe907ac6e49bcaf1d     19037508  dsc_tile_typical.spef
   e1c3d6563297917f5a5040aad25c7c502d69e83e5ff92e4c631525f9a012ecc1       238297  dsc_top.func.sdc
   5aecfc2c92e9f81afcc765d166f5ef0506eba8339eb5876f502ef64cae553c49     92487870  dsc_top.gds  (the six SRAM cells are empty, since the kit has no SRAM layout)
   4b8684cf059c110bd7a1c9444ab0003fb029e87774e8ad06de9995737c71c4dd        81206  dsc_top.lef
   1c1bd0deb15cce7f5c997b04b7bd819286b00217d229a5c1c2a6c7d1405fa0bd       239150  dsc_top.shift.sdc
   d1a122ea345f36c130da8a117cc1610752ec5a127fceec33f4ee3dfb78e3879d      5185772  dsc_top.v
   b4fa8bfde294d361552daca8684adecde9666af1ee522516efb41fd0ded8f777      1360412  dsc_top_fast.lib  (estimate where an arc passes through an SRAM, whose views are typical only; the header lists such ports)
   2cc072bce2694fc83903a6d238fc088b418129474f002052ce6a06d119efb590     57707407  dsc_top_fast.spef
   abd8ded2bce2a9c5f04a3ae1495c20f515869a5deaf01e19594bd55c5fb7d488      1333100  dsc_top_slow.lib  (estimate where an arc passes through an SRAM, whose views are typical only; the header lists such ports)
   f3f9d32501c7ceeab2e4a70eaf4bee1a012ffb11ebd7a9e153d39be3d3c50ee0     57707406  dsc_top_slow.spef
   40e7515cea4d246e3099e1c8f67ce79877234aa3e2daa4d169e5ad10530b117b      1330378  dsc_top_typical.lib
   45def547056228ec3f816ac7204f861907febbc55d9f515ef492984dd2107e27     57707407  dsc_top_typical.spef

   1.125 GHz grade (clk 888 ps), 22 files
   sha256                                                                  bytes  file
   d8e850118e5459945995bc242616e5fbcd4e96b3b825a4160d24c326fb1194df        79068  dsc_tile_1125.func.sdc
   3f4a945c7c864a9101d345a9dc131de87e8368a42048221b841f1800978f4206     26694798  dsc_tile_1125.gds
   eeced984a514e067dd539311a6fac4b731e0c672ff3ebb07728c12ed4b21545f        26038  dsc_tile_1125.lef
   bdf79b5dcc969861327d1639efdfd6d6eb2067c16c802be9a1c515a204eddd98        79226  dsc_tile_1125.shift.sdc
   d72f833508ed66608eef8bf9d447ac3689c5913add391c523fb141caf54c58a1      2575610  dsc_tile_1125.v
   bc8ecaffacaa91b670f76cd8273488dae0704eedac23c151c4c19ffb1ca0335d       413213  dsc_tile_1125_fast.lib
   84d2f9215e3b1bdc6531d45f4a6da8466e0c2a4e655f011d59d20f3ebaca5a41     19276946  dsc_tile_1125_fast.spef
   a879ac01f2aec5033d3314fc1ca891d2fb6479b443d0ae061fc6d65b9c717f29       413731  dsc_tile_1125_slow.lib
   84d2f9215e3b1bdc6531d45f4a6da8466e0c2a4e655f011d59d20f3ebaca5a41     19276946  dsc_tile_1125_slow.spef
   dd4a21779a54cabe807adbc44cb498077900777cca2ed021cfdf510d23b5fe2e       412290  dsc_tile_1125_typical.lib
   84d2f9215e3b1bdc6531d45f4a6da8466e0c2a4e655f011d59d20f3ebaca5a41     19276946  dsc_tile_1125_typical.spef
   f4152e1c0028c8d146605112cf0ceb56fcfc92a2f5ca4c016b2cc565bee80a8f       229730  dsc_top_1125.func.sdc
   bd8fd137cfac192bfc9382d11c56b393229906195e5bc50b5658153a7bde44f8     93021222  dsc_top_1125.gds  (the six SRAM cells are empty, since the kit has no SRAM layout)
   af3fea6f7dd582b19291023aed6662fa156d64d475fb9c72936fb2c2964f2cf5        81306  dsc_top_1125.lef
   db39de1721f5889a74a5e5b3fbedc8a77308d328a630d2103d80ee20cfb3aa38       230559  dsc_top_1125.shift.sdc
   cb113ef552e7597816f0606c6d5c034fe6566cb52ad0e2c11b5153413f23d017      5193831  dsc_top_1125.v
   f6e1624857fefa39242f4e21e6a1d8bd678984d4de98b4c615e11fd56cbfc81c      1317859  dsc_top_1125_fast.lib  (estimate where an arc passes through an SRAM, whose views are typical only; the header lists such ports)
   23d29fcbd08ff957c7573cc22da4b69a6d9eade8e5a4cf5ed9f72e90161cc4e1     58052800  dsc_top_1125_fast.spef
   a32e77aa9163d308e16b1a369d60261ed8846d56871a08fd0e03b61ad1d7f0b6      1324140  dsc_top_1125_slow.lib  (estimate where an arc passes through an SRAM, whose views are typical only; the header lists such ports)
   2def21d7929cf47b8fa4a42145337b40fd66b9dfb08967fe2a821f248a818052     58052798  dsc_top_1125_slow.spef
   9d4323898cfb278eb778aa1ed22da5c79122e5f9cc0ecb91a7dc5e0ea5e7ace3      1337160  dsc_top_1125_typical.lib
   5b4b7191a62dd81f3b5f53f0cfd24e797d5a3331eefe549489839a9d88655b42     58052796  dsc_top_1125_typical.spef

Release 1.5
===========

Release 1.5 is commit 9dc317581d6c. It designs the clock network for its
load on release 1.4's RTL and top footprint. The clock gates that synthesis
infers are merged after global placement into one gate for each placed
cluster of an enable's registers, sized from ICGx1 to ICGx5, and drive their
registers with no buffer behind them. The tile's tree is built from LVT
buffers up to BUFx12f at a slow-corner slew aim of 75 ps, and the tile's
outline is derived again at 58%. The top keeps its die, pins and feeder
regions, and its tree is held through the repair after global routing. The
RTL and the testbench do not change. The run record is
``runs/clock_power.rst``, with the runs that decided the change and release
1.4 beside release 1.5.

One ``make signoff`` from a clean checkout with ``build/`` empty took 3,984 s
on 8 threads with version 1.6d of the sign-off command, beside a CI run for
its first 15 minutes. It rebuilt both levels, signed off both and ran the
project's checks on the final netlists. Steps: 20 passed, 1 open, 0 failed.
The README's results, ``runs/signoff.csv`` and the excerpts in ``runs/`` come
from that run. Later commits add only documents, records and pictures.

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
     - the prism interval goal, 1.015 against at most 1.0, unchanged,
       listed in ``signoff/pending`` with its causes. The other 29 checks
       passed, and the planted wrong event of the refused-cycle counter was
       caught.

The other 20 steps passed, among them the output bound checks with every
port transfer equal to the reference, the idle gate check, each failing on
its bad copy, the stall hold from edge 4 on the final netlists, scan shift
through all 20 chains, flat timing (40.1 ps of skew at SS and 25.3 ps at
FF), the floorplan checks on the placed and routed levels, and idle power
(5.50% of the whole). The whole die's standard-cell power at full load is
37.43 mW, against release 1.4's 49.87 mW. The tile signs off at +36.0 ps of
setup and +11.3 ps of hold, the top at +66.5 and +14.7 ps.

Two earlier release runs of this change were stopped by hand in their first
ten minutes: the run of 867c756 when the top's tree went back to the large
buffers for skew (commit db7756d), and the run of db7756d when CI's run of
867c756 failed the placed tile's band in the floorplan check, which commit
9dc3175 follows to the smaller growth after placement. Nothing from either
is used.

Views that changed with the layout
----------------------------------

The top's pins, their layers and shapes, its outline and port budgets are
those of release 1.4, and so is its LEF, byte for byte. Every other view
changed. The tile's LEF is 79.434 by 79.92 um (release 1.4: 82.404 by
82.62 um), with its pins placed again by the same script on the north edge.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - View
     - Release 1.4
     - Release 1.5
   * - tile outline (``dsc_tile.lef``)
     - 82.404 x 82.62 um
     - 79.434 x 79.92 um
   * - insertion delay at 20 ps transition, slow (``dsc_top_slow.lib``)
     - 321.2 to 386.0 ps
     - 343.9 to 394.0 ps
   * - typical
     - 247.0 to 291.8 ps
     - 261.3 to 298.5 ps
   * - fast
     - 200.2 to 241.1 ps
     - 210.2 to 245.3 ps
   * - reference register of ``clk`` in the hand-off SDC
     - ``u_group_loader.in_value[1][22]``, 360.5 ps at slow
     - ``u_prism_path.u_walker.u_box.term2[2][1][1]``, 372.9 ps at slow
   * - reference register of ``axi_clk``
     - ``u_regs.write_data[3]``, 365.7 ps at slow
     - ``u_regs.write_address[0]``, 372.1 ps at slow
   * - scan chains
     - tiles 2,205 and 2,206, top 2,149 (x3) and 2,150
     - unchanged
   * - top's netlist, flops
     - 8,598
     - 8,598

``make handoff`` on the same build wrote all 22 views and passed its
read-back checks, the abstract check finding all 513 pins of the top equal
to the pin table. The manifest lists ``runs/signoff.csv`` as uncommitted,
because the run records its figures there and the file was committed
afterwards, and three untracked files, the logs and marker of the run
itself. Its manifest::

   commit 9dc317581d6cd58f1f4d1c78fc40cb34c1eb45ba
   work tree with 4 uncommitted changes:
      M runs/signoff.csv
     ?? handoff.log
     ?? signoff.done
     ?? signoff.log
   written 2026-12-25T01:51:56+00:00

   sha256                                                                  bytes  file
   77964fd3f6e150d92352b41008c51ffdbb6755c87ef91d66863491f7269a6011        78190  dsc_tile.func.sdc
   4922cb5b50bf0ec71c49bfd2d26ff43339a794bef8f6322ff07412fe1c4a4c3c     26205308  dsc_tile.gds
   8ec596bca77eae3339c7570d275fb2a2e290b5accb03913911eb3efedbf44fe5        25942  dsc_tile.lef
   75e56aa014f604f898956094b9e5b170b986cebe9875be473faa996dba167b55        78348  dsc_tile.shift.sdc
   23b8c787e5175de0be92fdf764755b3b29a60c44795eed9b3634d078735f4af5      2550462  dsc_tile.v
   0478be5488a88bf2eb4a4a0eec4a72bbc446cfada76e13a8a2fff07b5d6a815e       411862  dsc_tile_fast.lib
   7466aaca237b3cf9ac77f6c28c8cfcb2224a8074906d7df2fb977e4a953df7d0     19037509  dsc_tile_fast.spef
   00bf03a8db2ed1248ffc64c575c9da9bcaa2d248d926fda941033a67b41102eb       411759  dsc_tile_slow.lib
   c020eaaac2541ffb975f82f349e4a38dd632ecb071aef9b89d80016b4f5feb58     19037509  dsc_tile_slow.spef
   15842668acef325b40ee9b98f5f547e8a39b776997bda3cad9e86f9b08effc6b       410691  dsc_tile_typical.lib
   fef9169fc2eb6920be8de827190ec46a8380d01265e977dbe907ac6e49bcaf1d     19037508  dsc_tile_typical.spef
   e1c3d6563297917f5a5040aad25c7c502d69e83e5ff92e4c631525f9a012ecc1       238297  dsc_top.func.sdc
   47171fffef8d4c81bc4e7dd55f9cdefc6e076fc965a5a37435931374263f3b6d     92487870  dsc_top.gds  (the six SRAM cells are empty, since the kit has no SRAM layout)
   4b8684cf059c110bd7a1c9444ab0003fb029e87774e8ad06de9995737c71c4dd        81206  dsc_top.lef
   1c1bd0deb15cce7f5c997b04b7bd819286b00217d229a5c1c2a6c7d1405fa0bd       239150  dsc_top.shift.sdc
   d1a122ea345f36c130da8a117cc1610752ec5a127fceec33f4ee3dfb78e3879d      5185772  dsc_top.v
   b4fa8bfde294d361552daca8684adecde9666af1ee522516efb41fd0ded8f777      1360412  dsc_top_fast.lib  (estimate where an arc passes through an SRAM, whose views are typical only; the header lists such ports)
   2cc072bce2694fc83903a6d238fc088b418129474f002052ce6a06d119efb590     57707407  dsc_top_fast.spef
   abd8ded2bce2a9c5f04a3ae1495c20f515869a5deaf01e19594bd55c5fb7d488      1333100  dsc_top_slow.lib  (estimate where an arc passes through an SRAM, whose views are typical only; the header lists such ports)
   f3f9d32501c7ceeab2e4a70eaf4bee1a012ffb11ebd7a9e153d39be3d3c50ee0     57707406  dsc_top_slow.spef
   40e7515cea4d246e3099e1c8f67ce79877234aa3e2daa4d169e5ad10530b117b      1330378  dsc_top_typical.lib
   45def547056228ec3f816ac7204f861907febbc55d9f515ef492984dd2107e27     57707407  dsc_top_typical.spef

Release 1.4
===========

Release 1.4 is commit 76b5f7287f24. It sizes the candidate output buffer to
its use, one word behind the output register and two credits at two testers
a tile, and lays the top out again on release 1.3's outline, pins and feeder
regions. The tile does not change. The run record is
``runs/output_buffer.rst``, with the runs that decided the layout and
release 1.3 beside release 1.4.

One ``make signoff`` from a clean checkout with ``build/`` empty took 4,446 s
on 8 threads with version 1.6d of the sign-off command, alone on the machine.
It rebuilt both levels, signed off both and ran the project's checks on the
final netlists. Steps: 20 passed, 1 open, 0 failed. The README's results,
``runs/signoff.csv`` and the excerpts in ``runs/`` come from that run. Later
commits add only documents, records, pictures and a reporting script.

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
     - the prism interval goal, 1.015 against at most 1.0, unchanged,
       listed in ``signoff/pending`` with its causes. The other 29 checks
       passed, among them the electrical check, and the planted wrong event
       of the refused-cycle counter was caught.

The other 20 steps passed, among them the output bound checker in all 12
top-level runs with every port transfer equal to release 1.3's, the
zero-spare test, the idle gate check, each of these failing on its bad
copy of the RTL, the stall hold from edge 4, the floorplan check on the
placed and the routed top, flat timing (55.0 ps of skew at SS, over the aim
of 38.5 ps, and 31.1 ps at FF) and idle power (8.86% of the top's own cells,
5.53% of the whole). The top signs off at +58.7 ps of setup (SS) and
+12.2 ps of hold (FF), against release 1.3's +54.6 and +11.1 ps.

The first release run of this change, on commit 11978ff, failed the top's
electrical check: buffers of the scan enable tree drove the ``scan_en`` pins
of tiles 0 and 4 at 0.3125 ns of slew against their 0.2943 ns limit. Commit
aacfd7c sizes up the drivers of the tiles' ``scan_en`` pins after global
routing, and the release run of 76b5f72 passed that check. A first run of
76b5f72 was cut off by a shutdown of its machine during the project's
checks, after the sign-off of both levels had given the same verdicts and
figures; release 1.4 rests on the run described here alone.

Views that changed with the layout
----------------------------------

The pins, their layers and shapes, the outline and the port budgets are
those of release 1.3, and so is the top's LEF, byte for byte. The tile's
views other than its GDS have release 1.3's checksums, and its GDS differs in
the header dates. These change with the new layout.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - View
     - Release 1.3
     - Release 1.4
   * - insertion delay at 20 ps transition, slow (``dsc_top_slow.lib``)
     - 354.3 to 410.0 ps
     - 321.2 to 386.0 ps
   * - typical
     - 267.1 to 317.0 ps
     - 247.0 to 291.8 ps
   * - fast
     - 216.3 to 263.4 ps
     - 200.2 to 241.1 ps
   * - reference register of ``clk`` in the hand-off SDC
     - ``u_prism_path.u_culler.enter4[2][12]``, 389.1 ps at slow
     - ``u_group_loader.in_value[1][22]``, 360.5 ps at slow
   * - reference register of ``axi_clk``
     - ``u_regs.s_axi_rdata[8]``, 387.7 ps at slow
     - ``u_regs.write_data[3]``, 365.7 ps at slow
   * - top's chains 16 to 19, flops (``scan_out``)
     - 2,224 (not inverted), 2,225, 2,225, 2,225 (inverted)
     - 2,149, 2,149, 2,149 (inverted), 2,150 (not inverted)
   * - top's netlist, flops
     - 8,900
     - 8,598

The top's chains are stitched again by location, so test patterns made for
release 1.3 do not fit chains 16 to 19. The tiles' 16 chains are unchanged.
The block's 20 chains hold 43,885 flops, and a full load takes 2,206 shift
cycles, 22.06 us at 100 MHz.

``make handoff`` on the same build wrote all 22 views and passed its
read-back checks, the abstract check finding all 513 pins of the top equal
to the pin table. The manifest lists ``runs/signoff.csv`` as uncommitted,
because the run records its figures there and the file was committed
afterwards, and four untracked files, the logs and markers of the run
itself, which were written into the checkout's top folder. Its manifest::

   commit 76b5f7287f24fc74aa743b0fbaa043f2918d6b06
   work tree with 5 uncommitted changes:
      M runs/signoff.csv
     ?? handoff.log
     ?? signoff.done
     ?? signoff.log
     ?? signoff.start
   written 2026-12-24T21:05:39+00:00

   sha256                                                                  bytes  file
   02797b489750fa9f1c87f11e0c0e6537a9b54ed07d536ccdb3ab76eabe52a1e1        78190  dsc_tile.func.sdc
   1b1036cee676ded93baa5de1472ec231694bc8f206abb9b2bfc40d906a3315ce     27109316  dsc_tile.gds
   c743bb087b93bce2a6aba510994bfd49d081932a05949854d11bd30b090462e0        25892  dsc_tile.lef
   476d4b3eb59e93c0899c1fbc11833096fa13fef5f296cc4107db9d374a8666c2        78348  dsc_tile.shift.sdc
   f1ea8bf798da453fe866cade9db3041dc5ff73f3a87ca8f3adc1f70ace39726c      2739742  dsc_tile.v
   33448cf8e2d6f375180b6fe418665e68b51a369454940737a6b25fc892f14166       415822  dsc_tile_fast.lib
   12e65530b7f3df2825ffce3de17be68bc1235fefd3ee474a07c20e351259df06     19578953  dsc_tile_fast.spef
   0c3fcfc24624780ad77e995297b09103a42969841e1454a61a1c67b033c83a2f       415692  dsc_tile_slow.lib
   5cd0d466d4005b64222ee15e8107d584e99bb2344b0d85237e52b10f45203b97     19578913  dsc_tile_slow.spef
   3928036a5aae8677066cab8ac3969e9147569cf480c3017451d73f055b87ed08       414820  dsc_tile_typical.lib
   8d10764ba3cdd5b1c484895b4f74b682157a6a70f75fe1f52384c3f03433497c     19578909  dsc_tile_typical.spef
   5987cf07d8ac72251a54deac17696a30162e9d250ed23ace8148a3a6e576236f       227992  dsc_top.func.sdc
   c3ce3342d45815b65f3b5c44d4dab9c4fdc5e741dd84575e8f6a6eeed7360c83     93885472  dsc_top.gds  (the six SRAM cells are empty, since the kit has no SRAM layout)
   4b8684cf059c110bd7a1c9444ab0003fb029e87774e8ad06de9995737c71c4dd        81206  dsc_top.lef
   b47cf3aa96d7d49f5dbf602f81002e3cd9a06323657e35faa50b3ee2b88bee74       228821  dsc_top.shift.sdc
   263c4c07f5a83dbaac5f0e89f6ae43e615d1e70bada9e817ed5b41a07ebc9c69      5548845  dsc_top.v
   a10642551aeb9f1f3f0212c710156791e5e1a23d2740b63367d5a7f6188b0ae7      1316113  dsc_top_fast.lib  (estimate where an arc passes through an SRAM, whose views are typical only; the header lists such ports)
   f4e68046ebd79d0d3ab6f532143cdd09e7a341a908acdab70b89a753f944a00a     61248877  dsc_top_fast.spef
   304919dbebf1831b4ba10919fc289139aa30c4002094b14e1f4d22f0a178f489      1331708  dsc_top_slow.lib  (estimate where an arc passes through an SRAM, whose views are typical only; the header lists such ports)
   1312a07694ea8466f49bca8eec6e4e1170642537c8c25b693684cd49c0942622     61248879  dsc_top_slow.spef
   ed814535a344490e98e2c6dc1f28f5eec5e7dc0700e8a9386a7eee6991e6f6f1      1316183  dsc_top_typical.lib
   99347cf8d655fd4aa11276b7d65cfae1b2255c0d2bf66427c237fcb3d5dd19e6     61248881  dsc_top_typical.spef

Release 1.3
===========

Release 1.3 is commit 574b471ac3c2. It lays the top out again with the
feeder units held in regions of the west strip in the order of the data
flow, on release 1.2's outline and with every pin at release 1.2's place.
Release 1.2's change is now in the sources: the top synthesized from
``rtl/`` is release 1.2's patched synthesis byte for byte, and the tile's
views equal release 1.2's. The run record is ``runs/top_floorplan.rst``,
with the runs that decided the regions and release 1.2 beside release 1.3.

One ``make signoff`` from a clean checkout with ``build/`` empty took 8,093 s
on 8 threads with version 1.6d of the sign-off command, of which the first
23 minutes shared the machine with a run of the CI steps. It rebuilt both
levels, signed off both and ran the project's checks on the final netlists.
The README's results, ``runs/signoff.csv`` and the excerpts in ``runs/`` come
from that run. Later commits add only documents and pictures.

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
     - the prism interval goal, 1.015 against at most 1.0, unchanged,
       listed in ``signoff/pending`` with its causes. The planted wrong event
       of the refused-cycle counter was caught.

The other 14 steps passed, among them the floorplan check on the placed and
the routed top (every feeder register in the west strip, south margin 7.8%
placed and 9.1% routed, north margin 1.1%), flat timing with 36.8 ps of skew
at SS and 36.1 ps at FF, and the hold-buffer report (1,982 buffers). The top
signs off at +54.6 ps of setup (SS) and +11.1 ps of hold (FF), against
release 1.2's +14.4 and +10.0 ps.

Views that changed with the layout
----------------------------------

The pins, their layers and shapes, the outline and the port budgets are
those of release 1.2, and so is the top's LEF, byte for byte. These change
with the new layout.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - View
     - Release 1.2
     - Release 1.3
   * - insertion delay at 20 ps transition, slow (``dsc_top_slow.lib``)
     - 356.5 to 432.4 ps
     - 354.3 to 410.0 ps
   * - typical
     - 268.3 to 329.6 ps
     - 267.1 to 317.0 ps
   * - fast
     - 217.5 to 271.7 ps
     - 216.3 to 263.4 ps
   * - reference register of ``clk`` in the hand-off SDC
     - ``u_prism_path.u_walker.u_box.hhi1[18]``, 390.7 ps at slow
     - ``u_prism_path.u_culler.enter4[2][12]``, 389.1 ps at slow
   * - reference register of ``axi_clk``
     - ``u_regs.write_data[6]``, 380.4 ps at slow
     - ``u_regs.s_axi_rdata[8]``, 387.7 ps at slow
   * - top's chains 16 to 19, flops (``scan_out``)
     - 2,216, 2,216, 2,216 (not inverted), 2,251 (inverted)
     - 2,224 (not inverted), 2,225, 2,225, 2,225 (inverted)

The top's chains are stitched again by location, so test patterns made for
release 1.2 do not fit chains 16 to 19. The tiles' 16 chains are unchanged.
The block's 20 chains hold 44,187 flops, and a full load takes 2,225 shift
cycles, 22.25 us at 100 MHz.

``make handoff`` on the same build wrote all 22 views and passed its
read-back checks, the abstract check finding all 513 pins of the top equal
to release 1.2's table. The tile's ten views other than its GDS have release
1.2's checksums. ``dsc_tile.gds`` differs from release 1.2's in 1,192 bytes,
all in the header dates, and KLayout's layout comparison found the two equal
in content. The manifest lists ``runs/signoff.csv`` as uncommitted, because
the run records its figures there and the file was committed afterwards. Its
manifest::

   commit 574b471ac3c288868101d48d745983a2f26a2730
   work tree with 1 uncommitted changes:
      M runs/signoff.csv
   written 2026-12-24T07:26:36+00:00

   sha256                                                                  bytes  file
   02797b489750fa9f1c87f11e0c0e6537a9b54ed07d536ccdb3ab76eabe52a1e1        78190  dsc_tile.func.sdc
   5a235dbf2604ae17dfbb7ce8abe29d92bec69c3a00956cadf215835350dba377     27109316  dsc_tile.gds
   c743bb087b93bce2a6aba510994bfd49d081932a05949854d11bd30b090462e0        25892  dsc_tile.lef
   476d4b3eb59e93c0899c1fbc11833096fa13fef5f296cc4107db9d374a8666c2        78348  dsc_tile.shift.sdc
   f1ea8bf798da453fe866cade9db3041dc5ff73f3a87ca8f3adc1f70ace39726c      2739742  dsc_tile.v
   33448cf8e2d6f375180b6fe418665e68b51a369454940737a6b25fc892f14166       415822  dsc_tile_fast.lib
   12e65530b7f3df2825ffce3de17be68bc1235fefd3ee474a07c20e351259df06     19578953  dsc_tile_fast.spef
   0c3fcfc24624780ad77e995297b09103a42969841e1454a61a1c67b033c83a2f       415692  dsc_tile_slow.lib
   5cd0d466d4005b64222ee15e8107d584e99bb2344b0d85237e52b10f45203b97     19578913  dsc_tile_slow.spef
   3928036a5aae8677066cab8ac3969e9147569cf480c3017451d73f055b87ed08       414820  dsc_tile_typical.lib
   8d10764ba3cdd5b1c484895b4f74b682157a6a70f75fe1f52384c3f03433497c     19578909  dsc_tile_typical.spef
   8204b90447eb3c9e44c747601477279988239b18c8078e46b19989c728eafcbd       232877  dsc_top.func.sdc
   95f2bf506160165f327de461f0afc9528262e4608c6ef81164025887c2016f8e     94904880  dsc_top.gds  (the six SRAM cells are empty, since the kit has no SRAM layout)
   4b8684cf059c110bd7a1c9444ab0003fb029e87774e8ad06de9995737c71c4dd        81206  dsc_top.lef
   28b114ef4ce5f7740b16c6d1c150f995a47ecb25a9c8d1f88edfce81c8f3b9be       233716  dsc_top.shift.sdc
   f209aa25af97b4ddaa8e8f199cf0fbdd2d38fe82b9b837f1befc44d4e6b9eb46      5585740  dsc_top.v
   044a59a2d1c398721d8eab6d2ba4f0dfda390ef63ba46788304f9034c66751d4      1325110  dsc_top_fast.lib  (estimate where an arc passes through an SRAM, whose views are typical only; the header lists such ports)
   1f09bce0a6f2215c67b0e76ecd1b384d51bc76224a182d4ee6e2ae0634b4eb7a     61736440  dsc_top_fast.spef
   2e6ac5d802ed1f2ddc9b85230dee9b340033b94550251b12cd81741e35a458ac      1351679  dsc_top_slow.lib  (estimate where an arc passes through an SRAM, whose views are typical only; the header lists such ports)
   405d0c8ae4c2a6b96ffdee3b05a53be9dd02c9cb668e14c37fca1dd5ddc12ea0     61736393  dsc_top_slow.spef
   b84a14194fcf3e9168169ef4b3a678930620aa51e5867f023b41f559430b90d6      1330463  dsc_top_typical.lib
   b04db54b0bfd353c5273599860e3817aa4db49c8d8fa2080fb025c9b558f23eb     61736393  dsc_top_typical.spef

Release 1.2
===========

Release 1.2 is commit 52a016a52abd. It adds counter 6,
REFUSED_CYCLES at 0x02C, and reads 0x44534302 at ID (interface
specification, Registers). The change is a functional ECO on release 1.1's
routed top: the RTL, model and testbench changes are the patches in
``eco/``, which make applies to a copy under ``build/``, and the layout
change is ``flow/eco/eco.tcl`` on release 1.1's routed top database. The
tile did not change, and make still rebuilds release 1.1's databases. The
delivered top is the ECO's, signed off as ``dsc_top_eco``. The run record is
``runs/eco_release_1_2.rst``, with the derivation of the change's size, the
expected against the measured size, and release 1.1 beside release 1.2.

One ``make signoff`` from a clean checkout with ``build/`` empty took 185
minutes on 8 threads, of which the first 19 shared the machine with a run
of the CI steps, with version 1.6d of the sign-off command. It rebuilt the tile and release 1.1's top, whose sign-off
figures equal those of the release 1.1 run, ran the ECO, signed off all three, and ran the
project's checks on the delivered netlists. The README's results,
``runs/signoff.csv`` and the excerpts in ``runs/`` come from that run. Later
commits add only documents.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Level
     - Verdict
     - Open items
   * - ``dsc_tile``
     - SIGNOFF PASS
     - none
   * - ``dsc_top_eco`` (delivered)
     - SIGNOFF OPEN
     - the prism interval goal, 1.015 against at most 1.0, unchanged from
       release 1.1, listed in ``signoff/pending`` with its causes. The
       ``[frozen]`` check against release 1.1's routed top passed.
   * - ``dsc_top`` (release 1.1)
     - SIGNOFF OPEN
     - the same goal

The other 14 steps passed: the layout, the tile's sign-off, the worst-path
excerpts and the 11 project checks, among them the floorplan rules
of the ECO's top and the count of don't-use cells on the delivered netlists.
The size of the change, from sign-off's frozen check: 1,374 cells added
(goal at most 1,500), 409 removed (450), none moved (0) and 2,433 nets
rerouted (2,600).

The new flops changed the top's chain 19, which now has 2,251 flops and an
inverted output (design review E4). The block's 20 chains hold 44,187 flops,
and a full load takes 2,251 shift cycles, 22.5 us at 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Flops each
     - ``scan_out``
     - Change from release 1.1
   * - 2t (t = 0 to 7)
     - 2,205
     - inverted
     - none
   * - 2t+1
     - 2,206
     - not inverted
     - none
   * - 16 to 18
     - 2,216
     - not inverted
     - none
   * - 19
     - 2,251
     - inverted
     - 35 flops added, output inverted (was 2,216, not inverted)

``make handoff`` on the same run built all 22 views, the top's from the ECO
database, and passed its read-back checks. The tile's views are those of
release 1.1: ten of its eleven files have the checksums of release 1.1's
manifest below. ``dsc_tile.gds`` has the size of release 1.1's file but another
checksum, since the GDS writer dates its library and cell headers. Against
the tile GDS rebuilt from commit fb2f346 on the same machine (``make
final-tile``) it differs in 1,192 bytes, all of them in those header
records, and KLayout's layout comparison found the two equal in content. Its manifest::

   commit 52a016a52abd1553f46e2466fbbab6f6b18036ff
   work tree clean
   written 2026-12-24T00:57:04+00:00

   sha256                                                                  bytes  file
   02797b489750fa9f1c87f11e0c0e6537a9b54ed07d536ccdb3ab76eabe52a1e1        78190  dsc_tile.func.sdc
   d005b9221f6fdc21092ea59f312012956c9eaa9bc7746d40bf414c196a3d0602     27109316  dsc_tile.gds
   c743bb087b93bce2a6aba510994bfd49d081932a05949854d11bd30b090462e0        25892  dsc_tile.lef
   476d4b3eb59e93c0899c1fbc11833096fa13fef5f296cc4107db9d374a8666c2        78348  dsc_tile.shift.sdc
   f1ea8bf798da453fe866cade9db3041dc5ff73f3a87ca8f3adc1f70ace39726c      2739742  dsc_tile.v
   33448cf8e2d6f375180b6fe418665e68b51a369454940737a6b25fc892f14166       415822  dsc_tile_fast.lib
   12e65530b7f3df2825ffce3de17be68bc1235fefd3ee474a07c20e351259df06     19578953  dsc_tile_fast.spef
   0c3fcfc24624780ad77e995297b09103a42969841e1454a61a1c67b033c83a2f       415692  dsc_tile_slow.lib
   5cd0d466d4005b64222ee15e8107d584e99bb2344b0d85237e52b10f45203b97     19578913  dsc_tile_slow.spef
   3928036a5aae8677066cab8ac3969e9147569cf480c3017451d73f055b87ed08       414820  dsc_tile_typical.lib
   8d10764ba3cdd5b1c484895b4f74b682157a6a70f75fe1f52384c3f03433497c     19578909  dsc_tile_typical.spef
   bb99849001df6fe38fb6ee9a0aea6ade312f95c16d63d46eadcd25efe08a5be7       232822  dsc_top.func.sdc
   d22a9b3d155de824dcfbab32ef9e7fc2286d1d6fa5912822129ac8bbfb5178e6     98756502  dsc_top.gds  (the six SRAM cells are empty, since the kit has no SRAM layout)
   4b8684cf059c110bd7a1c9444ab0003fb029e87774e8ad06de9995737c71c4dd        81206  dsc_top.lef
   bf8b1dfe3e6e47a2dd890bb351da15f816cf0f45c8b5455ac37b0150d7058982       233663  dsc_top.shift.sdc
   b532e796182fdf98b093e8bf6c58405836245576332cab9b5d4378484b030c49      5750586  dsc_top.v
   d9f384e073526f7235fb30f22ec83733057a261cb47b1f0102364eb25dc514d8      1309550  dsc_top_fast.lib  (estimate where an arc passes through an SRAM, whose views are typical only; the header lists such ports)
   8934b7e1fd6e17d4cf16e9720dc919f9fda328ca9e694372e16aefa183402ffe     66414695  dsc_top_fast.spef
   9b95573a9f642959a7aff41d981d43527f182cffef66fe06cf680576b91c1ec0      1323317  dsc_top_slow.lib  (estimate where an arc passes through an SRAM, whose views are typical only; the header lists such ports)
   cfd8033445357a972dde62cf623aece59abb94f4d954f2a368afde32060fca0c     66414698  dsc_top_slow.spef
   0aa553873dc187bd224c0e202724d4a5f30b3a66ea886df3935eae99ae70bb41      1303524  dsc_top_typical.lib
   3f4167b2999dd77c46180e1da1730c408ba65cbe815db13404af01edbea8e3e8     66414695  dsc_top_typical.spef

Release 1.1
===========

Release 1.1 is commit fb2f346e209d. It takes area out of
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

Release 1.0 is commit 65175ad51f01763d7e9c0c8df77f2b32d0cfb4ca. At that commit one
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
