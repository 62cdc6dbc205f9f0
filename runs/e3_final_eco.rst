Run b9: the final ECO stage on b7's routed database
===================================================

Run b9 is a copy of b7's build folder (the flow of 608df61, the ECO passes of a35a5dd and d624139) with one stage
added between the capture pass and ``finish``: ``eco-final`` (``flow/eco_final.tcl``). It reads the capture pass's
routed database and its extraction, mends the capacitance and fanout pins that sign-off s5 found, sizes for setup,
routes the changed nets again in the same session, extracts them, and repairs hold. Every try below ran the whole
stage from the same input, ``eco.odb`` of b7, at 8 threads; figures are the stage's own ``slack_line`` output
(setup at slow, hold at fast, functional mode, extraction as at sign-off).

Starting point (b7 at sign-off s5): setup -0.671 ns (TNS -6.357 ns, 48 endpoints), hold +0.031 ns; three Q pins at
306 to 319 fF against their 300 fF limit, ``load_slew4225/X`` driving 10 pins against 8.

Capacitance and fanout
----------------------

``repair_design -slew_margin 15 -cap_margin 15`` on this database found the pins and changed nothing::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
        final |     +0.0% |       0 |       0 |            14 |         0
    [INFO RSZ-0035] Found 1 fanout violations.
    [INFO RSZ-0036] Found 13 capacitance violations.

With the global route as the resizer's source it stopped instead (``RSZ-0074 Failed to build tree from global
routes for pin 'fanout141/X'``); with the placement estimate it again changed nothing. The three capacitance pins
are flop outputs whose nets reach one load far away: ``u_cfg.u_ahb.u_acknowledge_sync.meta_reg/Q`` drives its second
stage beside it and, on the scan path (an ``SCD`` pin behind it), the repair buffer ``wire13603`` 1,027 um
east. The stage now mends them itself: the loads more
than 40 um from a driver over its capacitance limit go behind a ``buf_4`` at the driver, and a driver over its
fanout limit hands its farthest loads to a ``buf_4`` at their centre::

    capacitance: u_cfg.u_ahb.u_acknowledge_sync.meta_reg/Q hands 1 loads to capbuf_0
    capacitance: u_cfg.u_core.slot_index_q[3]_reg/Q hands 1 loads to capbuf_1
    capacitance: u_syn_mod.table_wdata_q[7]_reg/Q hands 1 loads to capbuf_2
    fanout: load_slew4225/X hands 5 of 10 loads to capbuf_3

Sizing and the routing of what it changed
-----------------------------------------

Setup is repaired by sizing and pin swaps only, registers and clock cells untouched, on the extraction. It read
-0.310 ns (TNS -0.800 ns) after 41 resized cells and 105 pin swaps in every try. What the routed result gives back
is decided by how the changed nets are routed again.

*Placement.* In b7's functional pass the legalizer, with every other cell locked, moved resized cells up to 115 um
(42 of 196 by more than 20 um; ``u_syn_lattice.u_rotator.sin_q[8]_reg`` 114.6 um), and that pass read -0.417 ns
after sizing and -0.669 ns routed. ``shift_legalize`` (``flow/eco_route.tcl``) now makes room in the row: 38 of the
45 changed cells (41 resized, 4 new buffers) were placed so and 57 neighbours moved aside; the 7 left to the
legalizer moved up to 69.8 um.

*Global route.* The incremental global route of the changed nets ended with congestion (``GRT-0115``) in every
try: it counts the routed wires of all other nets, and the rotator of the synthesis lattice has no capacity left on
its edges. Its guides detoured. ``_072998_``, three pins within 50 um of each other, got guides running 230 um west
and back and 407 um of wire.

.. list-table::
   :header-rows: 1

   * - Try
     - Guides of the changed nets
     - Routed, extracted WNS (ns)
     - TNS (ns)
     - Worst net growth
   * - 1
     - global route, the flow's adjustments (0.65 Metal2, 0.4 Metal3, 0.15 above)
     - -2.209
     - -26.689
     - ``net15050`` 11.8 to 177.6 fF
   * - 2
     - global route, adjustments 0
     - -1.278
     - -11.090
     - ``_072998_`` 6.0 to 119.0 fF
   * - 3
     - local guides for nets of up to 150 um span (372 nets), global route for the rest
     - -0.666
     - -3.969
     - ``net7927`` 48.5 to 137.8 fF (a longer net on global-route guides)
   * - 4
     - local guides for every changed net (443), two sizing rounds set
     - stopped (DRT-0352)
     - none
     - none
   * - 5
     - as 4, with the antenna repair's guides made local too, one sizing round
     - -0.522
     - -2.972
     - none more than doubled (the final result of b9)

