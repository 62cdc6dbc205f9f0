# Squall-CHN

Squall-CHN is a regrouping filter-bank channelizer for an L-band satellite payload processor. It
splits eight time-multiplexed beams (AXI4-Stream, 16-bit samples, 1.875 MS/s each) into 16
subbands each with a 128-tap cosine-modulated filter bank, trims every subband with a 3-tap
equalizer, moves any subband of any beam into any output slot from a route table, and rebuilds
eight beams. Configuration is AHB-Lite with shadow banks that switch at frame boundaries. The
block is one flat level, `squall_chn`, in IHP SG13G2 at 120 MHz, with 11 SRAM macros, full scan
on staggered shift clocks and memory BIST under a TAP.

![Routed layout of run s19, each unit in its own colour and the spare cells in yellow](runs/route.png)

The RTL at commit b029281 mends seven reset and crossing faults (records v6, v7 and v8): `rst_n` soon after an
`hresetn` restored bank 0 and D = 2; the fall of `rst_n` reached several AHB state flops as data; the clk side
loaded bank and D into 20 flops while `hresetn` could clear the `hclk` copy; an `hresetn` at the edge that wrote the
copy could tear it, so that `rst_n` alone soon after restored a D outside 2 to 7; a table write that `rst_n` met
could land in another word; a change of D written after slot 127 had started took effect a frame late; and the
design's assertions fired in scan shift. On that RTL, unchanged at the commit of these notes, `.ci/run` passes 18
of 18 steps from a fresh clone in 2,066 s (run ci8 at commit 39400e0): bench 15 of 15, coverage 3 of 3, mutants 2
of 2, the reset race test's cases a to f, with each of its three fault twins failing on the RTL before its mend,
and the bench's MBIST run failing on both broken MBIST controllers.

**No layout of the mended RTL is signed off, so every signed-off layout still holds all seven faults.** A `make
signoff` of a clean checkout at commit cb81a0d, on two other machines (run q1, of which only the printed lines of
its sign-off run are here), built the layout of the RTL at b029281 to its GDS and ended in **SIGNOFF FAIL** on
three checks. These are misses of the specification's limits, not met, each listed with its figure in
`signoff/pending`, so that a sign-off run of that layout ends in SIGNOFF OPEN at best:

| Check | Limit | q1's worst (from its printed lines) |
|---|---|---|
| setup, func at slow | 0 ns | -0.097 ns, `syn_coef_index[1]_reg` to `syn_coef[16]_reg/D`, 2 of 20,398 endpoints |
| hold, func at fast and typical | 0 ns | -0.0205 ns and -0.0189 ns, `m_axis_tdata[13]_reg` to the scan input of `m_axis_tdata[15]_reg`, 1 endpoint |
| slew at slow, func and shift | Liberty, 2.507 ns | 3.31 ns at `fanout16393/A`, 6 pins |
| capacitance, func at slow | Liberty, 64 fF | 64.23 fF at `B_DOUT[15]` of `u_regroup.u_rg_buf0`, 1 pin |
| clock-pin slew at typical, func, shift and capture | 150 ps | 704.29 ps at `u_ana_mod.table_request_q_reg/CLK`, 17 of 9,514 pins |

By the counts it printed, the same kinds failed in the other modes (record q1). Run s24 built the same layout
here up to the port ECO and shows two of the causes (record e9): the functional ECO's clock balancing put a
dlygate4sd1_1 on four register clock pins, `u_ana_mod.table_request_q_reg` among them at 0.704 ns at typical,
and 13 pins were over 150 ps after that stage; and the capture pass's repair of the `test_mode` tree left a buf_1
(`fanout16394`) driving 2 mm of wire to `fanout16390` and `fanout16393`, 3.30 ns at slow, which the flow's own
reports listed and no stage repaired. Commit b4f6aa6 mends both in the flow. The functional ECO with it (trial e9)
took the worst register clock pin from 0.704 to 0.178 ns at typical, still over 150 ps at 5 pins, with setup
-0.315 ns and hold 0.031 ns routed and extracted; commit a839224 adds leaf buffers at the pins that the stage's
first extraction shows slow, and with it (trial e11) no register clock pin is over 150 ps at typical by the
project's diagnostic reading, at the same setup and hold. eco_final with the slew mend (trial e10) brought the
test_mode net from 3.30 to 1.786 ns at slow and ended with no slew, capacitance or fanout pin over in the flow's
report, at -0.242 ns setup and 0.034 ns hold routed and extracted (against -0.259 and 0.034 ns). No chain has run with these commits, and nothing of
them is signed off. The capacitance, setup and hold
misses come from the later ECO stages, which s24 did not reach (it was stopped for the trials), and are not read.
The pending rows keep q1's figures, which are of commit cb81a0d.

