Port buffers and useful skew (runs b10, s8)
============================================

Run b10 is b9's database (b7 to the capture pass, then the final ECO, record e3) with two more ECO stages:
``flow/eco_ports.tcl`` for the electrical misses of sign-off s7, and ``flow/eco_skew.tcl`` for its setup misses.
Both route only what they change, in the same session, and extract it as sign-off does. Each ran at 8
threads, starting from b10's copy of b9's ``eco_final.odb``.

Port buffers (stage ``eco_ports``)
----------------------------------

Sign-off s7 on b9 failed two electrical items: ``port_buffers`` (the eight ``scan_out`` ports driven by their
``and2`` gates with no buffer) and the capture mode's capacitance at slow (``fanout7983/X``, 304.4 fF against
300 fF, on a net that the functional mode holds constant). The stage reads the capture mode, puts a ``buf_4``
after each port's gate and hands the three far loads of ``fanout7983`` to a ``buf_4`` beside it.

The first try of the stage (b10, try 1, recorded in e3) placed each port buffer where ``insert_buffer`` put it
and gave every changed net a local guide over its whole span. The ``scan_out`` gates stand at the ends of their
chains, up to 2.3 mm from the ports in the south-west pin zone (``scan_out_gate_3`` at x 2003, y 1421 um; the
ports at x 138 to 155 um on the south edge), so those guides covered most of the die on five layers. The detailed
route began with 2,062 violations and swung between 127 and 222 from the 11th to the 26th iteration.

In the second try each port buffer stands at its gate and drives the long net, the port's net keeps the port's
name, and only nets within 300 um take local guides; the long ones take the incremental global route's. From
``logs/eco_ports.log``::

    shift_legalize: 5 of 9 changed cells given room in their rows, 6 neighbours moved aside, 4 left to the legalizer
    31 nets changed, 22 wires cleared, 0 of them misread by the router
    21 nets given local guides
    [INFO DRT-0199]   Number of violations = 266.   (then 26, 19, 0)
    [INFO ANT-0002] Found 2 net violations.          (repaired; the second route 118, 9, 2, 0)
    eco_ports: 0 routing violations
    capture routed, extracted: slow setup wns 3.552 tns 0.000, fast hold wns 0.031 tns 0.000

The stage took 2,610 s. Its slew, capacitance and fanout report in capture mode after extraction is empty.

Useful skew (stage ``eco_skew``)
--------------------------------

Sign-off s7 on b9 left 24 functional setup endpoints at slow, from -0.522 ns to -0.002 ns, all in the two lattice
engines: rotator products (``cos_a_low``, ``sin_a_high``, ``sin_d_high``) and the result registers behind them.
On the worst path (``a_low[1]_reg`` to ``cos_a_low[24]_reg``, s7's ``timing/func/slow_1p08V_125C/setup.rpt``) the
launch clock arrives at 3.227 ns and the capture clock, early, at 2.813 ns; the tree gives back 0.217 ns of that as
reconvergence pessimism, so the path loses about 0.2 ns to skew. Its data path is 7.6 ns of cells, most of them of
the only strength that the kit has (``xnor2_1``, ``xor2_1``, ``a22oi_1``, ``nand3_1``), which the final ECO's
sizing could not shorten.

The 24 endpoint registers were read on s7's netlist and extraction, one corner a session (``report``: slack at
D, the worst setup slack of the paths out of Q, hold at D and SCD at fast in func, shift and capture). The paths
out of them have 1.3 to 7.2 ns to spare at slow; hold at D is 0.22 to 0.90 ns at fast, and hold at SCD in shift
0.10 to 0.24 ns. A later capture clock therefore serves, limited by the specification's clk skew of 0.60 ns (the
earliest clk register at slow arrives at 2.917 ns, the latest at 3.381 ns on b9) and by the SCD hold in shift.

``flow/eco_skew.tcl`` does this on the routed database, after ``flow/skew_margins.tcl`` has written the hold
margins of the shift and capture modes for every register:

