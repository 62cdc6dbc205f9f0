RTL freeze
==========

The RTL is frozen at commit 56b5b97. Later RTL changes need a reason from a report, a review
or a failing test, and each is recorded here.

RTL changes of the first full pass
----------------------------------

- Lattice engines: the operand select flag is a register loaded from the pipe stage before
  (commit 56b5b97). Reason: the worst placed path of run p5 ran through the stage decode and
  its fanout tree (runs p5 to p8 record).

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
