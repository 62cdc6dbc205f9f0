Squall-CHN specification
========================

Squall-CHN splits eight time-multiplexed beams into 16 subbands each with a cosine-modulated
filter bank, trims every subband with a 3-tap equalizer, moves subbands between beams from a
route table, and rebuilds eight beams. It is one flat block, ``squall_chn``, in IHP SG13G2,
clocked at 120 MHz. The payload chip places two copies, one per polarization.

This document is the specification that the RTL, the reference model and the testbench are
written from. The ports and the register map are in the interface specification
(Squall-CHN interface, all sections). Where a figure depends on the sizing parameter it is
given for ``NUM_SUBBANDS`` = 16.

Rates, slots and frames
-----------------------

The core clock ``clk`` runs at 120 MHz (8.333 ns). Each beam brings 1.875 MS/s, so the eight
beams together bring one sample every 8 cycles. We call these 8 cycles a slot, and number the
cycles of a slot by their phase, 0 to 7.

A frame is 128 slots. It holds M = 16 samples of each of the 8 beams. We call the samples of
one beam in one frame a block. Within frame t, slot s carries sample n = s div 8 of beam
b = s mod 8, so beams arrive in the order 0 to 7 and repeat.

==========================  ======  ==========================
Quantity                    Value   Rule
==========================  ======  ==========================
M, subbands per beam        16      ``NUM_SUBBANDS``
K, lattice stages per pair  4       128 / (2M)
pairs per beam              8       M / 2
lattice rotations per bank  32      (M/2) K
modulation lanes per bank   2       M / 8
slot                        8       cycles
frame                       128     slots, 1024 cycles
==========================  ======  ==========================

The core advances one slot when the input FIFO holds a sample, and otherwise holds for the
whole slot. A slot that advances is an active slot. A held slot issues no work, but work that
was issued earlier runs to completion, because every pipeline in the core is free-running and
ends in storage. The core never stalls on the output.

All schedules below count active slots. Absolute slot time T = 128 f + s for frame f and
slot s. The block counter ``block`` is f mod 16.

Size
----

The first synthesis at ``NUM_SUBBANDS`` = 16 gave 94,700 cells and 8,864 flops. About 41,000
of the cells are buffers that the mapper adds and the floorplan stage removes. The trial
placement holds 58,791 cells and 1.016 mm2 of cell area (run p1 in the run table). The
units, each synthesized alone with the flow's settings:

====================  ======  =====  ===========================================
Unit                  Cells   Flops  Main contents
====================  ======  =====  ===========================================
``chn_ana_lattice``    8,476    804  four 16x16 multipliers, two macro interfaces
``chn_syn_lattice``    9,113    877  four 16x16 multipliers, two macro interfaces
``chn_ana_mod``        9,277  1,754  two lanes, two vector sets of 512 bits
``chn_syn_mod``        9,307  1,730  two lanes, two vector sets of 512 bits
``chn_eq``             3,596    580  one multiplier, two macro interfaces
``chn_regroup``          780    334  three macro interfaces
``chn_latcoef``        5,975  2,186  2,048 coefficient bits, three read ports
``chn_cfg``            1,483    339  AHB slave, crossing, registers
``chn_axis_in``          376    162  FIFO, sequencer, commutator
``chn_axis_out``         374    101  FIFO
====================  ======  =====  ===========================================

The plan's estimate of 31,000 cells and 0.55 mm2 left out most of the storage in flops. The
vector sets (2,048 bits per bank side), the lattice coefficients (2,048 bits) and the
registered macro interfaces (about 1,600 bits) alone take 5,700 flops at about 49 um2 each. We
therefore correct the planned size to 59,000 placed cells, inside the locked ceiling of 62,000.
The placement stage also buffers every wire over 250 um, which adds about 5,100 buffers
(63,997 placed cells in run p8). The synthesized netlist, which sign-off holds to its size
limit, has 88,151 cells with the mapper's buffers.

With ``NUM_SUBBANDS`` = 8 the 128-tap prototype needs K = 128 / (2 x 8) = 8 lattice stages on 4
pairs. Each block of 8 samples still takes (M/2) K = 32 rotations in each lattice, but that is
4 rotations per sample where 16 subbands need 2. A frame is then 64 slots, and each lattice
does 8 beams x 32 = 256 rotations in it, 4 per slot. An engine issues one rotation every 2
cycles, which is 4 per slot, so it is busy in all 512 cycles of the frame, against 512 of 1024
at 16 subbands. One engine per lattice still keeps the rate, and stage s+1 of a pair reads its
word 8 cycles after stage s, which the six-cycle rule allows. The engines therefore keep their
size and lose every idle slot. The other changes at 8 subbands:

- The modulation units drop to one lane (M/8), which does 8 x 8 x 8 = 512 multiply-accumulates
  in the 512 cycles of a frame, and their vector sets halve.
- The lattice coefficients stay at 32 rotations per bank, and the equalizer does the same
  work per cycle.
- Each state memory is full, with 8 beams x 4 pairs x 8 words = 256 words.
- Synthesis stage 0 reaches back 2K - 1 = 15 blocks, so the bank history must cover D + 16
  blocks (23 at D = 7) and needs 32 entries, and swap-pending lasts D + 16 blocks.

Half of the two modulation units (18,584 cells synthesized alone), scaled by the ratio of
placed cells to the units' sum (58,791 to 48,757), is about 11,200 placed cells. The doubled
rotations add no engine, and the longer bank history adds a few tens of cells. We estimate
about 48,000 placed cells before wire buffering, against 59,000 at 16 subbands. That count was
not measured, because the RTL is written for 16 subbands only.

We keep 16 subbands, the plan's value, for these reasons:

- 8 subbands would save about 19% of the cells, all of it in the modulation units, and the
  block would still be far over the plan's 31,000 cells.
- The lattice engines would run with no idle slot.
- Every sample would pass 8 rounded rotations in each lattice instead of 4, while at 16
  subbands the reconstruction error already reaches its bound of 16 LSB (Reference model,
  Reconstruction).

