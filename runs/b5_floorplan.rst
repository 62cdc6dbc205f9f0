b5: the synthesis side laid out along its data flow, and clk entering mid-south
===============================================================================

Runs b2 and b4 missed setup on the synthesis lanes' multiplier. Their worst path at sign-off (b4, after the
ECO) ran from ``u_syn_mod.u_lanes.element_q[7]_reg`` to ``product_q[0][62]_reg`` through one net across the
``cos_syn`` island::

     1    0.376    4.797    3.490    9.133 ^ _102418_/Y (sg13g2_xnor2_1)
     3    0.042    0.237    1.497   10.630 ^ wire9363/X (sg13g2_buf_4)
                                     -2.154   slack (VIOLATED)

The island stood in the middle of the lanes (its box x 1338.7 to 1457.5 um, lanes' registers from x 1098 to
1942 um), and the lanes' nets went around it at 140 to 383 fF. The new check ``make check-macro-paths`` (no
net of the 100 worst setup paths may pass a macro between two of its cells) fails on b4 with 26 hops, 22 of
them past ``cos_syn``, two past ``route`` and one each past ``rg_buf0`` and ``rg_buf1``.

The clock tree was the second cost. ``clk`` entered in the south-west pin zone and the tree reached the far
corner through about twenty buffers, 100 um apart. At slow the registers' clock arrived 3.9 to 4.6 ns after the
edge, so the 5% derate on the unshared part of each path cost a few hundred ps.

Changes
-------

- ``cos_syn`` lies flush with the south edge between ``rg_buf0`` and ``syn_work``, pins north (MX), instead
  of turned in the middle of the die. The regroup buffers move 16 um west to make room, and the south pin zone
  shrinks to match.
- The synthesis lanes and their fan-in (5,827 cells, 74,385 um2) are fenced during global placement in a box
  as wide as ``cos_syn`` and 300 um tall, on its pin edge. To the west the regroup read holds the vector sets,
  to the east the synthesis channel takes the results.
- The synthesis channel is 330 um wide instead of 280 um and has no spill area, since the lanes take its mouth.
  The engine's fence is 723 x 328 um for 126,284 um2 of cells.
- ``clk`` enters on Metal4 in the 20 um gap between ``rg_buf0`` and ``cos_syn``, at x 1289 um of a 2470 um
  die. The clock mux is placed beside the pin after global placement.
- The tree's buffers stand 200 um apart instead of 100 um.

Results
-------

Functional setup at slow and hold at fast, run p8's placement (b4) against b5. Both flows are the same
otherwise.

=========================================  ===================  ===================
Figure                                      p8 / b4              b5
=========================================  ===================  ===================
placement estimate                          -0.169 ns            -0.122 ns
trial global route of the placement         -2.098 ns            -0.905 ns
after the tree and its repair (placement)   -0.240 ns            -0.102 ns
global route, before repair                 -5.272 ns            -1.050 ns
global route, after repair                  -1.944 ns            -0.458 ns
global route overflow                       0                    0
clk insertion at slow, mean and latest      4.159 / 4.580 ns     3.109 / 3.449 ns
clk register skew at slow                   0.698 ns             0.598 ns
=========================================  ===================  ===================

The clock figures are from ``scripts/check_layout.tcl`` on each run's database after the test-mode hold repair,
with placement parasitics. The trial global route's worst path in b5 is in the lanes' accumulator
(``u_syn_mod.u_lanes.low_odd_reg`` to ``accumulator_low_q[0][38]_reg``), where the bank select fans out
through four buffers before the 20-bit add, which the repair after global route sizes up.
