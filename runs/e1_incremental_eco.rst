Run e1: incremental routing in the ECO stage
=============================================

Run e1 takes the routed database of run b4 (``route.odb``) through the ECO stage of this commit on a copy, with
``THREADS=4``. Each ECO pass now repairs, routes only what it changed, and writes a routed database. The earlier
stage destroyed every signal wire in its last pass and routed the whole design again (53 minutes on b4), which gave
back the setup that the repair had gained (-1.461 ns extracted after repair, -2.154 ns after the reroute).

Cause
-----

The detailed router can take up a routed database that was read back from disk. Run on ``route.odb`` of b4 as read,
with no change, its first pass stood at 0 violations at 50% of the die, and track assignment and pin access ran as
in the route stage. What broke the earlier tries was the extraction that the ECO makes before its repair.
``extract_parasitics`` rewrites every signal wire of the block it extracts. On ``route.odb`` of b4 it changed all
69,132 wires, dropped all 132,309 patches of the router and left 702 nets whose wires end a bend in a point with an
extension. The router reads such a bend as one diagonal segment (``io::Parser::updateNetRouting`` ends a segment at
a bend only when the next point has no extension) and stops::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1336.8, 619.08)
        end=(1338.72, 619.135), layer Metal2 on net sg13g2_tiehi_net_260

That is the message of run b3. Neither ``route.odb`` of b2 nor that of b4 holds such a bend as the router wrote it
(a walk of every wire in the reader's manner found none), and both tries extracted in the session before routing.
We take the rewritten wires as the cause of both failures: the misread bends of the DRT-1010 of b3, and the lost
patches of the 373,448 violations of the first try on b4. That try was not run again as it stood.

Fix
---

- Extraction runs in an OpenROAD process of its own on the written database (``extract_apart`` in
  ``flow/eco_route.tcl``), and the ECO session reads its SPEF files. The session's wires stay as the router wrote
  them. The last extraction of a pass runs in the session after ``write_db``, as in the finishing stage.
- The routing layers and global-route adjustments of the route stage are set before ``global_route
  -start_incremental``, since the global router takes them when it sets up.
- Each round removes the fillers, opens the incremental global route, repairs, legalizes only new and changed cells
  (``legalize_changes``), and clears the wires of nets that changed pins, touch a changed cell, changed their wire,
  or hold a bend that the router would misread. It then closes the global route, places the fillers, routes,
  repairs antennas up to three times, and stops the stage if violations remain.
- The functional pass routes twice: after the setup repair and leaf buffers, and after the hold repair on the
  extraction of that route. The shift and capture passes each repair hold on the extraction that the pass before
  made, and route when something changed.

Results
-------

The functional pass (log lines)::

    func on route: slow setup wns -2.290 tns -47.136, fast hold wns -0.127 tns -1.611
    after setup repair: slow setup wns -1.148 tns -4.021, fast hold wns -0.014 tns -0.014
    915 nets changed, 0 wires cleared, 0 of them misread by the router
    [INFO DRT-0199]   Number of violations = 2505.     (first round, first pass)
    [INFO DRT-0199]   Number of violations = 0.        (first round, twelfth pass)
    routed after setup repair, extracted: slow setup wns -1.178 tns -16.849, fast hold wns -0.099 tns -1.074
    after hold repair: slow setup wns -1.178 tns -16.849, fast hold wns 0.032 tns 0.000
    176 nets changed, 0 wires cleared, 0 of them misread by the router
    [INFO DRT-0199]   Number of violations = 811.      (second round, first pass)
    [INFO DRT-0199]   Number of violations = 0.        (second round, fourth pass)
    func routed, extracted: slow setup wns -1.155 tns -16.707, fast hold wns -0.024 tns -0.024

The repair added 280 buffers, removed 3, upsized 223 cells and added 12 leaf buffers, as on b4, and the hold
repair added 1 buffer. The nets that each
repair changed had lost their wires already when the stage came to clear them, so the repair, the legalizer or
the incremental global route removes them (which of them does was not traced). Setup after routing and extraction
is 30 ps short of the estimate that the repair worked on, where the full reroute of b4 lost 1.0 ns. Both rounds
ended with 0 routing violations and 0 antenna violations.

=====================================  ==================  ==================
Functional figure                      b4 (full reroute)   e1 (incremental)
=====================================  ==================  ==================
extracted before the ECO, setup        -2.290 ns           -2.290 ns
after setup repair (estimate)          -1.148 ns           -1.148 ns
routed and extracted, setup            -2.154 ns           -1.178 ns
after hold repair and second route     not made            -1.155 ns
routed and extracted, hold (fast)      -0.115 ns           -0.024 ns
routing violations, antenna nets       0, 0                0, 0
=====================================  ==================  ==================

The b4 column is after all three passes and the e1 column after the functional pass. One hold endpoint is left
at fast, ``eq_data[15]_reg`` to ``u_regroup.eq_data_q[15]_reg/D`` (-0.024 ns, a direct connection under 0.32 ns
of clock skew). The hold repair read it as met with the 0.03 ns margin, on extracted parasitics whose nets on
legalized cells were from before the move, and the second route took 56 ps of it back.

Runtime and memory with four threads:

==========================================  ==========
Step                                        Time
==========================================  ==========
functional pass in all                      82 min
pin access of a detailed route              11 to 12 min
detailed route, first round                 18 min
detailed route, second round                12 min
extraction in its own process               2 min
==========================================  ==========

The first three passes of an incremental route cover the whole die (about 5 to 7 minutes each with four threads),
however few nets changed, and pin access runs again over all instances in every route, in the same session too.
The peak resident memory of the stage's processes together was 7.4 GB (sampled every 10 s; ``/usr/bin/time``
gave 7.43 GB for the functional pass).

Not checked
-----------

- The shift and capture passes had not ended when this record was last committed.
- The hold endpoint above is not repaired. A further hold round in the functional pass, or a hold margin that
  covers what the route takes back, was not tried.
- Sign-off was not run on the result, and the finishing stage was not run on it.
