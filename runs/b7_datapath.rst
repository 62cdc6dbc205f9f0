b6 to b8: registered rotator operands, the synthesis delay target, clock balancing
==================================================================================

Run b5 missed functional setup at sign-off by 0.293 ns on 13 endpoints, all of them rotator product registers
(run s4). Its worst path took 2.6 ns from ``operand_stage_zero_reg`` through the operand select and the fanout
of the Booth encoding, then 4.7 ns through the 16 by 9 multiplier. Runs b6 to b8 tried three changes against
that residue, each on the floorplan of b5.

Changes
-------

- b6: the synthesis of commit 035e087, which keeps every RTL flop under its RTL name (record r1), and the ECO
  of commit 608df61, which repairs slew and capacitance once more on the extraction.
- b7: the rotator registers its operands and coefficients first and saturates in the sum stage, so it stays
  three cycles deep and the lattice schedule, model and bench are unchanged (commit 608df61, see the RTL freeze
  record). The functional ECO balances the ``clk`` tree on the extraction (record k1, commit a35a5dd).
- b8: b7's RTL with the synthesis of commit 7158aee, which maps for delay against a required time of 60% of
  the period and leaves out the generic ABC pass.

The synthesis change came from reading b7's trial global route. Its worst lanes path was a 20-bit accumulator
add of 30 cell levels (``u_syn_mod.u_lanes.low_odd_reg`` to ``accumulator_low_q[1][39]_reg``, -0.849 ns). Without
a required time ABC recovers area on every path up to the delay of the slowest, so every datapath came out near
8 ns of cells. Timed on the unplaced netlists at slow with ideal clocks and no wires, the change moved the worst
rotator product from -0.56 to -0.18 ns, the lanes products from -1.75 to -0.11 ns, the lanes accumulators from
-1.62 to -0.26 ns and the equalizer products from -1.07 to +0.96 ns, for 3% more cell area and 5% fewer cells.

Results
-------

Functional setup at slow (WNS and TNS in ns), each run's own flow figures. "Routed" is the detailed route read
with the sign-off extraction, before the ECO.

=========================================  ==================  ==================  ==================  ==================
Figure                                      b5                  b6                  b7                  b8
=========================================  ==================  ==================  ==================  ==================
trial global route of the placement         -0.905              not kept            -0.913              -0.910
after the tree and its repair               -0.102              -0.447              -0.174              -0.325
global route, after repair                  -0.458 / -6.5       -1.021 / -19.1      -0.633 / -11.3      -1.559 / -34.8
routed                                      -0.516              -1.268 / -64.6      -2.180 / -74.5      -3.286 / -150.7
ECO, sized on the extraction, routed        -0.293 (final)      stopped             -0.671 / -6.4       stopped
=========================================  ==================  ==================  ==================  ==================

None of the three changes beat b5 after routing. In b7 and b8 the worst routed paths sit in the synthesis
lattice's rotator, between the new operand registers and the ``cos_a_low`` products, and the global route's
estimate missed them by 1.5 to 1.7 ns. The cells there drive routed nets far heavier than their placement
suggests. In b7 the Booth encoder ``_086853_`` (``sg13g2_nand2_1``) at x 2123 um drives a load 229 um away at
171 fF and takes 1.31 ns; in b8 ``_083326_`` drives 160 fF in 1.37 ns and two more cells on the same path drive
92 to 100 fF. That is three to four times the capacitance of a straight wire of that length, so the detailed
router detoured these nets around congestion inside the engine's fence. The ECO's sizing recovers most of it
(b7: -2.180 to -0.417 ns on its own estimate) but the detours stay. The fix lies in the engine's floorplan
(a wider fence, or a partial placement blockage over the rotator so that the multiplier's cells get routing
room), which was not tried.

The synthesis change of b8 made the unplaced datapaths faster, but after placement and routing b8 was worse
than b7 everywhere from the tree on. We did not find out why in this run; its larger and fewer cells may crowd
the fenced engines further. The flow goes back to b7's synthesis script (that of commit 608df61), so that ``make`` rebuilds
the database that went to sign-off, and the delay target waits for a floorplan with room in the engines.

The ECO's incremental global route stopped b6's functional pass with GRT-0116 after 526 changed nets. It now
ends with ``-allow_congestion`` and leaves the overflow to the detailed router, whose violations still fail the
stage (commit 50b4463). b6's second attempt passed that point and was stopped in detailed routing once b7 had
overtaken it. b8's ECO was stopped after its first extraction.

Clock balancing
---------------

b7's tree came out better balanced than b5's before any balancing: 0.539 ns of ``clk`` register skew at slow
on the routed extraction. ``balance_clock_skew 0.45`` predicted 0.447 ns and read 0.447 ns when it read the extraction again after
placing its cells, ahead of their routing (log of the functional ECO pass). The routed figure is that of
``make check-layout`` on the final database.
