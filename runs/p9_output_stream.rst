Output stream placement (runs p9a, p9b)
=======================================

The project's macro-path check fails on b15 with two hops past ``syn_state``, both on paths of the output stream:
from ``m_axis_tready`` through the select fan-out (``fanout429``, ``fanout427``, ``fanout428``) to the
``a22oi``/``o21ai`` gates ahead of the ``m_axis_tdata`` registers. The ``m_axis`` pins lie on the east edge at
y 271 to 355 um, south of ``syn_state`` (y 476 to 613 um), with ``u_axis_out``'s entries. On b7's placement, which
b15 keeps, 13 of the 20 output registers (``m_axis_tdata`` 0, 1 and 8 to 15, ``m_axis_tid``) and their select
gates stand north of the macro, at x 2350 to 2445 um, y 635 to 690 um: the placement's synthesis-engine fence
holds ``u_axis_out`` but not these top-level registers, whose fan-in the placer then pulled north. Sign-off's worst
setup path on b15 (+0.035 ns) is one of them: its ``a22oi_1`` drives 95 fF around the macro's east end in 0.95 ns.

Two placements were run from b7's floorplan and grid (the clean build's ``pdn.odb``, byte-identical to b7's) to
global route, each with ``flow/place.tcl`` changed in a scratch copy of the flow at 8 threads. Neither is in the
flow: adopting one means the flow from placement and every ECO stage again.

- p9a puts the output registers and their fan-in into the synthesis-engine fence
  (``{u_syn_lattice.* u_axis_out.* m_axis_t*}``, 80 more cells, 8,008 in all).
- p9b gives the output stream a fence of its own, 60 um wide along the east edge between ``syn_work`` and
  ``syn_state`` (``{u_axis_out.* m_axis_t*}``, 401 cells, 8,887 um2, about 45% of the box), and narrows the
  synthesis-engine fence by as much. A cell in both cones (five) stays in the first fence that takes it.

In both, all 20 output registers stand at x 2,443 um beside their pins (p9a: y 265 to 427 um; p9b: y 227 to
367 um). The flow's own lines (``logs/route.log``), slack in ns:

.. list-table::
   :header-rows: 1

   * - Step
     - b7 (clean build)
     - p9a
     - p9b
   * - after the test-mode hold repair, placed
     - -0.192
     - -0.258
     - -0.336
   * - global route
     - -0.865 (TNS -81.8)
     - -0.909 (TNS -78.7)
     - -1.024 (TNS -80.5)
   * - global route after repair
     - -0.633 (TNS -11.3), hold +0.029
     - -0.768 (TNS -11.7), hold -0.052
     - -0.442 (TNS -8.3), hold +0.031

The worst endpoints stay the rotator products of the two lattice engines in all three. p9a packs 80 more cells
into the synthesis engine's fence and loses 0.135 ns after repair; p9b keeps the engine's fence to its own cells
and reads 0.191 ns better than b7 after repair. p9b is the candidate for the next floorplan: it must be taken
through detailed routing and the ECO stages, and the macro-path check run on its result, before it replaces b7's
placement. The macro-path check was not run on either, since it needs an extracted database.

Run b16: p9b through the flow
-----------------------------

Run b16 is the flow of this repository with p9b's change to ``flow/place.tcl`` (the output stream's own fence,
and a cell already in a fence left in it), at 8 threads, from the clean build's ``pdn.odb``. Its ``place.odb`` is
byte-identical to p9b's. The flow's own lines, slack in ns at the slow corner (setup) and fast (hold), with
the clean build of b7's placement (run s13's) beside it:

.. list-table::
   :header-rows: 1

   * - Step
     - b7 placement (s13's build)
     - b16
   * - detailed route, extracted, ahead of the functional ECO
     - -2.180 (TNS -74.5), hold -0.033
     - -1.401 (TNS -42.3), hold -0.053
   * - after the functional ECO, routed and extracted
     - -0.671 (TNS -6.4), hold +0.027
     - -0.879 (TNS -15.8), hold +0.028

The macro-path check (``scripts/check_macro_paths.tcl`` with ``CHECK_DB`` and ``CHECK_SPEF`` set to the functional
ECO's database and slow extraction) passes on b16: 100 paths, 3,515 hops, none past a macro. On the clean
build's database of the same stage it fails with the same two hops past ``syn_state`` as on the final database
(+0.116 and +0.221 ns there). b16 starts the ECO stages 0.78 ns better than b7's placement but ends the
functional ECO 0.21 ns worse; the later ECO stages (the mode passes, the final, port, useful-skew, pull and sizing
ECOs) took b7's placement from -0.671 to +0.066 ns.

The shift and capture passes then ran on b16 as on b7's placement: shift +3.759 ns setup and +0.030 ns hold
(b7's: +3.565 and +0.030), capture +3.745 ns and +0.024 ns routed and extracted (b7's: +3.552 and +0.031;
``logs/eco_shift.log``, ``logs/eco.log``). The macro-path check passes on b16's database after the mode passes
too (``eco.odb`` with its slow extraction: 100 paths, 3,543 hops, none past a macro). The final, port,
useful-skew, pull and sizing ECOs were then run on b16 (same worktree, 8 threads, resumed by make):

.. list-table::
   :header-rows: 1

   * - Step
     - b7 placement (s13's build)
     - b16
   * - final ECO, first sizing round on the extraction, before routing
     - -0.310
     - -0.204 (TNS -0.68)
   * - final ECO, routed and extracted
     - -0.522
     - -0.704 (TNS -12.2), hold +0.030
   * - port ECO, capture mode routed and extracted
     - +3.552, hold +0.031
     - +3.741, hold +0.024
   * - useful-skew ECO on the port ECO's result
     - -0.520 (TNS -3.1)
     - -0.707 (TNS -12.3)
   * - useful-skew ECO, new nets estimated
     - -0.042 (TNS -0.11)
     - -0.445 (TNS -4.65)
   * - useful-skew ECO, routed and extracted
     - -0.149
     - not reached

The worst endpoints of b16 after the final ECO are the rotator products of both lattice engines
(``u_ana_lattice.u_rotator.sin_a_high[20]``, ``u_syn_lattice.u_rotator.cos_a_low[21..24]``) and the synthesis
lattice's ``result_g`` registers, 0.3 to 0.6 ns short; the analysis side is not in either fence that p9b changed,
so part of the loss is the placement's spread from a changed start, not the fence alone. The useful-skew ECO's
detailed route stopped improving at 14 violations from its fourth iteration on and was still at 14 in its 24th
(about 27 minutes an iteration, one thread, ``logs/eco_skew.log``), two hours into the stage; the run was
stopped there. At -0.445 ns estimated after the useful skew, against -0.042 ns for b7's placement at the same
point, and with b7's later stages (pull and sizing) gaining 0.215 ns from there, b16 is not expected to close
setup, so the fence is not adopted. Of the two placement attempts at the macro-path miss, p9a lost setup and
hold at global route and p9b's fence, taken through the flow as b16, loses setup here. The clean build of the fence's commit that had been started beside it
(branch ``fence``, ``route.odb`` byte-identical to b16's) was stopped in its functional ECO.
