# Squall-CHN

Squall-CHN is a regrouping filter-bank channelizer for an L-band satellite payload processor. It
splits eight time-multiplexed beams (AXI4-Stream, 16-bit samples, 1.875 MS/s each) into 16
subbands each with a 128-tap cosine-modulated filter bank, trims every subband with a 3-tap
equalizer, moves any subband of any beam into any output slot from a route table, and rebuilds
eight beams. Configuration is AHB-Lite with shadow banks that switch at frame boundaries. The
block is one flat level, `squall_chn`, in IHP SG13G2 at 120 MHz, with 11 SRAM macros, full scan
on staggered shift clocks and memory BIST under a TAP.

![Routed layout of run b9, each unit in its own colour](runs/route.png)

The block is **not signed off**. Functional setup at the slow corner is still missed: by 0.522 ns (24 endpoints,
TNS -2.972 ns) on the final database of run b9, which is run b7's routed database after a final ECO stage and the
database of the sign-off run s7, and by 0.293 ns on run b5, whose older synthesis merged flops. The worst paths are
the product registers of the synthesis lattice's rotator, whose routed nets detour inside the engine's fence
(records b7 and e3). Sign-off s7 also found the eight `scan_out` ports driven by their gates with no buffer, and
one capacitance pin in capture mode (304.4 fF against 300 fF) on a net that the functional mode holds constant.
Hold in every mode, slew, clk register skew (0.464 ns against 0.60 ns), clocks, IR and routing are met. The misses
stand in `signoff/pending` or below with their figures. The RTL is frozen; the rotator changed after the freeze
with its reason in `runs/rtl_freeze.rst`.

## Targets and results

