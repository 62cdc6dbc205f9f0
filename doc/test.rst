Squall-CHN test notes
=====================

Squall-CHN has full scan on ``tck`` and a memory BIST for its 11 SRAM macros under an IEEE
1149.1 TAP. Every flop except the TAP and the shift-phase ring is a scan flop. The scan flops
fall into four shift groups, each behind its own clock gate, and in shift a one-hot ring on
``tck`` opens one group per ``tck`` cycle. Each group therefore shifts on its own edge, 50 ns
after the group before it, which keeps the current of a shift edge to about a quarter of the
flops. Each group holds two of the eight chains.

The behaviour at the ports is specified in the Squall-CHN interface (Test access port, Scan),
and the structure behind it in the Squall-CHN specification (Test). Release 1.4 is the final
database of run s17 (``make signoff`` in a clean checkout), and its release run is r5. The
chains are made by the stitch stage, which s17 took up to date by content from the clean build
of run s13 in the same checkout. No later stage changes a chain. The ECO stages move some flops
and their clock and scan-enable pins (records e4, e5 and e6), and every hold item of s17 passes
in shift and capture at both corners.

Test ports
----------

=================  ===  ======================================================================
Port               Dir  Use
=================  ===  ======================================================================
``test_mode``      in   1 selects ``tck`` for every scan flop and bypasses the reset
                        synchronizers. Static while a test runs.
``scan_en``        in   1 shifts, 0 captures. Timed on ``tck`` in both scan modes.
``scan_in[7:0]``   in   chain inputs, one per chain. Held low outside test mode.
``scan_out[7:0]``  out  chain outputs, one per chain. Low while ``test_mode`` is 0.
``tck``            in   test clock, 20 MHz at most
``trst_n``         in   TAP reset, also resets the shift-phase ring. High throughout scan.
``tms``, ``tdi``   in   TAP inputs
``tdo``            out  TAP output, changes on the falling edge of ``tck``
=================  ===  ======================================================================

Every port is timed on ``tck`` in the shift and capture modes, with 20 ns for the tester on
inputs and on outputs, counted from the mean arrival of ``tck`` at the block's registers. The
tester therefore drives inputs from the rising edge of ``tck`` so that they settle within
20 ns, and strobes outputs in the last 20 ns before the next rising edge.

Entering and leaving test mode
------------------------------

``test_mode`` switches the ``clk`` and ``hclk`` roots to ``tck`` at two clock multiplexers,
which are plain muxes and may glitch. We enter test mode as follows:

1. Hold ``tck`` low and ``scan_en`` low, and raise ``test_mode``. Any flop that a glitch
   disturbs is loaded by the first shift anyway.
2. Pulse ``trst_n`` low for at least one ``tck`` cycle with ``tms`` high. This resets the TAP
   and sets the shift-phase ring to group 0.
3. Keep ``rst_n`` and ``hresetn`` high. In test mode ``rst_n`` reaches the core flops without
   its synchronizer and ``hresetn`` reaches the ``hclk`` flops directly, so either one low
   clears flops in the chains.
4. Keep ``tms`` high, so that the TAP stays in Test-Logic-Reset while ``tck`` runs the scan.

``clk`` and ``hclk`` are not used in test mode and may run or stop.

To leave test mode, we assert ``rst_n``, ``hresetn`` and ``trst_n``, lower ``scan_en`` and
``test_mode`` while the three are held, and release each after its minimum length (Squall-CHN
specification, Resets). All three are needed, since the scan leaves every flop in an arbitrary
state and ``rst_n`` must run the memory clear. Software then reloads the tables, because the
capture cycles may have written the macros. Every bench run starts this way from a random
state. The bench run ``test=shift`` lowers ``test_mode`` first and then applies the three
resets. In between, the block runs on ``clk`` from the scanned state and may present a valid
output sample with any tag, so the bench stops checking the output stream when ``test_mode``
rises and starts again with the resets. The run passes in s17 on the RTL and on both
netlists.

After its functional check, the same run enters test mode twice from traffic by the steps above,
once with ``clk`` and ``hclk`` running and once with both stopped, and shifts 240 ``tck`` cycles
with random ``scan_in``. It leaves test mode as described, lowering ``scan_en`` and ``test_mode``
while the three resets are held and starting the stopped clocks before their release. Nothing is
judged during the shift. Afterwards the bench checks only the register defaults and IDCODE that
the resets set, and the output of the traffic that follows a reload of the tables. The design's
assertions stay on throughout. This part was added after s17 and has not been run on a netlist.

