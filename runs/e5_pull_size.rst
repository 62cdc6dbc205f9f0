Register pull and sizing on the extraction (runs b14, b15)
==========================================================

Run b14 is b11's database (record e4) with the register pull (``flow/eco_pull.tcl``, stage ``eco-pull``); run b15
is b14's result with the sizing stage (``flow/eco_size.tcl``, stage ``eco-size``). Both ran at 8 threads, each
in a copy of the build folder before it, through ``make`` with the earlier stages taken as done, then ``finish``
and ``gds``.

The three endpoints of sign-off s9
----------------------------------

Sign-off s9 on b11 left three functional setup endpoints at slow. Their paths, read on b11's final database
and extraction (``report_checks`` at slow, one path an endpoint):

- ``sin_a_high[20]_reg`` at -0.149 ns, from ``sin_q[5]_reg``. The last stage is an ``xnor2_1`` that drives a
  32 fF net at 0.441 ns of slew (0.446 ns), and the register's setup time at that slew is 0.457 ns: 0.90 ns
  for the last gate and the setup. The register stands 101 um from the gate.
- ``cos_a_low[23]_reg`` and ``cos_a_low[24]_reg`` at -0.014 and -0.004 ns, from ``cos_q[0]_reg``. Both
  registers take their D from one ``nand2_2`` on a 35 fF net, 136 and 145 um away.

The useful skew had given each of the three its delay cell, up to the specification's clk skew (record e4), so
no more capture delay was free. The paths out of the three registers have 1.07 to 2.78 ns of slack, and their
hold slack at D is 0.42 to 0.55 ns at fast, so a register next to its D driver moves the long wire from D to Q,
where there is slack to pay for it.

Run b12 (record e4) had shown why the resizer's own setup repair cannot be judged in this session: it estimated
+0.048 ns and routed to -0.109 ns. Each net that the resizer touches is estimated again from the placement,
with shorter wires than the routed ones; its buffer on the D net of ``sin_a_high[20]`` was not among its changes.

Register pull (run b14)
-----------------------

The stage takes every setup endpoint within 0.05 ns at slow whose register stands more than 40 um from its D
driver, whose paths out keep 0.5 ns and whose hold slack at D exceeds 0.2 ns, and moves it onto its driver; a
delay cell of the useful skew that clocks only this register moves with it. From ``logs/eco_pull.log``::

    7 setup endpoints within 0.05 ns
    sin_a_high[20]_reg   -0.149 moved with skewbuf_215544: D driver _095515_/Y 101.3 um away, hold 0.549, out 2.777
    cos_a_low[23]_reg    -0.014 moved with skewbuf_115543: D driver _097965_/Y 136.1 um away, hold 0.425, out 2.075
    cos_a_low[24]_reg    -0.004 moved with skewbuf_015542: D driver _097965_/Y 144.7 um away, hold 0.421, out 1.067
    cos_d_high[20]_reg    0.020 kept: D driver 5.7 um away
    cos_a_low[22]_reg     0.026 kept: D driver 10.0 um away
    syn_coef[8]_reg       0.038 moved on its leaf net: D driver wire8546/X 234.7 um away, hold 0.704, out 6.554
    sin_d_low[21]_reg     0.042 moved on its leaf net: D driver _135871_/X 125.8 um away, hold 0.797, out 3.156
    shift_legalize: 2 of 8 changed cells given room in their rows, 20 neighbours moved aside, 6 left to the legalizer
    81 nets changed, 81 wires cleared, 0 of them misread by the router
    [INFO DRT-0199]   Number of violations = 181.   (then 35, 44, 0)
    register pull routed, extracted: slow setup wns -0.001 tns -0.001, fast hold wns 0.031 tns 0.000

The rotator's rows have little room: the legalizer left ``sin_a_high[20]_reg`` 36.8 um from its gate and the two
``cos_a_low`` registers 74.5 and 76.6 um from theirs. The stage took 1,144 s. A dry run of the same moves,
timed on b11's extraction with the 81 changed nets estimated from the placement, had read +0.020 ns worst and
+0.104 ns at ``cos_a_low[23]``; routed and extracted, that endpoint read -0.001 ns, since its D net still
carries 33 fF with two registers 75 um away in different directions.

Sizing with the extracted wires (run b15)
-----------------------------------------

