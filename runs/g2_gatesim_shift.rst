g2: gate-level shift run on the final netlist of b5
===================================================

In sign-off run s4 the gate-level simulation of the final netlist of run b5 failed the bench run
``test=shift`` from all four starts, while the same run passed on the final netlist of b2, on the
synthesis netlist and at RTL. We rebuilt that simulation from the sign-off command lines in a
scratch folder, added probes on the output stage and the reset synchronizer, and traced the
failure. No design state survives the resets. The bench checks the output stream at a time when
the block is not yet in reset.

Failure
-------

From the sign-off logs (three random starts and all ones)::

    [143395000] output slot 0 carries tag 3        seed 1
    [143395000] output slot 0 carries tag 2        seed 2
    [143395000] output slot 0 (block -3 beam 0 sample -12) is 9843, scoreboard 0    seed 3
    [143395000] output slot 0 carries tag 7        ones

The run shifts random data for 400 ``tck`` cycles, gives one capture pulse and four more shift
cycles, lowers ``scan_en`` and ``test_mode``, and calls ``reset_all`` 12.5 ns later. The output
monitor was armed by the ``reset_all`` at the start of the run and checks every transfer while
``rst_n`` is high and ``test_mode`` is low. Every failure is reported at the first ``clk`` edge
after ``test_mode`` falls, before ``rst_n`` is asserted.

Cause
-----

Probes on the final netlist (seed 1) show the output stage as the chains left it::

    143386.9 ns  test_mode falls, rst_n high, core reset high
                 m_axis_tvalid 1, m_axis_tid 3, u_axis_out.count 5
    143394.6 ns  first clk edge, the monitor samples slot 0 with tag 3
    143399.4 ns  reset_all asserts rst_n

In the b5 chains ``m_axis_tvalid_reg`` follows ``syn_coef_index[1]_reg`` (chain 7), which
captures 1 in this run, so the last shift cycle sets the valid. The tag and data bits are
scanned values as well. From that state the block presents a transfer as soon as ``clk`` runs
again. The specification requires all three resets when leaving test mode and specifies no
output before them, so the fault is in the bench's expectation and not in the design or the
flow. After the resets every start of the run passes, with the same output count as b2.

The reset synchronizer also reacts to the scan in b5. Its first stage follows
``u_clkrst.alive_sync_reg`` and holds 0 after the last shift, so the core reset falls at the
first ``clk`` edge without ``rst_n``. It clears the output stage at that edge, but the monitor
has already sampled it. This is harmless, because every reset flop sees that falling edge.

Why b2 passed
-------------

In the b2 chains ``m_axis_tvalid_reg`` follows ``m_axis_tid[0]_reg``, which captured 0, so the
valid was low at the only ``clk`` edge before ``rst_n``. From seed 2 the scanned count (2) raised
the valid at that edge, but ``rst_n`` fell 3.6 ns before the next one. The pass was a matter of
chain order and edge timing. At RTL and on the synthesis netlist there are no chains, the shift
only clocks the functional logic, and the output stage stays idle.

Check at RTL
------------

An RTL run of the unchanged bench with ``count``, ``m_axis_tvalid`` and the tag of the head
deposited as 1, 1 and 3 when ``test_mode`` falls fails in the same way::

    [143395000] output slot 0 carries tag 3

Fix
---

The proposed fix is in the bench. The output monitor is disarmed when ``test_mode`` rises, and
``reset_all`` arms it again, as the AHB monitor already does after test mode. The test notes are
changed to say that the shift run ignores the output stream between leaving test mode and the
resets.

==================================  ==========================  ==========================
Simulation                          Bench before                Bench with the fix
==================================  ==========================  ==========================
b5 final netlist, shift, 4 starts   fail, slot 0 at 143395 ns   pass, 1700 outputs, 0 miss
b2 final netlist, shift, seeds 1-2  pass                        not run
RTL with the scanned output stage   fail, slot 0 tag 3          pass, 1700 outputs, 0 miss
RTL, sign-off bench (15 runs)       pass                        pass
==================================  ==========================  ==========================

The RTL sign-off bench was run as ``signoff run --only design,bench`` on commit 608df61 with the
fix applied. The other gate-level runs were not repeated with the fix. They raise ``test_mode``
only in ``power_up``, before the monitor is armed. The gate-level shift run on the synthesis
netlist and a full sign-off ``gatesim`` check with the fix have not been run.
