v6: the reset and D-change mend on the RTL
==========================================

Five faults were found against the interface and the specification: ``rst_n`` soon after an
``hresetn`` restored bank 0 and D = 2, the load of the ``hclk`` copy could tear while ``hresetn``
cleared it, the fall of ``rst_n`` reached several AHB state flops as data, a change of D written
after slot 127 had started waited a frame, and the design's assertions fired in scan shift. The
mend is in commits 99ea3b7 and 85c2023:

- The ``hclk`` copy of bank and D has no reset. A void flag, set when ``hresetn`` is low while the
  ``clk`` domain is down, crosses to ``clk`` through a two-flop synchronizer, and the ``clk`` side
  restores the defaults when it is set.
- The ``clk`` side restores bank and D 12 cycles after its reset and answers no access or refresh
  before that, so a void flag set up to 2 ``hclk`` cycles after the ``rst_n`` release always
  reaches the load.
- The alive flag passes a second two-flop synchronizer without reset before the AHB state
  machine reads it.
- The MBIST result fields have no reset, so ``rst_n`` cannot change them under a TAP capture.
- A change of D reaches the data path at any cycle from the start of slot 127 until the cycle
  before slot 0 starts.
- Every unit's assertions are disabled while ``test_mode`` is 1.

The first mend, 99ea3b7, restored bank and D in the first cycle after reset. A probe of the
split-edge model then showed a stale void flag: ``hresetn`` in the 2 ``hclk`` cycles after the
``rst_n`` release could set the flag after the ``clk`` side had kept the old setting, and a
``rst_n`` alone before the refresh completed restored the defaults (39 of 60 trials). Commit
85c2023 moved the load. A layout run of 99ea3b7 was stopped in detailed routing and has no
result.

Tests
-----

The bench gained three parts, each of which fails on commit 2bbc3ac:

.. list-table::
   :header-rows: 1

   * - Fault
     - Run and part
     - Message on 2bbc3ac
   * - ``rst_n`` after ``hresetn``
     - ``test=reset_sweep``, gaps of 0 to 8 ``hclk`` cycles
     - ``reset after hresetn gap 0: CTRL 2, expected 5`` (gaps 0 to 5 fail)
   * - late change of D
     - ``test=tags``, source held at a frame end, and slow input
     - ``output slot 3680 (block 25 beam 0 sample 0) is -19780, scoreboard -19404, D changed to 2
       at frame 20``
   * - assertions in shift
     - ``test=shift``, test mode entered from traffic with the clocks running and stopped
     - ``chn_syn_lattice.sv:411: Assertion failed``, 28 ``tck`` cycles into the shift

The tearing and the split of the AHB state cannot show in a zero-delay simulation, so the reset
race test (``make reset-race-sim``) forces the flops on one path to the value that the old input
gives at the racing edge. Its fault twin (``make reset-race-fault``) applies the reverse of the
mend to a copy of the RTL and must see every case fail:

.. list-table::
   :header-rows: 1

   * - Case
     - 2bbc3ac (fault twin)
     - 99ea3b7
     - 85c2023
   * - a, a waiting write split at the edge after ``rst_n`` falls
     - fail: malformed ERROR 64, ERROR write took effect 32, next access late 32
     - pass
     - pass, 256 trials
   * - b, ``hresetn`` around the load, 20 flops split
     - fail: D outside 2 to 7 48, history torn 165, neither setting 147
     - fail, 213 of 480
     - pass, 480 trials
   * - c, ``rst_n`` at the Capture-DR of MBIST_STAT
     - fail: torn status 4
     - pass
     - pass, 4 trials
   * - d, ``rst_n`` alone after a void flag
     - fail: setting lost 12
     - fail, 12 of 44
     - pass, 44 trials

The same test measures the latest OKAY of an access that meets the fall of ``rst_n``: 49.585 ns
after a clean fall, and 50.301 ns when the fall comes 0.3 ns before an ``hclk`` edge and the first
synchronizer flops resolve late. That is the fourth rising edge after the fall, which is the rule
that the interface now states and that ``test=reset_sweep`` checks. It had required ERROR from
1.5 ``hclk`` cycles after the fall, the delay of the unmended alive flag.

Sign-off's function checks
--------------------------

``signoff run signoff/squall_chn.toml --only lock,design,bench,coverage,mutants -j 4`` at commit
8b7f7b5::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        15 of 15 items passed, 76 s
    PASS  coverage     3 of 3 items passed, 77 s
    PASS  mutants      2 of 2 items passed, 334 s

Coverage is 98.93% of lines and 96.482% of branches. Mutants: 29 of 30 caught over all modules
and 16 of 20 in control logic. The survivors:

- 21, the ``tck`` input of the clock mux stuck at 0, and 90 and 100 in the MBIST result logic, as
  in record v1.
- 101, ``element != ELEMENT_WRITE0`` stuck at 0 in ``chn_mbist`` (no read in any element). The
  bench has no faulty macro. The faulty-SRAM test run by hand on a copy of the RTL with that
  mutant fails (``MBIST FAULT FAIL pass flags 7ff, expected 77f``).
- 107, ``u_rotator.out_valid`` never reset, which is loaded before any use (record v1).

A hand-made mutant with the access start not gated by the load passed the bench and the race
test, so ``test=reset_sweep`` now starts an access at each ``hclk`` edge from the 4th to the 7th
after the ``rst_n`` release, which catches it. Load counters starting at 4 and at 8 were also
tried. The race test catches the first, and the second is correct at 60 MHz.

In the same commit ``make reset-race-sim``, ``reset-race-fault``, ``four-state-rtl``,
``four-state-fault``, ``mbist-fault-sim`` and ``mbist-status-fault`` pass.

Open
----

- The bench's new parts have not run on a netlist yet. The whole sign-off run's gate-level
  bench runs them.
- The port comment of ``copy_bank`` in ``chn_cfg_core`` still says that the copy is sampled in
  the first cycle after reset. The layout run of 85c2023 had started when this was found, and a
  change to the file would start it again, so the comment waits for the next change of that
  file.
- The 12-cycle wait covers the void flag's crossing for ``hclk`` above about 24 MHz. The
  interface fixes ``hclk`` at 60 MHz.