A resized cell keeps its nets, and their routed wires change only at its pins, so the extraction of b14 stays
valid for every net of a resizing. The stage sizes by hand on it: each round takes the worst endpoint under
0.06 ns, tries each larger cell of the same function at every combinational stage of its worst path (registers,
clock cells and delay cells keep theirs), and keeps the one that raises that endpoint most, if the worst setup
slack does not fall and the functional hold at fast stays at or above the lower of 0.03 ns and its start. From
``logs/eco_size.log``::

    round 1: cos_a_low[23]_reg/D at -0.001 ns: _088157_ sg13g2_nand2b_1 -> sg13g2_nand2b_2, 0.048 ns
    round 2: cos_d_high[20]_reg/D at 0.020 ns: fanout4020 sg13g2_buf_2 -> sg13g2_buf_8, 0.168 ns
    round 3: cos_a_low[23]_reg/D at 0.048 ns: fanout4128 sg13g2_buf_2 -> sg13g2_buf_4, 0.059 ns
    round 4: cos_a_low[23]_reg/D at 0.059 ns: fanout4080 sg13g2_buf_2 -> sg13g2_buf_4, 0.061 ns
    round 5: no endpoint under 0.06 ns
    after sizing on the extraction: slow setup wns 0.061 tns 0.000, fast hold wns 0.031 tns 0.000
    shift_legalize: 4 of 4 changed cells given room in their rows, 17 neighbours moved aside, 0 left to the legalizer
    57 nets changed, 57 wires cleared, 0 of them misread by the router
    [INFO DRT-0199]   Number of violations = 399.   (then 29, 46, 0)
    sizing routed, extracted: slow setup wns 0.066 tns 0.000, fast hold wns 0.031 tns 0.000

The estimate on the extraction (+0.061 ns) and the routed result (+0.066 ns) lie 5 ps apart. The stage took
1,019 s.

Before and after
----------------

Slack in ns at slow (setup) and fast (hold at D), on each run's final database and extraction, in the flow's
timing, which read the same as sign-off on b11 (-0.149 ns in both):

.. list-table::
   :header-rows: 1

   * - endpoint register
     - b11 setup
     - b14 setup
     - b15 setup
     - b15 hold at D
     - b15 paths out
   * - ``u_ana_lattice.u_rotator.sin_a_high[20]``
     - -0.149
     - +0.178
     - +0.178
     - 0.481
     - 2.661
   * - ``u_syn_lattice.u_rotator.cos_a_low[23]``
     - -0.014
     - -0.001
     - +0.076
     - 0.419
     - 1.989
   * - ``u_syn_lattice.u_rotator.cos_a_low[24]``
     - -0.004
     - +0.077
     - +0.154
     - 0.395
     - 0.749
   * - ``syn_coef[8]``
     - +0.038
     - +0.189
     - +0.191
     - 0.660
     - 6.309
   * - ``u_syn_lattice.u_rotator.sin_d_low[21]``
     - +0.042
     - +0.477
     - +0.484
     - 0.722
     - 2.925
   * - ``u_syn_lattice.u_rotator.cos_d_high[20]``
     - +0.020
     - +0.020
     - +0.225
     - 0.742
     - 3.003
   * - ``u_syn_lattice.u_rotator.cos_a_low[22]``
     - +0.026
     - +0.023
     - +0.100
     - 0.725
     - 2.110
   * - whole design, worst
     - -0.149 (TNS -0.167)
     - -0.001 (TNS -0.001)
     - +0.066
     - +0.031
     -

The clk register skew rose with the pull: ``make check-layout`` on b14 read 0.589 ns at slow (latest
``cos_a_low[24]_reg`` at 3.478 ns, whose delay cell now drives the 19 fF wire to its register), against 0.540 ns on
b11 and the specification's 0.60 ns. The sizing changed no clock cell.

Sign-off (runs s11 and r2)
--------------------------

The closure run s11 (``--record``, the kit's extra DRC rules left out, ``runs/s11_signoff.txt``) on b15's final
database passed 28 items. Its slack item passed every timing check and failed on the pending row of the setup
miss, under which nothing failed any more::

    FAIL  slack        84 of 85 items passed, 1692 s
            fail pending/*: nothing fails under the pending row squall_chn:slack: remove the row

The row was removed, and the release run r2 (``--release``, ``runs/r2_release.txt``) on the same database ended
in SIGNOFF PASS with 30 items, slack 84 of 84 and the record's 17 figures matched. Sign-off's worst setup path at
slow, in func and mbist alike, is +0.035 ns from the input ``m_axis_tready`` through the output stream's select
fan-out to ``m_axis_tdata[9]_reg``; the flow reads it at +0.131 ns, since its port budget counts from a
reference latency of 3.067 ns where sign-off's counts from 3.162 ns. The same path holds the first of the two
hops past ``syn_state`` that the macro-path check reports.

DRC with the kit's main and extra rules on b15's GDS, which s11 and r2 leave out, passes in run s12 (16,163 s,
``runs/s12_drc.txt``).