Shift
-----

With ``test_mode`` and ``scan_en`` at 1, each rising edge of ``tck`` clocks exactly one group,
in the order 0, 1, 2, 3, 0 and so on. Each chain therefore moves by one bit every four ``tck``
cycles, on the edge of its own group:

- ``scan_in[2g]`` and ``scan_in[2g+1]`` are sampled at the edges of group g, so each holds its
  bit for four ``tck`` cycles.
- ``scan_out[2g]`` and ``scan_out[2g+1]`` change after each edge of group g and hold until its
  next one.

The ring holds its position whenever ``scan_en`` or ``test_mode`` is low. After ``trst_n`` the
first shift edge clocks group 0. A shift phase that is a multiple of four ``tck`` cycles ends
with the ring back at group 0, so every shift phase then starts with group 0 as well.

Loading or unloading every chain takes four ``tck`` cycles per bit of the longest chain. With
the lengths below that is 4 x 1,297 = 5,188 ``tck`` cycles, 259.4 us at 20 MHz. The tester pads
the shorter chains at their start.

Chains
~~~~~~

There are 8 chains, two per group. Each group is ordered by placement and cut into two halves.
Each chain ends on a flop that reset clears and that is no synchronizer stage. The record of
s17 keeps no chain report, so the lengths are those of run b7's. The stitch that s17 reuses is
s13's, and s13's final database is byte-identical to b15's, which was built on b7's routed
database, so the chains are the same. The scan shift simulation of s17 on its final netlist
checks every chain against its reported length and passes.

=====  =====  ======
Chain  Group  Length
=====  =====  ======
0      0      1,124
1      0      1,124
2      1      1,220
3      1      1,220
4      2      1,071
5      2      1,071
6      3      1,297
7      3      1,296
=====  =====  ======

.. list-table::
   :header-rows: 1

   * - Group
     - Units
     - Share of 9,423 scan flops (s13)
   * - 0
     - ``chn_axis_in``, ``chn_ana_lattice``, lattice coefficient bank 0 and the coefficient read
       ports
     - 2,248 (23.9%)
   * - 1
     - ``chn_ana_mod``, ``chn_eq``
     - 2,440 (25.9%)
   * - 2
     - ``chn_regroup``, ``chn_syn_mod``
     - 2,142 (22.7%)
   * - 3
     - ``chn_syn_lattice``, ``chn_axis_out``, ``chn_cfg`` with the ``hclk`` flops,
       ``chn_mbist``, lattice coefficient bank 1, reset synchronizers
     - 2,593 (27.5%)

The limit is 30% of the scan flops per group. The shares are the group check's lines in the
record of s13, whose stitch s17 reuses, and the same check passes in s17. The ``hclk`` flops
shift with group 3, because in test mode the ``hclk`` mux passes group clock 3. The TAP,
``tdo`` and the shift-phase ring are not scanned.

The 100 spare flops of the spare-cell reserve are not scanned either. Their ``D``, ``SCD``,
``SCE``, ``CLK`` and ``RESET_B`` are tied low, so they hold 0 in every mode and load no group's
clock tree (Squall-CHN specification, Spare and decoupling cells). ``make check-spares`` checks
those ties on the final database.

Supply charge per shift edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The staggered groups are there to limit the supply current of a shift edge. The charge of one
edge of each group comes from s17's shift-workload power run, whose activity is counted over the
400 shift cycles of the shift bench alone (record w1, typical corner, ``make shift-peak``). The
energy of each group's clock tree, registers and the logic they feed is divided by its edges,
and a staggered edge adds the share of the ``tck`` root, the TAP and the ring:

==================================  =========  ===============
Edge                                Registers  Charge per edge
==================================  =========  ===============
group 0                             2,250      378.6 pC
group 1                             2,443      260.6 pC
group 2                             2,146      194.4 pC
group 3                             2,595      332.4 pC
``tck`` root, TAP and ring          67         9.5 pC
staggered, worst (group 0)                     388.1 pC
all four groups on one edge                    1,175.6 pC
==================================  =========  ===============

