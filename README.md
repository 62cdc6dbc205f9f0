# Squall-CHN

Squall-CHN is a regrouping filter-bank channelizer for an L-band satellite payload processor. It
splits eight time-multiplexed beams (AXI4-Stream, 16-bit samples, 1.875 MS/s each) into 16
subbands each with a 128-tap cosine-modulated filter bank, trims every subband with a 3-tap
equalizer, moves any subband of any beam into any output slot from a route table, and rebuilds
eight beams. Configuration is AHB-Lite with shadow banks that switch at frame boundaries. The
block is one flat level, `squall_chn`, in IHP SG13G2 at 120 MHz, with 11 SRAM macros, full scan
on staggered shift clocks and memory BIST under a TAP.

![Routed layout of run b5, each unit in its own colour](runs/route.png)

The block is **not signed off**. The first full pass (runs b2 to b4, sign-off runs s2 and s3 on b2) missed
functional setup by 1.5 to 2.2 ns, because the synthesis lanes were split around the `cos_syn` macro. Run b5
lays the synthesis side out along its data flow, with `cos_syn` on the south edge and the lanes on its pin
edge, moves the `clk` entry to the middle of the south edge, and repairs setup after routing by sizing on the
extraction. Its worst setup on the final database is now -0.293 ns, on multiplier paths that are cell delay
alone, and hold is met. The sign-off run on b5's GDS (s4) read the same setup and passed every hold item, but
it was still running (DRC, LVS, clocks, rtl and others) when this README was written. Its gate-level shift
bench failed on b5's netlist. Every miss stands in `signoff/pending` with its figure. The RTL is frozen; synthesis changed after b5 (see below).

## Targets and results

Each figure names the run in `runs/` that made it and that run's commit. Run b5 ran the flow of 19623d3 to
detailed routing and the ECO of 68eed2b (sizing on the extraction) after it, on the synthesis of 997c1e5.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk, func and mbist setup after routing | 0 ns, OCV 5%, 0.25 ns uncertainty | -0.293 ns at sign-off, 13 endpoints, TNS -2.026 ns (-0.516 ns before the ECO) | s4 on b5 |
| same, previous floorplan | 0 ns | -1.488 ns at sign-off (s2 on b2); -2.154 ns after b4's ECO | s2, b4 |
| hold, every mode and corner | 0 ns, 50 ps uncertainty | every hold item passes at sign-off; +0.018 ns fast in the flow | s4 on b5 |
| trial global route of the placement | judged, not a target | -0.905 ns (b5) against -2.098 ns (p8) | b5, p8 |
| detailed routing | no violation | 0, antennas 0, after the ECO too | b5 |
| whole sign-off run | SIGNOFF PASS | s4 on b5 unfinished at this commit: lock, design, size, structure, bench, coverage, equiv, crossings, antenna, grid, placement, parasitics, power, corners pass; slack and electrical open; gatesim fails (shift bench) | s4 on b5 |
| slew and capacitance | Liberty limits | 9 slew pins (worst 2.962 ns against 2.507 ns) and 6 capacitance pins (427 fF against 300 fF) at slow | s4 on b5 |
| gate-level bench | every run on both netlists | 19 of 20: the shift bench fails on the final netlist (output slot 0 carries tag 3 after the shift) | s4 on b5 |
| static IR at 1.25 times the power | 2% per rail | functional 1.147% VDD, 1.142% VSS; shift workload as run then 1.002% | s2 on b2 (record i2) |
| static IR, shift alone | 2% per rail | pass at 6.49 mW over the 400 shift cycles | shift sign-off on b5 (power, ir) |
| DRC, LVS | clean | both pass on b2 (SRAMs as black boxes, density not checked) | s3, s2 |
| hold buffers | under 8% of cell area | 1.33% | b5 |
| clk register skew at slow | 0.60 ns | 0.746 ns routed and extracted (0.598 ns after the tree); 0.897 ns on b4 | b5, b4 |
| clk insertion at slow | 4.5 ns (project), aim under 3 ns | latest 3.623 ns, mean 3.229 ns routed; 4.298 / 3.858 ns on b4 | b5, b4 |
| rtl comparison with the RTL | pass | passes on a netlist of the current synthesis at floorplan; failed on b2's layout | r1, s2 |
| no datapath net past a macro | 100 worst paths | fails on b5 with four hops of one broadcast path at +0.249 ns (slot_go); 26 hops on b4 | b5, b4 |
| cells | 31,000 planned, corrected to 59,000 before wire buffering | 64,103 placed (b5) | b5 |
| die | at most 3,840,000 um2, aspect 1.58 to 1.62 | 2469.60 x 1553.58 um, 3,836,721 um2, 1.590 | b5 |
| utilization | 53% at 1.6:1 | 52.6% placed, 56.3% routed | b5 |
| throughput | 8 cycles per sample | 8 | s2 |
| bench, coverage, mutants | all runs, 90%, 85% and 70% | pass | s2 |
| faulty-SRAM MBIST on the final netlist | failing macro and address reported | pass, same status words as the RTL | t2 on b4 |
| scan shift on the final netlist | every chain, one group a tck cycle | pass | b5 |
| four-state after reset, final netlist | no unknown control output | pass | b5 |
| peak charge per shift edge | staggered groups | 403 pC worst staggered edge against 1,156 pC with all four groups on one edge | w1 on b2 |
| hand-off timing models | within a few ps of the netlist | within 1.1 ps but hold at outputs (up to 16.7 ps optimistic) | h1 on b4 |
| reconstruction error | within 16 LSB | 16 LSB max, 74.3 dB SNR | model report |
| scan groups | at most 30% each | 24.4, 25.3, 22.4, 27.9% | b5 |

