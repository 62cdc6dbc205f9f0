v1: bench, coverage and mutants on the RTL
==========================================

``signoff run signoff/squall_chn.toml --only lock,design,bench,coverage,mutants -j 4`` at commit
522b022 (5 min 22 s on 4 cores)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        15 of 15 items passed, 79 s
    PASS  coverage     3 of 3 items passed, 81 s
    PASS  mutants      2 of 2 items passed, 321 s
    figures: bench_cycles_per_sample=8

Mutants: 27 of 30 caught over all modules and 17 of 20 in control logic.

Two faults showed on the way. First, the bench's reset run failed from some random starts,
with small nonzero samples where the output must be zero. The reset synchronizer can start at
0, and then ``rst_n`` never falls for the flops behind it. Flops with a running clock are
cleared at the first edge, but the clock-gated vector sets of the modulation units get no
edge in simulation and keep their random contents. Silicon clears them, since the reset pin
acts on level. The bench now drops ``rst_n`` with ``test_mode`` high, which bypasses the
synchronizer, before the usual reset. Second, a mutant of the refresh of the ``hclk`` copy of
bank and D survived, so the reset run now applies ``hresetn`` alone, then ``rst_n`` alone with
no access between, and checks that BANK and CTRL kept their values.

Survivors, each with what would catch it:

- 11, ``u_ana_mod.slot_block_q`` never reset, and 107, ``u_rotator.out_valid`` never reset.
  Both are loaded before any use, so no port differs. No test is planned.
- 21, the ``tck`` input of the clock mux stuck at 0. Only scan clocking shows it, and the RTL
  has no chains. The scan shift simulation on the stitched netlist covers it.
- 30, ``hrdata`` loaded on every acknowledge. It changes ``hrdata`` only in wait states and
  ERROR responses, where the interface does not define it. No test is planned.
- 90 and 100, the MBIST failure capture and the read flag of the first March element. Only a
  faulty memory shows them. The test with a faulty SRAM model is planned with the gate-level
  MBIST run and has not been written.

Survivors 90 and 100 against the faulty-SRAM test
-------------------------------------------------

Sign-off runs s9 and r1 on b11 list the same six survivors (11, 21, 30, 90, 100, 107), since their mutant runs
use the bench alone. The faulty-SRAM test (``scripts/mbist_fault_sim.sh``, the RTL with SRAM models that carry a
stuck bit) was run on two copies of the RTL, each with one of the two MBIST mutants written in by hand:

- 90, the capture condition ``failed == 11'd0 && fail_new != 11'd0`` held at 0: 7 of the 9 cases fail
  (``macro7_address90_mask7FF: failing macro 0, expected 7``, ``failing address 0, expected 90``); the
  no-fault control and the masked case pass, as they must.
- 100, ``element != ELEMENT_WRITE0`` held at 0 in ``op_read``: 7 of the 9 cases fail (``pass flags 7ff,
  expected 77f``).

So the project's own test catches both. Sign-off's mutant item does not run it, so they stay survivors there.
Survivor 21 was not run against the scan shift simulation; 11, 30 and 107 stand as above.

Survivor 21 against the scan shift simulation
---------------------------------------------

Survivor 21 holds the ``tck`` input of the clock mux at 0. The scan shift simulation
(``scripts/scan_shift_sim.sh``) was run on a copy of b15's final netlist whose mux cell
``u_clkrst.u_clk_mux.u_cell`` has ``A1`` tied to ``1'b0`` in place of the ``tck`` tree's leaf net. It fails
from the first shift cycle (``SCAN SHIFT FAIL cycle 1: 0 groups clocked``, the same for cycles 2 to 20, then
``SCAN SHIFT FAIL watchdog``), so the project's own test catches this mutant too. Sign-off's mutant item runs
the bench alone, so 21 stays a survivor there, as do 11, 30 and 107, for the reasons above.

Survivor 30 against a pipelined master (run v4)
-----------------------------------------------

Survivor 30 holds the match of the ``CROSSING`` state at 1 in the logic of the AHB slave's response load, so
that whenever the crossing's acknowledge is high, in any state, the slave loads ``hrdata`` from the ``clk``
side's response and takes the crossing's next state. The bench's master was not pipelined: it drove a new
address only after the data phase had ended, by which time the acknowledge had fallen, so no port differed.
An AHB-Lite master overlaps the next address phase with the last data cycle, and the slave then takes that
transfer while the acknowledge is still high.

The bench now has a pipelined pair of transfers (``pipelined_pair`` in the AHB master), used twice in the
``ahb_errors`` run after a crossing read: with an ``ID`` read, then eight idle cycles with ``hrdata`` checked,
and with a ``CTRL`` write read back. Its protocol monitor also checks in every cycle that ``hrdata`` changes
only in a data phase that ends an access (hreadyout high, or the first ERROR cycle), as the Interface section
of the specification now states. On the mutated RTL the ``ahb_errors`` run fails with
``hrdata changed outside a data phase, from 5c4e0100 to 00000002``; without a mutant it passes. Run v4
(``signoff run signoff/squall_chn.toml --only lock,design,bench,coverage,mutants -j 4``, the bench of this
change): bench 15 of 15, coverage 3 of 3, mutants 2 of 2, with five survivors (11, 21, 90, 100, 107); 30 is
caught. Survivors 11 and 107 stand for the reasons above; 21, 90 and 100 are caught by the project's own tests
as described above.