The register counts include the SRAM macros of each group. All four groups on one edge would
draw 3.03 times the charge of the worst staggered edge, rather than 4, because the groups are
not equal. The trees of groups 0 and 3 each carry the 32 clock gates of a lattice coefficient
bank, and group 0's registers feed the most logic. Drawn within 1 ns, the worst staggered edge
would be about 390 mA and all four together about 1.18 A, against 6.1 mA mean over the shift
(7.263 mW).

The activity comes from a simulation without delays, so glitches are left out, and the charge
is per clock pulse, both edges together. The time over which an edge draws its charge was not
simulated, so these currents are per nanosecond of spread and not a peak.

Capture
-------

Capture is one ``tck`` pulse with ``scan_en`` at 0. With ``scan_en`` low every group gate is
open, so the pulse clocks all four groups and the ``hclk`` flops together. The sequence is:

1. After the last shift edge, lower ``scan_en`` while ``tck`` is low.
2. Give one ``tck`` pulse.
3. Raise ``scan_en`` while ``tck`` is low, and shift again.

The ring does not move in capture. The capture runs at the ``tck`` period, so it tests for
static faults and not at speed. In capture the former ``clk`` and ``hclk`` flops share
``tck``, so the crossings between them are timed paths there.

The macros are not in the chains. The registers of their wrappers are scanned, but nothing
tests the path through a macro in capture, and the capture pulse may write to a macro.

Scan outputs outside test mode
------------------------------

Each ``scan_out`` leaves through an AND gate with ``test_mode``, placed beside the last flop of
its chain, and a ``buf_4`` beside the gate that drives the port (the port ECO, record e4), so
every ``scan_out`` is low while ``test_mode`` is 0. The last flop of a chain
carries functional data, which is unknown until the first samples arrive, and without the
gate the output would be unknown after reset. In functional and MBIST modes the chip must hold
``scan_in`` low.

Every mode holds ``test_mode`` constant, so the timing repair would leave its net and the
``scan_out`` gates alone although their slew is checked. The last ECO pass therefore repairs
slew and capacitance on the nets held in every mode with the case analysis lifted.

Memory BIST through the TAP
---------------------------

The TAP has a 4-bit instruction register, which captures 0001. After ``trst_n``, or five
``tck`` cycles with ``tms`` high, the instruction is IDCODE.

===========  ====  ====  ==================================================================
Instruction  Code  Bits  Data register
===========  ====  ====  ==================================================================
IDCODE       0001  32    0x15C4E001, capture only
MBIST_CTRL   1000  12    bits 10:0 macro mask, bit 11 start. Capture-DR reads
                         ``{busy, mask}``.
MBIST_STAT   1001  26    run status and results, capture only (table below)
BYPASS       1111  1     bypass. Every other code selects BYPASS too.
===========  ====  ====  ==================================================================

Data registers shift least significant bit first. MBIST runs March C- on clk at 120 MHz through
the macros' BIST ports, on every selected macro in parallel, followed by a read of zeros on
port B of each two-port macro. The address runs from 0 to 511, and a 256-word macro takes part
only below 256. The procedure:

1. Functional mode: ``test_mode`` and ``scan_en`` at 0, ``clk`` at 120 MHz, ``tck`` running,
   ``rst_n`` released. Traffic should be stopped, since its output is not valid until the core
   is reset after the run. An AHB table access ends with ERROR while MBIST runs.
2. Select MBIST_CTRL and shift in the mask (bit i selects macro i) with bit 11 at 1. Update-DR
   starts the run. The bits shifted out show the busy flag, which must be 0.
3. Wait for the run. Each address takes 11 operations (one in the first and the last two
   elements, two in each of the four others), so a run takes 11 x 512 + 10 = 5,642 ``clk``
   cycles, 47 us, plus the start crossing.
4. Select MBIST_STAT and shift out 26 bits until done is 1.
5. Assert ``rst_n`` and reload the tables, since the run overwrote every selected macro.

A ``trst_n`` during the start loses the start unless the request has already reached the
``clk`` domain, in which case the run ends normally with the mask that was loaded.

MBIST_STAT fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - done
     - the run has ended and the fields below are valid
   * - 1
     - busy
     - a run has been requested or is running
   * - 12:2
     - pass
     - bit 2 + i is 1 when macro i was selected and no compare failed
   * - 16:13
     - first failing macro
     - lowest index among the macros that failed in the first failing compare, 0 when none
       failed
   * - 25:17
     - first failing address
     - address of the first failing compare, 0 when none failed

Bits 25:2 read 0 while done is 0. Done is cleared when a run starts. The macro indices:

