Spare and decoupling cells after routing (runs x1 and x2)
=========================================================

The stage ``eco_spare`` puts the spare-cell reserve and the decap cells into the open sites of
the routed database (Squall-CHN specification, Spare and decoupling cells). Before it ran on the
closed database we tried it on the detailed-routing result of the clean build (``route.odb`` of
the build of commit 3916818, timing not yet repaired by the ECO stages), with 4 threads, reading
that database's extraction. Each trial is the stage's script with its input and output names
changed, in a build folder of its own.

Two ways of tying the inputs were tried. In x1 each cluster had four tie cells at its centre,
each for eight inputs (the kit's fanout limit). In x2 each spare cell has its own tie cell in
the open site nearest to it, which is the stage as committed.

==========================================  ================  ================  ================
Figure                                      before            x1, shared ties   x2, own ties
==========================================  ================  ================  ================
spare cells, tie cells                      none              700, 200          700, 650
decap cells (decap_8, decap_4)              none              91,516, 10,637    91,516, 10,637
routed Metal1 and Via1 shapes screened      ..                234,884           234,884
first detailed-route iteration              ..                768 violations    794 violations
routing violations at the end               0                 0                 0
nets of the input drawn again               ..                224               270, 19 of them
                                                                                clock nets
setup at slow, WNS / TNS (ns)               -2.180 / -74.47   -2.197 / -74.81   -2.181 / -74.67
hold at fast, WNS (ns)                      -0.033            -0.033            -0.033
stage time, peak memory                     ..                1,876 s, 6.6 GB   1,765 s, 6.6 GB
==========================================  ================  ================  ================

The 0.017 ns that x1 lost at the worst endpoint went back to 0.001 ns with a tie cell beside each
spare, so x2's ties were adopted. ``drt::check_drc`` on the database with the cells placed and
before any routing found one marker, a Metal2 minimum width on ``lat_pair[0]`` that stands in the
input too, so the screen keeps the decap cells clear of the routed wires. The violations of the
first iteration come from the new tie nets, and the router clears them by moving neighbours,
clock leaves among them. The clock leaves matter for the register skew, whose margin is 12 ps
(0.588 ns against 0.60 ns in release 1.4), so the skew is read again on the closed database.

x2's database then went through ``finish`` and ``gds`` and a sign-off run of the layout and netlist
checks (``--only structure,equiv,placement,macros,grid,routing,antenna,drc,lvs,constrained,
electrical,power,parasitics``):

::

    PASS  placement    3 of 3 items passed, 32 s
    PASS  structure    7 of 7 items passed, 38 s
    PASS  antenna      1 of 1 items passed, 72 s
    PASS  equiv        6 of 6 items passed, 125 s
    PASS  grid         7 of 7 items passed, 184 s
    FAIL  electrical   12 of 37 items passed, 530 s
    PASS  parasitics   3 of 3 items passed, 533 s
    PASS  constrained  33 of 33 items passed, 1064 s
    PASS  power        5 of 5 items passed, 1230 s
    PASS  macros       23 of 23 items passed, 1299 s
    PASS  routing      6 of 6 items passed, 1516 s
    PASS  lvs          14 of 14 items passed, 1899 s
    PASS  drc          3 of 3 items passed, 2018 s

The electrical misses are those of the detailed-routing result before the ECO stages repair it
(the group gate's slew, two ``syn_lattice`` register outputs, a buffer's fanout), and none is on
a spare or tie cell. The spare flops, whose ``CLK`` is tied low, pass the constraint check: the
sign-off command counts no unclocked register among them. The routing check, LVS and DRC with the
kit's main rules pass with the decap cells in place. Slack, clocks and the rest were not run on
this database, since its timing is not closed.

On x2's final netlist the scan shift simulation (all eight chains at their reported lengths), the
four-state simulation and the faulty-SRAM MBIST test pass, and ``make handoff`` on x2's build wrote
every view with the spare list (700 spare cells, 650 tie cells). The strict antenna check
(``scripts/antenna_strict.sh``) on x2's GDS lists 18 gate polygons over 200, worst 235.1, all at
the SRAM and flop pins that record a1 lists before the antenna stage. None is on a spare or tie
cell.
