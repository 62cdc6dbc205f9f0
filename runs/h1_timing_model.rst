Run h1: hand-off views of b4 and the timing model check
=======================================================

The hand-off views were written from the final database of run b4 (``make handoff`` with
``BUILD`` on a folder of links to b4's final files, ``THREADS=2``), and each timing model was
timed against the netlist with its SPEF (``make check-model``). Run b4 is not signed off, so
these views are for trial integration only.

Views
-----

``make handoff`` takes the final database as it stands and runs three OpenROAD sessions: the
abstract with the netlist without physical-only cells, then one timing model per corner. It
took 3 to 4 minutes, and a model session peaked at 1.3 GB.

=============================  ==============================================================
File                           Content
=============================  ==============================================================
``final.gds``                  GDS of the final database
``final.v``                    netlist with every cell (450,836 instances)
``final_logic.v``              netlist without fill, decap, tap and antenna diode cells
                               (70,432 instances; 380,404 left out)
``final_slow.spef``,           parasitics, capacitance scaled by 1.12 and 0.88 as at sign-off
``final_fast.spef``
``squall_chn_MODE.sdc``        the constraints of func, shift, capture and mbist
``squall_chn.lef``             abstract: pins, six supply taps per rail, obstructions
``squall_chn_slow.lib``,       timing model, functional mode
``squall_chn_fast.lib``
``SHA256SUMS``                 checksums of the above
=============================  ==============================================================

The mode SDCs source the sign-off command's ``sdc.tcl`` for the port budgets, so they read only
where that command is installed.

Timing model: cause and fix
---------------------------

The model is written by ``write_timing_model`` from the functional constraints. The writer sets
the port delays, port loads and derates aside while it works, but not the input drive. Two
effects made the model disagree with the netlist:

- The driving cell of the functional constraints (``sg13g2_buf_4`` on every input, clocks
  too) counted into every arc. The old script followed it with ``set_input_transition 0``,
  which does not remove a driving cell, so its models carried it.
- The port load (20 fF) was set aside for the load index of the clock-to-output tables, but
  still reached the delays on the extracted nets. The tables then added it a second time, so
  every clock-to-output arc was 25 ps late at slow (1.27 ns/pF of the output buffer times
  20 fF).

The model is now written from ``$(BUILD)/model_func.sdc``, which make derives from
``constraints/func.sdc`` without ``set_driving_cell`` and ``set_load``, and the make rule fails
if either is left in it. The writer gives ``VDD`` and ``VSS`` as plain inputs, and they are
turned into supply pins with a voltage map.

Model check
-----------

``scripts/check_timing_model.tcl`` runs in ``sta``, one corner a session. It times every port
of the four interfaces in two views with the same constraints: the model inside a wrapper with
the block's ports, and ``final.v`` with the corner's SPEF. The constraints are the functional
ones without the driving cell (``$(BUILD)/check_func.sdc``), derates set to 1, and port
budgets taken from the clock ports, since the model has no register to serve as reference pin.
For each port the worst setup and hold slack on the interface's clock is compared. A path in
one view only, a driver with a load but no parasitics, or an interface with nothing to compare
fails the check.

The difference is the model's slack less the netlist's, so a positive value means the model is
optimistic. Worst differences on b4, in ps:

============  ======  =======  =============  ==============  =======  =============  ==============
Interface     Slacks  Setup    Hold at        Hold at         Setup    Hold at        Hold at
                      (slow)   inputs (slow)  outputs (slow)  (fast)   inputs (fast)  outputs (fast)
============  ======  =======  =============  ==============  =======  =============  ==============
stream in     38      +1.1     0.0            +8.6            +1.1     0.0            +4.7
stream out    42      +0.7     0.0            +9.2            +0.6     0.0            +5.2
AHB-Lite      180     +0.8     0.0            +16.7           +0.8     0.0            +3.7
TAP           6       +0.3     0.0            -0.3            +0.3     0.0            -0.3
============  ======  =======  =============  ==============  =======  =============  ==============

Setup and hold at the inputs agree within 1.1 ps. Hold at the outputs does not, because the
model holds one clock-to-output value per edge, the late one. In the netlist the clock muxes
pass the late slew of their other input, so the early and late arrival at a register differ
(``hrdata[18]_reg/CLK``: 0.687 ns early, 0.704 ns late at slow). The check bounds are 2 ps,
and 20 ps for hold at outputs, above the 16.7 ps measured. At the top, hold on a path from a
block output reads that much optimistic, 5.2 ps at the fast corner.

Worst differences at slow for each way of writing the model, in ps:

=========================================  =======  ========  =============  ==============
Model written from                         Setup    Setup     Hold at        Hold at
                                           inputs   outputs   inputs         outputs
=========================================  =======  ========  =============  ==============
functional SDC with driving cell           +195.6   -214.8    -195.0         +224.4
without driving cell, with port load       0.0      -27.2     0.0            +40.1
without either (handed off)                0.0      +1.1      0.0            +16.7
=========================================  =======  ========  =============  ==============

``make check-model-fault`` writes the first model (``set_load`` dropped, driving cell kept)
into ``$(BUILD)/fault`` and expects the check to fail on the clock-to-output arcs. It failed
all 266 slacks::

    slow stream_out  42 slacks, worst difference setup -214.8 ps, hold at inputs -194.4 ps, at outputs +224.4 ps
    FAIL: slow m_axis_tdata[15] setup slack differs by -214.7 ps, over 2 ps (model -0.4282, netlist -0.2135 ns)
    check-model-fault passed

The parasitics test was seen to fail once on a copy of ``final_slow.spef`` without the net of
``hrdata[18]`` (``unannotated driver with a load: output91/X``). The 493 drivers without
parasitics in b4 are unread inputs and the tree's dummy loads, none with a load.

The model is accurate for ideal slews at its ports only. Its checks and clock arcs do not
follow the slew at the clock port. With ``sg13g2_buf_4`` driving every port in both views
(the functional SDC as committed), the clock port switched in 0.207 ns and the first clock
buffer took 73 ps longer in the netlist. The model then read setup at outputs 66.3 ps
optimistic, setup at inputs 49.5 ps pessimistic and hold at inputs 49.6 ps optimistic (slow).
The chip must drive ``clk``, ``hclk`` and ``tck`` with a sharp edge, or keep that margin.

Abstract read-back
------------------

``write_abstract_lef -bloat_occupied_layers`` covers each layer that holds metal with one
rectangle over the whole block, pins included, and a router at the top finds no access to
them. The flow cuts each pin out of its layer's obstruction with one track pitch around it.
``scripts/check_abstract.tcl`` reads the abstract back into OpenROAD with the kit's technology
LEF, as the last step of ``make handoff``:

=============================  =====  ===================================
Pins                           Count  Layer and edge
=============================  =====  ===================================
inputs                         81     Metal2, south
inputs                         20     Metal3, west
inputs                         1      Metal3, east (``m_axis_tready``)
outputs                        43     Metal2, south
outputs                        20     Metal3, east
outputs                        1      Metal3, west (``s_axis_tready``)
VDD, VSS                       3 + 3  each, TopMetal1, north and south
=============================  =====  ===================================

The obstructions cover Metal1 to TopMetal1 (1, 126, 85, 1, 1 and 9 rectangles) and none of
them a pin of its layer. TopMetal2 is free. The block is 2469.60 x 1553.58 um, class BLOCK,
and its 166 signal pins are those of both timing models. On the abstract as the tool writes it,
the read-back failed: 178 obstruction rectangles cover a pin of their layer.

Not checked
-----------

- No router was run at a top on the abstract. The pin access that the cut-outs give is
  inferred from the tool's behaviour, not seen.
- The models carry the functional mode only, no derate and no clock uncertainty. The chip's
  derates apply to the model's clock-to-output arcs but not to its setup and hold values.
- Paths inside the block are not in the model: b4 misses functional setup inside the block
  (-2.154 ns at slow), and the models do not show it.
- The logic netlist was linked in ``sta`` (166 ports), but not simulated or proven equivalent.

On b7
-----

``make handoff`` and ``make check-model`` on b7's final database, each corner's model written in its own
session from constraints without the driving cell::

    slow stream_in   38 slacks, worst difference setup +0.5 ps, hold at inputs +0.0 ps, at outputs +12.3 ps
    slow stream_out  42 slacks, worst difference setup +1.0 ps, hold at inputs -0.0 ps, at outputs +12.4 ps
    slow ahb        180 slacks, worst difference setup +0.8 ps, hold at inputs +0.0 ps, at outputs +1.4 ps
    slow tap          6 slacks, worst difference setup +0.7 ps, hold at inputs +0.0 ps, at outputs -0.7 ps
    slow: 266 slacks compared, bounds 2 ps (20 ps for hold at outputs), 0 failures
    fast stream_in   38 slacks, worst difference setup +0.6 ps, hold at inputs -0.0 ps, at outputs +2.7 ps
    fast stream_out  42 slacks, worst difference setup +1.0 ps, hold at inputs +0.0 ps, at outputs +2.7 ps
    fast ahb        180 slacks, worst difference setup +0.8 ps, hold at inputs +0.0 ps, at outputs +1.6 ps
    fast tap          6 slacks, worst difference setup +0.7 ps, hold at inputs +0.0 ps, at outputs -0.7 ps
    fast: 266 slacks compared, bounds 2 ps (20 ps for hold at outputs), 0 failures

Setup and hold at the inputs agree within 1.0 ps, and hold at the outputs is up to 12.4 ps optimistic at slow
(16.7 ps on b4). ``make check-model-fault`` fails the slow model written with the driving cell in, at
m_axis_tdata[15] by -271.1 ps, as it must (its stream ports differ by -271 ps in setup and -247 to -250 ps in
input hold).

On b9
-----

``make handoff``, ``make check-model`` and ``make check-model-fault`` on b9's final database give the same lines as
on b7 to the tenth of a ps: 266 slacks a corner, setup and input hold within 1.0 ps, hold at the outputs up to
12.4 ps optimistic at slow (``stream_out``) and 2.7 ps at fast, 0 failures; the model written with the driving cell
fails at ``m_axis_tdata[15]`` by -271.1 ps. The abstract check finds the 166 signal pins of the LEF in both models.

On b11
------

``make handoff``, ``make check-model`` and ``make check-model-fault`` on b11's final database (the port and
useful-skew ECOs, record e4): 266 slacks a corner, setup and input hold within 1.0 ps, hold at the outputs up to
12.1 ps optimistic at slow (``stream_in`` and ``stream_out``) and 2.7 ps at fast, 0 failures. The model written
with the driving cell fails, at ``s_axis_tdata[15]`` by 223.6 ps in setup and -218.5 ps in input hold and at
``m_axis_tdata[15]`` by -245.5 ps in setup, as it must. The abstract check finds the 166 signal pins of the LEF in
both models, with the supply taps three a rail on the north and south edges on TopMetal1.