The core is sized from the placed cell area, the macro area (0.879 mm2) and the target
utilization of 53% at an aspect ratio of 1.6. The trial floorplan allows 35% of growth for the
clock tree, hold repair and legalization, which gives 2446.6 x 1530.9 um and a trial
utilization of 50.6%. The outline is fixed at RTL freeze.

Arithmetic
----------

Samples and working values are 16-bit two's complement. Coefficients are 16-bit two's
complement in the formats below. Every product is exact. Every sum is taken at full width
before a single rounding. The two helpers used throughout are:

- ``rnd(v, q)`` = floor((v + 2^(q-1)) / 2^q), an arithmetic shift right by q with round half up.
- ``sat(v)`` = v limited to -32768 .. 32767. A result that is limited is a saturation event.

Input scaling
~~~~~~~~~~~~~

The commutator stores each input sample as x >>> 2 (arithmetic shift, floor). These two guard
bits cover the gain of a rotation (up to the square root of 2) and a tone gathered into one
subband. The output stage multiplies by 4 again.

Analysis lattice
~~~~~~~~~~~~~~~~

For beam b, block t and pair p (0 to 7), the lattice takes the two legs that lie
symmetrically about the centre of the block

- ``a = x_t[8+p] >>> 2``
- ``d = x_t[7-p] >>> 2``

Each stage s (0 to 3) applies one plain rotation with the coefficients (C, S) = (cos, sin) of
rotation (s, p), both Q1.15:

- ``rot(a, d)`` = ( sat(rnd(C a - S d, 15)), sat(rnd(S a + C d, 15)) )

Stage 0 rotates (a, d). Stage s = 1..3 rotates the a output of stage s-1 in this block
against the c output of stage s-1 from two blocks earlier:

- ``(a_s, c_s) = rot(a_(s-1)[t], c_(s-1)[t-2])``

The analysis vector of the block is v[p] = a_3[t] and v[15-p] = c_3[t-1], so the c leg is
delayed by one block before the modulation. The lattice delays are two blocks long because a
128-tap prototype spans 8 blocks: three times two blocks between stages and one block after the
last stage.

The legs are paired about the centre of the block. A first draft paired x_t[p] with
x_(t-1)[15-p] ahead of stage 0, which reconstructs perfectly as well, but then every filter
sees only every other block boundary. Half of each filter's taps are zero, in runs of 16, and
no choice of angles gives more than about 8 dB of stopband. With the centre pairing the
reference model reaches about 43 dB.

We use the plain rotation with four multipliers rather than a normalized form with one scale
after the last stage. With a per-stage scale, a coefficient swap would mix legs that owe
different scales, and no single scale after the last stage could correct both.

Modulation
~~~~~~~~~~

The analysis modulation is a DCT-IV of the analysis vector:

- ``X[k] = sat(rnd(sum over n of Ccos[k][n] v[n], 15))`` for k = 0..15

where ``Ccos[k][n]`` is the analysis table's entry for row k and column n.

With the DCT-IV loaded, ``Ccos[k][n]`` = round(32767 sqrt(2/M) cos(pi/M (k + 1/2)(n + 1/2))). The DCT-IV is orthogonal and symmetric, so the synthesis
modulation applies the same matrix:

- ``w[n] = sat(rnd(sum over k of Tsyn[n][k] Y[k], 15))``

where ``Tsyn[n][k]`` is the synthesis table's entry for row n and column k, laid out like the
analysis table. With the DCT-IV loaded, ``Tsyn[n][k] = Ccos[n][k] = Ccos[k][n]``.

Both units compute the same loop, so they share one MAC structure. For a pair of beams
(2j, 2j+1) and a group g = 0..7, the lanes read the table word at ``{bank, g, i}`` for
i = 0..15. Lane 0 multiplies the low half of the word by element i of the input vector, lane 1
the high half, and each lane applies the same word to beam 2j and then to beam 2j+1 on the
next cycle, with one accumulator per beam. After i = 15 the lanes give output g (lane 0) and
output g+8 (lane 1) for both beams. The table word at ``{g, i}`` is
``{Ccos[g+8][i], Ccos[g][i]}``. In the synthesis the same word serves, because the matrix is
symmetric.

Accumulators are 40 bits wide, so no sum can wrap. The vector sets are cleared by ``rst_n``,
because the first frames after reset work on sets that no block has filled yet.

Equalizer
~~~~~~~~~

Each subband k of each beam b passes a 3-tap FIR along blocks:

- ``E_t[k] = sat(rnd(q0 X_t[k] + q1 X_(t-1)[k] + q2 X_(t-2)[k], 14))``

The coefficients q0, q1, q2 are Q2.14, so unity is q0 = 16384 with q1 = q2 = 0, and the
equalizer can lift a subband by up to 6 dB to trim the analog ripple.

Regroup
~~~~~~~

The regroup unit writes every equalized subband of block t into the frame buffer, and reads
block u = t back D blocks later (D from 2 to 7, default 2). For output beam ob and output
subband ok it reads the route table entry ``{enable, source beam, source subband}`` and
delivers

- ``Y_u[ob][ok] = E_u[source beam][source subband]`` if enable is 1, else 0.

Any input subband can feed any number of output slots. The identity route is
``{1, ob, ok}`` in every entry.

Synthesis lattice
~~~~~~~~~~~~~~~~~

The synthesis lattice undoes the analysis lattice stage by stage in reverse order, with the
delays on the other leg. It uses the inverse rotation

- ``irot(a, d)`` = ( sat(rnd(C a + S d, 15)), sat(rnd(-S a + C d, 15)) )

For output beam b, block u and pair p, with e_3 = w_(u-1)[p] (delayed by one block) and
f_3 = w_u[15-p]:

- for s = 3, 2, 1: ``(g_s, h_s) = irot(e_s, f_s)``, then ``e_(s-1)[u] = g_s[u-2]`` and
  ``f_(s-1)[u] = h_s[u]``
- ``(g_0, h_0) = irot(e_0, f_0)``
- the block's output pair is ``z[8+p] = g_0[u]`` and ``z[7-p] = h_0[u]``.

