# Squall-CHN

Squall-CHN is a regrouping filter-bank channelizer for an L-band satellite payload processor. It
splits eight time-multiplexed beams (AXI4-Stream, 16-bit samples, 1.875 MS/s each) into 16
subbands each with a 128-tap cosine-modulated filter bank, trims every subband with a 3-tap
equalizer, moves any subband of any beam into any output slot from a route table, and rebuilds
eight beams. Configuration is AHB-Lite with shadow banks that switch at frame boundaries. The
block is one flat level, `squall_chn`, in IHP SG13G2 at 120 MHz, with 11 SRAM macros, full scan
on staggered shift clocks and memory BIST under a TAP.

![Routed layout of run s19, each unit in its own colour and the spare cells in yellow](runs/route.png)

## Status

**Squall-CHN is not signed off on its current RTL.** The RTL at commit b029281 mends seven reset and crossing
faults (records v6, v7 and v8), and the last signed-off layout, release 1.4, is of the RTL before the mends, so
it holds all seven:

1. `rst_n` 0 to 5 `hclk` cycles after an `hresetn` release restores bank 0 and D = 2.
2. The fall of `rst_n` reaches several AHB state flops as data, so a crossing access can wait until `hresetn`.
3. The `clk` side loads bank and D into 20 flops while `hresetn` can clear the `hclk` copy, so D can leave 2 to 7.
4. An `hresetn` at the edge that writes the `hclk` copy can tear it, and `rst_n` alone soon after restores a D
   outside 2 to 7.
5. A table write that `rst_n` meets can land in another table word.
6. A change of D written after slot 127 has started takes effect a frame late.
7. The design's assertions stop a simulation of a documented scan shift.

Run c9 laid out the RTL at b029281 from synthesis in a clean checkout, with the flow as it stands (every flow script's code as at commit 779d212) and THREADS=14, to its GDS, and `make signoff` ended in **SIGNOFF FAIL** (record c9). Setup (+0.060 ns), hold (+0.032 ns) and every electrical item pass. Clock-pin slew at typical fails at 4 pins (414.69 ps at `m_axis_tdata[15]_reg/CLK`), and the own checks check-layout (clk insertion 4.908 ns at that register) and check-spares (a tie cell 49.9 um from its cluster's centre) fail. These stand in `signoff/pending`. So the layout of the mended RTL is not signed off, and the seven faults stay in the signed-off layout.

The last layout of the mended RTL that reached its GDS and a sign-off run is that of commit cb81a0d (run q1). It
ended in SIGNOFF FAIL with 22 failing items (setup, hold, slew, capacitance and clock-pin slew), which
`signoff/pending` lists with their figures. The last signed-off layout is release 1.4 (`make signoff` in run s17
at commit 7244555, SIGNOFF PASS with 29 items, and the release run r5 at commit 81d994c, SIGNOFF PASS with 30).

## Targets and results

Each figure names its run, and the run table in `runs/` gives each run's commit. The column of the mended RTL
gives the layout of run c9 (commit 779d212, RTL of b029281), as far as that run came. The last signed-off
layout is release 1.4 (run s17 at commit 7244555, release run r5 at commit 81d994c). It is of the RTL before the
mends and holds the seven faults.