On b15
------

``make handoff``, ``make check-model`` and ``make check-model-fault`` on b15's final database (the register pull
and the sizing, record e5) read as on b11: 266 slacks a corner, setup and input hold within 1.0 ps, hold at the
outputs up to 12.1 ps optimistic at slow and 2.7 ps at fast, 0 failures. The model written with the driving cell
fails at ``m_axis_tdata[15]`` by -245.6 ps in setup, as it must, and the abstract check finds the same 166 signal
pins.

From a clean checkout (run s13)
-------------------------------

``make handoff``, ``make check-model`` and ``make check-model-fault`` in the clean checkout of run s13, after its
``make signoff`` (commit 4456f61), built every view (GDS, netlists with and without the physical-only cells, SPEF
at both corners, the four mode constraints, the LEF abstract and a model a corner) and read as on b15, whose final
database the clean build reproduces byte for byte: 266 slacks a corner, setup and input hold within 1.0 ps, hold
at the outputs up to 12.1 ps optimistic at slow and 2.7 ps at fast, 0 failures; the model written with the
driving cell fails at ``m_axis_tdata[15]`` by -245.6 ps in setup; the abstract check finds the 166 signal pins.

On run s15
----------

``make handoff``, ``make check-model`` and ``make check-model-fault`` in the same checkout after s15's ``make
signoff`` (commit 9a376f3; the final database with the output-stream move) built every view again and read: 266
slacks a corner, setup within 1.0 ps and input hold within 0.0 ps, hold at the outputs up to 12.1 ps optimistic at
slow and 2.7 ps at fast, 0 failures; the model written with the driving cell fails at ``m_axis_tdata[15]`` by
-245.6 ps in setup, as it must; the abstract check finds the 166 signal pins with 0 failures.

On run s17
----------

The same three targets after s17's ``make signoff`` (commit 81d994c; the final database with the antenna diodes):
266 slacks a corner, setup within 1.0 ps and input hold within 0.0 ps, hold at the outputs up to 12.1 ps optimistic
at slow and 2.7 ps at fast, 0 failures; the model written with the driving cell fails at ``m_axis_tdata[15]`` by
-245.6 ps in setup, as it must; the abstract check finds the 166 signal pins with 0 failures.
