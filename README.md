# Squall-CHN

Squall-CHN is a regrouping filter-bank channelizer for an L-band satellite payload processor. It
splits eight time-multiplexed beams (AXI4-Stream, 16-bit samples, 1.875 MS/s each) into 16
subbands each with a 128-tap cosine-modulated filter bank, trims every subband with a 3-tap
equalizer, moves any subband of any beam into any output slot from a route table, and rebuilds
eight beams. Configuration is AHB-Lite with shadow banks that switch at frame boundaries. The
block is one flat level, `squall_chn`, in IHP SG13G2 at 120 MHz, with 11 SRAM macros, full scan
on staggered shift clocks and memory BIST under a TAP.

![Routed layout of run b7, each unit in its own colour](runs/route.png)

The block is **not signed off**. Functional setup at the slow corner is still missed: by 0.671 ns on the final
database of run b7, which carries the current RTL and synthesis and is the database of the sign-off run s5,
and by 0.293 ns on run b5, the best routed result so far, whose older synthesis merged flops. The worst paths
are the product registers of the synthesis lattice's rotator, whose routed nets detour inside the engine's
fence (record b7). Every other class that b7 was built to close is met in the flow: hold in every mode, slew,
clk register skew (0.464 ns against 0.60 ns) and routing, with three capacitance pins 2 to 7% over their limit
and one buffer over the fanout limit.
The misses stand in `signoff/pending` with their figures. The RTL is frozen; the rotator changed after the freeze
with its reason in `runs/rtl_freeze.rst`.

## Targets and results

