Squall-CHN release notes
========================

Release 1.5, in preparation
---------------------------

Release 1.5 is not made yet. It will be the final database of the mended RTL's layout, run c9 (commit 779d212,
RTL of commit b029281), once its ``make signoff`` passes. Changes from release 1.4:

- The RTL mends seven reset and crossing faults (records v6, v7 and v8). The ``hclk`` copy of bank and D has no
  reset and a void flag, and the ``clk`` side restores bank and D 12 cycles after its reset, so ``rst_n`` alone
  keeps them after an ``hresetn`` and the race of the two resets gives exactly the old setting or the default.
  The copy is kept in two halves, and a write goes to the half not in use, so an ``hresetn`` at its edge
  cannot tear the half that ``rst_n`` restores. The alive flag reaches the AHB state
  machine only through a second synchronizer on ``hclk``. A table write that ``rst_n`` meets lands whole or not
  at all. The MBIST result fields keep their values across ``rst_n``. A change of D written after slot 127 has
  started takes effect at the next slot 0. The assertions are disabled in test mode.
- The bench checks these cases, and the reset race test (cases a to f) with its fault twins models the split
  edges that a zero-delay simulation cannot show.
- The spare-cell reserve and the decap cells of the stage ``eco_spare`` (records x1 and s19).
- The flow's ECO stages keep register clock pins within 150 ps at typical, buffer memory outputs near their bus's
  capacitance limit, mend capture-mode fanout and repair hold after the output-stream move.
- The interface and the specification close three false statements and six gaps, and state the mended reset
  behaviour.

What is still to run: the layout to GDS, ``make signoff`` with the record, the release run, ``make handoff`` with
the model check, ``make drc-extra`` and the strict antenna check on the new GDS.

Release 1.4
-----------

