# Squall-CHN

Squall-CHN is a regrouping filter-bank channelizer for an L-band satellite payload processor. It
splits eight time-multiplexed beams (AXI4-Stream, 16-bit samples, 1.875 MS/s each) into 16
subbands each with a 128-tap cosine-modulated filter bank, trims every subband with a 3-tap
equalizer, moves any subband of any beam into any output slot from a route table, and rebuilds
eight beams. Configuration is AHB-Lite with shadow banks that switch at frame boundaries. The
block is one flat level, `squall_chn`, in IHP SG13G2 at 120 MHz, with 11 SRAM macros, full scan
on staggered shift clocks and memory BIST under a TAP.

![Routed layout of run b11, each unit in its own colour](runs/route.png)

The block is **not signed off**, and release 1.0 goes out unsigned. Functional setup at the slow corner is still
missed: by 0.149 ns (3 endpoints, TNS -0.167 ns) on the final database of run b11, in the sign-off run s9 and
in the flow alike. Run b11 is run b7's routed database after the final ECO (record e3), a port ECO that buffers
the eight `scan_out` ports, and a useful-skew ECO that delays 25 capture clocks and advances 30 launch clocks
within the specification's 0.60 ns of clk skew (record e4); from b9's -0.522 ns (24 endpoints) it took the miss
to -0.149 ns, where both of its mechanisms stop at the skew limit. The missing paths are rotator products of the
lattice engines, whose data paths hold many cells that the kit has at one strength only: 13 cells of the worst
path are xnor2, xor2, a22oi or nand3b (records b7, e3, e4). Every other sign-off item passes on b11: hold in every mode, slew, capacitance and fanout in every mode, port buffers, clocks, IR,
DRC with the kit's main rules and LVS; DRC with the extra rules passes on b11's GDS too (s10). The misses stand in `signoff/pending` or below with their figures. The
RTL is frozen; the rotator changed after the freeze with its reason in `runs/rtl_freeze.rst`.

## Targets and results

Each figure names the run in `runs/` that made it. Run b7 ran the flow of commit 608df61 to detailed routing and
the ECO passes of commits a35a5dd and d624139; run b9 is b7 to the capture pass with the final ECO of commit
9c30c93 (record e3); run b11 is b9's database with the port ECO of commit 6c206c0 and the useful-skew ECO of
commit 3a5eb3c (record e4). The flow at this README's commit runs the same stages, but has not been run from a
clean checkout. The sign-off run s9 read b11's final database with `--record` (`runs/signoff.csv`,
`runs/s9_signoff.txt`) and left the kit's extra DRC rules out (closure run); the release run r1 read the same
database with `--release`. The extra rules ran on b7's GDS (s6) and on b11's GDS (s10, `runs/s10_drc.txt`), and
pass on both.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk, func and mbist setup after routing | 0 ns, OCV 5%, 0.25 ns uncertainty | -0.149 ns at sign-off, 3 endpoints, TNS -0.167 ns, the same in the flow and in mbist (b9: -0.522 ns, 24 endpoints; b7: -0.671 ns) | s9 on b11 |
| hold, every mode and corner | 0 ns, 50 ps uncertainty | every hold item passes; +0.031 ns at fast in the flow | s9 on b11 |
| slew, capacitance, fanout | Liberty limits | every mode and corner passes, 37 of 37 electrical items | s9 on b11 |
| a buffer at each port that switches | sign-off electrical item | passes: a `buf_4` after each `scan_out` gate | s9 on b11 |
| clk register skew at slow | 0.60 ns | 0.540 ns (0.259 ns at fast), with the useful skew | b11 |
| clock-pin slew at typical, port-register skew | 150 ps; sign-off clocks item | clocks item passes, 32 of 32 | s9 on b11 |
| clk insertion at slow | 4.5 ns (project), aim under 3 ns | latest 3.428 ns, mean 3.163 ns | b11 |
| detailed routing | no violation | 0, antennas 0 | b11, s9 |
| whole sign-off run | SIGNOFF PASS | SIGNOFF OPEN: 28 items pass, slack open (pending); the kit's extra DRC rules left out | s9 on b11 |
| release run | SIGNOFF PASS | SIGNOFF FAIL: 29 items pass, slack fails (a release allows no open item) | r1 on b11 |
| gate-level bench | every run on both netlists | 20 of 20 pass | s9 |
| rtl comparison with the RTL | pass | passes, 7 of 7 (419 of 31,333 compare points rest on 20,000 random cycles, not a full proof) | s9 |
| static IR at 1.25 times the power | 2% per rail | ir passes; 1.032% VDD and 1.025% VSS at 1.25 times the functional power of 79.5 mW (maps redrawn, record i2) | s9 |
| DRC, LVS | clean | LVS 14 of 14 and DRC with the kit's main rules pass on b11's GDS (s9); DRC with the main and extra rules passes on b11's GDS (s10, 4.7 hours) as on b7's (s6); density not checked | s9, s6, s10 |
| no datapath net past a macro | 100 worst paths | fails on b11 with two hops past syn_state on paths with +0.131 and +0.235 ns | b11 |
| hold buffers | under 8% of cell area | 1.71% | b11 |
| utilization | 53% at 1.6:1 | 53.6% placed, 57.9% routed | b7, b11 |
| cells | 31,000 planned, corrected to 59,000 before wire buffering | 64,692 placed | b7 |
| die | at most 3,840,000 um2, aspect 1.58 to 1.62 | 2469.60 x 1553.58 um, 3,836,721 um2, 1.590 | b11 |
| scan groups | at most 30% each | 23.9, 25.9, 22.7, 27.5% | b11 |
| scan shift, four-state and faulty-SRAM MBIST on the final netlist | pass | pass: all eight chains flush at their reported lengths (1,071 to 1,297), four-state, faulty-SRAM MBIST and their faults | b11 |
| throughput | 8 cycles per sample | 8 | s9 |
| bench, coverage, mutants | all runs, 90%, 85% and 70% | pass: bench 15 of 15, coverage 3 of 3, mutants 2 of 2 with six survivors; the faulty-SRAM test catches two of them, 90 and 100, when run on them by hand (record v1) | s9 |
| peak charge per shift edge | staggered groups | 388.0 pC worst staggered edge against 1,175.5 pC with all four groups on one edge | w1 on b11 |
| static IR, shift workload | 2% per rail | power and ir pass at 7.262 mW over the 400 shift cycles; 0.098% VDD and 0.100% VSS at 1.25 times | shift sign-off run on b11 |
| hand-off timing models | within a few ps of the netlist | within 1.0 ps for setup and for hold at inputs on 266 slacks a corner; hold at outputs up to 12.1 ps optimistic at slow; the check fails on a model written with the driving cell (-245.5 ps) | h1 on b4, b7, b11 |
| reconstruction error | within 16 LSB | 16 LSB max, 74.3 dB SNR | model report |
| CI from a fresh clone, empty HOME | pass | 13 of 13 steps; the CI run of the previous landing (a80cf23) passed in 1,427 s | ci1 at 896ed7c |

