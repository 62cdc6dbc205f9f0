Record e9 and e10: the causes of run q1's clock-pin slew and slew misses, and trials of their mends
===================================================================================================

Run s24 lays out the RTL at b029281 again from synthesis in a clean checkout of commit cb81a0d, the commit of run
q1, at THREADS=8 on 8 cores of a 15-core machine. It was stopped after the port ECO (``eco_ports``) to free the
cores for the trials below, so it has no later stage and no sign-off. Its stage times: droute 4,409 s, eco_shift
1,037 s, eco_ports 866 s.

Reading s24
-----------

A diagnostic script (not in the repository, not a check) read each stage's database with the kit's typical
Liberty, the flow's unscaled extraction and the functional constraints, and listed register clock pins over
150 ps. It counts 9,586 clock pins (sign-off counted 9,514 in q1).

=========================  ==============================================================================
Database                   Register clock pins over 150 ps at typical
=========================  ==============================================================================
route (detailed routing)   4, worst ``u_syn_lattice.u_rotator.d_low[1]_reg`` 0.465 ns;
                           ``u_ana_mod.table_request_q_reg`` at 0.089 ns
eco_func                   13: ``u_ana_mod.table_request_q_reg`` and ``u_eq.table_request_q_reg`` at 0.704 ns
                           behind ``clkskew16154`` (dlygate4sd1_1, four loads), four ``u_latcoef`` registers
                           at 0.322 ns behind a buf_1, three at 0.31 ns behind a buf_2, four at 0.165 ns
eco_shift, eco, eco_final  the same 13, 0.704 to 0.705 ns
=========================  ==============================================================================

q1's worst clock pin is the same register at 704.29 ps. The cells are the functional ECO's clock balancing
(``flow/clock_balance.tcl``, record k1), which picked each delay cell by its delay alone, and the stage had listed
the clock pins over 0.16 ns at slow, which get a buffer beside them, before the balancing. The slow to typical
ratio of these pins' slew is 1.66 to 1.70 (1.166, 0.545, 0.526 and 0.276 ns at slow).

``fanout16393`` and ``fanout16390``, q1's worst slew pins, first appear in ``eco``, the capture pass, whose repair
with ``test_mode`` and ``trst_n`` free buffers the ``test_mode`` tree: ``fanout16394``, a buf_1 at (428, 204) um,
drives ``net16394`` to them at (1210, 378) and (1812, 798) um, 1.99 ns at typical and 3.30 ns at slow against
2.51 ns. The flow's own electrical report of ``eco`` and of ``eco_final`` lists both pins and ``fanout16394/X``
(3.21 ns), and no stage stops on it: ``eco_final`` repairs slew in the functional mode, where ``test_mode`` is
constant and ``repair_design`` leaves its nets alone.

The capacitance, setup and hold misses of q1 come from stages that s24 did not reach; they are not read.

Mends (commit b4f6aa6)
----------------------

- The clock balancing keeps the slew at the register clock pins that a delay cell drives within 0.16 ns at slow on
  the estimate (sink_slew_ns in ``flow/eco.tcl``); the rest of the delay comes from cells ahead of it.
- The functional ECO lists its clock pins over 0.16 ns at slow after the balancing and the setup sizing.
- ``eco_final`` resizes a buffer that drives a net over its slew limit to the smallest stronger buffer that keeps the
  net's pins 15% under 2.507 ns, or to buf_16.

Trial e9: the functional ECO with the first two mends
-----------------------------------------------------

The stage on s24's routed database, with the flow of b4f6aa6 in a folder of its own, THREADS=7 on the other 7
cores (s24 ran at 8). Against s24's own functional ECO:

================================================  ==================  ==================
Line of the stage's log                           s24                 e9
================================================  ==================  ==================
cells at ``clknet_6_1__leaf_u_ana_mod.clk_regs``   dlygate4sd1_1       buf_4, dlygate4sd3_1, buf_4
clock delay cells                                 47                  52
clk skew at slow after balancing (extraction)     1.253 ns            0.722 ns
clock pins over 0.16 ns at slow given a buffer    listed before       4, after the balancing
routed after setup repair, extracted              -0.319 ns           -0.315 ns
after hold repair, fast hold                      0.031 ns            0.032 ns
================================================  ==================  ==================

Read with the same diagnostic on e9's routed and extracted result: 5 register clock pins over 150 ps at typical
(against 13), worst ``u_ana_mod.table_request_q_reg`` and ``u_eq.table_request_q_reg`` at 0.178 ns (against
0.704 ns) behind ``clkskew16154``, now a buf_4, and three at 0.161 to 0.166 ns behind another buf_4. buf_4 is the
strongest cell of the ladder, and the estimate of these new nets read under 0.16 ns at slow, so neither the ladder
nor the list of slow pins after the balancing caught them. Commit a839224 gives every
register clock pin that the functional ECO's first extraction shows over 0.16 ns at slow a leaf buffer, routed with
the hold repair; trial e11 runs the stage with it.

Trial e11: the functional ECO of commit a839224
-----------------------------------------------

On s24's routed database, THREADS=7 on 7 cores. The first extraction showed 6 register clock pins over 0.16 ns
at slow (``u_eq.table_request_q_reg`` at 0.329 ns, ``u_cfg.u_core.table_ack_q[1]_reg`` at 0.263 ns among them),
and each got a buf_8 beside it. Routed and extracted: setup -0.315 ns (TNS -3.797) and fast hold 0.031 ns. Read
with the diagnostic: 0 of 9,586 register clock pins over 150 ps at typical, ``u_ana_mod.table_request_q_reg`` at
0.025 ns. This is the stage's own result and a diagnostic's reading, not sign-off's.

Trial e10: eco_final with the third mend
----------------------------------------

On s24's ``eco`` database (the functional ECO of cb81a0d, not e9's), THREADS=8 on 8 cores. The slew mend resized
``fanout16394`` from buf_1 to buf_2, and the worst slew on its net read 1.786 ns at slow on the extraction (against
3.30 ns, limit 2.507 ns); its first sizing round read -0.054 ns on the extraction, as s24's did. Routed with 0 violations and extracted,
the stage ends at -0.242 ns setup (TNS -1.813) and 0.034 ns fast hold, against s24's -0.259 ns (TNS -1.999) and
0.034 ns, and its slew, capacitance and fanout report after extraction is empty, where s24's listed 6 pins
(``fanout16393/A`` at 3.30 ns among them). That report is the flow's, in the functional mode at slow and fast; no
sign-off run read the database.

Open
----

- No trial has a sign-off run, and no chain has run from their databases onward. e9 still leaves 5 register clock
  pins over 150 ps at typical (0.178 ns worst), by the diagnostic; e11 leaves none.
- q1's capacitance miss (``B_DOUT[15]`` of ``u_regroup.u_rg_buf0``), its setup miss at ``syn_coef[16]`` and its hold
  miss at ``m_axis_tdata[15]_reg/SCD`` are not read.
