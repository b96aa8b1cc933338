Tile compare stage
==================

The first placement of the tile with two testers and the final RTL of its
first version missed the period by 80 ps before any repair (18,367 cells, 52%
utilization). The worst paths ended at each tester's hit flop::

  gen_tester[0].u_tester.out_hit/D (SDFHx2_ASAP7_75t_R)  882.85  963.34  -80.49
  gen_tester[1].u_tester.out_hit/D (SDFHx2_ASAP7_75t_R)  882.57  953.08  -70.51

They started at the scaled enter and exit values and went through the sixteen
44-bit compares and the join of their results in one stage. We registered the
compare results (seventeen with the ray's valid bit) and join them in
the next stage, so the mask now comes 8 + 8/T cycles after the prism.

With the compares registered, the worst path moved to the first stage. There
a 17-bit subtract was mapped to a ripple of full-adder cells at about 53 ps a
bit, and TNS grew because every tester has six such subtracts. Keeping that
cell out of the tile's synthesis and adding setup repair after placement
closed the tile:

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - WNS (ps)
     - TNS (ps)
   * - compares in one stage, no repair
     - 18,367
     - -80.5
     - -336
   * - compares registered, no repair
     - 18,175
     - -92.0
     - -3,083
   * - compares registered, repair after placement
     - 18,175
     - -73.9
     - -882
   * - full adders kept out, before repair
     - 20,468
     - -29.8
     - -1,651
   * - full adders kept out, after repair
     - 20,468
     - -9.1
     - -65

The area grew by about 9% at synthesis. Core 82.51 x 83.16 um, 52%
utilization, hold +5.7 ps with ideal clocks. The placed netlist was proved
equal to the RTL. The remaining worst paths are ``compare_ok`` from the
scaled exit values and the partial products, within 10 ps.

Not checked here: timing after the clock tree, extracted parasitics and the
fast corner.