Each figure names the run in `runs/` that made it. Run b7 ran the flow of commit 608df61 to detailed routing and
the ECO of commits a35a5dd and d624139 after it. The sign-off run s5 read b7's final database at commit
this README's commit; its DRC (with the kit's extra rules) had not ended when the work stopped, so s5 has no verdict and `runs/signoff.csv` was not written.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk, func and mbist setup after routing | 0 ns, OCV 5%, 0.25 ns uncertainty | -0.671 ns in the flow, TNS -6.357 ns (-2.180 ns before the ECO); -0.671 ns at sign-off on 48 endpoints of func at slow, the same in mbist; +1.381 ns at typical | b7, s5 |
| same, best routed result | 0 ns | -0.293 ns at sign-off, 13 endpoints (synthesis that merged flops) | s4 on b5 |
| hold, every mode and corner | 0 ns, 50 ps uncertainty | +0.031 ns fast in the flow; every hold item passes at sign-off, worst +0.031 ns at fast | b7, s5 |
| slew and capacitance | Liberty limits | every slew pin met; 3 capacitance pins at 0.31 to 0.32 pF against 0.30 pF in the flow; at sign-off 3 capacitance pins (306 to 319 fF) and one fanout pin (10 against 8) at slow, none at typical or fast | b7, s5 |
| clk register skew at slow | 0.60 ns | 0.464 ns (0.746 ns on b5) | b7 |
| clock-pin slew at typical, port-register skew | 150 ps; sign-off clocks item | clocks item passes, 32 of 32 | s5 |
| clk insertion at slow | 4.5 ns (project), aim under 3 ns | latest 3.381 ns, mean 3.191 ns | b7 |
| detailed routing | no violation | 0, antennas 0 after the ECO | b7 |
| whole sign-off run | SIGNOFF PASS | no verdict: every item that ended passes or is pending (slack, electrical); DRC had not ended after 61 minutes (the kit's extra decks 0 and 4 and the tiled main deck still running) | s5 on b7 |
| gate-level bench | every run on both netlists | 20 of 20 pass on both netlists; the shift run's failure on b5 was the bench's (record g2) | s5 |
| rtl comparison with the RTL | pass | passes, 7 of 7 items | s5 |
| static IR at 1.25 times the power | 2% per rail | 1.030% VDD and 1.024% VSS at 1.25 times the functional power of 79.4 mW | s5, shift run on b7 |
| DRC, LVS | clean | LVS passes, 14 of 14 items; DRC not ended (four of the six extra decks and the kit's main deck had finished, no result read); both passed on b2 | s5 |
| no datapath net past a macro | 100 worst paths | fails on b7 with one hop past syn_state on a path with +0.126 ns; one broadcast path on b5 | b7 |
| hold buffers | under 8% of cell area | 1.72% | b7 |
| utilization | 53% at 1.6:1 | 53.6% placed, 57.9% routed | b7 |
| cells | 31,000 planned, corrected to 59,000 before wire buffering | 64,692 placed | b7 |
| die | at most 3,840,000 um2, aspect 1.58 to 1.62 | 2469.60 x 1553.58 um, 3,836,721 um2, 1.590 | b7 |
| scan groups | at most 30% each | 23.9, 25.9, 22.7, 27.5% | b7 |
| scan shift, four-state and faulty-SRAM MBIST on the final netlist | pass | pass: all eight chains flush at their reported lengths, four-state, faulty-SRAM MBIST (9 cases) and their faults | b7 |
| throughput | 8 cycles per sample | 8 | s5 |
| bench, coverage, mutants | all runs, 90%, 85% and 70% | pass | s5 |
| peak charge per shift edge | staggered groups | 387.6 pC worst staggered edge against 1,174.7 pC with all four groups on one edge | w1 on b7 |
| static IR, shift workload | 2% per rail | power and ir pass at 7.258 mW over the 400 shift cycles | shift sign-off run on b7 |
| hand-off timing models | within a few ps of the netlist | within 1.0 ps for setup and for hold at inputs on 266 slacks a corner; hold at outputs up to 12.4 ps optimistic at slow; the check fails on a model written with the driving cell (-271 ps) | h1 on b4, b7 |
| reconstruction error | within 16 LSB | 16 LSB max, 74.3 dB SNR | model report |
| CI from a fresh clone, empty HOME | pass | 13 of 13 steps | ci1 at 896ed7c |

The model figures come from `python3 model/report.py` (see `doc/model.rst`). The flow extracts as sign-off
does. This README comes from the commit that carries it.

## Closed and open

Closed:
- Specification, interface, review table, test notes and integration notes (`doc/`), reference model, RTL
  and the testbench, with coverage and mutants in CI; CI passes from a fresh clone (record ci1).
- The synthesis side's floorplan along its data flow and the `clk` entry mid-south (record b5).
- clk register skew: the functional ECO balances the tree on the extraction (record k1), 0.464 ns on b7.
- Slew on the nets that every mode holds constant (`test_mode`, the scan_out gates, the group gate enables):
  the last ECO pass repairs them with the case analysis lifted.
- The gate-level shift failure on b5: a bench expectation, fixed in the bench (record g2).
- The `rtl` check: synthesis keeps every RTL flop (record r1), and the item passes on b7 at sign-off (s5).
- Clock-pin slew and port-register skew: the sign-off clocks item passes on b7 (s5).
- IR at both workloads on b7 (s5 and its shift run), maps and table redrawn (record i2).
- The ECO routes only changed nets in the session of its repair (record e1) and may end its global route with
  overflow that the detailed router clears.
- Scan, the faulty-SRAM MBIST test on RTL and the final netlist, peak charge per shift edge (record w1), IR
  maps (record i2), hand-off views with timing models and their check (record h1).

Open (each stands in `signoff/pending`):
- Functional setup: -0.671 ns on b7, -0.293 ns on b5. Three attempts missed it (record b7): the floorplan along
  the data flow (b5), the rotator's registered operands (b7) and synthesis against a required time (b8). The
  next step is the synthesis engine's fence, where the rotator's nets detour.
- Capacitance at three pins on b7, up to 7% over, and one fanout pin (a buffer of the last ECO pass).
- The macro-path check: one hop past `syn_state` on a path with +0.126 ns of slack on b7.
- DRC of b7's GDS: the sign-off run s5 did not end its DRC item (with the kit's extra rules) before the work stopped, so the final GDS has no DRC result yet and s5 no verdict.
- `make signoff` has not been run from a clean checkout in one piece; s5 ran the sign-off command on a build
  made stage by stage. The kit's extra DRC rules have a result only on b2, and the density rules were not checked.
- Release 1.0 was not made, since the release bars allow no open item.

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
| `signoff/` | sign-off configurations, locked limits and pending items |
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

`make signoff` builds everything from a clean checkout to GDS, runs the whole sign-off, power
and IR again with the shift workload (`signoff/squall_chn_shift.toml`), and the project's own
checks on the final database and netlist: utilization, hold-buffer share, register skew and
insertion delay (`scripts/check_layout.tcl`), the scan group shares, the scan shift and
four-state simulations on the final netlist, and the faulty-SRAM MBIST test, each with its
fault. `make handoff` writes the hand-off views: GDS, netlist, SPEF, constraints, a LEF
abstract and a timing model for each corner.

The `.hex` files in `tests/cases/` are generated by `model/make_cases.py`.
`python3 model/report.py` prints the model's figures.
