Runs
====

Each row is a flow run that decided something. Timing is in functional mode at the slow corner for setup and at
the fast corner for hold, with scan flops, 5% OCV and the clock uncertainty. Runs that stop at placement have ideal
clocks, and their setup figures are from a trial global route of the placed database unless marked as the placement
estimate, with hold before any hold repair. Runs with a clock tree name the stage of each figure. Area is
standard-cell area without the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
     - Commit
   * - p1
     - placement
     - +0.065 placed, -1.838 routed
     - -94.7
     - -0.257
     - 0
     - not run
     - 1,015,745
     - 58,791
     - c297d6c with the lattice RTL
   * - g1
     - grid only
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - not placed
     - none
     - c297d6c
   * - p2a
     - stopped in placement
     - none
     - none
     - none
     - none
     - not run
     - none
     - none
     - 97e014d
   * - p2b
     - stopped in legalization
     - none
     - none
     - none
     - none
     - not run
     - none
     - none
     - 97e014d
   * - p2
     - placement
     - -0.353 placed, -5.584 routed
     - -95.9
     - -0.255
     - 0
     - not run
     - 1,027,578
     - 58,919
     - 97e014d
   * - p3
     - placement
     - -0.886 placed, -2.765 routed
     - -112.9
     - -0.256
     - 0
     - not run
     - 1,028,529
     - 58,957
     - 5175fbf
   * - p4
     - placement
     - -1.345 placed, -1.921 routed
     - -54.6
     - not read
     - 0
     - not run
     - not read
     - not read
     - 0731202 with a lanes fence, not adopted
   * - p5
     - placement
     - -0.682 placed, -2.584 routed
     - -102.8
     - -0.258
     - 0
     - not run
     - 1,027,669
     - 58,833
     - 0a0e83b
   * - p6
     - stopped in placement
     - none
     - none
     - none
     - none
     - not run
     - none
     - none
     - 0a0e83b with the operand select change
   * - p7
     - placement
     - -0.515 placed, -2.575 routed
     - -86.0
     - -0.258
     - 0
     - not run
     - 1,029,139
     - 58,904
     - 56b5b97
   * - p8
     - placement
     - -0.169 placed, -2.098 routed
     - -76.7
     - -0.258
     - 0
     - not run
     - 1,095,498
     - 63,997
     - 055c8e4
   * - t1
     - stopped in global route
     - -1.086 after the tree, -6.969 after test-mode hold repair
     - -243.6
     - +0.031
     - not read
     - not run
     - not read
     - not read
     - p3's placement with the first clock stage
   * - b1
     - global route, then detailed route as a trial
     - -0.618 after the tree, -2.066 after test-mode hold repair, -2.981 routed
     - -102.9
     - -0.145
     - 0
     - see its record
     - not read
     - not read
     - p7's placement with the clock stage of t1's fixes
   * - b2
     - GDS, detailed route clean
     - -1.056 extracted (slow), -1.438 at global route
     - -12.8
     - -0.122 slow, -0.091 fast
     - 0
     - 0
     - 1,263,481
     - not read
     - c4c94a8 flow on p8's placement
   * - s3
     - DRC of b2
     - not timed
     - not timed
     - not timed
     - none
     - pass
     - as b2
     - as b2
     - 5487661
   * - b3
     - stopped in the ECO's detailed route
     - not quoted
     - not quoted
     - not quoted
     - not read
     - not run
     - not read
     - not read
     - ECO scripts on b2's routed database
   * - b4
     - GDS after the ECO, detailed route clean
     - -2.290 routed, -2.154 after the ECO (extracted as at sign-off)
     - -33.1
     - -0.115 fast, -0.003 slow
     - 0
     - 0
     - 1,264,755
     - not read
     - 0b6b67c flow and the ECO of the record, on p8's placement
   * - b5
     - GDS after the ECO
     - -0.905 trial global route; -0.516 routed, -0.293 after the ECO (extracted as at sign-off)
     - -2.0
     - +0.018 fast, +0.037 slow
     - 0
     - 0 (router), sign-off run s4 not finished
     - 1,094,428 placed, 1,231,337 routed
     - 64,103 placed
     - 19623d3 flow to detailed routing, 68eed2b ECO, synthesis of 997c1e5
   * - b6
     - detailed route; ECO stopped
     - -1.021 global route after repair, -1.268 routed, -0.641 sized (estimate)
     - -64.6 routed
     - +0.002 fast
     - 0 with Metal3 at 0.4 (12 at 0.5)
     - 0 (router)
     - not read
     - not read
     - f4be617 to droute; ECO of 608df61, then 50b4463 (stopped in detailed routing)
   * - b7
     - GDS after the ECO
     - -0.913 trial global route; -0.633 global route after repair; -2.180 routed, -0.671 after the ECO
       (extracted as at sign-off)
     - -6.4
     - +0.031 fast
     - 0
     - 0 (router)
     - 1,131,933 placed, 1,291,581 routed
     - 64,692 placed
     - 608df61 to droute (registered rotator operands), ECO of a35a5dd and d624139
   * - b8
     - detailed route; ECO stopped
     - -0.910 trial global route; -1.559 global route after repair; -3.286 routed
     - -150.7 routed
     - -0.106 fast routed
     - 0
     - 0 (router)
     - 1,140,530 placed
     - 63,473 placed
     - 7158aee (synthesis against 60% of the period), droute of 50b4463
   * - b9
     - GDS after the final ECO
     - b7's database to the capture pass; -0.310 after sizing (estimate on the extraction), -0.522 routed and
       extracted after the final ECO
     - -2.972
     - +0.031 fast
     - 0 in the router (the incremental global route ended with GRT-0115 congestion)
     - 0 (router)
     - 1,292,025 routed
     - as b7
     - b7 to the capture pass, final ECO of 9c30c93 (tries 1 to 4 of the stage not kept, record e3)
   * - s6
     - DRC of b7's GDS, the kit's main and extra rules
     - not timed
     - not timed
     - not timed
     - none
     - pass, 18,738 s
     - as b7
     - as b7
     - b7's GDS
   * - b10
     - GDS after the port and useful-skew ECOs (try 1 of each stopped or not kept)
     - -0.520 after the port ECO; -0.284 routed and extracted after the useful skew, 3 endpoints, the same at
       sign-off (s8)
     - -0.307
     - +0.031 fast
     - none (local guides; the port ECO's long nets on the incremental global route)
     - 0 (router); port ECO try 1: 127 to 222 from the 11th to the 26th iteration, stopped
     - not read
     - as b9 and 34 cells
     - b9's database with the port ECO of 6c206c0 and a first useful-skew script (record e4)
   * - b11
     - GDS after the port and useful-skew ECOs
     - -0.149 routed and extracted, TNS -0.167
     - -0.167
     - +0.031 fast
     - none (local guides)
     - 0 (router)
     - 1,292,334 routed
     - as b9 and 34 cells
     - b10's port ECO result with the useful skew of 3a5eb3c (record e4)
   * - b12
     - setup buffering on b11's result, not kept
     - +0.048 estimated after the repair; -0.109 routed and extracted
     - -0.161
     - +0.031 fast
     - none (local guides over every span)
     - 0 (router), after 51 minutes of detailed routing
     - not read
     - b11 and 1 buffer, 12 resized
     - b11 with ``flow/eco_setup.tcl`` (not in the flow's chain, record e4)
   * - b13
     - as b12 with local guides up to 300 um
     - -0.109 routed and extracted
     - -0.157
     - not read
     - none
     - 0 (router)
     - not read
     - as b12
     - b11 with ``flow/eco_setup.tcl`` (record e4)
   * - r1
     - release run on b11's final database, SIGNOFF FAIL (29 items pass, slack fails)
     - -0.149 at sign-off, 3 endpoints
     - -0.167
     - +0.031 fast
     - none
     - sign-off's drc (main rules) and lvs pass
     - as b11
     - as b11
     - not recorded, release 1.0 (not signed off)
   * - s10
     - DRC of b11's GDS, the kit's main and extra rules
     - not timed
     - not timed
     - not timed
     - none
     - pass, 16,795 s
     - as b11
     - as b11
     - b11's GDS
   * - b14
     - register pull on b11's result, GDS
     - -0.001 routed and extracted (``cos_a_low[23]``); ``sin_a_high[20]`` +0.178
     - -0.001
     - +0.031 fast
     - none (local guides up to 300 um)
     - 0 (router)
     - 1,292,334 routed
     - b11, 5 registers and 3 delay cells moved
     - b11 with the register pull of 92626cc (record e5)
   * - b15
     - sizing on b14's result, GDS
     - +0.066 routed and extracted (+0.061 estimated on b14's extraction)
     - 0
     - +0.031 fast
     - none (local guides up to 300 um)
     - 0 (router)
     - 1,292,364 routed
     - b14, 4 cells resized
     - b14 with the sizing of 821b017 (record e5)
   * - r2
     - release run on b15's final database, SIGNOFF PASS (30 items, record 17 of 17)
     - +0.035 at sign-off
     - 0
     - +0.031 fast
     - none
     - sign-off's drc (main rules) and lvs pass
     - as b15
     - as b15
     - not recorded, release 1.1
   * - s12
     - DRC of b15's GDS, the kit's main and extra rules
     - not timed
     - not timed
     - not timed
     - none
     - pass, 16,163 s
     - as b15
     - as b15
     - b15's GDS
   * - p9a
     - global route, output registers in the synthesis-engine fence
     - -0.909 at global route, -0.768 after its repair
     - -11.7 after repair
     - -0.052 after repair
     - not read
     - not run
     - not read
     - not read
     - d777147 flow with ``flow/place.tcl`` changed in a scratch copy, not committed (record p9)
   * - p9b
     - global route, a fence of its own for the output stream on the east edge
     - -1.024 at global route, -0.442 after its repair
     - -8.3 after repair
     - +0.031 after repair
     - not read
     - not run
     - not read
     - not read
     - d777147 flow with ``flow/place.tcl`` changed in a scratch copy, not committed (record p9)
   * - s13
     - ``make signoff`` from a clean checkout: synthesis to GDS, sign-off, shift run, own checks
     - +0.035 at sign-off, +0.066 in the flow
     - 0
     - +0.031 fast
     - none
     - 0; sign-off's drc and lvs pass
     - 1,292,364 routed
     - 88,852 synthesized; final database byte-identical to b15's
     - 4456f61 (flow files as at 821b017); SIGNOFF PASS, 29 items; one own check fails, macro paths
   * - r3
     - release run on s13's final database, SIGNOFF PASS (30 items, record 17 of 17)
     - +0.035 at sign-off
     - 0
     - +0.031 fast
     - none
     - sign-off's drc (main rules) and lvs pass
     - as s13
     - as s13
     - 4456f61, release 1.2
   * - b16
     - useful-skew ECO, stopped in its detailed route at 14 violations
     - -1.401 routed and extracted, -0.879 after the functional ECO, -0.704 after the final ECO, -0.445 estimated
       after the useful skew
     - -4.65 estimated
     - +0.030 fast after the final ECO
     - not read
     - 14 in the useful-skew ECO's detailed route, stopped
     - not read
     - not read
     - the flow with p9b's ``flow/place.tcl``, from s13's ``pdn.odb``, not adopted (record p9)
   * - s14
     - ``make signoff`` in s13's checkout with ``eco_stream``, stages up to the register pull reused
     - +0.065 at sign-off
     - 0
     - +0.031 fast
     - none
     - 0; sign-off's drc and lvs pass
     - 1,292,364 routed
     - not counted
     - 4b422dd; SIGNOFF FAIL, one electrical item (capture-mode capacitance 300.3 fF); own checks pass
   * - s15
     - ``make signoff`` in s13's checkout with ``eco_stream`` and its pin rewiring, stages up to the register pull reused
     - +0.030 at sign-off and in the flow
     - 0
     - +0.031 fast
     - none
     - 0; sign-off's drc and lvs pass
     - 1,292,439 routed
     - 88,852 synthesized
     - 2607994 (flow files as at 90b9222); SIGNOFF PASS, 29 items; every own check passes
   * - r4
     - release run on s15's final database, SIGNOFF PASS (30 items, record 17 of 17)
     - +0.030 at sign-off
     - 0
     - +0.031 fast
     - none
     - sign-off's drc (main rules) and lvs pass
     - as s15
     - as s15
     - 9a376f3, release 1.3
   * - s16
     - DRC of s15's GDS, the kit's main and extra rules
     - not timed
     - not timed
     - not timed
     - none
     - pass, 14,345 s
     - as s15
     - as s15
     - s15's GDS, in s15's checkout with ``extra_rules = true`` as ``make drc-extra`` writes it
   * - s17
     - ``make signoff`` in the same checkout with ``eco_antenna``, stages up to the sizing reused
     - +0.032 at sign-off and in the flow
     - 0
     - +0.031 fast
     - none
     - 0; sign-off's drc and lvs pass
     - 1,292,488 routed
     - 88,852 synthesized
     - 7244555; SIGNOFF PASS, 29 items; every own check passes; final database byte-identical to trial a6's
   * - r5
     - release run on s17's final database, SIGNOFF PASS (30 items, record 17 of 17)
     - +0.032 at sign-off
     - 0
     - +0.031 fast
     - none
     - sign-off's drc (main rules) and lvs pass
     - as s17
     - as s17
     - 81d994c, release 1.4
   * - x1
     - ``eco_spare`` with shared tie cells on the clean build's detailed-routing database
     - -2.197 (input -2.180)
     - -74.81
     - -0.033 fast
     - none
     - 0; 224 nets moved by the router
     - not computed
     - 700 spares, 200 ties
     - the stage with shared ties, not committed (34d1ece has own ties)
   * - x2
     - as x1 with a tie cell beside each spare, then ``finish``, ``gds`` and the layout checks
     - -2.181 (input -2.180)
     - -74.67
     - -0.033 fast
     - none
     - 0; 270 nets moved; sign-off's routing, drc and lvs pass
     - 1.3068e6 (sign-off)
     - 700 spares, 650 ties
     - 34d1ece
   * - s19
     - clean checkout from synthesis, ``eco_spare``, ``finish`` and ``gds``; whole sign-off run, shift run and own
       checks by hand
     - +0.032 at sign-off and in the flow
     - 0
     - +0.030 fast
     - none
     - 0, 282 nets moved; sign-off's drc (main rules) and lvs pass
     - 1,309,815 routed
     - 88,852 synthesized
     - 3916818 to the antenna stage, 7f3da7d from ``eco_spare``; SIGNOFF PASS, 30 items; own checks pass with
       16732af's layout check

Records:

- p1: trial placement, ``p1_trial_placement.rst``
- g1: Metal5 straps over the standard cells, ``g1_metal5_straps.rst``
- p2a, p2b and p2: engine fences and the reworked floorplan, ``p2_engine_fences.rst``
- p3: the synthesis cosine table turned toward its lanes, ``p3_cos_syn_turned.rst``
- p4: a fence for the synthesis lanes, not adopted, ``p4_lanes_fence.rst``
- f1: the floorplan check and its fault, ``f1_floorplan_check.rst``
- s1: scan stitching and the shift and four-state simulations, ``s1_scan_stitch.rst``
- c1: scan_en timed in capture mode, ``c1_capture_scan_en.rst``
- v1: bench, coverage and mutants on the RTL, ``v1_bench_mutants.rst``
- ci1: CI from a fresh clone, ``ci1_dry_run.rst``
- p5 to p8: placed timing within 5% of the period, ``p8_placed_timing.rst``
- t1 and b1: the first clock trees and test-mode hold repair, ``b1_trial_backend.rst``
- b2, s1 and s2: the first full pass and the whole sign-off runs, ``s1_signoff.rst``
- i1: the IR estimate's resistances, ``i1_ir_resistances.rst``
- s3, b3 and b4: DRC of b2 and the ECO after routing, ``b4_eco.rst``
- e1: incremental routing in the ECO stage, on b4's routed database, ``e1_incremental_eco.rst``
- e2: placement and global-route estimates against extraction, on b4, ``e2_estimate_calibration.rst``
- r1: the RTL comparison and flops merged in synthesis, ``r1_rtl_check.rst``
- h1: hand-off timing models against the netlist, on b4, ``h1_timing_model.rst``
- i2: IR maps of run s2, ``i2_ir_maps.rst``
- w1: supply charge per shift edge, from a power run windowed on shift, on b2, ``w1_shift_peak.rst``
- t2: the faulty-SRAM MBIST test on the final netlist of b4, ``t2_mbist_final.rst``
- b5 and s4: the synthesis side laid out along its data flow, clk entering mid-south, and the sign-off run on
  b5, ``b5_floorplan.rst``
- g2: the gate-level shift bench on b5's final netlist, ``g2_gatesim_shift.rst``
- k1: clock skew balancing in the functional ECO, on b5's routed database, ``k1_clock_balance.rst``
- b6 to b8: registered rotator operands, the synthesis delay target and clock balancing, ``b7_datapath.rst``
- s5: the whole sign-off run on b7's final database, without a verdict (see Lineage of the final database), and
  the starting point of ``e3_final_eco.rst``
- b9 and e3: the final ECO stage on b7's routed database, ``e3_final_eco.rst``
- s6: DRC with the kit's extra rules on b7's GDS, pass (``s6_drc.txt``)
- s7: the whole sign-off run on b9, SIGNOFF OPEN on slack and electrical (``s7_signoff.txt``), ``e3_final_eco.rst``
- b10 to b13, s8, s9 and r1: port buffers and useful skew, the sign-off runs on them (``s9_signoff.txt``) and the
  release run (``r1_release.txt``), ``e4_ports_skew.rst``; s10: DRC with the kit's extra rules on b11's GDS, pass
  (``s10_drc.txt``)
- p9a and p9b: the output stream's registers placed beside their pins, to global route, ``p9_output_stream.rst``
- b14, b15, s11 and r2: the register pull and the sizing on the extraction, the closure run on b15
  (``s11_signoff.txt``) and the release run r2, SIGNOFF PASS (``r2_release.txt``), ``e5_pull_size.rst``; s12:
  DRC with the kit's extra rules on b15's GDS, pass (``s12_drc.txt``)
- s13: ``make signoff`` from a clean checkout, SIGNOFF PASS, the shift run and the project's own checks, of
  which the macro-path check fails (``s13_signoff.txt``); the hand-off views and their model check from the same
  checkout, ``h1_timing_model.rst``
- r3: the release run on s13's final database, SIGNOFF PASS, release 1.2, ``r3_release.txt``
- v4: bench, coverage and mutants with the pipelined AHB master, survivor 30 caught, ``v1_bench_mutants.rst``
- b16: p9b's output-stream fence through the flow, stopped in its useful-skew ECO, not adopted,
  ``p9_output_stream.rst``
- a1: antenna ratios decided layer by layer on s13's GDS, ten nets over 200, ``a1_antenna_strict.rst``
- t1, t2, s14a and s14: the output stream ECO (``eco_stream``), its trials and ``make signoff`` with it in the
  clean checkout of s13, SIGNOFF FAIL on one capacitance item (``s14_signoff.txt``), ``e6_stream_eco.rst``
- s15: ``make signoff`` in the same checkout with the stage's scan-enable and reset rewiring (commit 90b9222):
  SIGNOFF PASS, the shift run and every own check pass (``s15_signoff.txt``), ``e6_stream_eco.rst``; the hand-off
  views and their model check on it, ``h1_timing_model.rst``
- r4: the release run on s15's final database, SIGNOFF PASS, release 1.3, ``r4_release.txt``
- s16: DRC with the kit's main and extra rules on s15's GDS, pass (``s16_drc.txt``)
- r5: the release run on s17's final database, SIGNOFF PASS, release 1.4, ``r5_release.txt``
- s17: ``make signoff`` with the antenna stage, SIGNOFF PASS, the shift run and every own check pass
  (``s17_signoff.txt``)
- s18: DRC with the main and extra rules on trial a6's GDS, whose shapes are s17's, stopped before its last deck
  ended, no result and no record (see Lineage of the final database)
- a3 to a6: antenna diode trials on s15's sizing result, ``a1_antenna_strict.rst``
- v5: bench, coverage and mutants with the accesses in the first ``hclk`` cycle after ``rst_n``, ``hresetn``
  and ``trst_n`` are released together (review row R5): bench 15 of 15, coverage 3 of 3 (lines 99.063%,
  branches 96.534%), mutants 2 of 2 (28 of 30 and 17 of 20 caught, the five known survivors)
- d1: capacitance of the kit's decap cells from its device models in ngspice, ``d1_decap_capacitance.txt``
- x1 and x2: the spare and decap stage tried on the clean build's detailed-routing database, with shared and with
  own tie cells, and a sign-off run of the layout checks on x2, ``x1_spare_decap.rst``
- s19: the release 1.5 database (the flow with ``eco_spare``) built from synthesis in a clean checkout, its whole
  sign-off run SIGNOFF PASS (30 items, record 17 of 17 against s17's figures), its shift run and every own check
  passing, the layout check with a script corrected after the run, all started by hand and not as one ``make
  signoff`` (``s19_signoff.txt``); the shift charge table and the IR maps made from it
- v6: the reset and D-change mend on the RTL, its bench parts and reset race test with their failures on the
  unmended RTL, and bench, coverage and mutants on it, ``v6_reset_mend.rst``
- ci3: ``.ci/run`` in a fresh clone at commit 4f331a3 with an empty HOME and THREADS=4, beside the layout run
  s20: 15 of 15 steps passed in 1,504 s, the reset race test and its fault twin among them
- s20: the layout of the mended RTL from synthesis in a clean checkout at 8 threads, commit 85c2023 up to ``eco``
  and 03cd8ab from ``eco_final`` on (a changed net beside a macro keeps the global route's guides), run to its
  GDS with clean routing and setup -0.314 ns after ``eco_spare``, with its stage times against s19's and the
  shorts that stopped ``eco_final`` (``s20_layout.txt``); not signed off, since the RTL changed again (v7)
- v7: the mend of reset-torn writes (commit 2fdc35b), the reset race test's case e with its fault twin, the
  regenerated unmended twin and the bench, ``v7_reset_torn.rst``
- s21: the layout of the RTL at commit 2fdc35b from synthesis in a clean checkout at 8 threads, started in the
  session of record v7; global route ended at slow setup -1.108 ns (TNS -90.1) and fast hold -0.111 ns, before
  detailed routing and the ECO stages, which were running when these notes were written
- ci4: ``.ci/run`` in a fresh clone at commit 8958ceb with an empty HOME and THREADS=4, beside s21: 16 of 16
  steps passed in about 26 minutes, the reset race test with case e and both fault twins among them
- v8: table writes that ``rst_n`` meets (RTL commit b029281), the reset race test's case f with its fault twin,
  ``v8_table_writes.rst``
- s21 was stopped in detailed routing when the RTL changed at commit b029281, and its databases were left unread.
- s22: the layout of the RTL at commit b029281 from synthesis in a clean checkout at 8 threads; functional ECO at
  -0.319 ns, final ECO at -0.259 ns and fast hold 0.034 ns routed and extracted, in ``eco_skew`` when these notes were
  written, with its stage
  times against s20's (``s22_layout.txt``)
- e7: buffers at weak drivers and a second round in the sizing ECO, three trials on s20's ``eco_stream`` database,
  from -0.314 ns to -0.052 ns routed and extracted, ``e7_size_buffers.rst``
- ci5: ``.ci/run`` in a fresh clone at commit 1c30c38 with an empty HOME and THREADS=4, beside s22: 17 of 17 steps
  passed in 1,777 s, the reset race test with case f and its three fault twins among them
- s23: the layout of the RTL at commit b029281 from synthesis in a clean checkout at commit 08d103b, 8 threads,
  repeating s22 (whose build folder was lost) line for line through the port ECO; the useful skew at -0.023 ns and
  the register pull at +0.014 ns, and the output-stream move at -0.250 ns setup and -0.021 ns hold, routed and
  extracted, ``s23_layout.txt``
- e8: the sizing ECO of commit a582a6d on s23's functional ECO database (trial A): a buffer for one endpoint cost
  another 0.22 ns while the worst slack held, ``e8_size_neighbours.rst``
- ci6: ``.ci/run`` in a fresh clone at commit 08d103b with an empty HOME, on 7 cores of its own beside s23: 17 of 17
  steps passed in about 36 minutes
- q1: ``make signoff`` of a clean checkout at commit cb81a0d on two other machines, SIGNOFF FAIL on setup (-0.097 ns),
  hold (-0.0205 ns), slew and capacitance, and clock-pin slew (704.29 ps), from its printed lines only,
  ``q1_signoff.txt``
- s24: the layout of cb81a0d again from synthesis in a clean checkout (THREADS=8), to read q1's misses, stopped
  after the port ECO; the causes of q1's clock-pin slew and slew misses, ``e9_clock_pin_slew.rst``
- e9: the functional ECO with the clock balancing's slew limit (commit b4f6aa6) on s24's routed database: setup
  -0.315 ns and hold 0.031 ns routed and extracted, 5 register clock pins over 150 ps at typical (0.178 ns, against
  13 and 0.704 ns), ``e9_clock_pin_slew.rst``
- e10: ``eco_final`` with the slew resizing (commit b4f6aa6) on s24's capture pass database: ``fanout16394`` from
  buf_1 to buf_2, 1.786 ns at slow on the extraction against 3.30 ns; routed and extracted -0.242 ns setup, 0.034 ns
  hold, and no slew, capacitance or fanout pin over in the flow's report, ``e9_clock_pin_slew.rst``
- e11: the functional ECO of commit a839224 (leaf buffers at clock pins over 0.16 ns at slow on the first
  extraction) on s24's routed database: 6 leaf buffers, setup -0.315 ns and hold 0.031 ns routed and extracted,
  no register clock pin over 150 ps at typical by the diagnostic, ``e9_clock_pin_slew.rst``
- e12: the memory-output buffers of ``eco_final`` (commit 3389017) alone on s24's capture database: 5 outputs
  above 57.6 fF buffered, ``B_DOUT[15]`` of ``u_regroup.u_rg_buf0`` at 64.27 fF among them, not routed,
  ``e12_memory_outputs.rst``
- e13: the capture-mode fanout mend of ``eco_ports`` (commit 8415505) on s24's ``eco_final`` database:
  ``fanout16387/X`` hands 4 of 9 loads to a buffer, not routed, ``e12_memory_outputs.rst``
- e14: a trial chain at commit 245eed6 from e11's functional database, stopped with the session in its capture
  pass; shift hold 0.022 ns after ``eco_shift``, ``e12_memory_outputs.rst``
- ci7: ``.ci/run`` in a fresh clone at commit aa22e6b, stopped by hand after its first step (passed) when commit
  bbc6773 changed the bench and the new twin; no result
- ci8: ``.ci/run`` in a fresh clone at commit 39400e0 with an empty HOME, THREADS=7 on 7 cores of its own beside s24:
  18 of 18 steps passed in 2,066 s (sum of the step times), ``mbist-restart-fault`` in 77 s
- c9: the layout of the RTL at commit b029281 from synthesis in a clean checkout, flow code of commit 779d212,
  THREADS=14, with ``make signoff``: every stage through the output-stream ECO routed with 0 violations, setup
  -0.691 ns after the move and -0.045 ns after the sizing's first round, hold +0.032 ns; in progress when recorded,
  ``c9_layout.txt``
- m1: the bench's MBIST run timed against the 5,120 port A accesses of March C-, table writes before its second
  run, and the fault twin of a start that leaves the element or the address as it was, ``m1_mbist_restart.rst``
- RTL freeze, ``rtl_freeze.rst``

The layout pictures are drawn by ``flow/layout_image.py``, each unit's cells in its own colour and the macros
named: ``place.png`` is the placement of run b7 and ``route.png`` the routed layout of run s19 (b7's placement after the
final, port, useful-skew, register-pull, output-stream, sizing and antenna ECOs and the spare and decap stage, the
spare cells drawn in a colour of their own), as ``flow/gds.sh`` drew it in that build.

Lineage of the final database
-----------------------------

Every release comes from b7's placement and a chain of ECO stages on it. Each database in the table starts from
the one in the row above, and the rows of the run table give its commit. Setup is functional at the slow corner,
at sign-off where a sign-off run read the database.

.. list-table::
   :header-rows: 1

   * - Database
     - Adds
     - Sign-off and release runs
     - Setup (ns)
     - Release
   * - b7
     - the flow to detailed routing with registered rotator operands, and the ECO passes
     - s5, without a verdict
     - -0.671
     - none
   * - b9
     - b7 to the capture pass, then the final ECO (record e3)
     - s7, OPEN on slack and electrical
     - -0.522
     - none
   * - b11
     - the port ECO and the useful-skew ECO (record e4)
     - s9 (OPEN on slack) and r1 (FAIL on slack)
     - -0.149
     - 1.0, not signed off
   * - b14
     - the register pull (record e5)
     - none
     - -0.001 in the flow
     - none
   * - b15
     - the sizing on the extraction (record e5)
     - s11 (FAIL only on the stale pending row of the setup miss) and r2 (PASS)
     - +0.035
     - 1.1
   * - s13
     - the same stages rebuilt by ``make signoff`` from a clean checkout, byte-identical to b15
     - s13 (PASS, with the macro-path check failing) and r3 (PASS)
     - +0.035
     - 1.2
   * - s15
     - ``eco_stream`` with its pin rewiring after the register pull, and the sizing again (record e6)
     - s15 and r4, both PASS
     - +0.030
     - 1.3
   * - s17
     - ``eco_antenna`` after the sizing (record a1)
     - s17 and r5, both PASS
     - +0.032
     - 1.4

Run s5 ended every item but DRC, which ran with the kit's extra rules and had not ended when the work stopped,
so s5 has no verdict and wrote no ``signoff.csv``. Its setup and its three capacitance pins and one fanout pin
at slow were the starting point of the final ECO.

The clean checkout was cloned at commit 92626cc with an empty build folder and built to GDS over three sessions.
Each session resumed make at a later commit whose flow files were unchanged, and ``make signoff`` ran there at
4456f61 as s13. Later runs pulled the same checkout forward and reused by content every stage whose inputs had
not changed. s14 and s15 reused the stages up to the register pull, and s17 those up to the sizing. s17's final
database is byte-identical to trial a6's, and its GDS differs from a6's only in the dates of 1,351 library and
structure records, so a6's strict antenna check holds for s17's shapes. The committed ``signoff.csv`` was written
by s17's ``--record``.

``eco_stream`` moves the 13 output-stream registers that stood north of ``syn_state``, while their ``m_axis``
pins lie south of it, beside their ports with their fan-in, the ready select's detour and their clock leaf. Their
scan-enable and reset pins move to the nearest net of the same buffer tree. ``eco_antenna`` traces each gate that
the strict antenna check lists to its pin in the cell's layout and puts a diode at that pin. On s13's and s14's
GDS the strict check found ten nets over 200 (worst 235.1), and on a6's GDS one is left, a flop's clock pin at
200.7, because the stage does not reroute clock wiring.

Misses on the way
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Miss
     - What followed
   * - s13
     - SIGNOFF PASS, but the macro-path check found two hops past ``syn_state`` (worst path slacks +0.131 and
       +0.235 ns)
     - the output-stream ECO, ``eco_stream`` (record e6)
   * - p9a
     - output registers placed in the synthesis-engine fence, setup and hold lost at global route
     - not adopted (record p9)
   * - b16
     - p9b's fence of the output stream's own, taken through the flow, ended its useful-skew ECO at -0.445 ns
       estimated against -0.042 ns for b7's placement at the same point
     - not adopted (record p9)
   * - s14
     - ``eco_stream`` without the pin rewiring, SIGNOFF FAIL on one capture-mode capacitance item, 300.3 fF at a
       ``buf_1`` whose scan-enable net the stage had left running past the macro to a moved register
     - the rewiring of commit 90b9222, run in s15 (record e6)

DRC with the extra rules
~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off run and the release runs leave the kit's extra DRC rules out, as the sign-off command does for
a release of over 10,000 cells (``[decks]`` in ``signoff/squall_chn.toml``). ``make drc-extra`` runs the main
and extra rules on the final GDS in a run of its own. Those runs are s6 on b7's GDS, s10 on b11's, s12 on b15's
and s16 on s15's, and all four pass. s13's GDS differs from b15's only in record dates, so s12 covers release
1.2. s16 ended after release 1.3 was made, and covers it.

Run s18, on a6's GDS with s17's shapes, was stopped with the session before its last deck ended. It gave no
result and has no record, so DRC with the extra rules on s17's shapes is open. It will be run on the next
release's GDS. s15's GDS, which passed, differs from s17's by nine diodes and 161 rerouted nets.

Views made again from s17
~~~~~~~~~~~~~~~~~~~~~~~~~

After s17's ``make signoff``, ``make handoff``, ``make check-model`` and ``make check-model-fault`` ran in the same
checkout at commit 81d994c (record h1). The model check has run on b4, b7, b9, b11, b15, s13, s15 and s17.
``make ir-maps`` and ``make shift-peak`` there wrote the committed IR maps, their table and the shift charge
table from s17's run folders (records i2 and w1). They read as s15's within 0.001 mW and 0.1 pC. Against
s13's tables, the worst shift-workload node on VDD is another filler cell at the same drop.

The landing CI of commit 2607994 passed in 1,358 s. Its lines are not kept in a record.
