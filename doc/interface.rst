Squall-CHN interface
====================

This document gives what is seen at the ports and in the registers of ``squall_chn``, fully
enough to verify the block from. The behaviour behind it is in the Squall-CHN specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - south
     - core clock, 120 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     - 
     - south
     - AHB-Lite clock, 60 MHz
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - south
     - AHB-Lite reset, active low, released in step with ``hclk``
   * - ``tck``
     - in
     - 1
     - 
     - south
     - test clock, 20 MHz
   * - ``trst_n``
     - in
     - 1
     - async
     - south
     - TAP reset, active low
   * - ``s_axis_tdata``
     - in
     - 16
     - ``clk``
     - west
     - input sample, two's complement
   * - ``s_axis_tid``
     - in
     - 3
     - ``clk``
     - west
     - beam of the input sample
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - input sample valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - west
     - input ready
   * - ``m_axis_tdata``
     - out
     - 16
     - ``clk``
     - east
     - output sample
   * - ``m_axis_tid``
     - out
     - 3
     - ``clk``
     - east
     - beam of the output sample
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - east
     - output sample valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - east
     - output ready
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - 
     - ``hclk``
     - south
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     - 
     - ``hclk``
     - south
     - AHB-Lite slave outputs
   * - ``tms``, ``tdi``
     - in
     - 1
     - ``tck``
     - south
     - TAP inputs
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - south
     - TAP output, changes on the falling edge of ``tck``
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 selects ``tck`` for every scan flop
   * - ``scan_en``
     - in
     - 1
     - ``tck``
     - south
     - 1 shifts the scan chains
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     - ``tck``
     - south
     - scan chains, two per shift group, with ``scan_out`` low while ``test_mode`` is 0

Every output comes from a flop through one buffer. The input stream ports reach their first
flop through one buffer and nothing else.

Input stream
------------

The input is an AXI4-Stream slave. A transfer happens on a rising edge of ``clk`` with
``s_axis_tvalid`` and ``s_axis_tready`` both high. ``s_axis_tready`` is low while ``rst_n`` is
asserted, during the memory clear that follows it (512 cycles), and while the input FIFO is
full. While the FIFO holds 3 samples, ``s_axis_tready`` is low in each cycle that follows a
cycle in which it was high, since the ready flop cannot see a transfer at that edge. It is high
otherwise, also while samples are being dropped.

The tag check expects the beams in the order 0 to 7, starting at 0 after reset. A sample whose
``s_axis_tid`` equals the expected beam is kept, and the expected beam advances. Any other
sample is dropped, ``TAG_COUNT`` increments and ``STATUS.TAG_ERROR`` is set. The tag check
sits ahead of the FIFO, so a dropped sample takes no entry. The expected beam does not
advance, so the input resynchronizes at the next sample of the expected beam. After tags 0, 1,
2, 4, 5, 6, 7, 0, 1, 2, 3, 4 the kept samples are those of beams 0, 1, 2, 3, 4, and every beam
has lost exactly one sample.

The core consumes one kept sample per slot of 8 cycles. The upstream side may send at most one
sample per 8 cycles on average, and the 4-entry FIFO absorbs the phase between the two.

Output stream
-------------

The output is an AXI4-Stream master with a 4-entry FIFO. The core puts one sample into the FIFO
in every active slot, in beam order 0 to 7, with ``m_axis_tid`` equal to the beam. Before the
pipeline has filled, the samples are zero. A sample that finds the FIFO full is dropped,
``DROP_COUNT`` increments and ``STATUS.OUTPUT_DROP`` is set. The core never waits for
``m_axis_tready``, so the latency from input to output is fixed and returns to its set value
after any gap in ``m_axis_tready``.

An input sample of beam b reappears on the output after 128 (D + 8) + 96 active slots. With
the identity route and the equalizer at unity, output sample y equals the input sample x to
within the reconstruction error that the reference model reports.

AHB-Lite slave
--------------

The slave accepts word transfers only. A transfer is taken in the address phase when ``hsel``,
``hready`` and ``htrans[1]`` are high. ``hburst`` and ``hprot`` are not used, so a burst is
served as a sequence of single transfers. IDLE and BUSY transfers get OKAY with no wait.

- Registers in the ``hclk`` domain answer with no wait state.
- Every other access crosses into the ``clk`` domain. ``hreadyout`` is low while it crosses,
  for at most 12 ``hclk`` cycles.