The output stage sends ``sat(4 z[n])`` for n = 0..15.

With exact arithmetic the chain from analysis to synthesis is the identity with a delay of 7
blocks, whatever the rotation angles are, since each inverse rotation undoes its own rotation
and the delays pair up. With the route table as identity and the equalizer at unity,
y_u = x_(u-7) to within the rounding noise of the two guard bits and the coefficient
quantization. The reference model reports this error, which must stay within 16 LSB on
random full-scale input.

Synthesis stage s of block u inverts analysis stage s of block u - 1 - 2(3 - s). It must
therefore use the lattice coefficient bank that the analysis used for that block (see Shadow
banks).

Saturation
~~~~~~~~~~

Rotations, modulation outputs, the equalizer and the output stage saturate. Every cycle in
which at least one of them saturates adds one to the saturation counter, so only zero and
nonzero counts are comparable between the RTL and the model.

The functional peak workload has every beam at full scale and every output slot routed, with
tones placed so that each output beam carries one of them. A regrouped beam can exceed full
scale by the equalizer's lift and by stopband leakage from the other beams, so the tones are
set at 0.68 of full scale (-3.3 dBFS). The abrupt start of the tones peaks 3.3 dB above the
settled level, which is the largest excursion, and the workload must then run with no
saturation.

Schedule
--------

Block t arrives in frame t. The table gives where each unit works on it, in active slots.
The phase within a slot is fixed by the first slot phase of the sequencer, so every unit sees
phase 0 of a slot in the same cycle.

.. list-table::
   :header-rows: 1

   * - Work
     - Block
     - Slots (absolute T)
   * - commutator writes sample (b, n)
     - t
     - 128 t + 8 n + b
   * - analysis lattice, beam b
     - t
     - 128 (t+1) + 16 b + [0, 8)
   * - analysis modulation, beam pair j
     - t
     - 128 (t+1) + 32 + 32 j + [0, 32)
   * - equalizer, one sample per slot
     - t
     - from 128 (t+1) + 37 to 128 (t+2) + 37
   * - regroup read, output pair j
     - u
     - 128 (u+D) + 48 + 32 j + [0, 32)
   * - synthesis modulation, output pair j
     - u
     - 128 (u+D) + 80 + 32 j + [0, 32)
   * - synthesis lattice, beam b
     - u
     - 128 (u+D) + 114 + 32 (b div 2) + 8 (b mod 2) + [0, 8)
   * - output sample (b, n)
     - u
     - 128 (u+D) + 224 + 8 n + b

The output stage emits one sample in every active slot, from the first active slot after
reset on. Until slot 128 D + 224 the samples are the zeros left by the memory clear. After that
they carry the rounding residue of the cleared states and, with a mixing route, real signal,
before the first input sample reappears.
Sample y_u[b][n] is emitted in active slot 128 (u + D) + 224 + 8 n + b, so an input sample
reappears after 128 (D + 8) + 96 active slots (1376 slots, 11008 cycles at D = 2). The tag of
every output sample is its beam, so the output stream keeps the beam order 0 to 7.

Lattice engines
~~~~~~~~~~~~~~~

Each lattice engine issues one rotation every 2 cycles, 4 per slot, with four multipliers, so
it is busy for 512 of the 1024 cycles of a frame. For one beam it runs stage-major: stage 0
over pairs 0 to 7, then stage 1, and so on, 2 slots per stage. A rotation reads its pair word
and its state word in the same cycle and writes both back. Stage s+1 of a pair reads the pair
word 16 cycles after stage s read it, so no bypass is needed.

The six-cycle rule. From the cycle in which a rotation's state read is issued to the cycle in
which its write-back is issued is at most 6 cycles: address register, array access, read data
register, operand register, product register, saturated sum register. Every product of a rotation starts
in the same cycle. An assertion in each engine checks this distance on every rotation.

Port A of each working memory reads and port B writes. In the analysis, commutator writes use
odd cycles and write-backs even cycles, so they never meet on port B. In the synthesis,
modulation writes use odd cycles and lattice write-backs even cycles, and the output stage
reads on odd cycles while the lattice reads on even cycles.

State words
~~~~~~~~~~~

The state memory of each lattice holds one word per (beam, pair, index). Three words hold the
two-block delay lines as ``{older, newer}`` and one holds the one-block delay in its low half.
The table gives the index of each. A rotation reads the word, uses the older value (a one-block delay: the low
half), and writes back ``{newer, current}``, where current is the value that the rotation
itself reads from the pair word or produces.

=========  =====================  ======================================  =========================
Lattice    Delay                  Word                                    Read and written by
=========  =====================  ======================================  =========================
analysis   stage s = 1..3         ``{c_(s-1)[t-2], c_(s-1)[t-1]}``        stage s
analysis   output, index 0        ``{0, c_3[t-1]}``                       stage 3
synthesis  input, index 3         ``{0, w_(u-1)[p]}``                     stage 3
synthesis  stage s = 0..2, as     ``{g_(s+1)[u-2], g_(s+1)[u-1]}``        stage s
           index s
=========  =====================  ======================================  =========================

Each rotation reads and writes back one state word, except analysis stage 3, which also
reads and writes the output delay word at index 0. It uses the free odd cycles of the state
memory's ports for that second word, so the port A and port B schedules above still hold.

Memories
--------

