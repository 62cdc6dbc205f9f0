Record m1: an MBIST run that begins at the element where the last one ended
===========================================================================

Commits aa22e6b and bbc6773 (bench, script, faults and Makefile). The RTL at b029281 is
unchanged. What was added, the runs made on it, and what is still open.

Fault
-----

In ``chn_mbist``, a start in the idle phase sets the March element to the first one, write 0.
With that assignment left out, reset alone sets the element, and a run ends with it at the last
element, read 0 on port B. A second run with no ``rst_n`` before it then reads port B over the
512 addresses and ends, reporting every selected macro as passing. Every test in CI passed with
the fault in the RTL: the bench's MBIST run does make a second run with no reset between (mask
4A5 after 7FF), but it read only the status, and the memories still held the zeros of the first
run, so the port B reads matched.

Test
----

The specification's Memory BIST section gives the algorithm: six elements on port A over the
addresses 0 to 511, two with one access per address and four with two, then read 0 on port B.
A port takes one access a ``clk`` cycle, so no run that performs the algorithm ends sooner than
5,120 ``clk`` cycles (42,665 ns at 8.333 ns) after its start. The bench now takes the time at the
return from the Update-DR of each run's start and at the return from the MBIST_STAT poll that
reads done, and fails a run that is shorter than that. The check bounds a run from below only.

The same start also sets the address, the second-operation flag, the lead counter and the mask.
Each of these four assignments was left out in a copy of the RTL in turn and the bench's MBIST
run made on it. Leaving out the address passed the bench of aa22e6b: a run ends at address 511,
so the next run writes 0 at that address alone, reads the zeros that the last run left, and takes
5,121 cycles, one over the bound. Before its second run the bench now writes a word in the route
table (macro 7) and one in the analysis cosine table (macro 2), both in mask 4A5, which a run
that skips its writes reads as faults. Leaving out the second-operation flag changes nothing,
since every run ends with the flag at 0. Leaving out the lead counter starts the next run with
the counter at 0, so the lead before the first access is one cycle instead of two; no output
shows that in a simulation without delays but a run one cycle shorter, and every path from the
controller to the macros is timed in one cycle, so sign-off does not rest on the lead. Leaving
out the mask fails the bench (the second run keeps the first mask).

The fault twin, ``make mbist-restart-fault`` (in ``make ci``), copies the RTL twice and applies
``tests/faults/mbist_restart_element.patch`` to one copy and
``tests/faults/mbist_restart_address.patch`` to the other, builds the bench for each with
``scripts/bench_sim.sh`` (Verilator, the kit's SRAM and cell models) and runs ``+test=mbist``. It
passes when the first fails on the length of the second run and the other on the pass flags of
the two written macros.

Runs
----

On a 15-core machine, Verilator 5.046, at the commit of this record unless named.

================================================================  =============================================
Run                                                               Result
================================================================  =============================================
sign-off's bench item, RTL at b029281                             15 of 15 pass; MBIST run on mask 7FF at most
                                                                  50,050.0 ns, on mask 4A5 at most 50,100.0 ns
``scripts/bench_sim.sh`` ``+test=mbist``, RTL at b029281           pass, build 33 s, run 1 s
the same, start without the element (bench of aa22e6b and now)    fails: the run on mask 4A5 ended 6,700.0 ns
                                                                  after its start, against 42,665.0 ns
the bench of cb81a0d, start without the element                   passes
the same, start without the address, bench of aa22e6b             passes
the same, start without the address                               fails: pass flags 421 for mask 4A5; the run
                                                                  ended 45,450.0 ns after its start
the same, start without the second-operation flag (aa22e6b)       passes; no output can differ
the same, start without the lead counter (aa22e6b)                passes
the same, start without the mask (aa22e6b)                        fails
``make mbist-restart-fault``                                      passes
================================================================  =============================================

The whole of ``.ci/run`` with these checks is run ci8 at commit 39400e0: 18 of 18 steps pass (run table).

Open
----

- The length check would not catch a fault that lengthens a run; the poll limit of the bench
  catches a run that never ends.
- A start that leaves the lead counter as it was survives the bench, as above.
- Five of the start's six assignments were planted by hand (not the phase, without which no run
  starts); the sign-off command's mutant draw is the only other search of the controller.