- An ERROR response takes two cycles, as AHB-Lite requires.
- ``hrdata`` holds its value between accesses and through every wait state. It changes only as an
  access ends, in the cycle with ``hreadyout`` high or in the first cycle of ERROR.

An access ends with ERROR, and changes nothing, when

- its address is not mapped, ``haddr[1:0]`` is not 0, or ``hsize`` is not 2 (word)
- it writes a read-only register
- it needs the ``clk`` domain while ``rst_n`` holds that domain in reset (an access that meets
  the fall of ``rst_n`` follows the rule of Where requests meet)
- it accesses a table while MBIST runs
- it writes the bank in use of a banked table, once the core has run an active slot since
  ``rst_n`` (before that, both banks can be written, so software loads the first
  configuration before it starts the traffic)
- it writes a banked table, ``CTRL`` or ``SWAP`` while a swap is pending (any value)
- it writes ``CTRL.RG_DELAY`` with a value outside 2 to 7

Registers
~~~~~~~~~

=======  ==============  ======  ======  =============================================================
Offset   Name            Access  Domain  Fields
=======  ==============  ======  ======  =============================================================
0x0000   ``ID``          RO      hclk    0x5C4E0100
0x0004   ``HSTATUS``     RO      hclk    bit 0 ``CLK_ALIVE``: the ``clk`` domain is out of reset
0x0010   ``CTRL``        RW      clk     bits 2:0 ``RG_DELAY`` (D), 2 after both resets
0x0014   ``BANK``        RO      clk     bit 0 ``CURRENT``: bank of new blocks; bit 1 ``PENDING``: swap pending
0x0018   ``SWAP``        WO      clk     writing bit 0 as 1 requests a swap, bit 0 as 0 does nothing; reads 0
0x001C   ``STATUS``      RW1C    clk     bit 0 ``TAG_ERROR``, bit 1 ``OUTPUT_DROP``, bit 2 ``SATURATION``
                                         (sticky, write 1 to clear); bit 3 ``MBIST_BUSY``, bit 4
                                         ``CLEAR_BUSY``, bit 5 ``RUNNING``: an active slot has run since
                                         ``rst_n`` (read-only)
0x0020   ``SAT_COUNT``   RWC     clk     bits 15:0 cycles with a saturation, stops at 65535; any write clears
0x0024   ``DROP_COUNT``  RWC     clk     bits 15:0 output samples dropped, stops at 65535; any write clears
0x0028   ``TAG_COUNT``   RWC     clk     bits 15:0 input samples dropped by the tag check, stops at 65535; any
                                         write clears
=======  ==============  ======  ======  =============================================================

Reserved bits read 0 and are ignored on write. RWC counters are cleared by any write, and an
event in the same cycle as the clear wins. ``rst_n`` clears ``STATUS``, the counters and
``BANK.PENDING``, and keeps ``CTRL`` and ``BANK.CURRENT``. ``hresetn`` alone changes none of
them.

Tables
~~~~~~

Each table word is one 32-bit register, except the equalizer coefficients, whose 64-bit word
takes two. The bank is the top bit of the word address.

.. list-table::
   :header-rows: 1

   * - Offset
     - Table
     - Word address
     - Word
   * - 0x1000-0x13FC
     - ``cos_ana``
     - ``{bank, g[2:0], i[3:0]}``
     - ``{Ccos[g+8][i], Ccos[g][i]}``, Q1.15
   * - 0x1400-0x17FC
     - ``cos_syn``
     - ``{bank, g[2:0], i[3:0]}``
     - the same layout
   * - 0x2000-0x27FC
     - ``eq_coef``
     - ``{bank, beam, subband}``
     - offset bit 2 is 0 for ``{q1, q0}`` and 1 for ``{unused, q2}``, Q2.14. The upper 16 bits
       of the second word are not used and read back as written.
   * - 0x2800-0x2BFC
     - ``route``
     - ``{bank, beam, subband}``
     - bit 15 enable, bits 6:4 source beam, bits 3:0 source subband. Bits 14:7 read back as
       written, and bits 31:16 read 0.
   * - 0x3000-0x30FC
     - lattice
     - ``{bank, stage[1:0], pair[2:0]}``
     - ``{S, C}``, Q1.15

The table memories and the lattice coefficients have no reset and keep their contents across
every reset, except that MBIST overwrites the table memories.