Every macro sits behind a wrapper that registers its inputs and its read data next to the
macro, so a read costs 3 cycles (address register, array access, read data register).
The wrapper's input registers have no reset. In front of a table memory, the data path's read
decision selects the address and holds off an AHB access. It is a flop without reset, loaded a
cycle ahead (``lane_read``, ``route_read``, ``sample_read``). When ``rst_n`` falls at an edge
that registers a table write, the address that the wrapper samples stays still, and the write
lands whole in its own word or not at all.
``A_DLY`` and ``B_DLY`` are tied to 1.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Address
     - Word
   * - ``ana_work``
     - 2P 256x32
     - ``{0, half, beam, pair}``, half = t mod 2
     - ``{x[7-p], x[8+p]}``, halves written by bit mask, then rotated in place
   * - ``ana_state``
     - 2P 256x32
     - ``{beam, pair, stage}``
     - state word
   * - ``cos_ana``, ``cos_syn``
     - 1P 256x32
     - ``{bank, g, i}``
     - ``{Ccos[g+8][i], Ccos[g][i]}``, Q1.15
   * - ``eq_coef``
     - 1P 256x64
     - ``{bank, beam, subband}``
     - ``{unused, q2, q1, q0}``, Q2.14, with bits 63:48 not used and read back as written
   * - ``eq_state``
     - 2P 256x32
     - ``{0, beam, subband}``
     - ``{X_(t-2)[k], X_(t-1)[k]}``
   * - ``rg_buf0``, ``rg_buf1``
     - 2P 512x16
     - ``{t[2:1], beam, subband}``, t[0] picks the macro
     - E_t[beam][subband]
   * - ``route``
     - 1P 256x16
     - ``{bank, output beam, output subband}``
     - bit 15 enable, bits 6:4 source beam, bits 3:0 source subband
   * - ``syn_work``
     - 2P 256x32
     - ``{u mod 4, beam, pair}``
     - ``{w[15-p], w[p]}``, then rotated in place to ``{z[7-p], z[8+p]}``
   * - ``syn_state``
     - 2P 256x32
     - ``{beam, pair, stage}``
     - state word

The synthesis working memory keeps four blocks, not two. Its output stage reads block u
until slot 128 (u+D) + 352, and the modulation starts writing block u+2 at 128 (u+D) + 336, so
two halves would overlap.

Memory clear
~~~~~~~~~~~~

After ``rst_n`` is released the core writes zeros to ``ana_work``, ``ana_state``, ``eq_state``,
``rg_buf0``, ``rg_buf1``, ``syn_work`` and ``syn_state`` through port B, one address per cycle
for addresses 0 to 511, and holds ``s_axis_tready`` low until that is done. A 256-word macro
ignores addresses 256 and up. The configuration memories (cosine tables, equalizer
coefficients, route table) and the lattice coefficients keep their contents and are loaded by
software.

Shadow banks
------------

The cosine tables, the equalizer coefficients, the route table and the lattice coefficients
have two banks. Software writes the inactive bank and then requests a swap. The swap is tagged
to an input block and travels with the data, so every block is processed by one bank set from
the analysis lattice to the synthesis lattice.

- The core keeps the bank of each block in a 16-entry history indexed by block mod 16. The
  entry for block F is written at the first active slot of block F from the current bank.
- A swap request toggles the current bank and sets swap-pending. The first block whose first
  active slot comes after the request is block F, the first block of the new bank.
- The analysis lattice, analysis modulation and equalizer use the bank of the block they work
  on. The regroup read and synthesis modulation use the bank of block u. The history must reach back
  D + 8 blocks from the block being input, which 16 entries cover. Synthesis lattice stage s
  of block u uses the bank of block u - 1 - 2(3-s).
- After ``rst_n`` every entry of the history holds the current bank, so the stages that reach
  back before the first block use it too.
- Swap-pending clears at the first active slot of block F + D + 8. By then the synthesis
  lattice has finished block F + 6, the last block that uses the old bank at stage 0
  (it ends by slot 128 (F + D + 7) + 98).
- While swap-pending is set, a swap request, a write to any banked table, and a write of D end
  with an ERROR response and change nothing.
- A write to the bank in use ends with ERROR once the core has run an active slot since
  ``rst_n``. Before that both banks can be written, so software loads the first configuration
  before it starts the traffic. Reads of either bank are allowed.

A change of D takes effect at the next active slot with slot number 0 that starts at least 2
``clk`` cycles after the ``clk`` side takes the write, and the output is not specified from that slot until slot 95 of the eighth frame after it (8 frames and 96 slots).
Before the core has run, a change takes effect at once. A write of the D in use changes nothing.

Lattice coefficients
~~~~~~~~~~~~~~~~~~~~

The lattice coefficients live in registers in the ``clk`` domain (``chn_latcoef``): 2 banks of
32 rotations, each a word ``{S, C}`` of two Q1.15 values, 2048 bits. Both engines read them
through registered read ports, one rotation per cycle. They have no reset and keep their
contents across every reset.

Clocks, resets and crossings
----------------------------

==========  ==========  ============================================================
Clock       Period      Domain
==========  ==========  ============================================================
``clk``     8.333 ns    data path, lattice coefficients, MBIST, table access
``hclk``    16.667 ns   AHB-Lite slave and its crossing
``tck``     50 ns       TAP, shift-phase ring, every scan flop in test modes
==========  ==========  ============================================================

The three clocks are asynchronous to each other.

Clock structure
~~~~~~~~~~~~~~~

- A clock mux selects ``tck`` in place of ``clk`` when ``test_mode`` is 1.
- Four shift group gates (``sg13g2_lgcp_1``) gate the muxed root into the four group clocks.
  Their enable is 1 in every mode but shift, and in shift it is the matching bit of the
  shift-phase ring.
- A second clock mux selects group clock 3 in place of ``hclk`` when ``test_mode`` is 1, so the
  ``hclk`` flops shift with group 3.
- Functional clock gates are ``sg13g2_slgcp_1`` with ``SCE`` on ``scan_en``. They gate wide
  register banks (lattice coefficient groups, modulation vector sets).
- The TAP and the shift-phase ring run on ``tck`` directly and are not scanned.

Clock trees
~~~~~~~~~~~

Each clock gets a tree after placement, through the muxes, the group gates and the clock gates.
Buffers drive eight sinks at most, which is the fanout limit of the kit's Liberty, and the trees
carry no non-default rule. The constraints are read again once the trees are built, so the port
budgets count from the mean clock arrival at the registers, and timing is repaired with
propagated clocks.

Insertion delay is the latest clock arrival at a register, and skew is the latest minus the
earliest, over the flip-flops of one clock in functional mode. Both use the late arrivals of one
corner, so the OCV derates do not count as skew. Clock gates and SRAMs are left out. The limits
hold at the slow and the fast corner, and ``make check-layout`` measures them on the final
database with its extracted parasitics.

