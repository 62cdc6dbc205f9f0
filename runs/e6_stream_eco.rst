Output stream ECO (stage eco_stream; trials t1 and t2, run s14)
================================================================

The macro-path check fails on b15 and on the clean build of ``make signoff`` (s13) with two hops past
``syn_state``, both on the output stream's paths from ``m_axis_tready`` to ``m_axis_tdata`` (record p9). Two
placement attempts missed on setup: p9a at global route, and p9b's fence through the flow as run b16. This stage
takes the other way: it leaves b7's placement and every ECO before it as they are, and moves only the cells
concerned on the routed result of the sizing (``flow/eco_stream.tcl``, between ``eco_size`` and ``finish``).

It moves the output-stream registers whose box to their port, widened by 25 um, takes in part of a macro (13 of
the 20 on the clean build: ``m_axis_tdata`` 0, 1 and 8 to 15, ``m_axis_tid``), the cells of their fan-in that
stand past the macro and whose loads all move or stand on the port's side (36 cells in four levels), and chains
of cells past the macro that join two cells of the port's side (detours). Registers go beside their ports, each
other cell to the middle of the pins that pull it: moved cells already placed and cells on the port's side. The
leaf buffer whose eight loads all move goes with them; the five registers that shared a leaf with cells that stay
go to the nearest leaf net of the same clock with room under the fanout limit of 8. The moved cells are legalized
with their neighbours and their nets routed again, as in the register pull.

Trials on a copy of the clean build's ``eco_size`` database (scratch build folder, 8 threads), the flow's own
lines (``logs/eco_stream.log``):

- t1, local guides up to 300 um, and each fan-in cell pulled by all its pins. The detailed route started with
  1,677 violations and was at 92 after 23 iterations, the last one 27 minutes long; it was stopped. A probe of
  the same placement, routed for three iterations only, left 269 violations: 189 Metal4 shorts, 32 Metal4
  spacing, 39 on Metal5 and Via4, all over ``syn_state`` at x 2,350 to 2,450 um, on the nets from the ``o21ai``
  gates ahead of the registers to their moved fan-in. Those gates had been pulled by their unmoved inputs north of
  the macro as well as by their registers, so they landed in the row on the macro's north edge, and their nets'
  local guides, the box of their pins, ran straight over the macro.
