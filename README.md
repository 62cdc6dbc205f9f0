# Squall-CHN

Squall-CHN is a regrouping filter-bank channelizer for an L-band satellite payload processor. It
splits eight time-multiplexed beams (AXI4-Stream, 16-bit samples, 1.875 MS/s each) into 16
subbands each with a 128-tap cosine-modulated filter bank, trims every subband with a 3-tap
equalizer, moves any subband of any beam into any output slot from a route table, and rebuilds
eight beams. Configuration is AHB-Lite with shadow banks that switch at frame boundaries. The
block is one flat level, `squall_chn`, in IHP SG13G2 at 120 MHz, with 11 SRAM macros, full scan
on staggered shift clocks and memory BIST under a TAP.

![Routed layout of run b4](runs/route.png)

The block is **not signed off**. It has been taken through a first full pass: clock trees,
routing, GDS, an ECO stage after routing, and a whole run of the sign-off command in every
mode with both workloads on the routed GDS of run b2 (runs s2 and s3). That run is not clean,
and every miss stands in `signoff/pending` with its figure. The RTL is frozen. The block is
one flat level, so the sign-off command's timing is the flat timing.

## Targets and results

Each figure names the run in `runs/` that made it and that run's commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk, placed setup at slow | within 5% of 8.333 ns (-0.42 ns), OCV 5%, 0.25 ns uncertainty | -0.169 ns | p8 (055c8e4) |
| clk, func setup after routing, extracted | 0 ns | -1.488 ns at sign-off | s2 on b2 (c4c94a8) |
| clk, func setup after the ECO, extracted as at sign-off | 0 ns | -2.154 ns (-2.290 ns before it), in the flow | b4 (0b6b67c, ECO as in the commit of its record) |
| hold after routing, extracted | 0 ns, 50 ps uncertainty | -0.086 ns at sign-off (slow), -0.089 ns (fast) | s2 |
| hold after the ECO, extracted | 0 ns | -0.115 ns (fast), -0.003 ns (slow), in the flow | b4 |
| detailed routing | no violation | 0, antennas 0 | b2, b4 |
| whole sign-off run | SIGNOFF PASS | not clean; open items below | s2 and s3 on b2 |
| static IR, functional workload | 1.6% per rail | 0.92% VDD, 0.91% VSS | s2 |
| static IR, shift workload | 1.6% per rail | 0.80% at 62.16 mW | s2 |
| DRC, LVS | clean | both pass (SRAMs as black boxes; density not checked) | s3, s2 |
| hold buffers | under 8% of cell area | 1.92% (b2), 1.74% (b4) | b2, b4 |
| clk register skew, insertion at slow | 0.60 ns, 4.5 ns | 0.852 ns (over), 4.185 ns (b2); 0.897 ns (over) (b4) | b2, b4 |
| cells | 31,000 planned, corrected to 59,000 before wire buffering | 63,997 placed, 88,151 synthesized | p8 |
| utilization | 53% at 1.6:1 | 52.6% placed, 57.1% routed (b2), 57.2% (b4), core 2449.4 x 1530.9 um | p8, b2, b4 |
| throughput | 8 cycles per sample | 8 | s2 |
| bench, coverage, mutants | all runs, 90%, 85% and 70% | pass | s2 |
| gate-level bench (MBIST included) | every run on both netlists | pass | s2 |
| scan shift on the final netlist | every chain, one group a tck cycle | pass | b2, b4 |
| four-state after reset, final netlist | no unknown control output | fail on b2 (scan_out[5]); pass on b4 | b2, b4 |
| reconstruction error | within 16 LSB | 16 LSB max, 74.3 dB SNR | model report |
| scan groups | at most 30% each | 24.4, 25.3, 22.4, 27.9% | ci1, b4 |

The model figures come from `python3 model/report.py` (see `doc/model.rst`). Run b4 has not
been through the sign-off command yet, so its figures are the flow's own, with the flow's
extraction set up as sign-off's (it read the same slack as sign-off on b2). The runs' figures
come from the commits named, and this README from the commit that carries it.

## Closed and open

Closed:
- Specification, interface and review table (`doc/`), reference model, RTL and the testbench,
  with coverage and mutants in CI.
- Placed timing within 5% of the period (run p8), after removing rebuffer chains, decoding the
  lattice operand select a cycle early, and buffering long wires.
- Scan: eight chains in four groups, shift and four-state simulations (RTL and stitched
  netlist in CI, final netlist in `make signoff`), hold in shift repaired on the scan inputs
  alone, each check with its fault. Each scan output is held low outside the test modes.
- Clock trees for clk, hclk and tck, test-mode hold repair, global and detailed routing,
  antenna repair, fill, an ECO stage after routing and GDS, driven by make (runs b2, b4).
- A whole sign-off run on a routed GDS in every mode with both workloads (runs s2 and s3 on
  b2): DRC, LVS, IR at both workloads, gatesim with the MBIST run, crossings, equivalence,
  routing and antennas pass there.
- Faulty-SRAM MBIST test, layout target check (utilization, hold buffers, skew, insertion),
  hand-off target.
- RTL freeze at 56b5b97, with the placed cell and macro area (`runs/rtl_freeze.rst`).

Open (each stands in `signoff/pending`):
- Functional setup after routing. The synthesis lanes are placed on both sides of the
  `cos_syn` macro, and their nets across it carry up to 380 fF, which binds setup (runs s2,
  b4). The ECO's repair took b4 from -2.290 to -1.461 ns, but its full reroute gave it back
  (-2.154 ns). The cure lies in the floorplan, which has not been changed.
- Hold after the ECO's full reroute, slew and capacitance misses, clock-pin slew at typical,
  and the clk register skew against 0.60 ns.
- The `rtl` check flags registers that synthesis merged (bit 1 of the output word equals bit 0).
- Run b4 (scan outputs gated, ECO) has not been through the sign-off command, and `make
  signoff` has not been run from a clean checkout in one piece; runs b2 and b4 ran the
  committed stage scripts in order from the placement of run p8.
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
