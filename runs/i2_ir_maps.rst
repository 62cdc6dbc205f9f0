Run i2: IR maps of run s2
=========================

The chip top gets an IR map of each rail for both workloads. ``scripts/ir_map.py`` draws them
from what the sign-off IR check leaves in its output folder: the voltage at every cell supply
node on Metal1 (``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv``), the supply and the source
boxes that the solver fed (``ir/NET.tcl``, the six TopMetal1 taps per rail that
``flow/pdn.tcl`` places), the total power and worst drop in its log, and the die from
``layout/final.def``. Every picture shows the worst node of each 8 um bin on one colour scale
for all four, marks the taps with triangles on the die edge and rings the worst node. The
generator also writes the table ``runs/ir_maps.txt``.

The pictures and the table in runs/ are of run s2, the sign-off on the layout of run b2: the
functional workload from ``build/signoff/b2`` and the shift workload from
``build/signoff/b2_shift``::

    make ir-maps IR_FUNCTIONAL=build/signoff/b2 IR_SHIFT=build/signoff/b2_shift

Without the variables the target reads ``build/signoff/squall_chn`` and
``build/signoff/squall_chn_shift``, where ``make signoff`` writes, so the same command draws
the maps of the final run.

Results
-------

The limit is 2% per rail at 1.25 times each workload's power. The grid is resistive and the
taps are ideal sources, so the drop scales with the power, and the sign-off compares the drop
at the workload's own power with 1.6% (``ir_drop_pct``).

=====  ==========  ========  =======  ======  ==============  ===============
Rail   Workload    Power mW  Drop mV  Drop %  At 1.25x power  Worst node (um)
=====  ==========  ========  =======  ======  ==============  ===============
VDD    functional  71.9      11.01    0.917   1.147%          1703.5, 483.8
VSS    functional  71.9      10.96    0.913   1.142%          1715.5, 517.9
VDD    shift       62.2      9.61     0.801   1.002%          1703.5, 483.8
VSS    shift       62.2      9.62     0.801   1.002%          1715.5, 517.9
=====  ==========  ========  =======  ======  ==============  ===============

Every rail is within the limit with more than 40% to spare. The worst nodes of both
workloads lie in the cell rows between two macros at x 1,470 to 1,720 um, between the middle
and east tap columns, and the drop is lowest at the taps. The table names the
worst node, which is a filler cell there. The sign-off items name the nearest cell with power
(``clkbuf_2_2_0_u_axis_out.clk_regs``, 9.61 mV, for VDD in the shift run).

Pictures: ``ir_functional_vdd.png``, ``ir_functional_vss.png``, ``ir_shift_vdd.png`` and
``ir_shift_vss.png``.

The shift workload
------------------

The shift workload of s2 is the whole ``test=shift`` bench run, 383.6 us, of which the 400
shift cycles and the capture pulse take 20.3 us (``test_mode`` is high for 5.3% of the run in
``activity/activity.tcl``). The rest is power-up, a bank load and 1,700 samples of
functional traffic at 120 MHz, so the shift map of s2 shows mostly functional power.

The power and IR checks were run again on the layout of b2 with the activity counted over the
400 shift cycles alone (``[power] from_ns = 123086.9``, ``to_ns = 143086.9``, output in
``build/signoff/b2_shift_window``). The shift then takes 7.22 mW, and the static drop is
1.02 mV (0.085%) on VDD and 1.06 mV (0.088%) on VSS, both passing. The window times are
those of the RTL bench with seed 1, and the windowed run confirms them: ``test_mode`` and
``scan_en`` are high for all of it and ``tck`` runs 400 cycles. ``signoff/squall_chn_shift.toml``
has no window yet, so ``make signoff`` still reports the whole run as the shift workload.

A static drop at average power says nothing of the current at one shift edge. The charge per
edge of each group, with and without the staggered clocks, is in the record "Peak supply
charge per shift edge".

Fault
-----

A copy of the shift folder in which one voltage of ``VDD.voltage.csv`` reads ``1.19x`` stops
the generator with exit 1 before any picture is written::

    IR MAP FAIL: /tmp/squall_i2/bad/ir/VDD.voltage.csv line 1000: not a number in
    ['FILLER_1_3115', 'VDD', 'Metal1', '1505.7600', '15.1200', '1.19x']

``make ir-maps`` without a sign-off run in the default folders fails the same way on
``build/signoff/squall_chn/layout/final.def is missing``. The generator also fails when its
worst drop and the log's differ by more than the log's rounding, when a log does not end with
``SCRIPT FINISHED``, and when the source boxes do not parse.

Not covered
-----------

- Current density in ``ir/NET.current.csv`` is neither drawn nor judged.
- The maps are static. Dynamic drop at the shift edges was not analysed.
- The functional folder of s2 has no ``report.json``, since the run was stopped in DRC. Its
  IR files are complete, and the table takes power and drop from the IR logs.

On b7
-----

``make ir-maps`` on the sign-off run s5 of b7's final database and its shift run redraws the four maps and the
table in ``runs/ir_maps.txt``. Functional: 79.4 mW, worst drop 0.824% on VDD and 0.819% on VSS, 1.030% and
1.024% at 1.25 times the power. Shift: 7.3 mW, 0.078% and 0.080%, about 0.10% at 1.25 times. Both are within the
2% of the specification, which leaves 0.97% of it on VDD for the chip's network and taps at the functional
workload.

On b9
-----

The maps and the table now come from the sign-off run s7 of b9's final database and its shift run. Functional:
79.4 mW, worst drop 0.824% on VDD and 0.819% on VSS, 1.031% and 1.024% at 1.25 times the power. Shift: 7.3 mW,
0.098% and 0.100% at 1.25 times. The final ECO moved no grid and few cells, so the figures are b7's within
0.001%. The chip's share on VDD at the functional workload is 0.969% of the 2%.

On b11
------

The maps and the table now come from the sign-off run s9 of b11's final database and its shift run. Functional:
79.5 mW, worst drop 0.826% on VDD and 0.820% on VSS, 1.032% and 1.025% at 1.25 times the power, at the same nodes
as on b9. Shift: 7.3 mW, 0.098% and 0.100% at 1.25 times. The chip's share on VDD at the functional workload is
0.968% of the 2%.

On b15
------

The maps and the table now come from the closure run s11 of b15's final database and its shift run. The figures
read as on b11: functional 79.5 mW, 1.032% on VDD and 1.025% on VSS at 1.25 times the power, at the same nodes;
shift 7.3 mW, 0.098% and 0.100% at 1.25 times.