- Each failing endpoint's register gets a delay cell at its clock pin: the smallest of ``buf_1``,
  ``dlygate4sd1_1`` and ``dlygate4sd2_1`` (about 0.10, 0.22 and 0.30 ns at slow, 0.045, 0.095 and 0.135 ns at
  fast, from the kit's tables) that meets its setup, or else the largest that keeps its clock within 0.57 ns of
  the earliest clk register, the paths out of it within their setup, and the fast delay within its hold margin at
  D and SCD in every mode, with 5% OCV on the cell.
- The registers that launch the paths still short then move up their branch of the tree, a buffer level at a
  time and at most three, while the paths into them, their hold through Q in every mode, the earliest clk arrival
  and the fanout limit of 8 allow it.
- The changed cells get room in their rows, the changed nets are routed again in local guides and extracted.

Try 1 (b10, not kept) moved only the startpoint of the worst path into each short endpoint, one a round for four
rounds. From its log and report::

    useful skew on eco_ports: slow setup wns -0.520 tns -3.118, fast hold wns 0.031 tns 0.000
    clk at slow: 9325 registers, earliest 2.889 ns, latest 3.350 ns; a delayed clock may reach 3.459 ns
    25 registers fail setup at D
    25 capture clocks delayed, 4 endpoints expected short
    after the delayed capture clocks, new nets estimated: slow setup wns -0.259 tns -1.001
    launch round 1: 4 endpoints short, 4 launch clocks moved     (-0.167 estimated)
    ...
    launch round 4: 4 endpoints short, 2 launch clocks moved     (-0.161 estimated)
    134 nets changed, 109 wires cleared
    eco_skew: 0 routing violations
    useful skew routed, extracted: slow setup wns -0.284 tns -0.307, fast hold wns 0.031 tns 0.000

Three ``dlygate4sd2_1``, seven ``dlygate4sd1_1`` and 15 ``buf_1`` went in, and 14 launch registers moved, all
stopped by the earliest arrival. Three endpoints stayed short when routed: ``sin_a_high[20]`` at -0.284 ns from
``a_high[3]``, which no round had tried, and ``cos_a_low[23]`` and ``[24]`` at -0.017 and -0.006 ns from
``cos_q[0]``, which the earliest arrival had held to one level. The estimate read 0.12 ns better than the
extraction. A first run of the same script on b9's database (``skew_dev``, not kept) had read -0.167 ns
estimated and -0.292 ns routed, with four endpoints short.

Try 2 (b11, kept) tries every register that launches a path within 0.10 ns of failing into a short endpoint,
in rounds until none is left, since the estimate had read 0.12 ns better than the extraction: the registers
that move take new wires to their branch nets, which the estimate times without them. The capture cells are the
same as in try 1. From ``logs/eco_skew.log`` in b11's build folder::

    25 capture clocks delayed, 4 endpoints expected short
    after the delayed capture clocks, new nets estimated: slow setup wns -0.259 tns -1.001
    launch round 1: 24 endpoints short, 12 startpoints tried, 12 launch clocks moved   (-0.167 estimated)
    launch round 2: 9 endpoints short, 12 startpoints tried, 12 launch clocks moved    (-0.138)
    launch round 3: 4 endpoints short, 3 startpoints tried, 3 launch clocks moved      (-0.095)
    launch round 4: 4 endpoints short, 2 startpoints tried, 2 launch clocks moved      (-0.075)
    launch round 5: 4 endpoints short, 1 startpoints tried, 1 launch clocks moved      (-0.042)
    launch round 6: 4 endpoints short, 0 startpoints tried, 0 launch clocks moved
    shift_legalize: 13 of 25 changed cells given room in their rows, 19 neighbours moved aside, 12 left to the legalizer
    151 nets changed, 126 wires cleared, 0 of them misread by the router
    [INFO DRT-0199]   Number of violations = 398.   (then 43, 40, 0; no antenna violation)
    useful skew routed, extracted: slow setup wns -0.149 tns -0.167, fast hold wns 0.031 tns 0.000

Of the 30 registers that moved, 28 stopped at the earliest clk arrival and two at their hold margin through Q
(``reports/eco_skew.txt``). At the endpoints that stayed short the capture cell is the largest that the skew
limit allows: ``dlygate4sd2_1`` at ``cos_a_low[24]`` and ``[23]`` (0.365 ns of room), ``dlygate4sd1_1`` at
``sin_a_high[20]`` (0.288 ns, where ``dlygate4sd2_1`` would take 0.315 ns). The stage took 1,699 s at 8 threads, with both margin sessions. Its functional slew, capacitance and fanout
report after extraction is empty.

What the technique leaves
-------------------------

Both mechanisms stop at the clk skew limit of the specification: the capture clocks at 0.57 ns after the earliest
clk register, the launch clocks at the earliest one. On s7's extraction the earliest 100 clk registers lie within
0.08 ns of the first, so raising the lower bound would mean delaying about a hundred clocks. The remaining
endpoints therefore need shorter data paths, which the cells of the kit at hand do not give (records b7, e3).

Sign-off of b10 (run s8) and b11 (runs s9 and r1)
-------------------------------------------------

s8 read b10's final database with the extra DRC rules left out and was stopped once b11 had routed, after its
timing groups. What it had printed::

    PASS  electrical   37 of 37 items passed, 1325 s
    OPEN  slack        82 of 84 items passed, 1530 s
            fail setup/func/slow_1p08V_125C: -0.28375 ns (at least 0), u_ana_lattice.u_rotator.a_high[3]_reg/Q to
            u_ana_lattice.u_rotator.sin_a_high[20]_reg/D; 3 of 20350 endpoints miss, by 0.3067 ns in all

Both electrical misses of s7 pass, and hold passes in every mode after the useful skew. s9 is the whole run on
b11's final database with ``--record`` (``runs/s9_signoff.txt``, ``runs/signoff.csv``)::

    OPEN  slack        82 of 84 items passed, 1700 s
            fail setup/func/slow_1p08V_125C: -0.14862 ns (at least 0), u_ana_lattice.u_rotator.sin_q[5]_reg/Q to
            u_ana_lattice.u_rotator.sin_a_high[20]_reg/D; 3 of 20350 endpoints miss, by 0.1665 ns in all
    SIGNOFF OPEN squall_chn (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels,
    faults, record

Sign-off reads the flow's figures to the ps on both. The worst path's launch register, ``sin_q[5]``, is one of
the two that their hold margin through Q held to one buffer level; its capture cell is the ``dlygate4sd1_1``
that the skew limit allowed. The path has 13 cells of types that the kit has at one strength only (``xnor2_1``
five times, ``xor2_1`` four, ``a22oi_1`` three, ``nand3b_1`` once) and a setup time of 0.457 ns at its
``sdfrbpq_1`` capture register. clk register skew is 0.540 ns at slow and 0.259 ns at fast
(``make check-layout`` on b11, limit 0.60 ns), and latest insertion 3.428 ns.

The release run r1 read the same database with ``--release`` (``runs/r1_release.txt``)::

    SIGNOFF FAIL squall_chn (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, levels,
    faults

with the same slack lines; at a release the open item fails. s10 ran DRC alone on b11's GDS with the kit's main
and extra rules, which a release of this size leaves out: it passes, 3 of 3 items, in 16,795 s
(``runs/s10_drc.txt``). Its ``record`` item compares the run's figures with
s9's ``runs/signoff.csv`` and passes, 17 of 17.

Setup buffering after the useful skew (runs b12 and b13, not kept)
------------------------------------------------------------------

On s9's worst path the last cell, an ``xnor2_1``, drives the 32 fF D net of ``sin_a_high[20]`` in 0.447 ns with a
0.44 ns slew, and the ``sdfrbpq_1`` behind it then needs 0.457 ns of setup; the shared D net of ``cos_a_low[23]``
and ``[24]`` takes 34.5 fF from a ``nand2_2``. The final ECO's setup repair sizes only, and neither cell has a
stronger twin in the kit, so ``flow/eco_setup.tcl`` lets the resizer buffer as well, on b11's extraction, with
registers, clock cells and the useful-skew cells kept. It is not in the flow's chain. From b12's log::

    setup buffering on eco_skew: slow setup wns -0.149 tns -0.167, fast hold wns 0.031 tns 0.000
    [INFO RSZ-0094] Found 7 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 1 buffers.
    [INFO RSZ-0051] Resized 12 instances: 12 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 15 instances.
    after setup repair, new nets estimated: slow setup wns 0.048 tns 0.000
    60 nets changed, 31 wires cleared, 0 of them misread by the router
    [INFO DRT-0199]   Number of violations = 417.   (then 89, 84, 0)
    setup repair routed, extracted: slow setup wns -0.109 tns -0.161, fast hold wns 0.031 tns 0.000

Routed and extracted, the repair gave back 0.157 ns of the 0.197 ns that the estimate showed, as the final
ECO's sizing had (record e3: -0.310 ns estimated, -0.522 ns routed). The detailed route took 51 minutes, 30 of
them in one tile of its third iteration, at a peak of 15.9 GB, since every changed net had a local guide over
its whole span and some of them are long wire-buffer nets. The stage then stopped on an error after its
extraction: the script file had been edited while the run read it. b13 repeats the stage with local guides only
up to 300 um: the same repair, 422 violations at first (then 83, 89, 0), 1,932 s for the stage, and -0.109 ns
(TNS -0.157 ns) routed and extracted. The span of the local guides is therefore not where the estimate misses.

Where the estimate misses was not read path by path. b12's database is routed clean and 0.040 ns better than
b11's, but still short; it was not finished or signed off, and b11 stays the final database.

Before and after
----------------

======================================  ==============  ==============  ==============
Item                                    b9 (s7)         b10 (s8)        b11 (s9)
======================================  ==============  ==============  ==============
setup at slow, func and mbist           -0.522 ns       -0.284 ns       -0.149 ns
failing endpoints, TNS                  24, -2.972 ns   3, -0.307 ns    3, -0.167 ns
electrical                              35 of 37        37 of 37        37 of 37
clk register skew at slow               0.464 ns        not read        0.540 ns
latest clk insertion at slow            3.381 ns        not read        3.428 ns
======================================  ==============  ==============  ==============