| Target | Specification | Mended RTL: c9 at 779d212 | Release 1.4: s17 at 7244555 |
|---|---|---|---|
| whole sign-off run, `make signoff` from a clean checkout | SIGNOFF PASS, 0 failed steps | SIGNOFF FAIL, 26 passed, clocks open on clock-pin slew, 3 failed steps (whole run, check-layout, check-spares) | SIGNOFF PASS, 29 items, 0 failed steps |
| release run | SIGNOFF PASS with the record | not run | SIGNOFF PASS, 30 items, record 17 of 17 (r5 at 81d994c) |
| clk setup, func and mbist at slow | 0 ns, OCV 5%, 0.25 ns uncertainty | +0.060 ns at sign-off | +0.032 ns at sign-off |
| hold, every mode and corner | 0 ns, 50 ps uncertainty | +0.032 ns at sign-off, every hold item passes | every hold item passes, +0.031 ns at fast |
| slew, capacitance, fanout | Liberty limits | every electrical item passes (the failed electrical item is only its stale pending rows, removed) | 37 of 37 electrical items pass |
| clock-pin slew at typical, port-register skew | 150 ps, sign-off clocks item | fails: 414.69 ps at `m_axis_tdata[15]_reg/CLK`, 4 of 9,514 pins, in every mode | 32 of 32 clocks items pass |
| clk register skew at slow | 0.60 ns | not reached | 0.588 ns (check-layout) |
| clk insertion at slow | 4.5 ns, aim under 3 ns | fails: 4.908 ns at `m_axis_tdata[15]_reg/CLK` (check-layout) | latest 3.476 ns, mean 3.163 ns |
| detailed routing | no violation | 0 violations in every routing stage; sign-off's routing, antenna, DRC and LVS items pass | 0 violations, antenna item passes |
| gate-level bench | every run on both netlists | 20 of 20 | 20 of 20 |
| comparison of the netlist with the RTL | pass | 7 of 7 | 7 of 7 |
| static IR at 1.25 times the power, functional and shift | block's 1.6% per rail | functional: sign-off ir item passes; shift run not read | 1.032% VDD and 1.025% VSS (79.5 mW); shift 0.098% and 0.100% (7.263 mW) |
| DRC, LVS | clean | DRC with the main rules and LVS pass | LVS 14 of 14, DRC with the main rules; extra rules last passed on s15's GDS (s16) |
| no datapath net past a macro | 100 worst paths | not run | passes, 3,407 hops |
| hold buffers | under 8% of cell area | not run | 1.71% |
| scan groups | at most 30% each | 23.8, 25.9, 22.7, 27.7% | 23.9, 25.9, 22.7, 27.5% (s13's stitch) |
| scan shift, four-state and faulty-SRAM MBIST on the final netlist | pass, and each fault twin fails | not run | pass |
| peak charge per shift edge | staggered groups | not run | 388.1 pC against 1,175.6 pC on one edge (w1) |
| hand-off timing models | within a few ps of the netlist | not run | within 1.0 ps on setup and input hold, outputs' hold up to 12.1 ps optimistic (h1) |
| utilization | 53% at 1.6:1 | not reached | 53.6% placed (b7), 57.9% routed |
| die | at most 3,840,000 um2, aspect 1.58 to 1.62 | 2469.60 x 1553.58 um, 3,836,721 um2, 1.590 (floorplan unchanged since b15) | the same |
| cells | 31,000 planned, corrected to 59,000 before wire buffering | not reached | 64,692 placed (b7) |
| bench, coverage, mutants | every run; 90% of lines and branches; 26 of 30 and 14 of 20 mutants caught | 15 of 15, 3 of 3, 2 of 2 at 0b9aae9 (RTL of b029281, record v8), survivors 10, 21, 90, 100, 101 and 107 | 15 of 15, 3 of 3, 2 of 2 (record v1) |
| reset race test, cases a to f, and the fault twins | each case passes, each twin fails on the RTL before its mend | pass, and the twins fail (ci8 at 39400e0) | not in that RTL |
| throughput | 8 cycles per sample | 8 (bench) | 8 |
| reconstruction error | within 16 LSB | 16 LSB max, 74.3 dB SNR (model report, ae860ff) | the same model |

## Closed and open

Closed:
- Specification, interface, design review, test and integration notes, the reference model, the RTL and its
  testbench, with coverage and mutants in CI. The RTL is frozen, and the RTL freeze record gives the reasons for
  each later change (the rotator and the reset mends).
- The RTL mends of the seven faults, each with a bench part or a reset race case that fails on the RTL before its
  mend (records v6, v7 and v8), and the documents' statements of the mended behaviour.
- `.ci/run` from a fresh clone with an empty HOME: 18 of 18 steps in 2,066 s (run ci8 at commit 39400e0, the
  same RTL and tests as at the commit of these notes).
- Release 1.4 of the unmended RTL: `make signoff` in a clean checkout (s17) and the release run (r5), with the
  hand-off views, their model check, the IR maps and the shift charge table made from s17.
- The review table's row R5: an access in the first `hclk` cycle after all three resets are released together
  (run v5).
- Mutant survivor 30, which a pipelined AHB master in the bench catches (run v4). Run on them by hand, the
  faulty-SRAM test catches survivors 90, 100 and 101, and the scan shift simulation catches 21 (records v1 and
  v6).

Open:
- The seven faults stay in the signed-off layout until a layout of the mended RTL passes sign-off and the
  hand-off views are made from it. For run c9 that is `make signoff` to its end: the whole sign-off run with the
  record, the shift run with its IR, the own checks on the final database and netlist, the gate-level bench,
  then `make handoff`, the model check and the IR maps.
- Each item of `signoff/pending`, with its figure. The rows hold the figures of run q1 (commit cb81a0d), the last
  sign-off run of the mended RTL's layout, until c9's sign-off run gives its own.
- The strict antenna check (`make antenna-strict`) must read the new GDS. The antenna gate list of `eco_antenna`
  keeps only its rows at SRAM pins, since the standard-cell gates of the old layout stand elsewhere now.
- DRC with the kit's extra rules (`make drc-extra`) has not run on any GDS since s15's (run s16). It will run on
  the release 1.5 GDS.
- The worst functional VDD drop at 1.25 times the power was 1.290% on s19 against 1.032% on s17, at a row west of
  `syn_state` that held no cell before the decap cells. It is within the block's 1.6%, and the cause was not
  analysed.
- Density was not checked, because metal fill is left to the chip.
- Mutant survivor 10 (`u_ana_mod.slot_block_q` never reset) needs a better test. The register is loaded before any
  read uses it, so no run may be able to tell it from the design, but that was not proven (record v8).
- Mutant survivors 107 and 11 are registers without reset that are loaded before any use. They change no port, so
  no test catches them (records v1 and v6).
- An MBIST start that left the lead counter as the last run ended it would shorten the lead before the first
  access from two cycles to one. It passes the bench, since in a simulation without delays only the run's length
  shows it, by one cycle (record m1).
- Case f of the reset race test clears only the decode flop of each table's read early, not the request, busy and
  direction flops, and every assertion of the design is off during its races (record v8).
- A `trst_n` at the Update-DR of MBIST_CTRL leaves the mask unknown until the next one. The interface states it,
  and no run takes such a mask (record v7).
- The wait of 12 `clk` cycles before bank and D are restored covers the void flag's crossing for `hclk` above
  about 24 MHz only. The interface fixes `hclk` at 60 MHz (record v6).

## Commands

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock,
design, bench, coverage and mutant checks, the flow through global placement with its checks,
the early constraint check on the placed database, the floorplan check, the scan stitch with
its group shares and shift simulation, the four-state simulation of the RTL and of the
stitched netlist, the faulty-SRAM MBIST test and the reset race test. The floorplan, shift,
four-state, MBIST and reset race checks each run once more on a deliberately broken input and
must fail there, and the bench's MBIST run must fail on two broken MBIST controllers
(`scripts/bench_sim.sh` builds the bench for them).

`make signoff` builds everything from a clean checkout to GDS, runs the whole sign-off with
`--record` (which writes `runs/signoff.csv`), power and IR again with the shift workload
(`signoff/squall_chn_shift.toml`), and the project's own checks on the final database and
netlist. These are utilization, hold-buffer share, register skew and insertion delay
(`scripts/check_layout.tcl`), the spare-cell reserve in its clusters with tied inputs, open
outputs and its reach (`scripts/check_spares.tcl`), no datapath net past a macro on the 100 worst
paths (`scripts/check_macro_paths.tcl`), the scan group shares, the scan shift and four-state
simulations on the final netlist, and the faulty-SRAM MBIST test, each with its fault.

The whole sign-off run leaves the kit's extra DRC rules out, as a release of this size does
(`[decks]` in `signoff/squall_chn.toml`). `make drc-extra` runs DRC with the main and extra
rules on the final GDS in a run of its own, which takes about 4.5 hours. `make antenna-strict`
reads the final GDS with the kit's antenna rules decided layer by layer (record a1). It is not
part of `make signoff`. `make handoff` writes the hand-off views: GDS, netlist, SPEF,
constraints, a LEF abstract, a timing model for each corner and the list of the spare cells. `make check-model` and
`make check-model-fault` check the timing models against the netlist, and `make ir-maps` and
`make shift-peak` draw the IR maps and the shift charge table from the sign-off run folders.

The `.hex` files in `tests/cases/` are generated by `model/make_cases.py`.
`python3 model/report.py` prints the model's figures. `scripts/decap_capacitance.py` writes the
capacitance table of the kit's decap cells (record d1) with ngspice.

## Tools

The project needs the installed IHP SG13G2 kit, Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout, ngspice with the kit's compiled models, Python 3 with NumPy, and the `signoff` command, which is the project's
sign-off. Only a run that ends in SIGNOFF PASS is signed off.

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
| `flow/` | Yosys and OpenROAD scripts, one per stage; `flow/eco_setup.tcl`, a setup repair by the resizer, is outside the chain and CI and runs at commit 0942f6c on run b11's database (record e4) |
| `scripts/` | project checks that the sign-off command does not make |
| `signoff/` | sign-off configurations and locked limits |
| `runs/` | run table, run records and the layout pictures |
