Squall-CHN integration notes
============================

Squall-CHN is one flat hard block, ``squall_chn``, in IHP SG13G2. The payload chip places two
instances, one per polarization. The block takes eight beams on an AXI4-Stream input on its
west edge and gives eight beams on an AXI4-Stream output on its east edge. Configuration
(AHB-Lite), clocks, resets and test enter on the south edge. The supply enters at six taps per
rail on TopMetal1, three on the north edge and three on the south, where the chip's TopMetal2
lands. The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its grid, and
leaves TopMetal2 to the chip.

The layout figures below are from the final database of run b7, which keeps the floorplan of
run b5. Run b15, the database of release 1.1, is b7's routed database after five ECO stages that
move no pin, macro or strap: a final ECO (sizing and four buffers, record e3), a buffer at each
``scan_out`` port, useful skew on the lattice engines' clocks (record e4), five setup endpoints'
registers moved next to their D drivers and four cells resized on the extraction (record e5).
Its pins, grid and outline read as b7's; its clock figures, IR (sign-off run s11) and
timing-model check are its own, and its hand-off views come from ``make handoff`` on b15. The
release run r2 on b15 ends in SIGNOFF PASS, on a build made stage by stage; ``make signoff``
from a clean checkout has not yet run to its end. Every figure names its run.
Coordinates are die micrometres from the south-west corner of the block in R0, x east and y
north.

Outline
-------

The core was sized at RTL freeze from the placed cell area of run p8, the macro area and 53%
utilization at an aspect ratio of 1.6. The floorplan now holds that outline as a fixed size,
because synthesis that keeps every RTL flop adds 2% of cell area and would have grown the die
past the area limit. The die adds 21 sites (10.08 um) on the west and east and 3 rows
(11.34 um) on the north and south for the pins and the supply taps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run b7
     - Limit
   * - die
     - 2469.60 x 1553.58 um
     -
   * - core
     - 2449.44 x 1530.90 um
     -
   * - die area
     - 3,836,721 um2
     - at most 3,840,000 um2
   * - die aspect, width / height
     - 1.590
     - 1.58 to 1.62

The die is 3,279 um2 under the area limit, less than one row across its width (9,335 um2), so
the outline cannot grow in height without losing width. On the final database of run b7 the
cells (1,291,581 um2) and the macros (878,581 um2) fill 57.9% of the core.

Pins
----

Signal pins sit on the die edge, 0.3 um wide and 1.0 um deep, on the layer whose preferred
direction runs into the block. The places below are pin centres, read from the final database
of run b7, and they are those of run b5:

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

Each stream's pins face the middle of its lattice channel, bit 0 at the south end. The
synthesis channel is 330 um wide in the floorplan of run b5, so the output stream sits 25.2 um
further north than in run b4. On the south edge the order from the west is ``rst_n``, ``hclk``,
``hresetn``, ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``test_mode``, ``scan_en``,
``scan_in[7:0]``, ``scan_out[7:0]``, then the AHB-Lite ports. The zone is narrower than in
run b4, because the regroup buffers moved 16 um west to make room for ``cos_syn`` on the south
edge. ``clk`` enters alone in the 20 um gap between ``rg_buf0`` and ``cos_syn`` (see Clocks).

Supply taps
-----------

Each rail has six taps on TopMetal1, each 6 um wide and 10 um deep, at the north edge (y
1543.58 to 1553.58 um) and the south edge (y 0 to 10 um). Each tap is the end of one of the
grid's TopMetal1 straps. In run b7 the tap centres are the same as in runs b4 and b5:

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
followpins feed the rows. The block holds no decoupling cells.

Clocks
------

The three clocks are asynchronous to each other. ``tck`` also clocks every scan flop in the
test modes.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Entry point (run b7)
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
mux that selects ``tck`` in test mode is placed beside the pin. In run b4 ``clk`` entered in
the south-west pin zone, and its tree crossed the die to the far corner.

Insertion delay is the latest clock arrival at a register, over the registers of one clock in
functional mode. The mean arrival is the block's clock latency, from which the port budgets
count. The figures below are from the final database of run b15, extracted as at sign-off
(``make check-layout``).

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow, latest
     - Slow, mean
     - Fast, latest
     - Fast, mean
     - Insertion limit
     - Skew at slow
     - Skew limit
   * - ``clk``
     - 3.476 ns
     - 3.162 ns
     - 1.452 ns
     - 1.309 ns
     - 4.5 ns
     - 0.587 ns
     - 0.60 ns
   * - ``hclk``
     - 0.856 ns
     - 0.848 ns
     - 0.364 ns
     - 0.357 ns
     - 4.5 ns
     - 0.028 ns
     - 1.0 ns
   * - ``tck``
     - 2.999 ns
     - 2.841 ns
     - 1.273 ns
     - 1.224 ns
     - 5.0 ns
     - 0.171 ns
     - 2.0 ns

