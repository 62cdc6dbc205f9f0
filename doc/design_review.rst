Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, working concrete
cases through it. A second review of the plan followed. Each finding below has its failing case,
its severity, the fix or the reason for none, and the test or run that covers it with its
result. Bench runs are named by their plusargs (``test=swap``). Their results are from the
whole sign-off run s19 on the release 1.5 database (with the spare and decap cells), which
passed bench (15 of 15 items, on the RTL, with the test of row R5) and gatesim (20 of 20, on the
synthesized and the final netlist). The release run of release 1.5 has not run yet. A detail figure from an older run names that run. A finding whose
cover has not run says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Shift group gates built as ``sg13g2_slgcp_1`` with ``SCE`` on ``scan_en`` pass every
       ``tck`` edge in shift, so the four groups shift 0 ns apart and the shift IR sees four times
       the current per edge.
     - serious
     - Group gates are ``sg13g2_lgcp_1`` with no scan enable, opened by the shift-phase ring.
     - Scan shift simulation on the final netlist of s19, one group per ``tck`` cycle 50 ns after
       the one before: pass. Shift workload of s19: IR 0.086% and 0.077% at 7.339 mW against
       1.6%, pass. Shift charge table from s19 (record w1): 388.1 pC on the worst staggered edge
       against 1,175.6 pC with all four groups on one edge.
   * - R2
     - Two lanes at full occupancy read the single-port cosine tables every cycle, so an AHB
       write either hangs or steals a lane cycle that is never recovered.
     - serious
     - Each word serves two beams on successive cycles, so the tables are read on alternate
       cycles and AHB takes the others.
     - ``test=swap``: both cosine banks loaded during traffic, every AHB wait within the bench's
       bound of 12 ``hclk`` cycles (worst 9 in run s2), the input taken every 8 cycles and the
       output held to the reconstruction bound, pass in s19.
   * - R3
     - A swap reaches the route table, ``cos_syn`` and the synthesis lattice up to D + 1 frames
       later, so software writing the old bank in between corrupts frames in flight.
     - serious
     - Swap-pending bit, cleared only when the synthesis lattice has left the old bank. A swap,
       a banked-table write or a D write while pending ends with ERROR.
     - ``test=swap`` at D = 7: a second request, banked-table writes and a D write while pending
       all end with ERROR, and the output is checked against the model frame by frame, pass in
       s19.
   * - R4
     - Switching every synthesis stage at frame F applies new inverse rotations to data rotated
       with old ones, so output blocks are wrong after each lattice swap.
     - serious
     - The synthesis lattice takes each stage's bank from the history of the block that the
       analysis rotated (see S1).
     - Reference model, Lattice swap: 15 LSB at most with per-stage banks, against 65,185 LSB when
       all stages switch at block F. ``test=swap`` with lattice bank 1 swapped in, pass in s19
       (worst reconstruction error 11 LSB in run s2).
   * - R5
     - With ``hresetn`` through a release synchronizer, a write in the first cycle after reset
       sees OKAY while the slave is still in reset and is lost.
     - serious
     - ``hresetn`` is used directly in the ``hclk`` domain, timed as an AHB input with recovery
       and removal.
     - ``test=reset_core`` and ``test=reset_sweep``: a write or a read in the first ``hclk``
       cycle after ``hresetn`` alone, 31 times over a sweep of release points, each OKAY and
       performed (run s2), pass. ``test=reset_sweep`` then releases ``rst_n``, ``hresetn`` and
       ``trst_n`` at one instant, seven times, with one access whose address phase is the first
       ``hclk`` cycle after the release. Reads of ``ID`` and ``HSTATUS`` answer OKAY with no wait
       (``CLK_ALIVE`` still 0), and a write of ``ID`` ends with ERROR. Writes and reads of ``CTRL``
       and of a ``route`` word end with ERROR, since the slave still sees the ``clk`` domain in
       reset, and once ``CLK_ALIVE`` is 1 nothing has changed. Later accesses and the TAP work
       normally. Pass (run v5, bench 15 of 15).
   * - R6
     - A core that stalls on ``m_axis_tready`` can never work off the backlog, so latency grows
       for good after each gap.
     - serious
     - The core never stalls on the output. The output FIFO absorbs short gaps and a sample
       that finds it full is dropped and counted.
     - ``test=backpressure``: no loss in gaps of up to 32 cycles, 96 samples dropped and counted
       in a gap of 800 cycles, the input taken every 8 cycles throughout and the output matching
       the model after each gap, pass in s19.
   * - R7
     - A 140 um lattice channel leaves about 74,000 um2 for about 46,000 um2 of logic before
       control, clock buffers and repair.
     - serious
     - Channels of about 220 um, with the engine spilling out of the open end.
     - Trial placement (run p1): the engines came out at about 124,000 um2, and the 220 um
       channels failed. With 280 um channels and a fence per engine (run p2 on), global route
       overflow was 0 in runs p2 to p8. s19 keeps b7's placement with those channels, and its
       placement (3 of 3) and routing (6 of 6) items pass. No congestion map was committed.
   * - R8
     - The six-cycle rule holds only if every product of a rotation starts in the same cycle;
       shared multipliers put the write at cycle 7.
     - serious
     - Plain rotation on four multipliers per engine, and an assertion on the read to
       write-back distance.
     - The read to write-back assertions of both engines are in every bench run, and bench passes
       in s19 (they were seen active, none firing, in run s2). The engines' own routed timing was
       not read apart from the whole, +0.032 ns at slow in s19.
   * - m1
     - A full-scale pair rotated by 45 degrees reaches 46,340 in 16 bits.
     - minor
     - Two guard bits at the commutator, rounding and saturation fixed in the specification,
       saturation counter.
     - ``test=workload``: no saturation and ``SAT_COUNT`` 0, pass in s19. Reference model,
       Reconstruction: 16 LSB at most on random full-scale input, at the bound.
   * - m2
     - A lost sample with storage by tag but index by slot leaves one beam a sample off its
       frame until reset.
     - minor
     - The input drops samples until the tag matches the expected beam.
     - ``test=tags``: a wrong first tag, a missing tag (7 samples dropped), a repeated tag and
       foreign tags, with ``TAG_COUNT`` and the output checked, pass in s19.
   * - m3
     - Leaving test mode without a reset resumes from the capture state and skips the memory
       clear.
     - minor
     - Leaving test mode needs all three resets, and the tables are reloaded.
     - ``test=shift``: random shift, capture, the three resets and 1,700 samples of traffic
       checked against the model, pass in s19 on the RTL and on both netlists.
   * - m4
     - Lattice coefficients on ``hclk`` would be cleared by ``hresetn`` alone.
     - minor
     - They live on ``clk`` in ``chn_latcoef`` without reset.
     - ``test=reset_core``: ``hresetn`` alone in mid-traffic, output checked against the model
       with the lattice coefficients in use, pass in s19.
   * - m5
     - MBIST during traffic loses table writes silently.
     - minor
     - MBIST-busy status bit, and ERROR on a table access while it is set.
     - ``test=mbist``: table reads and writes while busy end with ERROR and ``STATUS.MBIST_BUSY``
       is set, pass in s19.
   * - m6
     - A port with nothing before its flop fails the port-buffer rule.
     - minor
     - One buffer per port and nothing else.
     - Electrical item of s19, 37 of 37, the port-buffer item among them: pass. The port ECO adds
       a ``buf_4`` after each gate that drove a port (record e4).
   * - m7
     - 2100 x 1310 um gives 52%, not 53%, and the south row needs about 2090 um.
     - minor
     - Core about 2077 x 1298 um, south pin zone at x 60 to 440 um, the south row checked
       when the outline is fixed.
     - Floorplan check: pass on run p2 and in CI (runs f1 and ci1). The outline was fixed at RTL
       freeze at a core of 2449.4 x 1530.9 um from the placed area of run p8. The die area and
       aspect goals of s19 pass.
   * - m8
     - M = 32 needs cosine tables of four times the depth with 64-bit words.
     - minor
     - Stated in the specification's sizing.
     - Not run. The finding is a sizing statement with nothing to test.
   * - S1
     - With two-block lattice delays and a one-block delay on one leg, synthesis stage s of
       block u inverts analysis stage s of block u - 1 - 2(3 - s), so stages reach back 7
       blocks, not 3. Keeping three selects breaks reconstruction after each swap, and
       swap-pending clears too early.
     - serious
     - The bank history holds 16 blocks, each stage takes the bank of its own source block, and
       swap-pending clears at block F + D + 8.
     - Reference model, Lattice swap (as R4), and ``test=swap``, which checks ``BANK`` and the
       pending window against the expected blocks, pass in s19.
   * - S2
     - The normalized two-multiplier lattice owes each leg a different scale across a swap, and
       one scale after the last stage cannot correct both.
     - serious
     - Plain rotations with cosine and sine stored per rotation (64 values per bank) on four
       multipliers.
     - Reference model, Lattice swap: 15 LSB at most across a swap. ``test=swap``, pass in s19.
   * - S3
     - After ``rst_n`` alone the bank selects and pending swap were lost while the ``hclk`` side
       still believed the old state, so software could write the live bank or wait for ever on
       a pending bit.
     - serious
     - Bank and D have a copy on the ``hclk`` side, reloaded by the ``clk`` side after its reset.
       Swap-pending is cleared by ``rst_n``, since the memory clear removes every block in
       flight. All bank decisions are made on the ``clk`` side.
     - ``test=reset_core``, two seeds: ``rst_n`` alone with bank 1 active and a swap pending,
       after which ``BANK`` reads 1 and ``CTRL`` keeps D, pass in s19.
   * - S4
     - With ``scan_en`` held by case analysis in every mode, its switch at the end of shift is
       never timed, and an early ``scan_en`` can give groups 1 to 3 an extra edge.
     - serious
     - Capture mode leaves ``scan_en`` free, so its paths to every scan enable and to the group
       gates are timed and repaired.
     - Capture mode holds only ``test_mode`` and ``trst_n`` by case analysis, so every path from
       ``scan_en`` is timed there. Capture setup and hold at both corners in s19: pass (slack 84
       of 84, constrained 33 of 33).
   * - S5
     - A two-flop release synchronizer on ``trst_n`` makes the TAP miss the first two ``tms``
       values, so a tester that goes to Shift-IR right after release loads no instruction.
     - serious
     - ``trst_n`` resets the TAP state register directly, and ``tms`` must be high across its
       release.
     - ``test=reset_core``: release with ``tms`` high, then 0, 1, 1, 0, 0 reaches Shift-IR and
       captures 0001, and ``test=reset_sweep`` sweeps ``trst_n`` over an MBIST start, pass in s19.
   * - S6
     - Pairing x_t[p] with x_(t-1)[15-p] ahead of stage 0 reconstructs, but every filter then
       sees only every other block boundary, so half of its taps are zero and no set of angles
       gives more than about 8 dB of stopband.
     - serious
     - The legs are paired about the centre of the block, x_t[8+p] with x_t[7-p], and the
       one-block delay moves after the last analysis stage and before the first synthesis
       stage. The reference model then reaches about 43 dB.
     - Reference model, Stopband: 43.3 dB with the centre pairing against 4.5 dB with the
       draft's.
   * - S7
     - With every beam at full scale, a regrouped beam exceeds full scale by the equalizer's
       lift and the leakage of the other beams, so the peak workload saturates at the output.
     - minor
     - The peak workload's tones are set at 0.68 of full scale, each output beam carrying one.
     - ``test=workload`` at 0.68 of full scale: no saturation, pass in s19. Reference model,
       Saturation: 6 saturated outputs at 0.85 of full scale, none at 0.68.
