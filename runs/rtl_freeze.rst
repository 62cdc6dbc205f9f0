RTL freeze
==========

The RTL is frozen at commit 56b5b97. Later RTL changes need a reason from a report, a review
or a failing test, and each is recorded here.

RTL changes after the freeze
----------------------------

- Lattice engines: the operand select flag is a register loaded from the pipe stage before
  (commit 56b5b97). Reason: the worst placed path of run p5 ran through the stage decode and
  its fanout tree (runs p5 to p8 record).

- Rotator: the operands and coefficients are registered at the rotator's input, the products
  in the second stage, and saturation moves into the sum stage, so the rotator stays three
  cycles deep and the lattice schedule, the model and the bench are unchanged. Reason: every
  one of the 13 failing setup endpoints of the sign-off run s4 on run b5 is a rotator product
  register. The worst, ``u_ana_lattice.operand_stage_zero_reg`` to
  ``u_ana_lattice.u_rotator.cos_d_low[23]_reg``, took 7.78 ns from clock pin to D at slow, of
  which 2.6 ns were the operand select and its fanout from the memory read data and 4.7 ns the
  16 by 9 multiplier, against 7.49 ns available (slack -0.293 ns).

- Resets, the ``hclk`` copy of bank and D, the alive flag, the MBIST result fields, the window
  of a change of D and the assertions in test mode (commits 99ea3b7 and 85c2023). Reason: five
  faults against the interface and the specification, each shown by a bench part or by the
  reset race test that fails on the RTL before the change (record v6). The block was laid out
  again from synthesis.

No other RTL change was called for by the runs, the review table or a failing test. The bench
change of commit b6d947e is in the testbench only.

After the freeze the scan stitch changed, not the RTL: each ``scan_out`` leaves through an AND
gate with ``test_mode`` (commit 62dcc70). Reason: the four-state simulation of the final
netlist of run b2 read ``scan_out[5]`` unknown after reset (run s2 record).

Area for the outline
--------------------

From the placement of run p8 (commit 055c8e4):

=====================================  ==================
Figure                                 Value
=====================================  ==================
placed standard cells                  63,997
standard-cell area                     1,095,498 um2
macro area (11 SRAMs)                  878,581 um2
core                                   2449.4 x 1530.9 um
utilization (cells and macros)         52.6%
=====================================  ==================

At 53% and 1.6:1 these areas give a core of 2441 x 1526 um, within 0.4% of the trial
outline in each direction. We fix the outline at the trial core of 2449.4 x 1530.9 um
(aspect 1.60), so the floorplan does not move. The clock trees and repair then add cells on
top of the placed area (run b2).
