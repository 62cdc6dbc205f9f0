Run k1: clock skew balancing in the functional ECO
===================================================

The specification limits the skew of ``clk`` to 0.60 ns at the slow corner. Run b5 read 0.746 ns on its final
database (``make check-layout``, from ``clear_busy_reg`` at 2.877 ns to ``u_syn_lattice.state_next[6][9]_reg`` at
3.623 ns) and already 0.746 ns after the functional ECO pass. The new step ``balance_clock_skew`` in
``flow/clock_balance.tcl`` delays the early branches of the tree on the extracted design, ahead of the ECO's
setup sizing. Run k1 is that pass on b5's routed database with the step added.

Cause
-----

The spread comes from whole branches, not from single flops on long leaf wires. Each shift group has its own
subtree behind its gate in ``u_clkrst``, and the builder balanced the groups only roughly. Group gates 0 and 1
sit on the first half of the tree and their flops arrive early. Group 3 and the unit-gated part of group 2 hang
two or three levels deeper (17 cells from the mux against 14 for group 0) and hold the latest flops. The leaves
themselves are even: the earliest and the latest 16 flops sit on full ``buf_16`` leaves of 4 to 8 sinks, with
wires of 30 to 70 um but for a few (``s_axis_tready_reg``, 406 um), and their neighbours on the same leaf arrive
within a few ps of them. Speeding up the latest flops would therefore mean rebuilding group 3's tree, so the step
only delays.

Arrivals at slow on b5's routed database, as read by the step (extraction as at sign-off)::

    branch                    flops earliest     mean   latest
    u_group_gate0              1126    2.885    3.091    3.278
    u_group_gate0 gated        1024    2.911    3.107    3.221
    u_group_gate1              1203    2.982    3.153    3.302
    u_group_gate1 gated        1024    3.038    3.175    3.197
    u_group_gate2               947    3.063    3.221    3.303
    u_group_gate2 gated        1024    3.331    3.529    3.611
    u_group_gate3              1335    3.121    3.334    3.628
    u_group_gate3 gated        1024    3.194    3.288    3.412

