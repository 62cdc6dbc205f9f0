Peak supply charge per shift edge
=================================

In shift the shift-phase ring opens one group gate per ``tck`` cycle, so each of the four scan
groups moves on its own edge, 50 ns after the previous group's. Without the ring all four
would move on every edge. We measured the supply charge of one edge of each group on the
layout of run b2, with the activity of the random-pattern shift from the sign-off workload,
and compared the worst staggered edge with all four groups on one edge.

Source of the figures
---------------------

The shift workload of run s2 (``build/signoff/b2_shift``) holds in ``power/instances.tsv`` the
internal, switching and leakage power of every instance, and in ``activity/activity.tcl`` the
toggle rate and duty of every pin. Both are averages over the whole ``test=shift`` bench run,
383.6 us, in which ``test_mode`` is high for 5.3% only. The rest is power-up, a bank load and
functional traffic at 120 MHz, so these figures cannot give the charge of a shift edge.

The power check was therefore run again on the same layout with the activity counted over the
400 shift cycles alone, and nothing else changed::

    [power]
    mode = "shift"
    workload = "test=shift"
    from_ns = 123086.9
    to_ns = 143086.9

    signoff run <configuration above> --only power,ir --out build/signoff/b2_shift_window -j 2

The window is that of the bench with seed 1, taken from an RTL simulation of the same bench,
and the windowed run confirms it: ``test_mode`` and ``scan_en`` are high throughout, ``tck``
makes 400 cycles, and each group gate output (``u_clkrst.u_group_gate*.u_cell/GCLK``) pulses
100 times. The shift then takes 7.215 mW, every pin annotated (``power`` 5 of 5 passed).

Method
------

``scripts/shift_peak.py`` reads the windowed run's folder: per-instance power, pin activity,
the netlist that sign-off exported (``layout/final.v``) and the Liberty files of its power
script. It sorts every instance into one part:

- Group tree: every cell reached forward from a group gate's output through buffers,
  inverters, muxes and the functional clock gates, up to the register clock pins. The hclk
  flops are in group 3 through their clock mux.
- Group registers: every flip-flop and SRAM macro whose clock pin such a tree reaches.
- Group logic: every combinational cell in the fan-out of a group's registers, up to the next
  register. A cell fed by several groups is shared equally among them.
- ``tck`` root: the tree from the ``tck`` port through the clock mux to the group gates, the
  TAP and the ring with their fan-out, and the group gates' internal power, since their clock
  pins toggle every cycle. A group gate's output switching belongs to its group.
- Background: the ``clk`` and ``hclk`` ports up to their muxes, and the fan-out of the other
  input ports (``scan_in`` changes at the falling edge, between shift edges).

The dynamic energy of a part over the window (internal plus switching power times 20 us) is
divided by its edges in the window: 100 for a group, 400 for the ``tck`` root. A staggered
edge draws the ``tck`` root's share and one group's. All four groups on one edge draw the
``tck`` root's share and all four groups'. Charge is energy over the 1.2 V supply, and a
charge in pC drawn within 1 ns is the same number in mA.

Results
-------

Windowed power run on the layout of b2, typical corner (``make shift-peak
SHIFT_PEAK_RUN=build/signoff/b2_shift_window``, table in ``runs/shift_peak.txt``). Energies
are per edge.

===============================  =========  =======  =========  ========  ========  ===========
Part                             Registers  Tree pJ  Regs. pJ   Logic pJ  Total pJ  Charge pC
===============================  =========  =======  =========  ========  ========  ===========
Group 0                          2,152      216.6    168.4      84.9      469.8     391.5
Group 1                          2,230      125.4    126.4      12.3      264.2     220.1
Group 2                          1,975      108.6    103.5      17.5      229.6     191.3
Group 3                          2,461      224.7    141.0      44.4      410.1     341.7
``tck`` root, TAP, ring          79         8.7      4.4        0.2       13.3      11.0
Staggered, worst (group 0)                                                483.1     402.6
All four groups on one edge                                               1,386.9   1,155.7
===============================  =========  =======  =========  ========  ========  ===========

All four groups on one edge draw 2.87 times the charge of the worst staggered edge. The ideal
would be 4. The groups are not equal. The trees of groups 0 and 3 have 963 and 1,036 cells,
each with 32 functional clock gates (the lattice coefficient banks), against 727 and 565 in
groups 1 and 2, and group 0's registers feed the most logic. The registers count includes the SRAM macros of each
group (2, 3, 4 and 2). The background takes 0.06 mW and leakage 0.02 mW, and neither
depends on the edges. No cell with dynamic power was left unassigned.

If the charge of an edge is drawn within 1 ns, the worst staggered edge is about 400 mA and
all four together about 1.16 A, against 6.0 mA mean over the shift.

Fault
-----

The script stops with exit 1 on the unwindowed shift run of s2::

    $ make shift-peak SHIFT_PEAK_RUN=build/signoff/b2_shift
    SHIFT PEAK FAIL: test_mode is high in 5.3% of the power run, so its figures are not of
    shift alone; window the run on the shift cycles

A copy of the windowed folder whose ``instances.tsv`` reads ``lots`` for the total power of
one cell stops it too (``line 5000: not a number``). It also fails on a missing file, a
netlist cell that no Liberty file holds, an instance without a power figure, a power table
whose sum differs from the reported total, and a group gate without activity.

Open points
-----------

- ``signoff/squall_chn_shift.toml`` has no window, so ``make shift-peak`` fails on the output
  of ``make signoff`` until the window is added there. Fixed times follow the bench, and a
  change of the bench before the shift moves them.
- The activity is from a simulation without delays, so glitches are left out, and the
  charge is per clock pulse, both edges together. Most of it is drawn from VDD at the rising
  edge and returned through VSS at the falling edge.
- The time over which an edge's charge is drawn was not simulated, so the currents above are
  per nanosecond of spread and not a peak.
- Logic fed by several groups is shared equally. On one common edge such logic can toggle
  less than the sum of its toggles on separate edges, so the figure for all four together is
  an upper bound in its logic part, which is 11% of it.

On b7
-----

The same script on the shift sign-off run of b7's final database (``power`` and ``ir`` passed, 7.258 mW over
the 400 shift cycles) gives 387.6 pC at the worst staggered edge (group 0) against 1,174.7 pC with all four
groups on one edge, 3.03 times as much. ``runs/shift_peak.txt`` now holds b7's table.

On b9
-----

``make shift-peak`` on the shift run of b9's final database (7.257 mW): 387.7 pC on the worst staggered edge
(group 0) against 1,174.7 pC with all four groups on one edge, within 0.1 pC of b7.

On b11
------

``make shift-peak`` on the shift run of b11's final database (7.262 mW): 388.0 pC on the worst staggered edge
(group 0) against 1,175.5 pC with all four groups on one edge, 3.03 times as much. Group 0's tree has nine cells
more than on b9 and group 3's sixteen, from the useful-skew ECO's delay cells (record e4); the charge per edge
moved by 0.4 pC.

On b15
------

``make shift-peak`` on the shift run of b15's final database (7.263 mW): 388.1 pC on the worst staggered edge
(group 0) against 1,175.6 pC with all four groups on one edge, 3.03 times as much. The register pull moved three
delay cells and no tree buffer, so the figures moved by 0.1 pC.