- t2, local guides up to 100 um (the macro is 137 um tall, so nets across it take the global route), and a cell
  pulled only by moved cells already placed and cells on the port's side. Detailed route clean after four
  iterations, and after the antenna rounds. Routed and extracted: setup -0.045 ns (TNS -0.093), hold +0.031 ns
  (the sizing's result: +0.066 and +0.031). The macro-path check on it: 100 paths, 3,095 hops, two fail, both on
  paths with +0.106 ns: ``fanout428/X -> _139530_/B`` and ``fanout267/X -> max_length8629/A``. The first hop of
  s13 (``_139589_/Y -> wire8640/A``) is gone. The two left are one detour: the ``or2`` ``_139530_`` and the
  buffer ``fanout267`` stand north of ``syn_state`` at y 635 to 643 um, between ``fanout428`` and
  ``fanout930`` south of it and their loads south of it. The new worst path, ``m_axis_tready`` to
  ``u_axis_out.entry[1][16]``, lost 0.283 ns: ``fanout929`` drives 123 fF against 74 fF before, and
  ``fanout930``'s net, which runs north to the detour, took 11 antenna diodes in the antenna rounds.

The committed stage adds the detour rule: on the nets that the moving cells and their drivers drive, a chain of
up to four cells past the macro whose inputs come from the port's side and whose loads stand there moves too.
On the clean build it finds two: ``_139530_`` and ``fanout267``, and ``wire13036`` and ``wire13035``, the
buffers between ``m_axis_tdata[8]``'s register and its port (54 cells move in all).

Run s14a: ``make signoff`` in the clean checkout of s13 at commit 016281e, the stage after the sizing (every stage
before it reused by content). 54 cells move (13 registers, 36 fan-in cells, 4 detour cells, 1 leaf buffer; 5
registers change leaf net); the detailed route is clean after four iterations and again after the antenna
rounds. Routed and extracted: setup -0.149 ns (TNS -1.496), hold +0.031 ns; the ten worst endpoints are
``u_axis_out.entry[1][*]``'s D pins, on the paths from ``m_axis_tready`` through the select fan-out, as in t2.
The macro-path check (``CHECK_DB`` and ``CHECK_SPEF`` on the stage's database and slow extraction) passes: 100
paths, 3,152 hops, none past a macro. The detour search had used the name of the stage's output as a variable, so
the database was written under a net's name and ``finish`` stopped with ORD-0007; make signoff ended there.

Since commit 4da5184 the stage runs after the register pull and the sizing after it, so that the sizing times the
ready select's buffers on the extraction of the move (it took b14 from -0.001 to +0.066 ns, record e5), and the
variable has a name of its own. Run s14 is ``make signoff`` in the same checkout at commit 4b422dd, from
``eco_stream`` on (every stage before it up to date by content). Its ``eco_stream`` on the register pull's result
(-0.001 ns, TNS -0.001): detailed route clean after four iterations and the antenna rounds, 1,773 s; routed and
extracted, setup -0.009 ns (TNS -0.009), hold +0.031 ns, worst endpoint ``u_syn_lattice.u_rotator.cos_a_low[23]``
(the endpoint that the sizing closed on b14), then ``u_axis_out.entry[1][16]`` at +0.03 ns. The macro-path check
on the stage's database and slow extraction passes: 100 paths, 3,153 hops, none past a macro.

The sizing then ran on that extraction (1,178 s): -0.009 ns before, +0.063 ns after sizing on the extraction,
+0.065 ns (TNS 0) routed and extracted, hold +0.031 ns (``logs/eco_size.log``). ``finish`` and ``gds`` followed
(144 s and 51 s). The final database (sha256 fd478f4d...) reads, in ``reports/final_summary.txt``: slow setup
+0.065 ns, hold +0.060 ns; fast setup +1.871 ns, hold +0.031 ns. The macro-path check on it, run by hand while
sign-off ran (``make check-macro-paths`` reads the same files): 100 paths, 3,353 hops, passed.

The whole sign-off run of s14 (``runs/s14_signoff.txt``) ends in SIGNOFF FAIL with 28 checks passed and one
failed: electrical, 36 of 37 items, ``capacitance/capture/slow_1p08V_125C``: ``fanout7940/X`` at 300.3 fF
against 300 fF. Setup is +0.065 ns and hold +0.031 ns at sign-off (its figures line), DRC with the kit's main
rules and LVS pass. ``fanout7940`` is a ``buf_1`` at x 1,840 um, y 638 um, north of ``syn_state``, on the scan
enable tree; in ``eco_pull.odb`` its eight loads are six ``syn_coef`` registers beside it, an ``u_eq`` register,
a buffer and ``m_axis_tdata[8]``'s register at x 2,124 um, y 635 um. ``eco_stream`` moved that register to x
2,405 um, y 306 um beside its port and left its scan enable on the net, which now runs past the macro. The
functional mode holds the scan enable at 0, so neither the stage's functional electrical report nor the
macro-path check saw the net; the capture mode times it.

Commit 90b9222 adds to the stage: each moved register's ``SCE`` and ``RESET_B`` pins go to the net of the same
buffer tree (followed up through buffers to its root and down again) whose driver stands nearest to the
register's new place, with fewer than 8 loads. A dry run of the selection on s14's ``eco_pull.odb`` (the script
stopped before legalizing) moves 18 pins: 13 scan enables to nets of the ``scan_en`` tree 5 to 87 um away, and 5
resets to nets of the reset tree 87 to 118 um away; ``m_axis_tdata[8]``'s scan enable goes from ``net7940`` to
``net7892``.

Trial t3: the whole stage with this change, then the sizing, on a copy of s14's ``eco_pull`` database in a scratch
build folder at 8 threads (not the clean checkout). ``eco_stream``: detailed route clean, routed and extracted
-0.002 ns (TNS -0.002), hold +0.031 ns. ``eco_size``: +0.063 ns after sizing on the extraction, +0.030 ns routed
and extracted, hold +0.031 ns. On its ``eco_size`` database with the capture constraints and the stage's own
extraction, OpenROAD's ``report_check_types -max_slew -max_capacitance -max_fanout -violators`` lists nothing, and
the macro-path check passes (100 paths, 3,412 hops); these are the flow's readings, not sign-off's. ``finish``,
``gds`` and ``make signoff`` with commit 90b9222 in the clean checkout are the next step (the stages before
``eco_stream`` are up to date there by content); sign-off has not read t3.

s14's own checks (``runs/s14_signoff.txt``) all pass: utilization 57.9%, hold buffers 1.71%, clk skew 0.592 ns at
slow (latest insertion 3.481 ns), scan shift, four-state and faulty-SRAM MBIST on the final netlist, and the
macro-path check; the shift-workload run passes power (7.263 mW) and IR.

Run s15 (``runs/s15_signoff.txt``): ``make signoff`` in the clean checkout of s13, pulled to commit 2607994, whose
flow files are those of 90b9222. The stages up to ``eco_pull`` were up to date by content; ``eco_stream`` (1,830 s)
and ``eco_size`` (950 s) ran, and the ``eco_size`` database is byte-identical to t3's (sha256 f8ff131e...). The
whole sign-off run ends in SIGNOFF PASS, 29 checks: electrical 37 of 37 items (the capture-mode capacitance item
among them), setup +0.030 ns (``setup_slack_ns`` 0.029882) and hold +0.031 ns (0.030567) at sign-off, DRC with
the kit's main rules and LVS pass. The shift-workload run passes power (7.262 mW) and IR. Every own check passes:
utilization 57.9%, hold buffers 1.71%, clk skew 0.588 ns at slow (latest insertion 3.476 ns, mean 3.162 ns), the
macro-path check (100 paths, 3,412 hops, none past a macro), scan shift, four-state and faulty-SRAM MBIST on the
final netlist, with each fault twin failing on its broken input. ``make signoff`` ends with 0 failed steps, and
``runs/signoff.csv`` is s15's.

Setup at sign-off is 5 ps lower than s13's (+0.035 ns) and 35 ps lower than s14's (+0.065 ns). Sign-off's setup
report for the functional mode at slow (``timing/func/slow_1p08V_125C/setup.rpt`` of the run folder) puts the
worst path inside the synthesis lattice's rotator, ``u_rotator.d_low[5]`` to ``sin_d_low[22]`` at +0.0299 ns, then
``cos_d_low[22]`` at +0.0559 ns; the output stream's paths from ``m_axis_tready``, the worst in s13, are no longer
first. The sizing (``logs/eco_size.log``) resized 6 cells and reached +0.063 ns on the extraction that it started from,
above its target of +0.06 ns; once the resized cells were routed and extracted, the flow read +0.030 ns, as
sign-off does. Where the rotator path lost the 33 ps in that routing was not read further.
