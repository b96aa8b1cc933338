Power-up reset and STATUS.idle mends
====================================

Two faults of the top were found after release 1.6, both in top units only,
so both grades' tops were laid out again on unchanged tiles.

Register interface missing the power-up reset
---------------------------------------------

The stretcher in ``dsc_control`` (``reset_entry``, ``reset_delay``) has no
reset, and the divider was held whenever ``reset_delay[5]`` was 1. From a
power-up or scan state with those bits at 1 the hold began at entry edge 0,
before any ``axi_clk`` edge had registered ``axi_rst``. ``axi_clk`` then had
no edge until release edge 8, the AXI outputs kept their power-up values, a
read address could be taken at release edge 8 and dropped at edge 10, and a
write toggle pair left unequal made a CTRL write pulse after
``status_reset`` had fallen, which loaded CTRL's unreset holding register.
CTRL could then read 1 after the reset, so every prism survived the culler.

The mend holds the divider only once ``axi_rst`` has been seen on ``clk``
(``axi_rst_seen``). Until then ``axi_clk`` keeps running, so one ``axi_clk``
edge registers the reset and the next clears the channels and the toggles
before ``axi_clk`` stops. CTRL's holding register is now cleared by
``axi_rst`` as well. A reset from a running state keeps its edges, since
``axi_rst`` is seen long before edge 7.

The unit testbench of the control and register units now powers up two
copies of the units 4,000 times at the 8-cycle minimum, each register drawn
as all zeros, all ones or random bits, with a master offering on AW, W and AR
from the first cycle. With the power seeds 1 to 40:

================================  ==================  ==============
Power-ups failed per 4,000        before the mend     after the mend
================================  ==================  ==============
any check                         87 to 124           0
CTRL not 0 after the reset        87 to 159 reads     0
================================  ==================  ==============

With seed 1 before the mend, 85 power-ups showed a ready or valid output
in reset and 112 a response without a request, for example
``awready 0 wready 0 bvalid 1 arready 1 rvalid 0`` at release edge 8. After
the mend the first ``axi_clk`` edge of the reset came at entry edges 0 to 7
(2,001, 1,501, 327, 15, 13, 2, 1 and 69 power-ups), and 71 power-ups had none
while ``rst_n`` was low, all with ``axi_rst`` at 1 from the start. The ERROR
check, the unanswered-read check and the edge checks were seen to fail on
edited copies of the mended RTL.

STATUS.idle one cycle early
---------------------------

``dsc_top`` ANDs the units' idle signals. Mask merge's idle is combinational
and rises at the edge that reads the last entry of the candidate FIFO, while
the candidate output registers its idle from its banks. In the cycle after
that read every unit reported idle while the candidate sat in the west bank,
three to four cycles before it left the port. The candidate output's
registered idle now counts the FIFO read. No other hand-off goes from a unit
with a combinational idle into one with a registered idle.

The top datapath unit testbench checks that the ANDed idle is 0 in every
cycle in which a leaf or its candidate is in flight, and ends with 16 cases
of one group and 1 to 4 leaves that leave the last candidate alone in flight.
Before the mend it failed with both tester counts and every seed from 1 to
11 (15 to 16 idle cycles with a candidate in flight at T = 2, 17 to 18 at
T = 1). After the mend both builds pass with every such seed.

What the mend leaves
--------------------

The mend's commit message says that the channels and toggles are cleared
before ``axi_clk`` stops. That holds from a running state, but not in the 71
power-ups with ``axi_rst`` at 1 from the start. Their AXI outputs are 0 from
the start, and the registers and toggles are cleared at release edges 8 and
10, while ``status_reset`` still holds CTRL, so no check failed. From a
power-up state the first ``axi_clk`` edge of the reset can also come after
entry edge 1 (at edge 2 in 327 power-ups, 276 of them with ``axi_rst`` at 0),
and a transfer on it is discarded as one on edge 0 or 1 is. The interface's
Resets section now says both. The test takes any transfer on that first edge
as discarded, wherever it falls.

The power-up test names ``axi_rst_seen``, so it does not compile on the RTL
before the mend. The figures before the mend come from the same file with
that one register left out of its list. The idle test does not cover rays on
their way from the ray port, nor a prism inside a real tile, since the tiles
are a model in that bench.

Layouts of both tops
--------------------

The mends add one register (``u_control.axi_rst_seen``) and change a few
gates, and the top synthesized to 29,171 cells (release 1.6: 29,188). The
tiles were built again byte for byte. The release run of commit 2cee5d7
signed off the base's top (SIGNOFF OPEN on the three listed items), but the
grade's top failed sign-off's clock slew at the typical corner::

   fail slew/func/TT: 64.673 ps (at most 60), u_cand_output.west[22]$_DFFE_PP_/CLK; 24 of 8599 pins over

At 888 ps the placer had strung 24 of the candidate output's west-bank
registers, those of one clock enable, along the south margin, 95 um by 0.2 um at global placement (the
base keeps them within 8 by 8 um). The clock gate merge estimates a
cluster's wire as 0.7 sqrt(N A) plus half the half-perimeter, about 62 um for
that line, so one ICGx5 took all 24 registers from 51 um away. No Steiner
tree is shorter than the half-perimeter, so the estimate is now bounded by
it (commit 45b5112). With that bound the base's tile and top and the grade's
tile came out byte for byte as before, and the grade's strung-out cluster
was split between two ICGx5 of 12 registers each. Sign-off's clocks, slack
and electrical checks of the new grade top passed (setup +44.9 ps, hold
+13.5 ps) before the release run.

The release run of 45b5112 against release 1.6's:

=====================================  ==================  ==================
Figure                                 release 1.6         release 1.7
=====================================  ==================  ==================
base top, sign-off setup / hold        +66.5 / +14.7 ps    +61.0 / +14.2 ps
grade top, sign-off setup / hold       +36.8 / +13.7 ps    +44.9 / +13.5 ps
base top, cells / hold buffers         44,304 / 2,491      43,734 / 2,629
grade top, cells / hold buffers        44,388 / 2,949      44,099 / 2,713
flat skew at SS, base / grade          40.1 / 40.4 ps      48.6 / 28.4 ps
clock slew at TT, base / grade top     52.0 / 52.4 ps      53.7 / 53.6 ps
whole die at full load, base / grade   37.43 / 40.39 mW    37.14 / 40.25 mW
global route overflow, base / grade    12 / 1 edges        1 / 0 edges
=====================================  ==================  ==================

The grade top's hold buffers now meet their target of 2,740. The base's flat
skew misses its aim of 38.5 ps. The earliest register is the same as before
(``u_cand_output.credit_west[1]``) and now comes at 328.9 ps, 28.5 ps sooner
than in release 1.6, and nothing was changed for it. The grade top's
floorplan check fails on one frustum culler register that detailed
placement put 0.6 um past the west strip's edge (``signoff/pending``).
