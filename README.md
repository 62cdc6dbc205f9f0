# Squall-CHN

Squall-CHN is a regrouping filter-bank channelizer for an L-band satellite payload processor. It
splits eight time-multiplexed beams (AXI4-Stream, 16-bit samples, 1.875 MS/s each) into 16
subbands each with a 128-tap cosine-modulated filter bank, trims every subband with a 3-tap
equalizer, moves any subband of any beam into any output slot from a route table, and rebuilds
eight beams. Configuration is AHB-Lite with shadow banks that switch at frame boundaries. The
block is one flat level, `squall_chn`, in IHP SG13G2 at 120 MHz, with 11 SRAM macros, full scan
on staggered shift clocks and memory BIST under a TAP.

![Routed layout of run s17, each unit in its own colour](runs/route.png)

`make signoff` in a clean checkout (run s17, at commit 7244555) ends in **SIGNOFF PASS** (29 items) with the
functional workload, its shift-workload run passes power and IR, and every one of the project's own checks
passes: `make signoff` ends with 0 failed steps (`runs/s17_signoff.txt`). The checkout was cloned with an empty
build folder for run s13 and built from synthesis; later runs there reused by content every stage whose inputs
had not changed. Run s15 ran the output-stream ECO (`eco_stream`, record e6) and the sizing, and run s17 the
antenna-diode stage (`eco_antenna`, record a1) after them, then the final database and the GDS. `eco_stream`
moves the 13 output-stream registers that stood past `syn_state` from their `m_axis` ports beside the ports, with
their fan-in, the ready select's detour and their clock leaf, and moves their scan-enable and reset pins to the
nearest net of the same buffer tree. `eco_antenna` traces each gate that the strict antenna check lists to its
pin in the cell's layout and puts a diode at that pin. Functional and MBIST setup at the slow corner is +0.032 ns
at sign-off (worst path inside the synthesis rotator), hold +0.031 ns at fast; clk register skew is 0.588 ns at
slow; the macro-path check passes (100 worst paths, none past a macro). The whole sign-off run leaves the kit's
extra DRC rules out, as a release of this size does; DRC with the main and extra rules passes on s15's GDS (s16,
14,345 s, `runs/s16_drc.txt`), and on s17's GDS it was still running at this commit (run s18, on trial a6's GDS,
which has s17's shapes). Still open: density, one clock pin at an antenna ratio of 200.7 in the strict reading,
and DRC with the extra rules on s17's shapes.

Run s15 before it, without the antenna stage, ended in SIGNOFF PASS with every own check passing too, and is
release 1.3 (setup +0.030 ns). Run s14, the flow without the pin rewiring, ended in SIGNOFF FAIL on one capture-mode capacitance
item (300.3 fF on a scan-enable net that the stage had left running past the macro, record e6). Run s13, the flow
before `eco_stream`, ended in SIGNOFF PASS with the macro-path check failing on two hops past `syn_state`. The
fence that run b16 took through the flow (p9b) is not adopted: it ended its useful-skew ECO at -0.445 ns
estimated, against -0.042 ns for b7's placement (record p9).

The RTL is frozen; the rotator changed after the freeze with its reason in `runs/rtl_freeze.rst`.

## Targets and results

