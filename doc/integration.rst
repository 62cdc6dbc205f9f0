Squall-CHN integration notes
============================

Squall-CHN is one flat hard block, ``squall_chn``, in IHP SG13G2. The payload chip places two
instances, one per polarization. The block takes eight beams on an AXI4-Stream input on its
west edge and gives eight beams on an AXI4-Stream output on its east edge. Configuration
(AHB-Lite), clocks, resets and test enter on the south edge. The supply enters at six taps per
rail on TopMetal1, three on the north edge and three on the south, where the chip's TopMetal2
lands. The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its grid, and
leaves TopMetal2 to the chip.

These notes describe the final database of run s19: a clean checkout built from synthesis at 8
threads, with the stage ``eco_spare`` (spare and decap cells) after the stages of release 1.4.
Its whole sign-off run ended in SIGNOFF PASS with 30 items, its shift-workload run passed power
and IR, and every one of our own checks passed on it, but the last two of those with a corrected
script run by hand (record s19). That database is of the RTL before the reset mend (record v6).
The mended RTL's layout (run c9) has not passed sign-off yet, so its figures will differ from
those below. Release 1.5 will be made from it, and ``make signoff`` with the record, the release
run, DRC with the kit's extra rules, ``make handoff`` and the timing-model check are still to run. Until then release 1.4 (run s17, release run r5) is the signed-off release, and the
figures below that name s17 or an earlier run are release 1.4's. Every figure below names its
run. Coordinates are die micrometres from the south-west corner of the block in R0, x east and
y north.

Final database
--------------

The flow runs synthesis, floorplan, scan insertion, power grid, placement, scan stitching, clock
tree, hold repair in shift and in capture, global and detailed routing, then the ECO stages
below, then ``finish`` and ``gds``. Each ECO stage works on the routed database, routes again
only the nets that it changed and reads them extracted as sign-off does. A changed net takes
local guides, the box of its pins, up to a span that each stage sets; from commit 03cd8ab on,
a net whose box takes in part of a macro keeps the incremental global route's guides instead,
since over a macro the router must cross the macro grid's straps (record s20). s19's final
database was built before that rule. No ECO stage moves a pin, a macro or a strap. The final database of s19 went through these ECO stages, in this
order:

=================  ==================================================================  ==========
Stage              Change                                                              Record
=================  ==================================================================  ==========
``eco-func``       functional slew and capacitance, clock branch balancing, setup by   e1, k1
                   sizing, a leaf buffer at each slow clock pin, then hold
``eco-shift``      hold in shift, on the scan-in branches only                         e1
``eco``            hold in capture, and slew on the nets that every mode holds         e1
                   constant, repaired with the case analysis lifted
``eco-final``      capacitance and fanout left by the mode passes, setup by sizing,    e3
                   then hold
``eco-ports``      a ``buf_4`` after each gate that drives an output port, and the     e4
                   capture mode's capacitance pins
``eco-skew``       useful skew at the remaining setup endpoints, within the            e4
                   specification's ``clk`` skew
``eco-pull``       the registers of the remaining setup endpoints moved beside the     e5
                   gates that drive their D pins
``eco-stream``     the 13 output-stream registers that stood past ``syn_state`` moved  e6
                   beside their ports, with their fan-in, detours and clock leaf, and
                   their scan-enable and reset pins moved to the nearest net of their
                   tree