Each figure names the run in `runs/` that made it. Run b7 ran the flow of commit 608df61 to detailed routing and
the ECO passes of commits a35a5dd and d624139; run b9 is b7 to the capture pass with the final ECO of commit
9c30c93 (record e3); the flow at this README's commit runs the same stages, but has not been run from a clean
checkout. The sign-off run s7 read b9's final database with `--record` (`runs/signoff.csv`,
`runs/s7_signoff.txt`); it left the kit's extra DRC rules out (closure run), and run s6 ran them on b7's GDS
alone (`runs/s6_drc.txt`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk, func and mbist setup after routing | 0 ns, OCV 5%, 0.25 ns uncertainty | -0.522 ns at sign-off, 24 endpoints, TNS -2.972 ns, the same in the flow and in mbist (b7: -0.671 ns, -2.180 ns before its ECO) | s7 on b9 |
| same, best routed result | 0 ns | -0.293 ns at sign-off, 13 endpoints (synthesis that merged flops) | s4 on b5 |
| hold, every mode and corner | 0 ns, 50 ps uncertainty | every hold item passes; +0.031 ns at fast in the flow | s7 on b9 |
| slew, capacitance, fanout | Liberty limits | functional mode and shift clean; capture mode at slow: `fanout7983/X` at 304.4 fF against 300 fF | s7 on b9 |
| a buffer at each port that switches | sign-off electrical item | fails: `scan_out[0]` to `[7]` are driven by their `and2` gates | s7 on b9 |
| clk register skew at slow | 0.60 ns | 0.464 ns | b9 |
| clock-pin slew at typical, port-register skew | 150 ps; sign-off clocks item | clocks item passes, 32 of 32 | s7 on b9 |
| clk insertion at slow | 4.5 ns (project), aim under 3 ns | latest 3.381 ns, mean 3.191 ns | b9 |
| detailed routing | no violation | 0, antennas 0 | b9, s7 |
| whole sign-off run | SIGNOFF PASS | SIGNOFF OPEN: 27 items pass, slack and electrical open (pending); the kit's extra DRC rules left out | s7 on b9 |
| gate-level bench | every run on both netlists | 20 of 20 pass | s7 |
| rtl comparison with the RTL | pass | passes, 7 of 7 (419 of 31,333 compare points rest on 20,000 random cycles, not a full proof) | s7 |
| static IR at 1.25 times the power | 2% per rail | ir passes; 1.031% VDD and 1.024% VSS at 1.25 times the functional power of 79.4 mW (maps redrawn, record i2) | s7, shift run on b9 |
| DRC, LVS | clean | LVS 14 of 14 and DRC with the kit's main rules pass on b9's GDS (s7); DRC with the main and extra rules passes on b7's GDS (s6, 5.2 hours); density not checked | s7, s6 |
| no datapath net past a macro | 100 worst paths | fails on b9 with two hops past syn_state on paths with +0.127 and +0.232 ns | b9 |
| hold buffers | under 8% of cell area | 1.72% | b9 |
| utilization | 53% at 1.6:1 | 53.6% placed, 57.9% routed | b7, b9 |
| cells | 31,000 planned, corrected to 59,000 before wire buffering | 64,692 placed | b7 |
| die | at most 3,840,000 um2, aspect 1.58 to 1.62 | 2469.60 x 1553.58 um, 3,836,721 um2, 1.590 | b9 |
| scan groups | at most 30% each | 23.9, 25.9, 22.7, 27.5% | b9 |
| scan shift, four-state and faulty-SRAM MBIST on the final netlist | pass | pass: all eight chains flush at their reported lengths (1,071 to 1,297), four-state, faulty-SRAM MBIST and their faults | b9 |
| throughput | 8 cycles per sample | 8 | s7 |
| bench, coverage, mutants | all runs, 90%, 85% and 70% | pass | s7 |
| peak charge per shift edge | staggered groups | 387.7 pC worst staggered edge against 1,174.7 pC with all four groups on one edge | w1 on b9 |
| static IR, shift workload | 2% per rail | power and ir pass at 7.2575 mW over the 400 shift cycles | shift sign-off run on b9 |
| hand-off timing models | within a few ps of the netlist | within 1.0 ps for setup and for hold at inputs on 266 slacks a corner; hold at outputs up to 12.4 ps optimistic at slow; the check fails on a model written with the driving cell (-271 ps) | h1 on b4, b7, b9 |
| reconstruction error | within 16 LSB | 16 LSB max, 74.3 dB SNR | model report |
| CI from a fresh clone, empty HOME | pass | 13 of 13 steps; the CI run of the previous landing (68fd4c7) passed | ci1 at 896ed7c |

The model figures come from `python3 model/report.py` (see `doc/model.rst`). The flow extracts as sign-off
does. This README comes from the commit that carries it. The hand-off views, their model check, the IR maps
and the peak charge per shift edge were made again on b9 (records h1, i2 and w1).

## Closed and open

Closed:
- Specification, interface, review table, test notes and integration notes (`doc/`), reference model, RTL
  and the testbench, with coverage and mutants in CI; CI passes from a fresh clone (record ci1).
- The synthesis side's floorplan along its data flow and the `clk` entry mid-south (record b5).
- clk register skew: the functional ECO balances the tree on the extraction (record k1), 0.464 ns.
- The functional capacitance and fanout pins of b7 (three flop outputs each with one load far away, one ECO buffer): the
  final ECO mends them (record e3).
- The ECO's routing of what it changes: resized cells get room in their rows, and the rerouted nets take local
  guides, since the incremental global route detoured them to up to 15 times their capacitance (record e3).
- The gate-level shift failure on b5: a bench expectation, fixed in the bench (record g2).
- The `rtl` check: synthesis keeps every RTL flop (record r1).
- Clock-pin slew and port-register skew: the sign-off clocks item passes (s7).
- Scan, the faulty-SRAM MBIST test on RTL and the final netlist, peak charge per shift edge (record w1), IR
  maps (record i2), hand-off views with timing models and their check (record h1).

Open:
- Functional setup: -0.522 ns on b9, -0.293 ns on b5 (pending). Three attempts missed it (record b7) and the
  final ECO narrowed it (record e3). The next steps are a second sizing round on the routed result and the
  synthesis engine's fence, where the rotator's nets detour.
- Electrical on b9 (s7): no buffer at the eight `scan_out` ports, and `fanout7983/X` at 304.4 fF in capture
  mode. `flow/eco_ports.tcl` inserts the port buffers and mends the capture-mode pin; its first run (b10) did not
  end its detailed route clean before the work stopped (record e3), so it is not part of the flow yet (pending).
- The macro-path check: two hops past `syn_state` on b9 (pending).
- DRC with the kit's extra rules: they pass on b7's GDS (s6); b9's GDS, which differs from b7's by the final
  ECO, has had only the main rules (s7). Density was not checked.
- `make signoff` has not been run from a clean checkout in one piece; s7 ran the sign-off command on a build
  made stage by stage.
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