The ``clk`` figures cover 9,325 registers, more than the 8,707 of run b5, because synthesis
now keeps every RTL flop. Run b5 read 0.746 ns of ``clk`` skew on its final database, over the
limit. In run b7 the functional ECO balances the tree on the extraction ahead of the setup
sizing (record k1). It delayed six early branches by one cell each and took the skew at slow
from 0.539 ns to 0.447 ns, and b9 read 0.464 ns after the later ECO passes. In run b11 the
useful-skew ECO delays the clocks of 25 rotator and result registers by a cell each and hangs 30
launch registers one to three buffer levels higher in their branches, within the limit (record
e4), so the skew was 0.540 ns at slow on b11. In run b15 the register pull moves three of those
registers with their delay cells, and the legalizer leaves ``cos_a_low[24]_reg`` apart from its
own, which now drives a 19 fF wire: that register becomes the latest, and the skew is 0.587 ns
at slow and 0.269 ns at fast (record e5). The ``tck`` figures cover the TAP and the shift-phase ring (67
registers), whose branch is delayed to match the core's arrival. The arrival of ``tck`` at the
scan flops in the test modes is not measured by the check.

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

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Chip, inputs
     - Chip, outputs
   * - ``s_axis_tdata``, ``s_axis_tid``, ``s_axis_tvalid``
     - ``clk``
     - 5.4 ns
     -
   * - ``s_axis_tready``
     - ``clk``
     -
     - 5.4 ns
   * - ``m_axis_tready``
     - ``clk``
     - 3.7 ns
     -
   * - ``m_axis_tdata``, ``m_axis_tid``, ``m_axis_tvalid``
     - ``clk``
     -
     - 3.7 ns
   * - AHB-Lite inputs and ``hresetn``
     - ``hclk``
     - 6.7 ns
     -
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - ``hclk``
     -
     - 6.7 ns
   * - ``tms``, ``tdi``, ``test_mode``, ``scan_en``, ``scan_in``
     - ``tck``
     - 20 ns
     -
   * - ``tdo``, ``scan_out``
     - ``tck``
     -
     - 20 ns
   * - ``rst_n``, ``trst_n``
     - none
     - 8.0 ns to the first flop, no hold check
     -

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
  instance draws 388.1 pC on run b15 (run w1, Squall-CHN test notes, Supply charge per
  shift edge), so two instances draw about 776 pC on it.

IR drop
-------

The static supply drop may be 2% per rail (24 mV of 1.2 V) at 1.25 times the power of each of
two workloads, the functional peak and random-pattern shift. The block's drop is taken from its
taps with ideal supplies there, and the chip's own drop down to the taps adds to it, so the 2%
is shared between the two. Sign-off holds the block to the whole 2%, which is 1.6% at each
workload's own power, and the chip's grid must fit in what the block leaves.

The figures are of run s11, the sign-off on the final database of run b15, and of its shift run, which took
the same power and IR checks over the 400 shift cycles alone. They are static drops at average power, from
the IR maps of ``make ir-maps`` (run record IR maps), one map per rail and workload.

.. list-table::
   :header-rows: 1

   * - Workload (run)
     - Power
     - Drop, VDD and VSS
     - Block at 1.25x power, VDD and VSS
     - Left to the chip, VDD and VSS
   * - functional peak (s11)
     - 79.5 mW
     - 9.90 and 9.84 mV
     - 1.032% and 1.025%
     - 0.968% and 0.975%
   * - shift cycles alone (shift run on b15)
     - 7.263 mW
     - 0.94 and 0.96 mV
     - 0.098% and 0.100%
     - 1.902% and 1.900%

The functional peak sets the chip's share: at 1.25 times the block's functional power, the
chip's drop down to the taps must stay within 0.968% (11.6 mV) on VDD and 0.975% (11.7 mV) on
VSS. The chip's grid carries the current of both instances, and its drop must be computed
with both. The worst functional nodes lie at x 1,716 um, y 166 um (VDD) and x 1,305 um, y 185 um
(VSS), in the cell rows north of the south macro row. Dynamic drop at the shift edges was not analysed.

Left to the chip
----------------

- Metal fill and density. The block holds filler cells but no metal fill, and the density
  rules have not been checked on it (run s3). The chip's fill and density checks must cover
  the block's area.
- TopMetal2. The final database of run b15 holds no shape on it (its DEF defines only the
  TopMetal2 tracks), and ``make handoff`` fails if the final database holds one, so the chip
  may route over the whole block on TopMetal2, and its supply lands on the taps from there.
- Decoupling. The block holds no decoupling cells.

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
fast (1.32 V, -40 C for the cells, -55 C for the SRAMs, the kit's fast SRAM corner). The views
have been written from the final database of run b15, release 1.1, and its abstract read back
with 166 signal pins and no failure. Release 1.0 had them from run b11, which was not signed off.

=============================  ===========================  =====================================
View                           File                         Use
=============================  ===========================  =====================================
GDS                            ``final.gds``                chip assembly, DRC and LVS
netlist with physical cells    ``final.v``                  chip LVS, with fillers, ties and
                                                            antenna diodes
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
checksums                      ``SHA256SUMS``               the files above
=============================  ===========================  =====================================

The timing models of run b15 were timed against its netlist with the SPEF of each corner
(``make check-model``), and the check passed on 266 slacks per corner. Setup and hold at the
inputs agree within 1.0 ps. The chip must allow for the following:

- The models are accurate only with a sharp edge at the clock ports, because their checks and
  clock arcs do not follow the slew there. With ``sg13g2_buf_4`` driving ``clk``, setup at the
  outputs read 66 ps optimistic and hold at the inputs 50 ps optimistic at slow on run b4 (run
  h1). This was not measured again on runs b7 to b15. The chip must drive ``clk``, ``hclk`` and ``tck``
  with a sharp edge, or keep that margin.
- Hold on a path from a block output reads up to 12.1 ps optimistic at slow and 2.7 ps at fast
  on run b15, as on b11 (16.7 ps and 5.2 ps on run b4), because the model holds one clock-to-output value
  per edge, the late one.
- The models cover functional mode only, with no derate and no clock uncertainty. The chip's
  derates apply to their clock-to-output arcs but not to their setup and hold values. The test
  modes are timed with the netlist, the SPEF and the mode SDCs.
- Paths inside the block are not in the models, so a miss there does not show in them.
- The mode SDCs source ``/opt/signoff/sdc.tcl`` for the port budgets, so they read only where
  that file is installed.

The logic netlist of run b15 has not been simulated or proven equivalent. That of run b4 was
linked in STA (run h1).
