ci1: CI from a fresh clone
==========================

``bash .ci/run`` in a fresh clone of commit 338019b with an empty ``HOME`` and
``CI=true``, with an empty build folder. It took 33 minutes on this machine.

Tool lines::

    ci: signoff passed in 262 s
    ci: flow-ci passed in 1115 s
    ci: early passed in 123 s
    ci: check-floorplan passed in 9 s
    ci: check-floorplan-fault passed in 12 s
    ci: scan-groups passed in 60 s
    ci: scan-shift-sim passed in 143 s
    ci: scan-shift-fault passed in 161 s
    ci: four-state-rtl passed in 3 s
    ci: four-state-fault passed in 2 s
    10 passed, 0 failed

The scan stitch of this run gave group shares of 24.4, 25.3, 22.4 and 27.9% of 8,805 scan
flops, with the lattice coefficient banks in groups 0 and 3. All eight chains flushed with
their reported lengths (985 to 1,229 flops). The deliberate faults failed as they must: the
scan simulation reported chain 3 one flop short with 505 flops out of order, and the
four-state simulation saw ``m_axis_tid`` unknown 8 ns after the resets.

The placement stage took 803 s of the flow's 1,115 s. Timing is not judged in CI.

Again at commit 896ed7c
-----------------------

The same dry run at commit 896ed7c (synthesis mapping against 60% of the period, the rotator with registered
operands, the shift bench's monitor change) took 29 minutes, with 13 steps, all passed::

    ci: signoff passed in 267 s
    ci: flow-ci passed in 980 s
    ci: early passed in 127 s
    ci: scan-shift-sim passed in 129 s
    ci: scan-shift-fault passed in 144 s
    ci: four-state-netlist passed in 26 s
    ci: mbist-fault-sim passed in 15 s
    ci: mbist-status-fault passed in 16 s
    13 passed, 0 failed

The later commits change the ECO scripts, which CI does not run, and the documents.

Again at commit 0ac7fb2
-----------------------

The same dry run at commit 0ac7fb2 (release 1.1, with the register pull and sizing stages, which CI does not run),
in a fresh clone with an empty HOME, took 1,615 s over its 13 steps, all passed::

    ci: signoff passed in 252 s
    ci: flow-ci passed in 966 s
    ci: early passed in 92 s
    ci: check-floorplan passed in 7 s
    ci: check-floorplan-fault passed in 7 s
    ci: scan-groups passed in 1 s
    ci: scan-shift-sim passed in 118 s
    ci: scan-shift-fault passed in 121 s
    ci: four-state-rtl passed in 1 s
    ci: four-state-netlist passed in 21 s
    ci: four-state-fault passed in 1 s
    ci: mbist-fault-sim passed in 14 s
    ci: mbist-status-fault passed in 14 s
    13 passed, 0 failed

Run ci2 at d68c549
------------------

.ci/run in a fresh clone of commit d68c549 (the bench with the pipelined AHB master), with HOME an empty
folder and the build folder empty; the clone has no lock to compare, so the lock item reads N/A. The steps' own
lines, 1,327 s in all::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        15 of 15 items passed, 37 s
    PASS  coverage     3 of 3 items passed, 38 s
    PASS  mutants      2 of 2 items passed, 190 s
    ci: signoff passed in 190 s
    ci: flow-ci passed in 751 s
    PASS  constrained  33 of 33 items passed, 90 s
    PASS  exceptions   3 of 3 items passed, 90 s
    PASS  sdc          44 of 44 items passed, 90 s
    ci: early passed in 92 s
    ci: check-floorplan passed in 6 s
    ci: check-floorplan-fault passed in 8 s
    ci: scan-groups passed in 0 s
    ci: scan-shift-sim passed in 113 s
    ci: scan-shift-fault passed in 119 s
    ci: four-state-rtl passed in 1 s
    ci: four-state-netlist passed in 20 s
    ci: four-state-fault passed in 1 s
    ci: mbist-fault-sim passed in 13 s
    ci: mbist-status-fault passed in 13 s
    13 passed, 0 failed
