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

Cell delay of the multiplier paths
----------------------------------

With the detours gone, the worst paths are cell delay almost alone. The 20 worst functional endpoints of b5's
routed database, extracted as at sign-off (slow, with OCV), and the worst paths into the three products, split into
the delay of the cells (output pins) and of the wires (input pins) from the launching clock pin on:

==============================================================  =======  ==========  ==========
Path                                                            Slack    Cells       Wires
==============================================================  =======  ==========  ==========
``syn_coef_index[2]`` to ``syn_coef[8]`` (coefficient select)    -0.516   7.747 ns    0.126 ns
``u_syn_lattice.operand_stage_three`` to ``cos_a_low[23]``       -0.374   7.629 ns    0.078 ns
``u_ana_lattice.operand_stage_zero`` to ``cos_d_low[23]``        -0.349   7.732 ns    0.107 ns
``m_axis_tready`` (port) to ``m_axis_tdata[9]``                  -0.251   3.892 ns    0.058 ns
``u_syn_mod.u_lanes.element_q[11]`` to ``product_q[0][63]``      +0.086   7.537 ns    0.050 ns
``u_ana_mod.u_lanes.coef_q[0][25]`` to ``product_q[0][46]``      +0.282   7.299 ns    0.044 ns
``u_eq.operand_data[1]`` to ``u_eq.product_q[29]``               +0.349   7.249 ns    0.046 ns
==============================================================  =======  ==========  ==========

Of the 20 worst, 16 are multiplier or coefficient-select paths of 7.36 to 7.95 ns of cells, and four are the output
stream's ``m_axis_tready`` into the head register. The period less the uncertainty is 8.083 ns, and 85% of it is
6.87 ns, so by that rule the synthesis lanes' product (93%), the equalizer's product (90%) and the rotators'
products (94 to 98%) all call for a second register stage. The rotators' products are the worst, and a stage there
changes the lattice schedule. That RTL change was not made in this run. The table was made with
``report_checks -group_path_count 20 -fields input_pins`` on ``route.odb`` with ``route_slow.spef``.

ECO on the routed database
--------------------------

The ECO of record e1 repairs setup with buffering on the global route's estimate. On b5 it read -0.150 ns after
the repair and -0.990 ns once the changed nets were routed and extracted, worse than the -0.516 ns it started from.
The worst path then ran through new rebuffer cells (``rebuffer15926``, a ``buf_1``) and a chain of ``xnor2_1``
cells at 0.33 to 0.38 ns of slew, on nets that the estimate did not see. That pass was stopped. The ECO now
repairs slew and capacitance on the estimate, then setup by sizing alone on the extraction, so that only the
resized cells' pins change. A first try that sized ahead of ``repair_design`` stopped with ``RSZ-0074`` (a pin off
its global route) and was run again in this order. The functional pass's log lines::

    func on route: slow setup wns -0.516 tns -7.866, fast hold wns -0.057 tns -0.274
    after sizing on the extraction: slow setup wns -0.433 tns -1.823, fast hold wns -0.057 tns -0.274
    286 nets changed, 0 wires cleared, 0 of them misread by the router
    routed after setup repair, extracted: slow setup wns -0.294 tns -2.013, fast hold wns -0.057 tns -0.259
    after hold repair: slow setup wns -0.294 tns -2.013, fast hold wns 0.031 tns 0.000

The shift and capture passes repaired hold on the scan inputs and routed their changes (shift -0.025 ns to +0.018
ns at fast, capture already +0.018 ns). The final database, extracted as at sign-off by the flow:

===========================================  ==========================  ==========================
Figure                                        b4 (after its ECO)          b5 (after its ECO)
===========================================  ==========================  ==========================
func setup at slow                            -2.154 ns, TNS -33.1 ns     -0.293 ns, TNS -2.0 ns
func hold at slow / fast                      -0.003 / -0.115 ns          +0.037 / +0.018 ns
shift and capture hold at fast                not read                    +0.018 ns
routing violations, antenna nets              0, 0                        0, 0
utilization                                   57.2%                       56.3%
hold buffers                                  1.74% of cell area          1.33% (1,003 cells)
clk insertion at slow, mean / latest          3.858 / 4.298 ns            3.229 / 3.623 ns
clk register skew at slow / fast              0.897 / 0.445 ns            0.746 / 0.410 ns
slew / capacitance pins over the limits       not read                    9 / 7 (capture, flow's own report)
===========================================  ==========================  ==========================

Own checks on the final database and netlist: ``make check-layout`` fails on the clk skew at slow (0.746 ns
against 0.60 ns, from ``clear_busy_reg`` to ``u_syn_lattice.state_next[6][9]_reg``); utilization and hold
buffers pass. ``make check-macro-paths`` fails on four hops of one path at +0.249 ns, the broadcast
``slot_go_reg`` to ``u_ana_lattice.issue_beam[1]_reg``, whose buffer tree runs past ``route``, ``syn_state`` and
``ana_state``; no net of the synthesis lanes or of any failing path passes a macro any more. The scan shift and
four-state simulations of the final netlist pass.

Still open: the products' second register stage, the clk skew after routing (the tree gains 0.15 ns of skew
between the placement estimate and extraction), and the remaining slew and capacitance pins.

Sign-off run s4 on b5
---------------------

``signoff run`` on b5's GDS and database (closure run, the kit's extra DRC rules left out), and the power and IR
items again with the shift workload over the shift window. At this commit the run had not finished; the items
that had ended::

    PASS  lock, design, size, structure, bench, coverage, equiv, crossings, antenna, grid, placement,
          parasitics, power, corners
    OPEN  slack        82 of 84 items passed
        fail setup/func/slow_1p08V_125C: -0.29281 ns (at least 0), u_ana_lattice.operand_stage_zero_reg/Q to
             u_ana_lattice.u_rotator.cos_d_low[23]_reg/D; 13 of 19131 endpoints miss, by 2.026 ns in all
        fail setup/mbist/slow_1p08V_125C: the same
    OPEN  electrical   20 of 37 items passed
        fail slew/func/slow_1p08V_125C: 9 pins over; worst u_clkrst.u_group_gate1.u_cell/GATE 2.962 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 6 pins over; worst u_syn_lattice.queue_entry[1][12]_reg/Q 427.4 fF
    FAIL  gatesim      19 of 20 items passed
        fail final/test=shift: fails from seed1, seed2, seed3, ones: output slot 0 carries tag 3
    shift workload: PASS power (6.49 mW), PASS ir

Sign-off's setup equals the flow's (-0.293 ns), and every hold item passes in every mode and corner. The shift
bench passed on b2's final netlist (run s2) and fails on b5's, right after the shift window. Equivalence passes in
functional mode, so the likely cause is a register without reset whose scanned value survives test mode and reaches
the output stream's tag; the new chain order of b5 puts a different value there. It was not traced.
