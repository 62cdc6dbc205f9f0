Run e1: incremental routing in the ECO stage
=============================================

Run e1 takes the routed database of run b4 (``route.odb``) through the ECO stage of this commit on a copy, with
``THREADS=4``. Each ECO pass now repairs, routes only what it changed, and writes a routed database. The earlier
stage destroyed every signal wire in its last pass and routed the whole design again (53 minutes on b4), which gave
back the setup that the repair had gained (-1.461 ns extracted after repair, -2.154 ns after the reroute).

Cause
-----

The detailed router can take up a routed database that was read back from disk. Run on ``route.odb`` of b4 as read,
with no change, its first pass stood at 0 violations at 50% of the die when it was stopped, and track assignment and pin access ran as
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
  -start_incremental``. The earlier stage set them only before the detailed route, and whether that mattered was
  not tested.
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
repair added 1 buffer. The nets that each repair changed had lost their wires already when the stage came to clear
them, so the repair, the legalizer or the incremental global route removes them (which of them does was not
traced). Setup after routing and extraction is 30 ps short of the estimate that the repair worked on, where the
full reroute of b4 lost 1.0 ns. Both rounds ended with 0 routing violations and 0 antenna violations. Slew and
capacitance violators at slow fell from 19 and 15 to 7 and 7.

The shift pass found 12 hold endpoints, the worst at -0.038 ns, added 10 hold buffers and routed 20 nets. The capture pass
routed 6 nets. Both routes ended with 0 routing violations and 0 antenna violations::

    shift routed, extracted: slow setup wns 2.388 tns 0.000, fast hold wns 0.030 tns 0.000
    capture routed, extracted: slow setup wns 2.388 tns 0.000, fast hold wns -0.024 tns -0.024

==========================================  ===================  ==================
Functional figure                           b4 (full reroute)    e1 (incremental)
==========================================  ===================  ==================
extracted before the ECO, setup             -2.290 ns            -2.290 ns
after setup repair (estimate)               -1.148 ns            -1.148 ns
first route after setup repair, setup       not made             -1.178 ns
final, routed and extracted, setup          -2.154 ns            -1.155 ns
final, routed and extracted, hold (fast)    -0.115 ns            -0.024 ns
final routing violations, antenna nets      0, 0                 0, 0
==========================================  ===================  ==================

The final rows are after all three passes (``eco.odb`` of e1 timed with the functional constraints and its own
extraction reads the same -1.155 ns and -0.024 ns). One hold endpoint is left at fast, ``eq_data[15]_reg`` to
``u_regroup.eq_data_q[15]_reg/D`` (-0.024 ns, a direct connection under 0.32 ns of clock skew). The functional
and the capture hold repairs both read it as met (+0.030 ns) and routed their changes, and each extraction
afterwards found it at -0.024 ns again with ``eq_data[15]_reg/Q`` still driving the D pin directly. In capture the
repair reported no buffer and no resized cell, so the resizer's timing of this path differs from the extraction's
before any change is made. Why was not found.

Runtime and memory with four threads:

===================================  ===============  ==============
Step                                 Time             Peak memory
===================================  ===============  ==============
functional pass (two routes)         82 min           7.4 GB
shift pass                           28 min           6.3 GB
capture pass                         30 min           6.1 GB
pin access of each detailed route    10 to 12 min
detailed route, functional rounds    18 and 12 min
detailed route, shift and capture    10 and 12 min
extraction in its own process        2 min            0.7 GB alone
===================================  ===============  ==============

The three passes took 2 hours 20 minutes with four threads, against 53 minutes for the full reroute of b4 alone
with twelve. The first three passes of an incremental route cover the whole die (about 5 to 7 minutes each with
four threads) however few nets changed, and pin access runs again over all instances in every route, in the same
session too, so each route costs about 22 minutes here even for 6 nets. Memory is the peak resident size of the
pass from ``/usr/bin/time``, the functional pass including its extraction process (sampled every 10 s).

Not checked
-----------

- The hold endpoint above is not repaired. A buffer put in by ``insert_buffer -load_pins`` with a delay cell, as
  the ECO notes of the sign-off help suggest, was not tried.
- Fewer routes (routing the shift and capture changes once, in the last pass) were not tried.
- Sign-off was not run on the result, and the finishing stage was not run on it.