Release 1.4 is the final database of run s17: ``make signoff`` in the clean checkout of run s13, as for release
1.3, pulled to commit 7244555. Its stages up to the sizing were up to date by content (release 1.3's), and its
antenna stage (``eco_antenna``), final database and GDS ran. The release run r5 is ``signoff run
signoff/squall_chn.toml --release`` on it, in the same checkout at commit 81d994c. Its summary is in
``runs/r5_release.txt``. The release was made at commit 3916818.

The release run ends in SIGNOFF PASS, with 30 items passed and the record's 17 figures matched. ``make signoff``
(s17) ends with 0 failed steps: SIGNOFF PASS with 29 items, the shift-workload run passing power and IR, and every
own check passing (``runs/s17_signoff.txt``). Functional and MBIST setup at the slow corner is +0.032 ns at
sign-off, hold +0.031 ns at fast, clk register skew 0.588 ns at slow. Changes from release 1.3:

- Nine antenna diodes at the pins of gates that break the antenna ratio when it is decided layer by layer, each
  gate traced to its pin in the cell's layout (record a1): of the ten nets over 200 in that reading, one is left,
  a flop's clock pin at 200.7. Sign-off's antenna item passes, as before.
- The hand-off views, their model check, the IR maps and the shift charge table were made again from s17 and read
  as release 1.3's within 0.1 pC and 0.001 mW.

What is still open:

- DRC with the kit's main and extra rules on this GDS's shapes was not completed. Run s18, on trial a6's GDS,
  whose records differ from s17's only in their dates, was stopped with the session before its last deck ended,
  so it has no result and is not recorded. It will be run on the next release's GDS. The extra rules passed on
  release 1.3's GDS (s16), which differs from this one by nine diodes and 161 rerouted nets.
- Antenna ratios decided layer by layer leave one net over 200, a flop's clock pin in ``u_latcoef`` at 200.7
  (record a1). The diode stage does not reroute clock wiring, and the ratio is under the 220 that the sign-off
  command's notes let stand. Sign-off's antenna item passes.
- Density was not checked, because metal fill is left to the chip.
- Mutant survivors 11 and 107 (registers without reset that are loaded before any use) change no port, and no
  test catches them (record v1).

Release 1.3
-----------

Release 1.3 is the final database of run s15: ``make signoff`` in the clean checkout of run s13 (cloned with an
empty build folder and built from synthesis), pulled to commit 2607994, whose stages up to the register pull were
up to date by content and whose output-stream ECO (``eco_stream``), sizing, final database and GDS ran again. The
release run r4 is ``signoff run signoff/squall_chn.toml --release`` on it, in the same checkout at commit 9a376f3.
Its summary is in ``runs/r4_release.txt``. The release was made at commit 4b36dd1.

The release run ends in SIGNOFF PASS, with 30 items passed and the record's 17 figures matched. The whole
sign-off run of ``make signoff`` (s15) ends in SIGNOFF PASS, its shift-workload run passes power and IR, and every
one of the project's own checks passes, so ``make signoff`` ends with 0 failed steps (``runs/s15_signoff.txt``).
Functional and MBIST setup at the slow corner is +0.030 ns at sign-off, hold +0.031 ns at fast, clk register
skew 0.588 ns at slow. Changes from release 1.2:

- The 13 output-stream registers that stood north of ``syn_state`` while their ``m_axis`` pins lie south of it
  move beside their ports with their fan-in, the ready select's detour and their clock leaf, and their scan-enable
  and reset pins move to the nearest net of the same buffer tree (record e6). No driver-to-load hop among the 100
  worst paths passes a macro any more (``make check-macro-paths``: 3,412 hops).
- The pins, macros, grid and outline are those of release 1.2; the RTL is unchanged.
- The IR maps and the shift charge table were made again from s15's run folders: the same drops to 0.001% and
  the same worst staggered shift edge, 388.1 pC. The hand-off views were made again from s15's final database;
  their timing models read within 1.0 ps of the netlist for setup (record h1).

DRC with the kit's main and extra rules on release 1.3's GDS was still running when the release was tagged; it
passed after the tag, in a run of its own (s16, ``runs/s16_drc.txt``).

What is still open:

- Antenna ratios decided layer by layer, on s13's and s14's GDS: ten nets over 200, four over 220 (worst 235.1),
  at SRAM address gates, a buffer input and a flop's clock pin (record a1); sign-off's antenna item passes. The
  diode stage ``flow/eco_antenna.tcl`` is on trial and not in the flow.
- Density was not checked; metal fill is left to the chip.
- Mutant survivors 11 and 107 change no port, and no test catches them (record v1).

Release 1.2
-----------

Release 1.2 is the final database of run s13: ``make signoff`` from a clean checkout at commit
4456f61, which built the flow from synthesis to GDS with the build folder empty. That database is
byte-identical to run b15's, from which release 1.1 went out, and its GDS differs from b15's only
in the dates of its records. The release run r3 is ``signoff run signoff/squall_chn.toml
--release`` on it, in the same checkout; its summary is in ``runs/r3_release.txt``. The release
was made at commit d68c549, and the later commits up to the tag ``v1.2`` change only documents
and run records.

The release run ends in SIGNOFF PASS, with 30 items passed and the record's 17 figures matched.
The whole sign-off run of ``make signoff`` (s13) ends in SIGNOFF PASS too, with the shift-workload
run passing power and IR, and the project's own checks pass except the macro-path check, so
``make signoff`` ends with one failed step (``runs/s13_signoff.txt``). Functional and MBIST setup
at the slow corner is +0.035 ns at sign-off, hold +0.031 ns at fast. Changes from release 1.1:

- The design is unchanged. The bench has a pipelined AHB-Lite master and checks in every cycle
  that ``hrdata`` changes only as an access ends, as the Interface section now states; it catches
  mutant survivor 30 (record v1, run v4).
- The whole sign-off run leaves the kit's extra DRC rules out, as a release of this size does;
  ``make drc-extra`` runs them on the final GDS alone. They passed on b15's GDS (s12).
- The hand-off views and their model check, the IR maps and the shift charge table were made
  again from the clean checkout and read as release 1.1's.

What is still open:

- Two driver-to-load hops past the synthesis state macro among the 100 worst paths, on paths with
  +0.131 and +0.235 ns of slack in the flow (``make check-macro-paths``). Sign-off's worst setup
  path (+0.035 ns, ``m_axis_tready`` to ``m_axis_tdata[9]``) runs through the first. A fence of
  the output stream's own (record p9) was being taken through the flow. That run, b16, was
  later stopped and the fence not adopted. Release 1.3 closes the item with the output-stream ECO.
- Density was not checked; metal fill is left to the chip.
- Mutant survivors 11 and 107 change no port, and no test catches them (record v1).

Release 1.1
-----------

Release 1.1 is the final database of run b15, built by the flow of commit 821b017: release 1.0's
database (run b11) after the register pull of 92626cc (run b14) and the sizing on the extraction
of 821b017 (record e5). The release run r2 is ``signoff run signoff/squall_chn.toml --release``
on that database; its summary is in ``runs/r2_release.txt``. The release was made at commit
9e910e0, and the repository marks it with the tag ``v1.1``.

The release run ends in SIGNOFF PASS, with 30 items passed and the record's 17 figures
matched. The project counts the block signed off only once ``make signoff`` from a clean
checkout gives SIGNOFF PASS, which has not yet run to its end (see below). Functional and MBIST setup at the slow corner is +0.035 ns at
sign-off (s11, r2), hold +0.031 ns at fast. Changes from release 1.0:

- Five registers of setup endpoints moved next to the gates that drive their D pins, three of
  them with their useful-skew delay cells, and four cells resized on the extraction. The pins,
  macros, grid and outline are those of release 1.0.
- clk register skew is 0.587 ns at slow (0.540 ns in release 1.0), within the specification's
  0.60 ns. The hand-off views, IR maps and shift charge figures are b15's, and read as 1.0's
  within 0.1 pC, 0.001 mW and 0.1 ps.

DRC with the kit's main and extra rules, which a release leaves out at this size, passes on b15's
GDS in a run of its own (s12, ``runs/s12_drc.txt``), as on b11's (s10).

What is still open:

- Two driver-to-load hops past the synthesis state macro among the 100 worst paths, on paths with
  +0.131 and +0.235 ns of slack (``make check-macro-paths`` on b15). Sign-off's worst setup path
  (+0.035 ns, ``m_axis_tready`` to ``m_axis_tdata[9]``) runs through the first.
- Density was not checked; metal fill is left to the chip.
- ``make signoff`` from a clean checkout has not run to its end, so the project does not yet count
  the block signed off. A clean build reproduced the databases of b7, b9 and b11 byte for byte from
  synthesis to the port ECO, and was in the useful-skew ECO when this release was tagged.

Release 1.0
-----------

Release 1.0 is the final database of run b11, built by the flow of commit 3a5eb3c: run b7's
routed database (flow of commit 608df61, ECO passes of a35a5dd and d624139), the final ECO of
9c30c93, the port ECO of 6c206c0 and the useful-skew ECO of 3a5eb3c. The release run r1 is
``signoff run signoff/squall_chn.toml --release`` on that database; its summary is in
``runs/r1_release.txt``. The release was made at commit 31b3297, and the repository marks it
with the tag ``v1.0``.

**The block is not signed off.** The release run ends in SIGNOFF FAIL: 29 items
pass, and ``slack`` fails, since a release allows no open item. Functional and MBIST setup at the
slow corner miss by 0.149 ns at three endpoints.

What the release holds:

- The RTL, frozen, with the rotator change after the freeze and its reason (``runs/rtl_freeze.rst``).
- The flow from synthesis to GDS (``make gds``), its ECO stages, and the hand-off views of
  ``make handoff``: GDS, the final netlist with and without physical-only cells, SPEF at the slow
  and fast corners, the SDC of each mode, a LEF abstract and a Liberty timing model for each
  corner. None of the views is in the repository; each is built by its generator.
- The specification, the interface, the review table, the test notes, the integration notes and
  the run records.

What is still open, with its figure and run:

- Functional and MBIST setup at the slow corner: -0.149 ns, 3 endpoints (sign-off s9 on b11),
  in the rotator products of the lattice engines. The chip must not rely on 120 MHz at the slow
  corner until this closes.
- Two driver-to-load hops past the synthesis state macro among the 100 worst paths, on paths with
  +0.131 and +0.235 ns of slack (``make check-macro-paths`` on b11).
- Density was not checked; metal fill is left to the chip. DRC with the kit's extra rules, which
  a release leaves out at this size, passes on b11's GDS in a run of its own (s10,
  ``runs/s10_drc.txt``).
- ``make signoff`` has not been run from a clean checkout in one piece.

Everything else that sign-off judges passes on b11 (run s9): hold in every mode and corner,
slew, capacitance and fanout in every mode, port buffers, clocks, IR at the functional workload
(and at the shift workload in its own run on b11), DRC with the kit's main rules, LVS, the RTL
comparison, the gate-level bench, coverage, and mutants with six survivors (record v1). The
project's own checks pass on b11 except the macro-path check: utilization, hold-buffer share,
register skew and insertion, scan group shares, the scan shift and four-state simulations on the
final netlist, the faulty-SRAM MBIST test, and the timing models against the netlist.