==========  ==========  ==============
Clock       Skew        Insertion
==========  ==========  ==============
``clk``     0.60 ns     4.5 ns
``hclk``    1.0 ns      4.5 ns
``tck``     2.0 ns      5.0 ns
==========  ==========  ==============

Two branches are set by hand after the tree is built:

- The tree builder treats the test input of the ``hclk`` mux as a sink of group clock 3 and pads
  it with delay buffers. They are removed, so in the test modes the ``hclk`` flops follow group 3
  through the mux and their own tree.
- The TAP and the shift-phase ring hang on ``tck`` directly, about 2.8 ns ahead of the flops that
  ``tck`` reaches through the clock mux in the test modes. Delay cells at the root of the TAP
  branch bring its mean arrival to within 0.3 ns of the core's, so the TAP's paths into the MBIST
  controller need no hold repair in capture, where it would delay functional paths.

After routing, two more steps move single registers:

- The useful-skew ECO delays the clocks of the registers that still miss setup by
  one cell each and hangs the registers that launch their paths one to three buffer levels higher
  in their branches, each within the skew limit above and its hold margin in every mode (run
  record e4: 25 delay cells and 30 registers moved in run b11).
- The register pull moves a register that still misses setup next to the gate that drives its D
  pin, and its own delay cell with it, so its clock stays on its branch (run record e5: five
  registers in run b15, whose ``clk`` skew is 0.587 ns at slow).

The ``clk`` skew is about 7% of its period, which hold repair can absorb within the hold-buffer
limit of 8% of cell area. Insertion delay costs the ports nothing, since their budgets count
from the mean arrival, and its limit is what the chip's clock plan reserves for this block.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Release
     - Effect of this reset alone
     - Minimum length
   * - ``rst_n``
     - two-flop synchronizer on ``clk``
     - Clears the data path, FIFOs, sequencer, counters, status, swap-pending and MBIST, then
       runs the memory clear. The current bank and D are restored from the ``hclk`` copy.
       Tables, lattice coefficients and the MBIST result fields are kept. An AHB access waiting
       on the crossing ends with ERROR.
     - 16 ``clk`` and 4 ``hclk`` cycles (250 ns)
   * - ``hresetn``
     - used directly in the ``hclk`` domain, since AHB releases it in step with ``hclk``
     - Resets the AHB slave and its side of the crossing. The ``hclk`` copy of bank and D is
       kept and refreshed from the ``clk`` side. Traffic continues.
     - 2 ``hclk`` cycles
   * - ``trst_n``
     - asynchronous, on the TAP state register directly
     - Resets the TAP controller to Test-Logic-Reset, its instruction (IDCODE) and the ``tck``
       side of the MBIST crossing. ``tms`` must be high across the release. Traffic and AHB
       continue.
     - 1 ``tck`` cycle

Every reset is asserted asynchronously. ``rst_n`` is long enough to reach the ``hclk`` side,
which must see the ``clk`` domain go down to end a waiting access, and to clear the two-flop
synchronizers of the crossing on both sides. The slave sees the fall through two synchronizers
on ``hclk`` and drops a waiting request by the fourth rising edge of ``hclk`` after the fall,
while the ``clk`` side starts no access until 12 ``clk`` cycles after the release, so 4 ``hclk``
cycles of ``rst_n`` leave more than 6 ``clk`` cycles of margin. ``trst_n`` reaches the TAP state register
without a synchronizer, so the controller responds to ``tms`` from the first ``tck`` edge after
release. Since ``tms`` is high across the release, the next state equals the reset state and
the asynchronous release is safe.

The current bank and D exist twice. The ``clk`` side is the one in use. The ``hclk`` side is a
copy that is updated by every crossing response and has no reset. When ``rst_n`` alone resets
the ``clk`` side, it loads both from the copy 12 ``clk`` cycles after its release, and answers
no access or refresh before that. ``hresetn``
alone leaves the copy as it is, and the slave then refreshes it over the crossing. The copy is
held in two halves, and a pointer selects the half in use. A write goes to the other half, the
pointer moves to it one ``hclk`` edge later, and no write comes while it moves. An ``hresetn``
that falls at any of these edges can tear only the half not in use, or meets the pointer alone,
which then selects one of two whole halves. So an access or refresh that ``hresetn`` abandons
while it writes the copy leaves exactly the old or the new setting there. ``hresetn``
asserted while ``rst_n`` is asserted marks the copy void, and the ``clk`` side then takes bank 0
and D = 2 after its reset. The void flag crosses to ``clk`` as one bit through a two-flop
synchronizer and is cleared by the next write of the copy.

- When ``hresetn`` is low at a rising edge of ``hclk`` at which ``rst_n`` is asserted, or at one
  of the first two rising edges after its release, both sides end at bank 0 and D = 2. The
  wait before the load covers the flag's crossing for the clock frequencies of the interface.
- When a reset edge falls within a flop's setup window of such an edge, exactly one of the old
  setting and the default results, and which one is not specified.
- Otherwise bank and D are kept. ``rst_n`` alone keeps them, also when it follows an ``hresetn``,
  and also when that ``hresetn`` fell at an edge that wrote the copy: the setting is then the
  old one or the new one, and which one is not specified.

No port accepts a transfer while the logic behind it is in reset. ``s_axis_tready`` is low
while ``rst_n`` is asserted and during the memory clear, and ``m_axis_tvalid`` is low while
``rst_n`` is asserted. The AHB slave answers OKAY with no wait to accesses of the ``hclk``
registers and ends every access that needs the ``clk`` domain with ERROR while that domain is
in reset.

In test mode the ``rst_n`` synchronizer is bypassed so that scan controls the reset. Leaving
test mode needs all three resets, and software then reloads the tables.

Crossings
~~~~~~~~~

