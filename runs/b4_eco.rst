Runs b3, b4 and s3: the ECO after routing and DRC of b2
=======================================================

Run b4 is the committed flow from the placement of run p8, with the scan outputs gated by
``test_mode``, through the ECO stage to GDS. Run b3 tried the first ECO scripts on the routed
database of b2. Run s3 is the DRC of b2 on its own, since the whole sign-off run s2 was
stopped before its decks ended.

Run s3: DRC of b2
-----------------

``signoff run --only drc`` on the GDS of b2 took 12,183 s (3.4 hours on 6 cores)::

    PASS  drc          3 of 3 items passed, 12183 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, ...
            note: density was not checked

With s2 this completes a whole sign-off run of b2 in every mode with both workloads. Density
was not checked by the command, and no own check stands in for it.

Extraction
----------

The flow's extraction read setup 0.43 ns better than sign-off's on the same database (run s2).
The flow now extracts as sign-off does, with the kit's OpenRCX rules, its via resistances and
the capacitance scaled by 1.12 at slow and 0.88 at fast. On the routed database of b2 it
reads -1.488 ns setup and -0.089 ns hold, as sign-off did.

Run b3: the ECO scripts on b2
-----------------------------

Three tries on the routed database of b2 each stopped and led to a change of the script:

- ``findInst`` returned NULL for a register whose name holds brackets. The script takes the
  instance from the timing graph instead.
- ``insert_buffer`` stops on the global route's estimate (``EST-0104``), and
  ``estimate_parasitics -global_routing`` stops after it (``EST-0005``). The leaf buffers now
  go in on the extracted parasitics, after the setup repair.
- The detailed router stopped on reading back its own off-grid accesses at macro pins and
  ports::

      [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1336.8, 619.08)
          end=(1338.72, 619.135), layer Metal2 on net sg13g2_tiehi_net_260

b3 also timed ``scan_out`` against the new constraints on the old stitch of b2 (-13 ns), so
its repair figures are not quoted.

Run b4: committed flow with the ECO stage
-----------------------------------------

b4 runs the stage scripts of commit 0b6b67c and the ECO of the commit that carries this
record, in make's order, from the placement of run p8 (``THREADS=8`` up to detailed routing,
12 for the ECO). The stitch is new: each ``scan_out`` leaves through an AND gate with
``test_mode``.

==========================================  ===============================
Stage                                       Figure
==========================================  ===============================
after the tree, slow setup                  -0.372 ns
after repair at the tree                    -0.240 ns setup, hold +0.014 ns
hold buffers, func / shift / capture / GR   766 / 39 / 103 / 1
global route, before and after repair       -5.272 ns, then -1.944 ns
detailed route                              0 violations, antennas 0
routed, extracted as at sign-off            -2.290 ns setup, -0.127 ns hold (fast)
ECO, after repair_design (estimate)         -1.634 ns
ECO, after setup repair (estimate)          -1.148 ns; 272 buffers, 223 cells upsized
ECO, extracted, before hold repair          -1.461 ns
ECO hold buffers, func / shift / capture    1 / 3 / 1
ECO leaf buffers at slow clock pins         12
ECO full reroute                            0 violations, 10 antenna nets, then 0
final, extracted                            -2.154 ns setup (slow), -0.115 ns hold (fast)
==========================================  ===============================

The first ECO pass on b4 routed only the changed nets and the nets on macro pins and ports.
The detailed router then read 373,448 violations at 70% of its first pass, against 19,354 in
a route from scratch, and the run was stopped. The last pass now routes every signal net
again from a new global route, which took 53 minutes. That reroute gave back what the repair
had gained: setup came out at -2.154 ns, and hold at -0.115 ns at fast
(``u_syn_mod.u_lanes.coef_q[0][2]_reg`` to ``table_rdata_cos_syn[21]_reg``), since no hold
repair follows the new route. So the ECO stage as it stands does not close timing, and the
next step is an ECO that reroutes in the same session as its repair.

The worst setup path is again in the synthesis lanes,
``u_syn_mod.u_lanes.element_q[7]_reg`` to ``product_q[0][62]_reg``. On b2 its cone had cells
on both sides of the ``cos_syn`` macro, which stands upright at x = 1338.7 to 1457.5 um and
y = 291 to 708 um: ``_102098_`` at x = 1302.7 um drives ``product_q[0][22]_reg`` at x = 1483.2
um over 140 fF, and ``rebuffer15444`` at x = 1271.0 um drives loads at x = 1500 um over 383
fF. The lanes' logic lies on both sides of the macro, so a chain of its nets crosses it, and
no repair on the routed database removes that. The cure lies in the floorplan. Run p4 fenced
the lanes on the island's pin side and took the trial global route from -2.765 to -1.921 ns,
but was not adopted because the rotator's operand select then led the placement estimate.
That path was removed by the RTL change of p7, so the lanes' fence is the next placement to
try.

Checks of the project on b4:

- ``check-layout``: utilization 57.2%, hold buffers 1.74% of the cell area; clk skew at slow
  0.897 ns, over 0.60 ns (earliest ``u_latcoef.coefficient[1815]_reg``, latest
  ``table_rdata_cos_syn[31]_reg``), fail.
- ``scan-shift-final``: pass.
- ``four-state-final``: pass (``scan_out`` gated).

The sign-off command had not been run on b4 when this was recorded.