The model figures come from `python3 model/report.py` (see `doc/model.rst`). The flow extracts as sign-off
does and read the same slack as sign-off on b2. This README comes from the commit that carries it.

## Closed and open

Closed:
- Specification, interface, review table, test notes and integration notes (`doc/`), reference model, RTL
  and the testbench, with coverage and mutants in CI.
- The synthesis side's floorplan: `cos_syn` on the south edge and the lanes fenced on its pin edge. The
  trial global route went from -2.098 to -0.905 ns and the routed, extracted setup from -2.290 ns (b4) to
  -0.516 ns (b5), and the nets that ran around the macro are gone (record b5).
- The `clk` entry in the middle of the south edge, with tree buffers 200 um apart: 1 ns less insertion.
- An ECO stage that routes only the changed nets in the session of its repair (record e1), with setup
  repaired by sizing on the extraction.
- The `rtl` check's failure found at its cause, flops merged and renamed by synthesis; synthesis now keeps
  every RTL flop (record r1).
- Scan (eight chains in four groups, shift and four-state simulations, each check with its fault), the
  faulty-SRAM MBIST test on RTL and on the final netlist, the peak charge per shift edge (record w1), IR maps
  (record i2), hand-off views with timing models and their check (record h1).

Open (each stands in `signoff/pending`):
- Functional setup after routing, -0.293 ns on b5. The 20 worst paths are multipliers, coefficient selects and
  the output stream's `m_axis_tready`; the multiplier paths take 7.4 to 7.9 ns of cells against 8.08 ns, so the
  products need a second register stage in the RTL (record b5). That change has not been made.
- The rest of the sign-off run on b5 (s4: DRC, LVS, clocks, rtl, routing and others), and the gate-level
  shift bench that fails on b5's final netlist (a register that keeps a scanned value after test mode is the
  likely cause, not yet found); run b6 (the synthesis that keeps every flop) was routed globally but its
  setup is 0.5 ns worse there than b5's and it was not finished.
- The clk register skew after routing (0.746 ns on b5), slew and capacitance (9 and 7 pins in the flow's own
  report on b5), clock-pin slew at sign-off, the `rtl` check on a layout of the new synthesis, and the
  macro-path check (one broadcast path on b5).
- `make signoff` has not been run from a clean checkout in one piece. The kit's extra DRC rules ran only on b2.
- The density rules were not checked by the sign-off command's DRC, and no own check stands in.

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