The last signed-off layout is release 1.4: `make signoff` in run s17 (commit 7244555, **SIGNOFF PASS** with 29
items) and the release run r5 (commit 81d994c, SIGNOFF PASS with 30 items and the record's 17 figures matched).
It holds the seven faults, as does s19, the database of the spare and decap stage (`eco_spare`, records x1 and
s19), whose whole sign-off run (commits 3916818 and 7f3da7d) ends in SIGNOFF PASS with 30 items but was started
by hand. Release 1.5 will be made from the mended RTL's layout.

The table below gives release 1.4's figures from s17 at commit 7244555, and the release run's from r5 at commit
81d994c, all on the unmended RTL. A row that names another run gives that run's commit. How the final database
was reached is in the run table in `runs/` (section Lineage of the final database), and each release is described
in the release notes in `doc/`.

## Targets and results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| clk, func and mbist setup after routing | 0 ns, OCV 5%, 0.25 ns uncertainty | +0.032 ns at sign-off in func and mbist (`u_syn_lattice.u_rotator.d_low[5]` to `sin_d_low[22]`), the same in the flow | s17 | 7244555 |
| hold, every mode and corner | 0 ns, 50 ps uncertainty | every hold item passes, +0.031 ns at fast | s17 | 7244555 |
| slew, capacitance, fanout | Liberty limits | every mode and corner passes, 37 of 37 electrical items | s17 | 7244555 |
| a buffer at each port that switches | sign-off electrical item | passes, with a `buf_4` after each `scan_out` gate | s17 | 7244555 |
| clk register skew at slow | 0.60 ns | 0.588 ns (0.269 ns at fast) | s17 (check-layout) | 7244555 |
| clock-pin slew at typical, port-register skew | 150 ps; sign-off clocks item | clocks item passes, 32 of 32 | s17 | 7244555 |
| clk insertion at slow | 4.5 ns (project), aim under 3 ns | latest 3.476 ns, mean 3.163 ns | s17 (check-layout) | 7244555 |
| detailed routing | no violation | 0 violations and 0 in the router's antenna check, and sign-off's antenna item passes | s17 (the ECO stages' logs) | 7244555 |
| release run | SIGNOFF PASS | SIGNOFF PASS, 30 items, record 17 of 17 | r5 on s17 | 81d994c |
| whole sign-off run from a clean checkout | SIGNOFF PASS | SIGNOFF PASS, 29 items, and `make signoff` ends with 0 failed steps | s17 | 7244555 |
| gate-level bench | every run on both netlists | 20 of 20 pass | s17 | 7244555 |
| rtl comparison with the RTL | pass | passes, 7 of 7 | s17 | 7244555 |
| static IR at 1.25 times the power | 2% per rail | 1.032% VDD and 1.025% VSS at 1.25 times the functional power of 79.5 mW | s17 | 7244555 |
| DRC, LVS | clean | LVS 14 of 14 and DRC with the kit's main rules pass on s17's GDS. The main and extra rules pass on s15's GDS and are open on s17's shapes. Density is not checked. | s17, s16 on s15's GDS | 7244555, 2607994 (s15) |
| no datapath net past a macro | 100 worst paths | passes, 3,407 driver-to-load hops on 100 paths and none past a macro | s17 | 7244555 |
| hold buffers | under 8% of cell area | 1.71% | s17 (check-layout) | 7244555 |
| utilization | 53% at 1.6:1 | 53.6% placed, 57.9% routed | b7, s17 | 608df61, 7244555 |
| cells | 31,000 planned, corrected to 59,000 before wire buffering | 64,692 placed | b7 | 608df61 |
| die | at most 3,840,000 um2, aspect 1.58 to 1.62 | 2469.60 x 1553.58 um, 3,836,721 um2, 1.590 | b15 | 821b017 |
| scan groups | at most 30% each | 23.9, 25.9, 22.7, 27.5% | s13 (s17 reuses its stitch) | 4456f61 |
| scan shift, four-state and faulty-SRAM MBIST on the final netlist | pass | all eight chains flush at their reported lengths, four-state and faulty-SRAM MBIST pass, and each fault twin fails as it must | s17 | 7244555 |
| throughput | 8 cycles per sample | 8 | s17 | 7244555 |
| bench, coverage, mutants | all runs, 90%, 85% and 70% | bench 15 of 15, coverage 3 of 3, mutants 2 of 2 with five survivors, two of them open (record v1) | s17, survivors from v4 | 7244555, 4456f61 |
| bench, coverage, mutants on the mended RTL | all runs, 90%, 85% and 70% | bench 15 of 15, lines 98.93%, branches 96.482%, mutants 29 of 30 and 16 of 20 (survivors 21, 90, 100, 101, 107) | v6 | 8b7f7b5 |
| reset race test and its fault twin | each case passes, and fails on the unmended RTL | cases a to d pass (256, 480, 4 and 44 trials); the twin fails in every case | v6 | 8b7f7b5 |
| reset race test with case e and both fault twins | each case passes, and fails on the RTL before its mend | cases a to e and bound pass (256, 480, 4, 44, 648 and 145 trials); case e fails in 144 of 576 trials on the RTL at 02d4316, cases a to d on the unmended RTL | v7 | 2fdc35b |
| bench on the RTL at 2fdc35b | all runs, AHB wait at most 12 `hclk` cycles | 15 of 15, worst wait 11 | v7 | 2fdc35b |
| peak charge per shift edge | staggered groups | 388.1 pC at the worst staggered edge against 1,175.6 pC with all four groups on one edge | s17's shift run (record w1) | 7244555 |
| static IR, shift workload | 2% per rail | power and ir pass at 7.263 mW over the 400 shift cycles, 0.098% VDD and 0.100% VSS at 1.25 times | s17's shift run | 7244555 |
| hand-off timing models | within a few ps of the netlist | setup and input hold within 1.0 ps on 266 slacks a corner, hold at outputs up to 12.1 ps optimistic at slow, and the check fails on a model written with the driving cell (-245.6 ps) | h1 on s17 | 81d994c |
| reconstruction error | within 16 LSB | 16 LSB max, 74.3 dB SNR | model report | ae860ff |
| spare cells (release 1.5) | about 1% of the standard cells, every kind within reach (specification) | 700 in 50 clusters (1.00% of 69,676 cells), 650 tie cells, every row point within 334 um of each kind; check-spares and its fault twin pass | s19 | 7f3da7d |
| decap cells (release 1.5) | every open site clear of routed Metal1 | 91,000 decap_8 and 10,672 decap_4, 1,233,226 um2, 3.42 nF at typical (estimate, record d1) | s19 | 7f3da7d |
| whole sign-off run on the release 1.5 database | SIGNOFF PASS | SIGNOFF PASS, 30 items, record 17 of 17; shift run, IR (1.290% VDD at 1.25 times) and own checks pass | s19 | 7f3da7d, 16732af |
| CI from a fresh clone, empty HOME | pass | 13 of 13 steps in 1,327 s | ci2 | d68c549 |
| CI from a fresh clone, empty HOME, on the mended RTL | pass | 15 of 15 steps in 1,504 s (THREADS=4, beside the layout run) | ci3 | 4f331a3 |
| CI from a fresh clone, empty HOME, on the RTL at 2fdc35b | pass | 16 of 16 steps in about 26 minutes (THREADS=4, beside s21) | ci4 | 8958ceb |
| CI from a fresh clone, empty HOME, on the RTL at b029281 | pass | 17 of 17 steps in 1,777 s (THREADS=4, beside s22 and an ECO trial) | ci5 | 1c30c38 |
| CI from a fresh clone, empty HOME, with the MBIST start twins | pass | 18 of 18 steps in 2,066 s (THREADS=7, beside s24) | ci8 | 39400e0 |

The flow extracts as sign-off does. The hand-off views, their model check, the IR maps and the shift charge
table were made again from s17 (records h1, i2 and w1). The model figures come from `python3 model/report.py`
and are explained in the reference model notes.

## Closed and open

Closed:
- Specification, interface, design review, test and integration notes, the reference model, the RTL and its
  testbench, with coverage and mutants in CI. CI passes from a fresh clone (runs ci1 to ci6).
- The RTL is frozen. The rotator and the reset mend changed it after the freeze, and the RTL freeze record gives
  the reasons.
- The RTL mends of the seven reset and crossing faults, each with a bench part or a reset race case that fails on
  the RTL before its mend (records v6, v7 and v8). The documents state the mended behaviour: the reset race of
  bank and D, the rst_n rule of a crossing access, the window of a change of D, the table writes and the crossing
  list. The faults stay open in the layout until a layout of the mended RTL is signed off (Open, below).
- Three false statements and six gaps of the interface and the specification (input ready with 3 samples in the
  FIFO, the output window after a change of D, route and eq_coef read-back bits, MBIST_CTRL while busy, the tag
  check ahead of the FIFO, rst_n and a crossing access or an MBIST start, a write of the D in use).
- `make signoff` in a clean checkout (s17) and release 1.4 (r5 on s17's final database).
- Setup, hold, clk register skew, clock-pin slew and every electrical item in every mode and corner, with the
  clock balancing (record k1), the port buffers (record e4) and the moved registers' scan-enable nets (record e6).
- The ECO stages' routing of what they change. Resized, added and moved cells get room in their rows, short nets
  take local guides and long ones the incremental global route (records e3 to e6).
- The macro-path check. The stage `eco_stream` moves the output-stream registers that stood past `syn_state`
  beside their ports (record e6).
- Sign-off's antenna item, and nine of the ten nets over the strict antenna ratio, which the stage `eco_antenna`
  mends with diodes (record a1).
- DRC with the kit's main rules and LVS on s17's GDS, and DRC with the main and extra rules on s15's GDS (s16).
- Scan, the faulty-SRAM MBIST test, IR at both workloads and the hand-off views.
- The review table's row R5: an access in the first `hclk` cycle after all three resets are released together
  (run v5).
- The spare and decap stage (records x1 and s19): routed clean, 282 nets moved by the router, setup and hold
  within 1 ps of release 1.4's, and sign-off's routing, DRC and LVS pass with the new cells.
- An MBIST start that left the March element or address as the last run ended it passed every test in CI. The
  bench's MBIST run now times each run against the 5,120 port A accesses of March C- and writes two table words
  before a second run with no reset between; `make mbist-restart-fault` (in CI) plants each fault in a copy of the
  RTL and requires the bench to fail (record m1, commit bbc6773).
- Mutant survivor 30, which a pipelined AHB master in the bench catches (run v4). Run on them by hand, the
  faulty-SRAM test catches survivors 90, 100 and 101, and the scan shift simulation catches 21 (records v1 and
  v6).

Open:
- The seven faults in the layout: every signed-off layout (release 1.4, s17 and r5) and s19 are of the RTL before
  the mends. The layout of the RTL at b029281 (s23) to its GDS, and everything measured on a layout: the whole
  sign-off run, the gate-level bench with the new bench parts, the shift run, the own checks on the final
  database, the hand-off views and the IR maps. Every layout figure in the table above is of the unmended RTL.
  The antenna gate list for `eco_antenna` keeps only the rows at SRAM pins, since the two standard-cell gates of
  the old layout stand elsewhere on a new placement; the strict check must read the new GDS again.
- The guide rule beside a macro (commit 03cd8ab) changes the ECO stages after `eco`, which s19's and s17's
  databases went through without it. It was read on every ECO stage of s20 (clean routing in each, record s20).
- The sign-off misses of run q1 on the mended RTL's layout (setup -0.097 ns, hold -0.0205 ns, slew 3.31 ns,
  capacitance 64.23 fF, clock-pin slew 704.29 ps; table above, `signoff/pending`, record q1). The causes of the
  clock-pin slew and slew misses are read and mended in the flow (commits b4f6aa6 and a839224, record e9) but
  not through a whole chain or sign-off; the causes of the capacitance, setup and hold misses are not read.
- Setup closure of the mended RTL's layout. The sizing ECO (`eco_size`) hands the loads of weak drivers to
  buffers and runs two routed rounds; on s20's database it ended at -0.052 ns (record e7). On s23's functional ECO
  database (trial A, record e8) its first round reached +0.030 ns on the estimate and -0.140 ns routed and
  extracted: a buffer kept for one endpoint cost another endpoint 0.22 ns while the worst slack held, and the
  split nets routed slower than estimated. The script now keeps a change only where the shortfall of all endpoints
  under its target does not grow (commit 4ce03f4); on the same database its first round read -0.204 ns routed
  (trial B), since the buffers are timed at their drivers while the legaliser put four of eight 32 to 51 um away.
  The stage now keeps whichever of its input and its two routed rounds has the best setup (commit 1a0a4ac); that
  form has not run on a database. s23's own `eco_size` has not run.
- Mutant survivor 10 (`u_ana_mod.slot_block_q` never reset) needs a better test. Read again on the RTL at
  b029281, the register is loaded before any read uses it, so no run may be able to tell it from the design;
  that was not proven (record v8).
- Case f of the reset race test clears only the decode flop of each table's read early, not the request, busy
  and direction flops, and every assertion of the design is off during its races (record v8).
- An MBIST start that left the lead counter as the last run ended it would shorten the lead before the first
  access from two cycles to one. It passes the bench: in a simulation without delays only the run's length shows
  it, by one cycle, and every path from the controller to the macros is timed in one cycle (record m1).
- A `trst_n` at the Update-DR of MBIST_CTRL leaves the mask unknown until the next one; the interface states it,
  and no run takes such a mask (record v7).
- The strict antenna check (`make antenna-strict`, record a1) leaves one net over the ratio of 200 on release
  1.4's shapes, a flop's clock pin in `u_latcoef` at 200.7 (trial a6's GDS), under the 220 that the sign-off
  command's notes let stand. On release 1.5's GDS (s19) the same check lists no gate at all (record s19).
- DRC with the kit's extra rules on s17's shapes was not completed. Run s18 on a6's GDS was stopped with the
  session before its last deck ended, so it has no result and is not recorded. It will be run on the next
  release's GDS. The extra rules passed on s15's GDS (s16), which differs from s17's by nine diodes and 161
  rerouted nets.
- Release 1.5: `make signoff` with `--record` on the mended RTL's database, the release run, `make handoff` with
  the model check, and DRC with the kit's main and extra rules (`make drc-extra`) on its GDS have not run. On s19
  the layout check failed as first run (the script stopped at the spare flops' tied clock pins) and passes with
  the script of commit 16732af, run by hand.
- The worst functional VDD drop rose from 1.032% (s17) to 1.290% at 1.25 times the power (s19), at a row west of
  `syn_state` that held no cell before the decap cells. It is within sign-off's limit, but the cause was not
  analysed, and the chip's share of the drop shrinks to 0.710%. It is to be read again on the new layout.
- Density was not checked, because metal fill is left to the chip.
- Mutant survivor 107 (and 11, which the draw of v6 does not hold) are registers without reset that are loaded
  before any use. They change no port, so no test catches them (records v1 and v6).
- The wait of 12 clk cycles before bank and D are restored covers the void flag's crossing for `hclk` above about
  24 MHz. The interface fixes `hclk` at 60 MHz (record v6).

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