=====  ===========  =====  ===========  =====  ===========
Index  Macro        Index  Macro        Index  Macro
=====  ===========  =====  ===========  =====  ===========
0      ana_work     4      eq_state     8      cos_syn
1      ana_state    5      rg_buf0      9      syn_state
2      cos_ana      6      rg_buf1      10     syn_work
3      eq_coef      7      route
=====  ===========  =====  ===========  =====  ===========

MBIST writes all-zero and all-one words through port A only. Port B of a two-port macro, which
carries every functional write, is only read, and the bit-mask inputs are held at all ones. A
fault on the port B write path or in the bit masks is therefore not found by MBIST.

What has been run
-----------------

======================================================  ===========================  ==========
Check                                                   Result                       Run
======================================================  ===========================  ==========
scan shift simulation, every chain on the final         pass, lengths and order as   s17
netlist, one group per ``tck`` cycle 50 ns apart        in the chain report
four-state simulation after the three resets, final     pass, no control output      s17
netlist                                                 unknown
bench ``test=shift``: random shift, capture, leaving    pass on the RTL and on both  s17
test mode, short functional check                       netlists
bench ``test=mbist``: all 11 macros, a partial mask, a  pass on the RTL and on both  s17
second start while busy, table access while busy        netlists
bench ``test=mbist``: each run at least the 5,120       pass on the RTL (runs of     m1
port A accesses of March C-, a second run after table   about 50.1 us against
writes with no reset between, and its two fault twins   42.7 us); the twins fail at
                                                        6.7 us and with macros 2
                                                        and 7 failing
faulty-SRAM MBIST test, a stuck bit in seven macros     pass on the RTL and on the   s17
and at seven addresses, a masked fault and no fault     final netlist, with both
                                                        fault twins failing as they
                                                        must
supply charge per shift edge, windowed power run        388.1 pC staggered,          w1 on s17
                                                        1,175.6 pC on one edge
shift and capture setup and hold at both corners,       pass, slack 84 of 84         s17
extracted
======================================================  ===========================  ==========

The simulations on the final netlist are our own checks in ``make signoff``, and the gate-level
bench runs are sign-off's (gatesim, 20 of 20 in s17, on the synthesized and the final netlist).
No ATPG has been run, so we have no pattern set and no fault coverage figure.

The bench's MBIST run also times each run from the Update-DR of its start to the MBIST_STAT
capture that reads done, and requires at least the 5,120 ``clk`` cycles of March C- on port A
(six elements over 512 addresses, four of them with two accesses), since a port takes one
access a cycle. The second run, on mask 4A5, follows the first with no reset between, after a
word is written in the route table and in the analysis cosine table, both in the mask. A
controller that began a run at the element where the last one ended would end it after the
port B element alone, and one that began at the address where the last one ended would write 0
at that address alone and read the written words as faults. The fault twin (``make
mbist-restart-fault``, in CI) patches each of these into a copy of the RTL, runs the bench's
MBIST run on it with ``scripts/bench_sim.sh``, and requires the second run to fail on its length
and on the pass flags of the two written macros. The length is bounded from below only: a run
that took too long is caught by the poll limit of the bench. A start that left the lead counter
as it was would shorten the lead before the first access from two cycles to one; in a
simulation without delays no output shows that but the run's length, one cycle shorter, and
the bench does not time a run to the cycle.

The faulty-SRAM test checks that MBIST names the failing macro and address. It runs on the RTL
(``make mbist-fault-sim``, in CI) and on the final netlist (``make mbist-fault-final``, in
``make signoff``), with the same testbench and SRAM models that carry a stuck bit. On the
netlist the cells come from their Liberty functions without delays, so the run shows function
and not timing, which sign-off judges in MBIST mode. Only single stuck-at bits are injected,
and coupling and address decoder faults are not modelled.

Reset races
-----------

A few flops of the block sample a reset edge of another domain, or a value that such an edge has just
changed. A zero-delay simulation gives each of them the value that the event order happens to pick, and
the bench never reaches inside the block, so it cannot show what a real flop in its setup and hold window
does. Such a flop may take either value, and each flop of a group takes its own. We therefore run the races
in their own testbench (``make reset-race-sim``, in CI), which builds the RTL with the kit's cell and SRAM
models in Verilator and forces the flops at the raced edge to the value from before or after the reset edge:

- Case a: ``rst_n`` falls 0.3 ns before the first or second ``hclk`` edge after a crossing write has
  raised its request. Every split of the slave's state, request, ``hreadyout`` and ``hresp`` flops is
  tried, and the first flop of the alive synchronizer resolves either way. The write must end with a
  two-cycle ERROR, be kept only when its acknowledge was seen, and the next access must complete within
  12 ``hclk`` cycles.
- Case b: with D = 5 and bank 1 in use, ``hresetn`` falls from 4 ``clk`` cycles before the ``rst_n``
  release to 18 after it, in even steps, within 0.4 ns of the ``clk`` edge that loads the copy (found from
  ``load_copy``) and within 0.4 ns of the ``hclk`` edges around the release. At the load edge the 20 loaded
  flops take the copy from either side of the fall, and at a raced ``hclk`` edge the void flag takes
  either value. D must be exactly 5 with bank 1 or 2 with bank 0, with the bank history equal to the bank
  in every bit. ``hresetn`` low at an ``hclk`` edge while ``rst_n`` is asserted, or at one of the first two
  edges after its release, must give the default, and a later fall the old setting.
- Case c: ``rst_n`` falls 0.3 ns before the Capture-DR edge of MBIST_STAT and each captured bit takes its
  value from either side. A read with done at 1 must show the whole status.
- Case d: ``hresetn`` is asserted 0 to 3 ``hclk`` cycles after the ``rst_n`` release, and ``rst_n`` alone
  follows 0 to 10 ``hclk`` cycles after the ``hresetn`` release. ``CTRL`` and ``BANK`` must then read the
  bank and D that the core ran with before the second ``rst_n``. This fails when a void flag set after the
  load outlives it.
- Case e: with D = 3 and bank 0 in the core and the copy, the copy takes a new setting (D = 4, or bank 1
  by a swap) from a write's response or from the refresh after an ``hresetn`` that abandoned the write
  once the ``clk`` side had performed it. ``hresetn`` falls 0.3 ns before the edge that writes the half
  not in use, or before the edge that moves the pointer, and every split of the flops loaded there is
  tried. ``rst_n`` alone follows 0 to 8 ``hclk`` cycles after the ``hresetn`` release. ``CTRL`` and
  ``BANK`` must then read exactly the old or the new setting, with the bank history equal to the bank,
  and only the new one once the refresh has rewritten the copy before ``rst_n`` ends.
- Case f: every word of the route table, both cosine tables and the equalizer coefficients is loaded,
  and the stream runs on bank 0. A write to a word of bank 1 meets ``rst_n``, which falls 0.1 ns after a
  ``clk`` edge of one of two kinds. At a pulse edge the write is registered in a live slot at a phase
  without a table read, and ``phase`` alone is cleared 0.3 ns early, as if its reset came first (not in
  the equalizer, which has no phase). At an off edge the data path reads the table while the write
  waits, and ``slot_live`` (or ``mod_valid_q`` in the equalizer) is cleared 0.3 ns early. The memory wrapper's input registers then
  take the write decision from before or after the clear, and the address in six splits (all old, all
  new, either half new, even or odd bits new). After ``rst_n`` every word must read as loaded, except
  the written one, which reads the old or the new value. The run counts the trials in which the clear
  changed the wrapper's inputs, which is none while the read decision is a flop without reset.
- A bound run sweeps the ``rst_n`` fall over a crossing write in 0.5 ns steps and reports the latest OKAY
  after the fall. With the first flops of the acknowledge and alive synchronizers resolving late, it ends
  at the fourth ``hclk`` edge after the fall (50.301 ns), so an access still waiting at that edge ends with
  ERROR.

The fault twin (``make reset-race-fault``, also in CI) patches a copy of the RTL so that the six files of
the AHB crossing, the copy load and the MBIST status are as they were before these races were closed, and
requires each of the four cases a to d to fail with its own message. A second twin (``make
reset-race-copy-fault``, also in CI) restores the copy as one register written under an enable that
``hresetn`` changes, as it was before the mend of reset-torn writes, and requires case e to fail with a D
outside 2 to 7 and a setting that is neither. A third twin (``make reset-race-table-fault``, also in CI)
decodes each table's read from ``slot_live`` and ``phase``, or from ``mod_valid_q``, as before the mend of
torn table writes, and requires case f to fail with a word other than the written one changed. The bound
run has no fault of its own.