Each figure names the run in `runs/` that made it. Run b7 ran the flow of commit 608df61 to detailed routing and
the ECO passes of commits a35a5dd and d624139; run b9 is b7 to the capture pass with the final ECO of commit
9c30c93 (record e3); run b11 is b9's database with the port ECO of commit 6c206c0 and the useful-skew ECO of
commit 3a5eb3c (record e4); run b14 is b11's with the register pull of commit 92626cc, and run b15 is b14's with
the sizing of commit 821b017 (record e5). Run s13 is `make signoff` from a clean checkout at commit 4456f61, whose
final database is byte-identical to b15's. Run s15 is `make signoff` in the same checkout at commit 2607994
(`runs/s15_signoff.txt`): the flow with `eco_stream` (commit 90b9222) from the register pull on, the whole
sign-off run, the shift-workload run and the project's own checks. Run s17 is `make signoff` there at commit
7244555 (`runs/s17_signoff.txt`), with the antenna stage after the sizing; its final database is byte-identical to
trial a6's, and its whole run with `--record` wrote the committed `runs/signoff.csv`. The whole runs leave the
kit's extra DRC rules out. The release run r4 read s15's final database with `--release` in the same checkout at
commit 9a376f3 (`runs/r4_release.txt`, release 1.3), and the release run r5 read s17's at commit 81d994c
(`runs/r5_release.txt`, release 1.4). The extra rules ran on b7's
GDS (s6), on b11's (s10), on b15's (s12) and on s15's (s16, `runs/s16_drc.txt`), and pass on all four.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk, func and mbist setup after routing | 0 ns, OCV 5%, 0.25 ns uncertainty | +0.032 ns at sign-off in func and mbist (`u_syn_lattice.u_rotator.d_low[5]` to `sin_d_low[22]`), the same in the flow (s15: +0.030 ns; s13: +0.035 ns; b11: -0.149 ns; b9: -0.522 ns; b7: -0.671 ns) | s17 |
| hold, every mode and corner | 0 ns, 50 ps uncertainty | every hold item passes; +0.031 ns at fast | s17 |
| slew, capacitance, fanout | Liberty limits | every mode and corner passes, 37 of 37 electrical items (s14 missed one, capacitance in capture mode) | s17 |
| a buffer at each port that switches | sign-off electrical item | passes: a `buf_4` after each `scan_out` gate | s17 |
| clk register skew at slow | 0.60 ns | 0.588 ns (0.269 ns at fast), with the useful skew, the register pull and the output-stream move | s17 (check-layout) |
| clock-pin slew at typical, port-register skew | 150 ps; sign-off clocks item | clocks item passes, 32 of 32 | s17 |
| clk insertion at slow | 4.5 ns (project), aim under 3 ns | latest 3.476 ns, mean 3.163 ns | s17 (check-layout) |
| detailed routing | no violation | 0; the router's antenna check 0; sign-off's antenna item passes | s17 (the ECO stages' logs) |
| release run | SIGNOFF PASS | SIGNOFF PASS: 30 items pass, record 17 of 17 (the kit's extra DRC rules left out, as a release does at this size) | r5 on s17 (r4 on s15, r3 on s13, r2 on b15 alike) |
| whole sign-off run from a clean checkout | SIGNOFF PASS | SIGNOFF PASS: 29 items pass (the kit's extra DRC rules left out); `make signoff` ends with 0 failed steps | s17 (s15 alike) |
| gate-level bench | every run on both netlists | 20 of 20 pass | s17 |
| rtl comparison with the RTL | pass | passes, 7 of 7 | s17 |
| static IR at 1.25 times the power | 2% per rail | ir passes; 1.032% VDD and 1.025% VSS at 1.25 times the functional power of 79.5 mW | s17 |
| DRC, LVS | clean | LVS 14 of 14 and DRC with the kit's main rules pass on s17's GDS; DRC with the main and extra rules passes on b15's GDS (s12, 4.5 hours), as on b11's (s10) and b7's (s6); and on s15's GDS (s16, 14,345 s); on s17's shapes it was running at this commit (s18); density not checked | s17, s16 |
| no datapath net past a macro | 100 worst paths | passes: 100 paths, 3,407 driver-to-load hops, none past a macro (s13 failed with two hops past syn_state) | s17 |
| hold buffers | under 8% of cell area | 1.71% | s17 (check-layout) |
| utilization | 53% at 1.6:1 | 53.6% placed, 57.9% routed | b7, s17 |
| cells | 31,000 planned, corrected to 59,000 before wire buffering | 64,692 placed | b7 |
| die | at most 3,840,000 um2, aspect 1.58 to 1.62 | 2469.60 x 1553.58 um, 3,836,721 um2, 1.590 | b15 |
| scan groups | at most 30% each | 23.9, 25.9, 22.7, 27.5% | s17 |
| scan shift, four-state and faulty-SRAM MBIST on the final netlist | pass | pass: all eight chains flush at their reported lengths (1,071 to 1,297), four-state, faulty-SRAM MBIST and their faults | s17 |
| throughput | 8 cycles per sample | 8 | s17 |
| bench, coverage, mutants | all runs, 90%, 85% and 70% | pass: bench 15 of 15, coverage 3 of 3, mutants 2 of 2 with five survivors; survivor 30 is caught by a pipelined AHB master since v4; the faulty-SRAM test catches 90 and 100, and the scan shift simulation 21, when run on them by hand; 11 and 107 change no port (record v1) | v4, s17 |
| peak charge per shift edge | staggered groups | 388.1 pC worst staggered edge against 1,175.6 pC with all four groups on one edge | w1 on b15; the same from s17's shift run |
| static IR, shift workload | 2% per rail | power and ir pass at 7.263 mW over the 400 shift cycles; 0.098% VDD and 0.100% VSS at 1.25 times | s17's shift run |
| hand-off timing models | within a few ps of the netlist | within 1.0 ps for setup and for hold at inputs on 266 slacks a corner; hold at outputs up to 12.1 ps optimistic at slow; the check fails on a model written with the driving cell (-245.6 ps) | h1 on b4, b7, b11, b15, s13, s15, s17 |
| reconstruction error | within 16 LSB | 16 LSB max, 74.3 dB SNR | model report |
| CI from a fresh clone, empty HOME | pass | 13 of 13 steps in 1,327 s; the CI run of the previous landing (2607994) passed in 1,358 s | ci2 at d68c549 |

The model figures come from `python3 model/report.py` (see `doc/model.rst`). The flow extracts as sign-off
does. This README comes from the commit that carries it. The hand-off views and their model check were made
again by `make handoff`, `make check-model` and `make check-model-fault` in the clean checkout after s17's
`make signoff` (record h1); `make ir-maps` and `make shift-peak` there, from s17's run folders, wrote the
committed IR maps, their table and the shift charge table (records i2 and w1), which differ from s13's by a
node name, 0.001 mW and 0.1 pC.

## Closed and open

Closed:
- Specification, interface, review table, test notes and integration notes (`doc/`), reference model, RTL
  and the testbench, with coverage and mutants in CI; CI passes from a fresh clone (record ci1, runs ci1 and ci2).
- `make signoff` in a clean checkout (s17, and s15 before the antenna stage): the whole sign-off run ends in
  SIGNOFF PASS, the shift-workload run passes power and IR, and every own check passes, the macro-path check
  among them.
- DRC with the kit's main and extra rules on s15's GDS (s16, `runs/s16_drc.txt`), and LVS and the main rules in
  s15's whole run.
- The macro-path check: the stage `eco_stream` moves the output-stream registers that stood past `syn_state`
  beside their ports (record e6); no hop among the 100 worst paths passes a macro (s15, s17). Two placement attempts
  before it missed on setup (p9a, and p9b's fence through the flow as b16, record p9).
- The synthesis side's floorplan along its data flow and the `clk` entry mid-south (record b5).
- Functional and MBIST setup at the slow corner: +0.032 ns at sign-off (s17).
- clk register skew: the functional ECO balances the tree on the extraction (record k1); 0.588 ns with the
  useful skew, the register pull and the output-stream move, within 0.60 ns (s17).
- Electrical: every slew, capacitance and fanout item in every mode, the scan-enable nets of the moved
  registers among them, and a buffer at every output port that a gate drove (records e4 and e6; s17).
- The ECO's routing of what it changes: resized, added and moved cells get room in their rows, short nets take
  local guides and long ones the incremental global route (records e3, e4, e5, e6).
- The gate-level shift failure on b5: a bench expectation, fixed in the bench (record g2).
- The `rtl` check: synthesis keeps every RTL flop (record r1).
- Clock-pin slew and port-register skew: the sign-off clocks item passes (s17).
- Scan, the faulty-SRAM MBIST test on RTL and the final netlist, peak charge per shift edge (record w1), IR
  maps (record i2), hand-off views with timing models and their check (record h1), all made again from s17.
- Mutant survivor 30: a pipelined AHB master in the bench catches it (record v1, run v4).
- Release 1.4 from the release run r5 on s17's final database, SIGNOFF PASS, 30 items and the record's 17
  figures (`runs/r5_release.txt`, `doc/release.rst`); release 1.3 went out from r4 on s15, 1.2 from r3 on s13,
  1.1 from r2 on b15, and 1.0 unsigned from b11.

Open:
- Antenna ratios decided layer by layer (`make antenna-strict`, record a1): on s13's and s14's GDS, 10 nets
  exceed the ratio of 200 before the layer that joins their driver, four of them 220 (worst 235.1), eight at
  SRAM address gates; the stage `eco_antenna` traces each to its pin and adds a diode there. On trial a6's GDS,
  which has s17's shapes, one net is left: a flop's clock pin (`u_latcoef`) at 200.7, under the 220 that the
  sign-off command's notes let stand, since the stage does not reroute clock wiring. Sign-off's antenna item,
  which reads the kit's deck, passes on s17.
- DRC with the kit's extra rules on s17's shapes (run s18, on a6's GDS): running at this commit, not recorded;
  the extra rules passed on s15's GDS (s16), which differs by nine diodes and 161 rerouted nets.
- Density was not checked; metal fill is left to the chip.
- Mutant survivors 11 and 107 (registers without reset that are loaded before any use) change no port, and no
  test catches them (record v1).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, model notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and case generator |
| `tests/` | test inputs written by the model, the scan, four-state and faulty-SRAM testbenches |
| `tests/faults/` | deliberate faults that the project's own checks must catch |
| `constraints/` | one SDC per mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | project checks that the sign-off command does not make |
| `signoff/` | sign-off configurations and locked limits |
| `runs/` | run table, run records and the layout pictures |

## Tools

The project needs the installed IHP SG13G2 kit, Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command, which is the project's
sign-off. Only a run that ends in SIGNOFF PASS is signed off.

## Commands

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock,
design, bench, coverage and mutant checks, the flow through global placement with its checks,
the early constraint check on the placed database, the floorplan check, the scan stitch with
its group shares and shift simulation, the four-state simulation of the RTL and of the
stitched netlist, and the faulty-SRAM MBIST test. The floorplan, shift, four-state and MBIST checks each run once more on a deliberately
broken input and must fail there.

`make signoff` builds everything from a clean checkout to GDS, runs the whole sign-off with
`--record` (which writes `runs/signoff.csv`), power
and IR again with the shift workload (`signoff/squall_chn_shift.toml`), and the project's own
checks on the final database and netlist: utilization, hold-buffer share, register skew and
insertion delay (`scripts/check_layout.tcl`), no datapath net past a macro on the 100 worst paths
(`scripts/check_macro_paths.tcl`), the scan group shares, the scan shift and
four-state simulations on the final netlist, and the faulty-SRAM MBIST test, each with its
fault. The whole sign-off run leaves the kit's extra DRC rules out, as a release of this size does
(`[decks]` in `signoff/squall_chn.toml`); `make drc-extra` runs DRC with the main and extra rules on
the final GDS in a run of its own (about 4.5 hours). `make antenna-strict` reads the final GDS with the kit's
antenna rules decided layer by layer (record a1); it is not part of `make signoff`. `make handoff` writes the hand-off views: GDS, netlist, SPEF, constraints, a LEF
abstract and a timing model for each corner.

The `.hex` files in `tests/cases/` are generated by `model/make_cases.py`.
`python3 model/report.py` prints the model's figures.