- AHB to ``clk``: a four-phase request and acknowledge with two-flop synchronizers. The slave
  holds address, write data and direction static while the request is high. The ``clk`` side
  performs the access in the next free cycle of its target, then returns read data, an error
  flag and the current bank and D, held static while the acknowledge is high. On each side the
  data is written at least one edge before its flag rises, so a reset falling at the writing
  edge keeps the flag low, and one falling at the edge that raises the flag finds the data
  whole. The slave does not load a new access at the ``hclk`` edge at which ``hresetn`` cuts a
  request short, nor at the edge after a request that it cut short, while the ``clk`` side may
  still read the held access. The refresh of the copy works the same way.
- ``rst_n`` to ``hclk``: a two-flop reset synchronizer on ``hclk`` whose output falls as soon as
  ``rst_n`` is asserted, followed by a two-flop synchronizer without reset whose output
  (``clk`` domain alive) is the only form in which the slave's state sees it. The void flag of
  the copy also takes the first synchronizer's output, but only while ``hresetn`` holds the
  slave in reset.
- TAP to ``clk``: a four-phase MBIST start request with the macro mask held static, and the
  MBIST status held static while its done flag, synchronized into ``tck``, is high. The request
  rises one ``tck`` edge after the Update-DR that writes the mask, and done rises one ``clk``
  edge after the status fields are written.
- The ``hclk`` copy of bank and D is sampled by the ``clk`` side only once, 12 ``clk`` cycles
  after its reset. The copy is written only by an access response or a refresh, and neither
  can happen from the fourth rising edge of ``hclk`` after ``rst_n`` falls until the ``clk``
  side answers again. Its pointer moves one edge after the last write and its void flag clears
  one edge after that, so the copy is static from the sixth rising edge after the fall, long
  before it is sampled. Its void flag crosses through a two-flop synchronizer.
- The MBIST result fields have no reset and are static from the end of a run until the next
  start. ``rst_n`` clears done, and the TAP reads the fields only while it sees done high.

Every crossing path has a maximum delay of 8.0 ns without clock latency and no hold check.

Test
----

Modes
~~~~~

=========  =====================  ============================================  ==============================
Mode       Clocks                 Case analysis                                 What runs
=========  =====================  ============================================  ==============================
func       ``clk``, ``hclk``,     ``test_mode`` 0, ``scan_en`` 0, macro          traffic, AHB, TAP
           ``tck``                ``*_BIST_EN`` 0
shift      ``tck``                ``test_mode`` 1, ``scan_en`` 1,                 scan shift in four groups
                                  ``trst_n`` 1
capture    ``tck``                ``test_mode`` 1, ``trst_n`` 1                  one capture pulse, all groups
mbist      ``clk``, ``hclk``,     ``test_mode`` 0, ``scan_en`` 0, macro          March C- on all 11 macros
           ``tck``                ``*_BIST_EN`` 1
=========  =====================  ============================================  ==============================

In capture mode ``scan_en`` is not held by case analysis, so its switching at the end of shift
is timed to every scan enable and to the group gates. ``trst_n`` stays high in both scan modes,
since the TAP reset also holds the shift-phase ring.

The kit's scan flops time their D and scan inputs in every mode. In shift no flop samples D, so
the shift constraints set a false path to every D pin of a scan flop, and hold in shift is
repaired on the scan inputs alone. The scan shift simulation shows each chain passing its
pattern through every flop with ``scan_en`` high. In functional and MBIST modes the chip holds
``scan_in`` low and no flop samples its scan input, so the constraints hold ``scan_in`` at 0
there. Each ``scan_out`` leaves through an AND gate with ``test_mode``, so it is low in those
modes. The last flop of a chain carries data that is unknown until the first samples arrive,
and the output would otherwise be unknown after reset.

Scan
~~~~

Every flop except the TAP and the shift-phase ring is a scan flop. The flops fall into four
groups by unit, none holding more than 30% of the flops. The lattice coefficients are split by
bank, since either bank beside a modulation unit puts its group over the limit.

.. list-table::
   :header-rows: 1

   * - Group
     - Units
     - Share of 8,805 scan flops
   * - 0
     - ``chn_axis_in``, ``chn_ana_lattice``, lattice bank 0 and the coefficient read ports
     - 2,149 (24.4%)
   * - 1
     - ``chn_ana_mod``, ``chn_eq``
     - 2,227 (25.3%)
   * - 2
     - ``chn_regroup``, ``chn_syn_mod``
     - 1,971 (22.4%)
   * - 3
     - ``chn_syn_lattice``, ``chn_axis_out``, ``chn_cfg``, ``chn_mbist``, lattice bank 1, reset
       synchronizers
     - 2,458 (27.9%)

The shares are from the stitch of placement run p3 (``make scan-groups``), traced from each
flop's clock pin back to its group gate. The first assignment, with the banks in groups 1 and 2, gave 38.3% and
34.3% there. There are 8 chains, two per group,
``scan_in[i]`` to ``scan_out[i]``, ordered by placement. No chain leaves its group, and each
ends on a flop that reset clears and that is no synchronizer stage.

In shift the ring, a one-hot register on ``tck``, opens one group gate per ``tck`` cycle, so
the groups shift on successive cycles and their edges are 50 ns apart. Hold in shift is fixed
on the scan-in branch alone, after the fanout to functional logic, so functional setup is
untouched.

Memory BIST
~~~~~~~~~~~

``chn_mbist`` runs March C- on the macros through their BIST ports at 120 MHz, with
``*_BIST_CLK`` on the same clock as ``*_CLK``. The TAP starts it with a macro mask. The
algorithm on every selected macro, in parallel, is

- up: write 0; up: read 0, write 1; up: read 1, write 0; down: read 0, write 1;
  down: read 1, write 0; up: read 0 (all on port A)
- up: read 0 on port B, for two-port macros

where 0 and 1 are the all-zeros and all-ones words. The address runs over 0 to 511, and a
256-word macro takes part only at addresses below 256. MBIST records a pass flag per macro, the
first failing macro and the first failing address. It destroys the memory contents, so
software resets the core and reloads the tables afterwards. While MBIST runs, an AHB table
access ends with ERROR, and MBIST-busy is readable in the status register.

Macro index for the mask and the status:

=====  ===========  =====  ===========  =====  ===========
Index  Macro        Index  Macro        Index  Macro
=====  ===========  =====  ===========  =====  ===========
0      ana_work     4      eq_state     8      cos_syn
1      ana_state    5      rg_buf0      9      syn_state
2      cos_ana      6      rg_buf1      10     syn_work
3      eq_coef      7      route
=====  ===========  =====  ===========  =====  ===========

Floorplan
---------

Data flows west to east, and the floorplan follows it. Coordinates are core micrometres, x
east and y north. The floorplan script (``flow/floorplan.tcl``) finds every macro by its
master and instance name and derives every position from the core size, the macro sizes, a
halo of 20 um and a lattice channel of 280 um.

- North-west, the analysis lattice: ``ana_work`` at the north edge (R0, pins south) and
  ``ana_state`` below it (MX, pins north), facing each other across the channel. The input
  stream pins sit on the west edge at the channel's centre, so the input flops are next to
  them.
- North edge, east of the analysis pair: ``cos_ana`` over the analysis lanes, then ``eq_coef``
  over the equalizer. ``eq_state`` stands at the north end of the east edge, turned (MXR90)
  with its pins west.
- South edge: ``rg_buf1`` and ``rg_buf0`` (MX) under the regroup logic, with ``route`` above
  ``rg_buf0``, and ``cos_syn`` as an island (MXR90) over the synthesis lanes.
- South-east, the synthesis lattice, mirrored: ``syn_work`` at the south edge (MX) and
  ``syn_state`` above it (R0), with the output stream pins on the east edge at that channel's
  centre.
- AHB-Lite, clock, reset and test pins on the south edge.

The plan sized each lattice channel at 220 um for about 46,000 um2 of engine logic. The
engines came out at about 124,000 um2 each, and the trial placement put each engine on the far
side of its state macro, where its operand nets had to detour around the macro, which blocks
Metal1 to Metal4. The channels are therefore 280 um, and each engine is fenced between its
macros during global placement (runs p1 to p3). The synthesis lanes around the ``cos_syn``
island are the worst paths after global route (runs p3 and p8). A fence for them made the
placement estimate worse (run p4), so they are placed without one.

The grid runs TopMetal1 straps north-south and Metal5 strap pairs east-west between the rails,
with followpins on Metal1. Metal5 straps cross the macros' Metal4 supply bars. TopMetal2 is left
empty. Each rail is fed only at its six TopMetal1 taps, three on the north edge and three on
the south at about 1/6, 1/2 and 5/6 of the width.

Spare and decoupling cells
--------------------------

A fix found after the base layers are made must be a metal-only change, so the block carries a
reserve of spare cells spread over the standard-cell rows. Every site that is still open after
them holds a decoupling cell, so that the charge of each clock edge (about 388 pC at the worst
staggered shift edge, Squall-CHN test notes, Supply charge per shift edge) is drawn first from
capacitance beside the switching cells.

Each spare cluster holds the cells that the usual metal-only fixes need:

====================  =====  ===================================================================
Cell                  Count  Fixes
====================  =====  ===================================================================
``sg13g2_sdfrbpq_1``  2      a missing pipeline stage or a register with the wrong enable (the
                             design's own scan flop, so a spare can replace a functional one)
``sg13g2_mux2_1``     1      a wrong select or a missing hold path
``sg13g2_xor2_1``     1      a polarity that depends on a signal, a parity bit
``sg13g2_a21oi_1``    1      an AND-OR term added to a decode
``sg13g2_o21ai_1``    1      an OR-AND term added to a decode
``sg13g2_nand2_2``    2      a missing qualifier or gate
``sg13g2_nor2_2``     2      a missing qualifier or gate
``sg13g2_buf_2``      1      a weak or long net, a delay
``sg13g2_inv_2``      2      a missing inversion, and with the second one a reset value changed
                             by inverting a register's D and Q
``sg13g2_tiehi``      1      a constant 1
====================  =====  ===================================================================

Each spare cell with inputs has a ``sg13g2_tielo`` of its own beside it, 13 in a cluster, so that
every tie net stays within a few sites. The reserve is about 1% of the standard cells. The routed
database holds about 69,000 standard cells, and 14 spare cells a cluster give 50 clusters. The
clusters stand on a square grid of 220 um from half a pitch inside the core, one at each grid
point that falls on a row, which gives exactly 50 points on this floorplan, and 700 spare cells
with 650 tie cells. A point on a
square grid is at most one pitch (220 um, Manhattan) from the nearest grid point. Grid points that
fall on a macro leave holes, and a cluster's centre moves up to 150 um to find room, so we require
every point of the rows to be within 350 um of a spare cell of each kind. A wire of that length adds
about 60 fF (0.17 fF/um in the flow's wire model), which a ``buf_2`` drives in about 0.25 ns at the
slow corner.

The spare cells are placed after the antenna stage, the last stage that moves a cell, into open
sites of the routed database. A cluster's centre is the nearest point to its grid point whose
window of 60 x 40 um has one and a half times the cluster's width open, tie cells included, and
room for both flops. Its cells go to the
open sites nearest to that centre, and every cell must stand within 45 um of the cluster's centroid
(Manhattan). No cell moves, and the only new wires are the tie nets, which are routed incrementally.
Inserting the reserve at placement would have sent it through every later stage and its timing
closure again.

Every input of a spare cell is tied low by its own tie cell, and every output is left open. The flops are out of the scan chains, with ``D``, ``SCD`` and ``SCE`` low. ``CLK`` is tied
low, so the reserve adds no load to any clock tree and never toggles. ``RESET_B`` is tied low, which
holds each spare flop in reset with ``Q`` at 0, so its state is known in every mode. A fix that uses a
spare flop joins its ``CLK`` to the nearest leaf of its clock and its ``RESET_B`` to the reset net of
that domain. A check on the final database holds the reserve to this section: the mix of every
cluster, the place of every cell, tied inputs, open outputs and the reach.

Decoupling cells fill every open site after the spare cells, ``sg13g2_decap_8`` first, then
``sg13g2_decap_4``, and the filler takes what remains. A decap cell's supply shapes cover most of
its Metal1, so a site within 0.2 um of a routed Metal1 shape or Via1 (the router's pin access at the
edge of a neighbouring cell) takes filler instead, which has Metal1 only in its rails. No area is kept
free of decap cells. Once the base layers are made an open site serves no fix, the macros' pins and
the ports are reached on Metal2 to Metal4, above the decap cells, and the clock entry's buffers
draw the largest currents of the block. A later ECO stage that still moves cells removes the decap
cells with the fillers, since the kit's LEF classes both as spacers.

Units
-----

Data flows west to east. Every unit boundary is registered on both sides.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Memories
   * - ``chn_axis_in``
     - AXI4-Stream slave, 4-entry input FIFO, tag check, slot sequencer, memory clear sequencer, commutator
     - ``ana_work`` write side
   * - ``chn_ana_lattice``
     - analysis rotation engine, four multipliers
     - ``ana_work``, ``ana_state``
   * - ``chn_ana_mod``
     - analysis DCT-IV, two lanes over a beam pair, vector sets
     - ``cos_ana``
   * - ``chn_eq``
     - equalizer, one multiplier
     - ``eq_coef``, ``eq_state``
   * - ``chn_regroup``
     - frame buffer write, route-driven read
     - ``rg_buf0``, ``rg_buf1``, ``route``
   * - ``chn_syn_mod``
     - synthesis DCT-IV, two lanes over a beam pair, vector sets
     - ``cos_syn``
   * - ``chn_syn_lattice``
     - synthesis rotation engine, output commutator
     - ``syn_work``, ``syn_state``
   * - ``chn_axis_out``
     - AXI4-Stream master, 4-entry output FIFO, loss count
     - 
   * - ``chn_cfg``
     - AHB-Lite slave on ``hclk``, crossing, ``clk``-side registers, bank history and swap control
     - 
   * - ``chn_latcoef``
     - lattice coefficient banks and read ports
     - 
   * - ``chn_tap``
     - IEEE 1149.1 TAP
     - 
   * - ``chn_mbist``
     - March C- controller
     - 
   * - ``chn_clkrst``
     - clock muxes, group gates, shift-phase ring, reset synchronizers
     - 

The ``chn_axis_in`` unit owns the commutator and writes ``ana_work`` through a write port of
``chn_ana_lattice``. Cell wrappers are ``chn_clkmux`` (``sg13g2_mux2_2``), ``chn_groupgate``
(``sg13g2_lgcp_1``), ``chn_clkgate`` (``sg13g2_slgcp_1``), ``chn_sync`` (two flops),
``chn_sram_2p`` and ``chn_sram_1p`` (one per macro type). Inside a wrapper the cell or macro
instance is ``u_cell`` or ``u_macro``.

Unit interfaces
~~~~~~~~~~~~~~~

These are the signals between units. All are in the ``clk`` domain unless marked. Every
signal leaves its unit from a register and is registered again on entry.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``slot_go``
     - axis_in, all data path units
     - one-cycle pulse in phase 0 of every active slot
   * - ``slot_index[6:0]``, ``slot_block[3:0]``
     - axis_in, all
     - slot and block of the active slot, valid with ``slot_go`` and held
   * - ``clear_run``, ``clear_addr[8:0]``
     - axis_in, memory owners
     - memory clear in progress and the address to write zero at
   * - ``com_valid``, ``com_addr[7:0]``, ``com_mask_high``, ``com_data[15:0]``
     - axis_in, ana_lattice
     - commutator write into ``ana_work`` (on an odd cycle)
   * - ``ana_coef_bank``, ``ana_coef_index[4:0]``, ``ana_coef[31:0]``
     - ana_lattice, latcoef
     - rotation ``{stage, pair}`` of a bank, answered one cycle later with ``{S, C}``
   * - ``syn_coef_bank``, ``syn_coef_index[4:0]``, ``syn_coef[31:0]``
     - syn_lattice, latcoef
     - the same for the synthesis
   * - ``lat_valid``, ``lat_beam[2:0]``, ``lat_pair[2:0]``, ``lat_data[31:0]``
     - ana_lattice, ana_mod
     - stage 3 result ``{c_3, a_3}`` of one pair
   * - ``mod_valid``, ``mod_beam[2:0]``, ``mod_subband[3:0]``, ``mod_block[3:0]``, ``mod_data[15:0]``
     - ana_mod, eq
     - one subband sample X, at most one per slot
   * - ``eq_valid``, ``eq_beam[2:0]``, ``eq_subband[3:0]``, ``eq_block[3:0]``, ``eq_data[15:0]``
     - eq, regroup
     - one equalized sample E, at most one per slot
   * - ``rg_valid``, ``rg_beam[2:0]``, ``rg_subband[3:0]``, ``rg_data[15:0]``
     - regroup, syn_mod
     - one regrouped sample Y of an output beam
   * - ``out_valid``, ``out_beam[2:0]``, ``out_data[15:0]``
     - syn_lattice, axis_out
     - one output sample per active slot
   * - ``bank_history[15:0]``, ``regroup_delay[2:0]``
     - cfg, data path units
     - bank of each block mod 16, and D
   * - ``table_request[4:0]``, ``table_write``, ``table_high``, ``table_addr[8:0]``, ``table_wdata[31:0]``
     - cfg, table owners
     - one access to cos_ana (0), eq_coef (1), route (2), cos_syn (3) or the lattice
       coefficients (4). The request is held until the acknowledge.
   * - ``table_ack``, ``table_rdata[31:0]``
     - each table owner, cfg
     - one-cycle acknowledge with read data
   * - ``sat_event``, ``tag_event``, ``drop_event``
     - units, cfg
     - one-cycle status pulses
   * - ``bist_enable[10:0]``, ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_port_b``, ``bist_addr[8:0]``, ``bist_data``, ``bist_check``, ``bist_expect``
     - mbist, memory wrappers
     - BIST port drive, and a compare of the registered read data against ``bist_expect``
   * - ``bist_fail[10:0]``
     - memory wrappers, mbist
     - one-cycle mismatch pulse per macro
   * - ``mbist_busy``
     - mbist, cfg
     - MBIST running