``eco-size``       setup sizing, each size timed on the extracted wires of the move    e5, e6
``eco-antenna``    an antenna diode at each gate pin that the strict antenna check     a1
                   lists (nine diodes; on s19's GDS the strict check lists no gate)
``eco-spare``      the spare-cell clusters with a tie cell beside each spare, decap    x1
                   cells in the other open sites, the tie nets routed
=================  ==================================================================  ==========

Run s19 ran every stage from synthesis in its own clean checkout. The clean
build's power grid database is byte-identical to run b7's (record p9), so the floorplan, pins
and grid below are b7's, read on b7's final database.

Outline
-------

The core was sized at RTL freeze from the placed cell area of run p8, the macro area and 53%
utilization at an aspect ratio of 1.6. The floorplan holds that outline as a fixed size,
because synthesis that keeps every RTL flop adds 2% of cell area and would have grown the die
past the area limit. The die adds 21 sites (10.08 um) on the west and east and 3 rows
(11.34 um) on the north and south for the pins and the supply taps.

===========================  ====================  =============  =====================
Figure                       Floorplan             Run s19        Limit
===========================  ====================  =============  =====================
die                          2469.60 x 1553.58 um
core                         2449.44 x 1530.90 um  3,749,848 um2
die area                     3,836,721 um2         3.83672e6 um2  at most 3,840,000 um2
die aspect, width / height   1.590                 1.58962        1.58 to 1.62
===========================  ====================  =============  =====================

The die is 3,279 um2 under the area limit, less than one row across its width (9,335 um2), so
the outline cannot grow in height without losing width. On s19's final database the cells
(1,309,815 um2, spare and tie cells included, decap and filler cells not) and the macros
(878,581 um2) fill 58.4% of the core.

Pins
----

Signal pins sit on the die edge, 0.3 um wide and 1.0 um deep, on the layer whose preferred
direction runs into the block. The places below are pin centres:

=====  =========  ====================================================  =========================
Side   Layer      Ports                                                 Place
=====  =========  ====================================================  =========================
west   Metal3     ``s_axis_tdata[15:0]``, ``s_axis_tid[2:0]``,          y 1223.46 to 1307.46 um,
                  ``s_axis_tvalid``, ``s_axis_tready``                  4.2 um pitch
east   Metal3     ``m_axis_tdata[15:0]``, ``m_axis_tid[2:0]``,          y 271.32 to 355.32 um,
                  ``m_axis_tvalid``, ``m_axis_tready``                  4.2 um pitch
south  Metal2     ``hclk``, ``tck``, resets, TAP, scan and AHB-Lite     x 95.52 to 388.32 um,
                  (123 pins)                                            2.40 um pitch
south  Metal4     ``clk``                                               x 1289.28 um
north  TopMetal1  supply taps only
=====  =========  ====================================================  =========================

Each stream's pins face the middle of its lattice channel, bit 0 at the south end. On the south
edge the order from the west is ``rst_n``, ``hclk``, ``hresetn``, ``tck``, ``trst_n``, ``tms``,
``tdi``, ``tdo``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``, then the
AHB-Lite ports. ``clk`` enters alone in the 20 um gap between ``rg_buf0`` and ``cos_syn`` (see
Clocks). The abstract of s17 carries 166 signal pins (record h1).

Supply taps
-----------

Each rail has six taps on TopMetal1, each 6 um wide and 10 um deep, at the north edge (y
1543.58 to 1553.58 um) and the south edge (y 0 to 10 um). Each tap is the end of one of the
grid's TopMetal1 straps. The tap centres:

.. list-table::
   :header-rows: 1

   * - Rail
     - x of the tap centres, north and south
   * - VDD
     - 423.33, 1239.83, 2056.33 um
   * - VSS
     - 413.33, 1229.83, 2046.33 um

No other strap end is a pin, so the grid is fed at these twelve places alone, and the block's
IR figures assume exactly that. Inside, TopMetal1 straps run north-south in 15 pairs at 1/15
of the core width (163.30 um), Metal5 strap pairs run east-west every ten rows, and Metal1
followpins feed the rows. Decoupling cells fill the open sites (see Decoupling cells).

Clocks
------

The three clocks are asynchronous to each other. ``tck`` also clocks every scan flop in the
test modes.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Entry point
     - Reaches
   * - ``clk``
     - 8.333 ns
     - south edge, x 1289.28 um, Metal4
     - data path, MBIST
   * - ``hclk``
     - 16.667 ns
     - south edge, x 97.92 um, Metal2
     - AHB-Lite slave
   * - ``tck``
     - 50 ns
     - south edge, x 102.72 um, Metal2
     - TAP, shift-phase ring, scan flops in test mode

``clk`` enters near the middle of the south edge, where its tree is shortest, and the clock
mux that selects ``tck`` in test mode is placed beside the pin.

Insertion delay is the latest clock arrival at a register, over the registers of one clock in
functional mode. The mean arrival is the block's clock latency, from which the port budgets
count. Our layout check (``make check-layout``) reads both on the final database, extracted as
at sign-off. The ``clk`` skew limit is the specification's, and the other limits are the
check's.

========  ===  ============  ==========  ============  ==========  ===============  ============  ==========
Clock     Run  Slow, latest  Slow, mean  Fast, latest  Fast, mean  Insertion limit  Skew at slow  Skew limit
========  ===  ============  ==========  ============  ==========  ===============  ============  ==========
``clk``   s19  3.476 ns      3.162 ns    1.452 ns      1.309 ns    4.5 ns           0.588 ns      0.60 ns
``hclk``  s19  0.856 ns      0.848 ns    0.364 ns      0.357 ns    4.5 ns           0.028 ns      1.0 ns
``tck``   s19  2.999 ns      2.841 ns    1.273 ns      1.224 ns    5.0 ns           0.171 ns      2.0 ns
========  ===  ============  ==========  ============  ==========  ===============  ============  ==========

The figures are those of s19's check with the corrected script (record s19). The ``clk`` figures cover 9,325
registers, with a skew of 0.269 ns at fast. The functional ECO pass balances the tree's early
branches (record k1), and the useful-skew stage delays the clocks of some rotator and result
registers within the 0.60 ns (record e4). The latest register is
``u_syn_lattice.u_rotator.cos_a_low[24]_reg``. The register pull moved it with its delay cell,
which now drives a 19 fF wire to it (record e5).
The ``tck`` figures cover the TAP and the shift-phase ring (67 registers), whose branch is
delayed to match the core's arrival. The arrival of ``tck`` at the scan flops in the test modes
is not measured by the check.

Resets
------

=============  =========================  ==================================  =================
Reset          Domain and release         Chip's part                         Minimum length
=============  =========================  ==================================  =================
``rst_n``      ``clk`` domain, released   asserted at any time                16 ``clk`` and 4
               through two flops on                                           ``hclk`` cycles
               ``clk`` and on ``hclk``                                        (250 ns)
``hresetn``    ``hclk`` domain, used      released in step with ``hclk``,     2 ``hclk`` cycles
               directly                   timed as an AHB input
``trst_n``     TAP and shift-phase ring,  ``tms`` high across the release,    1 ``tck`` cycle
               used directly              high throughout scan
=============  =========================  ==================================  =================

Each reset is asserted asynchronously and can be applied alone. After ``rst_n`` the core
clears its working memories for 512 cycles before it takes the first sample. The tables and
lattice coefficients keep their contents across every reset, so software loads them once after
power-up and again after scan or MBIST.

Ports in reset
--------------

No port accepts a transfer while the logic behind it is in reset.

============================================  =====================  ============================
Ports                                         While asserted         Value
============================================  =====================  ============================
``s_axis_tready``                             ``rst_n``, and the     0
                                              512-cycle memory
                                              clear after it
``m_axis_tvalid``, ``m_axis_tdata``,          ``rst_n``              0
``m_axis_tid``
``hreadyout``, ``hresp``, ``hrdata``          ``hresetn``            1 (ready), 0 (OKAY), 0
``tdo``                                       ``trst_n``             0
``scan_out[7:0]``                             ``test_mode`` at 0     0
============================================  =====================  ============================

While ``rst_n`` alone holds the ``clk`` domain, the AHB slave answers its own registers and
ends every access that needs the ``clk`` domain with ERROR.

Port budgets
------------

The budgets are those of the functional constraints. Each is the part of the period that the
chip takes, outside the block, for a launch or a capture on the block's clock. Both are
counted from the mean arrival of that clock at the block's registers. The minimum in both
directions is 0 ns. Every input is driven by an ``sg13g2_buf_4`` and every output loaded with
20 fF.

=========================================================  ========  =======================================  =============
Ports                                                      Clock     Chip, inputs                             Chip, outputs
=========================================================  ========  =======================================  =============
``s_axis_tdata``, ``s_axis_tid``, ``s_axis_tvalid``        ``clk``   5.4 ns
``s_axis_tready``                                          ``clk``                                            5.4 ns
``m_axis_tready``                                          ``clk``   3.7 ns
``m_axis_tdata``, ``m_axis_tid``, ``m_axis_tvalid``        ``clk``                                            3.7 ns
AHB-Lite inputs and ``hresetn``                            ``hclk``  6.7 ns
``hreadyout``, ``hresp``, ``hrdata``                       ``hclk``                                           6.7 ns
``tms``, ``tdi``, ``test_mode``, ``scan_en``, ``scan_in``  ``tck``   20 ns
``tdo``, ``scan_out``                                      ``tck``                                            20 ns
``rst_n``, ``trst_n``                                      none      8.0 ns to the first flop, no hold check
=========================================================  ========  =======================================  =============

In functional and MBIST modes ``test_mode``, ``scan_en`` and ``scan_in`` are held at 0 by the
constraints, so the chip must tie or drive them low there. In shift and capture every port is
held to 20 ns on ``tck``.

Test access
-----------

Each instance has its own TAP on ``tck``, ``trst_n``, ``tms``, ``tdi`` and ``tdo``, and its
own eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, with ``test_mode`` and
``scan_en``. The procedures are in the Squall-CHN test notes. For the chip:

- In functional mode ``test_mode``, ``scan_en`` and ``scan_in`` must be low. ``trst_n`` may be
  held low there, except while MBIST is started and read over the TAP.
- Both instances answer IDCODE with 0x15C4E001, so a chip that chains the two TAPs sees two
  devices with the same code.
- In shift, each ``tck`` edge clocks one of the four groups of an instance. Two instances on
  one ``tck`` shift on the same edges, so their shift currents add. The worst edge of one
  instance draws 388.1 pC (record w1 from s17's shift run, Squall-CHN test notes, Supply
  charge per shift edge), so two instances draw about 776 pC on it.

IR drop
-------

The static supply drop may be 2% per rail (24 mV of 1.2 V) at 1.25 times the power of each of
two workloads, the functional peak and random-pattern shift. The block's drop is taken from its
taps with ideal supplies there, and the chip's own drop down to the taps adds to it, so the 2%
is shared between the two. Sign-off holds the block to the whole 2%, which is 1.6% at each
workload's own power, and the chip's grid must fit in what the block leaves.

The figures are from the IR maps of s19 (record i2, ``make ir-maps``), one map per rail and
workload. The functional peak is s19's whole sign-off run, and the shift workload is its
shift run, which counts the activity over the 400 shift cycles alone. Both are static drops at
average power, and sign-off's IR item passed on both.

==================  ========  =================  ==================  ==================
Workload            Power     Drop, VDD and      Block at 1.25x      Left to the chip,
                              VSS                power, VDD and VSS  VDD and VSS
==================  ========  =================  ==================  ==================
functional peak     79.6 mW   12.38 and 9.92 mV  1.290% and 1.033%   0.710% and 0.967%
shift cycles alone  7.339 mW  1.03 and 0.93 mV   0.107% and 0.097%   1.893% and 1.903%
==================  ========  =================  ==================  ==================

The functional peak sets the chip's share. At 1.25 times the block's functional power, the
chip's drop down to the taps must stay within 0.710% (8.5 mV) on VDD and 0.967% (11.6 mV) on
VSS. The chip's grid carries the current of both instances, and its drop must be computed
with both. The worst functional nodes lie at x 1,712 um, y 575 um (VDD), in a row west of
``syn_state``, and x 1,716 um, y 162 um (VSS), north of the south macro row. On release 1.4's
database (s17) the worst VDD node read 9.90 mV (1.032% at 1.25 times) at x 1,716 um, y 166 um.
The map reports a node only where a cell stands, and the decap cells now fill rows that held no
cell before, such as the row of the new worst node, while drawing 0.076 mW in all. We have not
checked whether the rail there dropped as far in release 1.4. Dynamic drop at the shift edges
was not analysed.

Spare cells
-----------

The block carries a reserve of 700 spare cells in 50 clusters for metal-only fixes
(Squall-CHN specification, Spare and decoupling cells). Each cluster holds two
``sg13g2_sdfrbpq_1``, a ``mux2_1``, an ``xor2_1``, an ``a21oi_1``, an ``o21ai_1``, two
``nand2_2``, two ``nor2_2``, a ``buf_2``, two ``inv_2`` and a ``tiehi``. Every input of a spare
cell is tied low by a ``sg13g2_tielo`` beside it (650 tie cells), and every output is open. The
spare flops are out of the scan chains, with ``CLK``, ``RESET_B``, ``D``, ``SCD`` and ``SCE`` tied
low, so they load no clock tree and hold ``Q`` at 0. On s19's final database every cell stands
within 45 um of its cluster's centre, and every point of the rows lies within 334 um
(Manhattan) of a spare cell of each kind (``make check-spares``).

``make handoff`` lists every spare cell in ``squall_chn_spares.txt`` with its instance, cell,
place (lower-left corner, die um), orientation and cluster. A fix with a spare cell is made as
follows:

- Take the nearest spare of the kind from the list. Its instance name gives the cluster, and its
  tie cell is the ``tielo`` beside it on the net ``spare_<cluster>_tie_<n>``.
- Cut the inputs that the fix needs from the tie net, and wire them to their new drivers. The tie
  cell keeps any input that stays tied.
- Wire the spare's output to its new loads, and cut those loads from their old driver.
- For a spare flop, join ``CLK`` to the nearest leaf of its clock tree that has fewer than eight
  sinks (the kit's fanout limit) and ``RESET_B`` to the reset net of that domain. ``SCE`` stays
  tied low, so the flop is not scanned, unless the fix also splices it into a chain.
- Only the metal and via layers change. Extract the block again and repeat its timing and the
  checks of the chip.

Decoupling cells
----------------

Every open site of the final database that no spare cell takes holds a decap cell, except where
routed Metal1 comes within 0.2 um, which holds filler (Squall-CHN specification, Spare and
decoupling cells). On s19's final database:

==================  =======  ==========  ======================  ======================
Cell                Count    Area (um2)  Capacitance per cell,   Capacitance in all,
                                         slow, typical, fast     slow, typical, fast
==================  =======  ==========  ======================  ======================
``sg13g2_decap_8``  91,000   1,155,773   33.77, 35.47, 36.87 fF  3.073, 3.228, 3.355 nF
``sg13g2_decap_4``  10,672   77,453      17.07, 17.92, 18.62 fF  0.182, 0.191, 0.199 nF
all                 101,672  1,233,226                           3.255, 3.419, 3.554 nF
==================  =======  ==========  ======================  ======================

The capacitance per cell is an estimate from the kit's device models (record d1). It is the
small-signal capacitance between VDD and VSS of the cell's two MOS capacitors at the corner's
supply, overlap included, with the kit's models as its cell netlist instantiates them. It leaves
out the well junction, the wiring and every other cell's capacitance, and the kit's RF variant of
the same models gives up to 1.7 times as much per cell, so the chip's analysis should treat it as
a lower bound. The decap cells add 0.076 mW of leakage at typical and 0.019 mW at the slow corner (Liberty), and the
leakage of s19's shift-workload run rose by 0.076 mW against release 1.4's.

Beside the charge per shift edge of the test notes (record w1), the drop that the charge alone
would cause if only the decap cells supplied it (dV = Q/C, at typical) is:

==================================  ===============  =====================================
Edge                                Charge per edge  Drop, decap cells alone (estimate)
==================================  ===============  =====================================
staggered, worst (group 0)          388.1 pC          114 mV (9.5% of 1.2 V)
all four groups on one edge         1,175.6 pC          344 mV (28.7%)
==================================  ===============  =====================================

Both are estimates. The grid refills the charge during the edge, and the other cells' capacitance
shares it, so the real drop is smaller. They show that the staggered groups keep one edge's
charge within about a tenth of the supply on the decap cells alone, where all four groups on one
edge would take about a third.

Left to the chip
----------------

- Metal fill and density. The block holds filler cells but no metal fill, and no run has
  checked the density rules on it. The chip's fill and density checks must cover the block's
  area.
- TopMetal2. ``make handoff`` fails if the final database holds a shape on TopMetal2, and it
  passed on s17's database, so the chip may route over the whole block on TopMetal2, and its
  supply lands on the taps from there.
- Decoupling beyond the block's own 3.4 nF of decap cells, and the dynamic drop of the shift
  edges, which no run of ours has analysed.

Orientation
-----------

Each instance may be placed in R0, MX, MY or R180 (N, FS, FN and S in DEF terms). A rotation by
90 degrees is not allowed:

- The pins are on the layer whose preferred direction runs into their edge (Metal2 and
  Metal4 on the south edge, Metal3 on the west and east), and a rotation would turn them
  across it.
- The block's TopMetal1 straps and taps would then run east-west, parallel to the chip's
  TopMetal2, which could no longer land on them.

Under MX the taps keep their x. Under MY and R180 each VDD tap moves to about where the VSS tap
of its pair was, and the other way round, so the chip's vias must follow the abstract. The
block is a whole number of 0.48 um sites wide (5,145) and of 0.42 um tracks tall (3,699), so
its Metal1 to Metal5 pins stay on the chip's grid in every allowed orientation when its origin
is on that grid.

Views
-----

``make handoff`` writes the views of the final database into ``build/squall_chn/handoff`` and
reads the abstract back with the kit's technology LEF. The corners are slow (1.08 V, 125 C) and
fast (1.32 V, -40 C for the cells, -55 C for the SRAMs, the kit's fast SRAM corner). We wrote
the views of release 1.4 from s17's final database, and the abstract read back with 166 signal
pins and no failure (record h1).

=============================  ===========================  =====================================
View                           File                         Use
=============================  ===========================  =====================================
GDS                            ``final.gds``                chip assembly, DRC and LVS
netlist with physical cells    ``final.v``                  chip LVS, with fillers, decap
                                                            cells, ties and antenna diodes
netlist without physical       ``final_logic.v``            simulation, equivalence and STA.
cells                                                       Fill, decap, tap and antenna diode
                                                            cells are left out.
SPEF, one per corner           ``final_slow.spef``,         chip STA with the netlist
                               ``final_fast.spef``
SDC, one per mode              ``squall_chn_func.sdc``,     chip STA of the block in context
                               ``squall_chn_shift.sdc``,
                               ``squall_chn_capture.sdc``,
                               ``squall_chn_mbist.sdc``
LEF abstract                   ``squall_chn.lef``           floorplan, placement and routing
Liberty, one per corner        ``squall_chn_slow.lib``,     chip synthesis and STA with the block
                               ``squall_chn_fast.lib``      as one cell, functional mode
spare cells                    ``squall_chn_spares.txt``    metal-only fixes: instance, cell,
                                                            place and cluster of each spare
checksums                      ``SHA256SUMS``               the files above
=============================  ===========================  =====================================

The timing models of s17 were timed against its netlist with the SPEF of each corner (``make
check-model``, record h1). The check passed on 266 slacks per corner, with setup within 1.0 ps
and hold at the inputs within 0.0 ps. The chip must allow for the following:

- The models are accurate only with a sharp edge at the clock ports, because their checks and
  clock arcs do not follow the slew there. With ``sg13g2_buf_4`` driving ``clk``, setup at the
  outputs read 66 ps optimistic and hold at the inputs 50 ps optimistic at slow on run b4
  (record h1). This was not measured on a later database. The chip must drive ``clk``,
  ``hclk`` and ``tck`` with a sharp edge, or keep that margin.
- Hold on a path from a block output reads up to 12.1 ps optimistic at slow and 2.7 ps at fast
  on s17, because the model holds one clock-to-output value per edge, the late one.
- The models cover functional mode only, with no derate and no clock uncertainty. The chip's
  derates apply to their clock-to-output arcs but not to their setup and hold values. The test
  modes are timed with the netlist, the SPEF and the mode SDCs.
- Paths inside the block are not in the models, so a miss there does not show in them.
- The mode SDCs source ``/opt/signoff/sdc.tcl`` for the port budgets, so they read only where
  that file is installed.

The logic netlist of the views has not itself been simulated or proven equivalent. Sign-off
s17 proved and simulated the final netlist that it exports from the same database (equiv 6 of
6, gatesim 20 of 20).