The model figures come from `python3 model/report.py` (see `doc/model.rst`). The flow extracts as sign-off
does. This README comes from the commit that carries it. The hand-off views, their model check, the IR maps
and the peak charge per shift edge were made again on b11 (records h1, i2 and w1).

## Closed and open

Closed:
- Specification, interface, review table, test notes and integration notes (`doc/`), reference model, RTL
  and the testbench, with coverage and mutants in CI; CI passes from a fresh clone (record ci1).
- The synthesis side's floorplan along its data flow and the `clk` entry mid-south (record b5).
- clk register skew: the functional ECO balances the tree on the extraction (record k1); 0.540 ns on b11 with the
  useful skew, within 0.60 ns.
- Electrical: every slew, capacitance and fanout item in every mode, and a buffer at every output port that a
  gate drove (the port ECO, record e4; s9).
- The ECO's routing of what it changes: resized and added cells get room in their rows, short nets take local
  guides and long ones the incremental global route (records e3, e4).
- The gate-level shift failure on b5: a bench expectation, fixed in the bench (record g2).
- The `rtl` check: synthesis keeps every RTL flop (record r1).
- Clock-pin slew and port-register skew: the sign-off clocks item passes (s9).
- Scan, the faulty-SRAM MBIST test on RTL and the final netlist, peak charge per shift edge (record w1), IR
  maps (record i2), hand-off views with timing models and their check (record h1).
- Release 1.0, unsigned, from the release run r1 on b11 (`doc/release.rst`).

Open:
- Functional setup: -0.149 ns on b11 (pending). Three attempts missed it (record b7), the final ECO narrowed it
  (record e3) and the useful skew narrowed it again to where the clk skew limit stops it (record e4). Setup
  repair with buffers on b11's result read +0.048 ns estimated and -0.109 ns routed (b12, not kept: still
  short, and its sign-off could not have ended in this session; record e4).
  What is left needs shorter rotator paths: a pipeline stage in the rotator products, an RTL change under the
  freeze.
- The macro-path check: two hops past `syn_state` on b11, on paths with +0.131 and +0.235 ns (pending).
- Density was not checked; metal fill is left to the chip.
- `make signoff` has not been run from a clean checkout in one piece; s9 ran the sign-off command on a build
  made stage by stage, and the flow from synthesis to GDS takes about six hours at 8 threads.
- The block is not signed off, so release 1.0 is for trial integration only.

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

`make signoff` builds everything from a clean checkout to GDS, runs the whole sign-off with
`--record` (which writes `runs/signoff.csv`), power
and IR again with the shift workload (`signoff/squall_chn_shift.toml`), and the project's own
checks on the final database and netlist: utilization, hold-buffer share, register skew and
insertion delay (`scripts/check_layout.tcl`), the scan group shares, the scan shift and
four-state simulations on the final netlist, and the faulty-SRAM MBIST test, each with its
fault. `make handoff` writes the hand-off views: GDS, netlist, SPEF, constraints, a LEF
abstract and a timing model for each corner.

The `.hex` files in `tests/cases/` are generated by `model/make_cases.py`.
`python3 model/report.py` prints the model's figures.