("gated" counts the flops behind a unit's own clock gate as well.)

Step
----

The step reads every ``clk`` flop's arrival at slow exactly as ``scripts/check_layout.tcl`` does, builds the tree
from the flops up to the clock mux, and records for every tree pin the earliest and latest flop below it. Every
flop earlier than the latest one less the target (0.50 ns) must be delayed. Going down from the mux, a tree pin is
delayed as a whole when all of its flops can take the delay without passing the latest one, with 0.04 ns to
spare and room for at least 0.20 ns (the least that one buffer adds). Otherwise the search goes down its branch.
Pins of one net that fit a common window share one cell. The cell is placed at the pins and chosen from
``buf_4``, ``buf_2``, ``buf_1`` and ``dlygate4sd1_1`` to ``dlygate4sd3_1``, the fastest that reaches the need plus
0.04 ns, and cells are chained where one is not enough.

Tree pins whose branch reaches anything other than ``clk`` flops are never delayed whole. These are the CTS
delay chains to the SRAM clocks, the ``hclk`` mux's test input behind group gate 0, and an antenna diode. This
keeps the ``hclk`` and ``tck`` trees and the macros' clocks as they are, at the price of 15 cells instead of
about five.

``insert_buffer`` makes the resizer estimate every net it touches on its own model, the global route in the ECO.
On the upper tree nets that estimate read flops up to 0.33 ns earlier than the extraction (skew 1.078 ns in the
session). The step therefore measures each delay as the change from the moved pin down to its earliest flop, works
on the arrivals so predicted, and reads the extraction again at the end, so that the sizing after it sees the old
tree nets as they are routed.

Moves chosen on b5's routed database (need and room in ns, delay as measured)::

    tree net                             loads   need   room  delay  cells
    clknet_5_23_0_u_ana_lattice.clk_regs     6  0.216  0.572  0.346  sg13g2_buf_4
    clknet_4_11_0_u_ana_lattice.clk_regs     1  0.214  0.562  0.338  sg13g2_dlygate4sd1_1
    clknet_3_5_0_u_ana_lattice.clk_regs      1  0.201  0.488  0.311  sg13g2_dlygate4sd1_1
    clknet_2_2_0_u_ana_lattice.clk_regs      1  0.208  0.539  0.314  sg13g2_dlygate4sd1_1
    clknet_1_1_1_u_ana_lattice.clk_regs      1  0.132  0.494  0.209  sg13g2_buf_1
    clknet_0_u_ana_lattice.clk_regs          1  0.244  0.350  0.321  sg13g2_dlygate4sd1_1
    delaynet_90_clk                          1  0.000  0.427  0.136  sg13g2_buf_4
    delaynet_92_clk                          1  0.042  0.465  0.142  sg13g2_buf_4
    clknet_leaf_1_u_ana_lattice.clk          1  0.217  0.667  0.286  sg13g2_dlygate4sd2_1
    delaynet_72_clk                          2  0.107  0.526  0.167  sg13g2_buf_4
    clknet_1_1_0_u_ana_lattice.clk           1  0.180  0.599  0.295  sg13g2_dlygate4sd1_1
    u_clkrst.u_group_gate2.gclk              1  0.066  0.325  0.121  sg13g2_buf_1
    clknet_3_1_0_u_axis_out.clk_regs         1  0.007  0.358  0.145  sg13g2_buf_4
    clknet_1_0_0_u_ana_mod.clk               2  0.090  0.432  0.130  sg13g2_buf_4
    u_ana_mod.clk                            1  0.147  0.326  0.253  sg13g2_dlygate4sd2_1

The new cells are named ``clkskew<N>`` and are placed, legalized and routed by the ECO's own
``legalize_changes`` and ``route_changes`` with the rest of the setup repair.

Results
-------

Run k1 is ``flow/eco.tcl`` in functional mode (a private copy that sources the step and calls
``balance_clock_skew 0.50 $input`` after the repair on the extraction) on b5's ``route.odb``, at 4 threads. The
pass was measured after its setup route, on ``eco_func.odb`` as written there and the extraction
``eco_func_setup`` that the pass made of it, with ``scripts/check_layout.tcl`` (``CHECK_DB`` and ``CHECK_SPEF``)
and a small script of the same measure. The b5 figures are from b5's ``eco_func`` result and its log. Note that
b5 ran the ECO before the second slew and capacitance repair on the extraction was added, so the setup figures
of the two runs also differ by that change.

.. list-table::
   :header-rows: 1

   * - Figure
     - b5, routed, before the ECO
     - b5, after the functional ECO
     - k1, step's prediction
     - k1, routed and extracted after the setup route
   * - clk skew at slow (ns)
     - 0.744
     - 0.746
     - 0.496
     - 0.575
   * - earliest / latest at slow (ns)
     - 2.885 / 3.628
     - 2.877 / 3.623
     - 3.133 / 3.628
     - 3.086 / 3.661
   * - clk skew at fast (ns)
     - 0.410
     - 0.410
     - not predicted
     - 0.355
   * - setup WNS at slow (ns)
     - -0.516
     - -0.294 after the setup route
     - -0.374 right after the step
     - -0.281 (TNS -1.892)
   * - hold WNS at fast (ns)
     - -0.057
     - -0.057 after the setup route
     - -0.044 right after the step
     - -0.042, before the hold repair
   * - hclk / tck skew at slow (ns)
     - 0.031 / 0.199
     - 0.031 / 0.199
     - not predicted
     - 0.031 / 0.199

``make check-layout``'s measure passes on the k1 database (0.575 ns against 0.60 ns), and ``hclk`` and ``tck``
read as in b5. The step added 15 cells (``clkskew<N>``: six ``buf_4``, two ``buf_1``, five ``dlygate4sd1_1``, two
``dlygate4sd2_1``), all legalized and routed with no routing violations. Setup at slow was no worse after the step
(-0.516 ns before, -0.374 ns after, both on the extraction in the session). At the step, 61 flops lost more than
0.05 ns of hold slack into a violation (the worst ``u_ana_mod.even_vector[240]_reg`` at -0.044 ns), all left to the
hold repair, and no flop lost setup slack that way.

The routed result misses the step's aim of 0.50 ns by 0.075 ns. Two things moved the ends:

- The latest flops are no longer in group 3. ``u_ana_mod.table_addr_q[7]_reg`` and its three neighbours on
  ``clkbuf_leaf_218_u_ana_mod.clk_regs`` read 3.661 ns, 0.10 ns later than the step predicted for the branch behind
  the ``dlygate4sd2_1`` on ``u_ana_mod.clk``. The ECO's own leaf buffers (``clkleaf``, ``buf_8``, added after the
  sizing for slow clock pins) put four more flops at 3.609 to 3.657 ns, which the step cannot see.
- The earliest flops are the coefficient words of ``u_latcoef`` behind group gate 0 (``coefficient[1505]_reg`` at
  3.086 ns), 0.05 ns short of the floor.

Both would be met by calling the step after the leaf buffers, with a target of 0.45 ns, or by a second pass of
the step on the extraction of the routed result. Neither was run.

Not checked
-----------

- The rest of run k1 was not measured: the hold repair, its route and the final extraction of the functional
  pass were still running when this record was written, and the shift and capture passes, ``finish`` and
  sign-off were not run on it. The figures above are after the setup route of the functional pass, the last
  point at which the clock tree changes.
- The delays also reach the test clocks, since ``tck`` runs through the same tree below the clock mux in shift
  and capture. Hold in those modes was not checked here and is left to the ECO's shift and capture passes.
- The flops' SRAM neighbours keep their clock while the flops around them move by up to 0.35 ns. Setup and hold
  through the macros were only seen in the worst-slack figures above.
- The step was tried with its delays measured on the resizer's estimate of the changed nets, which read the
  skew as 1.078 ns after the step and put the group gate 0 leaves up to 0.33 ns early. That version was dropped
  and not routed.