Where requests meet
~~~~~~~~~~~~~~~~~~~

- AHB and the data path on one table. The data path reads the cosine tables on alternate
  cycles and the equalizer coefficients and route table once per slot. An AHB access takes a
  cycle that the data path does not use, so the data path is never delayed. A read of the bank
  in use returns its contents. A write to the other bank has no effect on the output until a
  swap.
- Swap request and block start. The swap applies from the first block that starts after the
  request reaches the ``clk`` domain. When the request comes within the crossing time of a
  block start, which of the two blocks is first is not specified.
- Swap request and pending swap. The second request ends with ERROR and the pending swap
  goes on.
- MBIST and table access. An access that reaches the ``clk`` domain before MBIST starts
  completes normally. One that reaches it while MBIST runs ends with ERROR.
- ``rst_n`` and a crossing access. The slave sees the ``clk`` domain go down by the fourth
  rising edge of ``hclk`` after ``rst_n`` falls. An access still waiting at that edge ends with
  ERROR, and one that ends earlier gets its normal response. A table write that the
  ``clk`` side had already performed stays performed. A table write that ``rst_n`` meets while
  the ``clk`` side performs it is written whole to its own word or not at all, and no other
  word changes. A ``CTRL`` or ``SWAP`` write is kept when
  its acknowledge reaches the ``hclk`` side by the end of the access, whatever the response, and
  is undone otherwise, because the ``clk`` side restores bank and D from the ``hclk`` copy.
  Accesses that need the ``clk`` domain end with ERROR until ``CLK_ALIVE`` is 1 again, 4 to 5
  ``hclk`` cycles after ``rst_n`` is released.
- ``hresetn`` and a crossing access. The access is abandoned, and the ``clk`` side may or may
  not perform it. The first access after ``hresetn`` completes normally.
- ``trst_n`` and an MBIST start. A start that has reached the ``clk`` domain runs to the end
  with the mask that was loaded. Otherwise it is lost. The mask is kept across ``trst_n`` and
  changes only at Update-DR, so it is unknown until the first Update-DR of MBIST_CTRL. A
  ``trst_n`` that falls at the edge of an Update-DR of MBIST_CTRL leaves it unknown until the
  next one, and no run takes such a mask, since the start that goes with it is lost.
- ``rst_n`` and an MBIST start. A start that meets ``rst_n`` either runs after the release or is
  lost, and busy falls in both cases. After a start that is lost, done reads 0.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures 0001. After
``trst_n``, or five ``tck`` cycles with ``tms`` high, the instruction is IDCODE.

===========  ======  =====  ========================================================================
Instruction  Code    Bits   Data register
===========  ======  =====  ========================================================================
IDCODE       0001    32     0x15C4E001, capture only
MBIST_CTRL   1000    12     bits 10:0 macro mask, bit 11 start. Update-DR loads the mask, and with
                            start at 1 it starts a run on the masked macros. An Update-DR while
                            busy is 1 changes nothing, the mask included. Capture-DR reads
                            ``{busy, mask}``.
MBIST_STAT   1001    26     bit 0 done, bit 1 busy, bits 12:2 pass per macro, bits 16:13 first
                            failing macro, bits 25:17 first failing address. Capture only.
BYPASS       1111    1      bypass. Every other code selects BYPASS too.
===========  ======  =====  ========================================================================

A macro's pass bit is 1 when it was selected and no compare failed. The failing fields are 0
when no compare failed, and bits 25:2 read 0 while done is 0. When several macros fail, the
failing fields name the lowest macro index and its first failing address. Done is cleared when a run starts and set when it ends. The macro
indices are those of the specification's Memory BIST section. A run takes about
11 x 512 cycles of ``clk``.

Scan
----

With ``test_mode`` at 1 every scan flop is clocked by ``tck``. With ``scan_en`` at 1 the chains
shift, one group per ``tck`` cycle in the order 0, 1, 2, 3, so each chain moves by one bit
every four ``tck`` cycles. Chains 2g and 2g + 1 belong to group g. With ``scan_en`` at 0 one
``tck`` pulse captures into every group. Leaving test mode needs ``rst_n``, ``hresetn`` and
``trst_n``. Outside test mode the chip must hold ``scan_in`` low, and ``trst_n`` must stay high
throughout scan, since it also holds the shift-phase ring.