Local guides (``local_guides`` in ``flow/eco_route.tcl``) give each such net the box of its pins, widened by one
global routing cell, on Metal1 to Metal5 with the via guides between. In try 3 the detailed router began with
1,327 violations and ended with none after five iterations, and the changed nets' capacitance fell by 526 fF in
total. No net more than tripled. The worst path after try 3 starts at ``u_syn_lattice.u_rotator.a_low[0]_reg``:
``fanout3354`` (``buf_1``) takes 0.886 ns on ``net3354`` (48 to 95 fF, global-route guides). Try 4 gives every
changed net local guides. Its first detailed route ended clean (1,976 violations to none), but the antenna
repair that follows found one net, placed two diodes and routed the nets that gained them globally again; the
detailed router then refused their guides, marked congested (``DRT-0352 Input route guides are congested``).
``clear_congested_guides`` gives those nets local guides as well and drops the marks of any others (none were left
in try 5). Try 5 runs one sizing round; a second round on the first one's extraction is in the script as
``sizing_rounds`` but has not been run to the end.

Result
------

Try 5 is the ``eco-final`` stage as committed, and its database is b9's final one::

    final ECO on eco: slow setup wns -0.671 tns -6.458, fast hold wns 0.031 tns 0.000
    4 capacitance and fanout pins mended
    round 1: after sizing on the extraction: slow setup wns -0.310 tns -0.800, fast hold wns 0.031 tns 0.000
    443 nets given local guides
    eco_final_setup1: 0 routing violations
    round 1: routed after sizing, extracted: slow setup wns -0.522 tns -2.972, fast hold wns 0.031 tns 0.000
    final ECO routed, extracted: slow setup wns -0.522 tns -2.972, fast hold wns 0.031 tns 0.000

The hold repair found nothing to do. The flow's report of slew, capacitance and fanout violators at both corners
after the stage is empty. ``finish`` reads -0.522 ns (TNS -2.972 ns) at slow and +0.031 ns hold at fast. The stage
took 3,651 s at 8 threads. Where the 0.21 ns that routing still gives back goes has not been read path by path;
the second sizing round is the next step.

Tries 2 and 3 were stopped after their setup routing, try 1 ran to the end (-2.209 ns) and try 4 stopped on the
error. Their logs are ``logs/eco_final_try1.log`` to ``eco_final_try4.log`` in b9's build folder; none was kept as
a result. A first launch before try 1, without the mended pins, was stopped after its sizing (-0.261 ns).

Sign-off of b9 (run s7)
-----------------------

The whole sign-off run on b9's final database, with ``--record``, the kit's extra DRC rules left out (closure run)::

    OPEN  electrical   35 of 37 items passed
            fail capacitance/capture/slow_1p08V_125C: 1 pins over; worst fanout7983/X 304.4 fF (at most 300)
            fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], ...
    OPEN  slack        82 of 84 items passed
            fail setup/func/slow_1p08V_125C: -0.52187 ns (at least 0), u_syn_lattice.u_rotator.a_low[1]_reg/Q to
            u_syn_lattice.u_rotator.cos_a_low[24]_reg/D; 24 of 20350 endpoints miss, by 2.972 ns in all

Sign-off reads the flow's figure to the ps. The three functional capacitance pins and the fanout pin of b7 pass.
The capture-mode pin is new: ``fanout7983`` drives a net that the functional mode holds constant, which the final
ECO, timed in the functional mode, does not see. The ``scan_out`` ports were driven the same way on b7; s5's report
was not kept, so whether it flagged them is not known. The item was marked open by the electrical row that the
pending list held when s7 started, whose text was b7's.

Port buffers (run b10, not kept)
--------------------------------

``flow/eco_ports.tcl`` reads the final ECO's result in capture mode, puts a ``buf_4`` between each output port and
the gate that drives it, and mends the capture mode's capacitance pins as the final ECO does::

    port scan_out[0]: a buffer after scan_out_gate_0/X
    ...
    8 output ports given a buffer
    capacitance: fanout7983/X hands 3 loads to testbuf_0

Its 18 changed nets, all on local guides, began the detailed route with 2,062 violations, which fell to 127 by
the 11th iteration and then swung between 127 and 222 up to the 26th, where the run was stopped. Where they lie
was not read. The stage is therefore not in the flow's chain, and b9 stays the final database.
