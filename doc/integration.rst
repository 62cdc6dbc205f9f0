Squall-CHN integration notes
============================

Squall-CHN is one flat hard block, ``squall_chn``, in IHP SG13G2. The payload chip places two
instances, one per polarization. The block takes eight beams on an AXI4-Stream input on its
west edge and gives eight beams on an AXI4-Stream output on its east edge. Configuration
(AHB-Lite), clocks, resets and test enter on the south edge. The supply enters at six taps per
rail on TopMetal1, three on the north edge and three on the south, where the chip's TopMetal2
lands. The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its grid, and
leaves TopMetal2 to the chip.

The layout figures below are from run b4, the latest routed database. Run b4 is not signed
off, and the next run changes the floorplan. Every figure names its run and will
be replaced by the final run's. Coordinates are die micrometres from the south-west corner of
the block in R0, x east and y north.

Outline
-------

The core is sized from the placed cell area (run p8), the macro area and 53% utilization at an
aspect ratio of 1.6, and was fixed at RTL freeze. The die adds 21 sites (10.08 um) on the west
and east and 3 rows (11.34 um) on the north and south for the pins and the supply taps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run b4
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
the outline cannot grow in height without losing width.

Pins
----

Signal pins sit on the die edge, 0.3 um wide and 1.0 um deep, on the layer whose preferred
direction runs into the block. In run b4:

=====  =========  ====================================================  =========================
Side   Layer      Ports                                                 Place
=====  =========  ====================================================  =========================
west   Metal3     ``s_axis_tdata[15:0]``, ``s_axis_tid[2:0]``,          y 1223.46 to 1307.46 um,
                  ``s_axis_tvalid``, ``s_axis_tready``                  4.2 um pitch
east   Metal3     ``m_axis_tdata[15:0]``, ``m_axis_tid[2:0]``,          y 246.12 to 330.12 um,
                  ``m_axis_tvalid``, ``m_axis_tready``                  4.2 um pitch
south  Metal2     clocks, resets, TAP, scan and AHB-Lite (124 pins)     x 83.04 to 437.28 um,
                                                                        2.88 um pitch
north  TopMetal1  supply taps only
=====  =========  ====================================================  =========================

Each stream's pins face the middle of its lattice channel, bit 0 at the south end. On the south
edge the order from the west is ``rst_n``, ``clk``, ``hclk``, ``hresetn``, ``tck``,
``trst_n``, ``tms``, ``tdi``, ``tdo``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``,
``scan_out[7:0]``, then the AHB-Lite ports. The next run takes ``clk`` out of that row (see
Clocks), which changes the pitch of the others.

Supply taps
-----------

Each rail has six taps on TopMetal1, each 6 um wide and 10 um deep, at the north edge (y
1543.58 to 1553.58 um) and the south edge (y 0 to 10 um). Each tap is the end of one of the
grid's TopMetal1 straps. In run b4 the tap centres are:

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
     - Entry point (run b4)
     - Reaches
   * - ``clk``
     - 8.333 ns
     - south edge, x 85.92 um, Metal2
     - data path, MBIST
   * - ``hclk``
     - 16.667 ns
     - south edge, x 88.80 um, Metal2
     - AHB-Lite slave
   * - ``tck``
     - 50 ns
     - south edge, x 94.56 um, Metal2
     - TAP, shift-phase ring, scan flops in test mode

The ``clk`` entry is a figure of the final run. The next run moves it to the middle of the
south edge, on Metal4 between ``rg_buf0`` and ``cos_syn``, where its tree is shortest. The
entry above is run b4's.

Insertion delay is the latest clock arrival at a register, over the registers of one clock in
functional mode, read on the final database of run b4 with its extracted parasitics
(``make check-layout``). The mean arrival is the block's clock latency, from which the port
budgets count.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow, latest
     - Slow, mean
     - Fast, latest
     - Fast, mean
     - Limit
     - Skew at slow
   * - ``clk``
     - 4.298 ns
     - 3.858 ns
     - 1.913 ns
     - 1.647 ns
     - 4.5 ns
     - 0.897 ns
   * - ``hclk``
     - 0.886 ns
     - 0.870 ns
     - 0.372 ns
     - 0.362 ns
     - 4.5 ns
     - 0.022 ns
   * - ``tck``
     - 4.393 ns
     - 4.144 ns
     - 1.855 ns
     - 1.780 ns
     - 5.0 ns
     - 0.262 ns

The ``clk`` skew is over its limit of 0.60 ns in run b4 and stands in the pending list. The
``tck`` figures are the TAP and the shift-phase ring, whose branch is delayed to match the
core's arrival. The arrival of ``tck`` at the scan flops in the test modes is not measured by
``make check-layout``.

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
  one ``tck`` shift on the same edges, so their shift currents add.

IR drop
-------

The block's share of the supply drop is 2% per rail at 1.25 times the power of each of two
workloads, the functional peak and random-pattern shift. At each workload's own power that is
1.6%, the figure that sign-off holds the block to. The block's drop is taken from its taps with
ideal supplies there, so the chip's own drop down to the taps adds to it and must fit in what
the chip's budget leaves.

**Placeholder.** The figures of the final database come from the run record IR maps:

=======================  ===========  ===========  ===========
Workload                 Power        VDD drop     VSS drop
=======================  ===========  ===========  ===========
functional peak          (IR maps)    (IR maps)    (IR maps)
random-pattern shift     (IR maps)    (IR maps)    (IR maps)
=======================  ===========  ===========  ===========

Left to the chip
----------------

- Metal fill and density. The block holds filler cells but no metal fill, and the density
  rules have not been checked on it (run s3). The chip's fill and density checks must cover
  the block's area.
- TopMetal2. The block holds no shape on it (run b4), so the chip may route over the whole
  block on TopMetal2, and its supply lands on the taps from there.
- Decoupling. The block holds no decoupling cells.

Orientation
-----------

Each instance may be placed in R0, MX, MY or R180 (N, FS, FN and S in DEF terms). A rotation by
90 degrees is not allowed:

- The pins are on the layer whose preferred direction runs into their edge (Metal2 on the
  south edge, Metal3 on the west and east), and a rotation would turn them across it.
- The block's TopMetal1 straps and taps would then run east-west, parallel to the chip's
  TopMetal2, which could no longer land on them.

Under MX the taps keep their x. Under MY and R180 each VDD tap moves to about where the VSS tap
of its pair was, and the other way round, so the chip's vias must follow the abstract. The
block is a whole number of 0.48 um sites wide (5,145) and of 0.42 um tracks tall (3,699), so
its Metal1 to Metal5 pins stay on the chip's grid in every allowed orientation when its origin
is on that grid.

Views
-----

``make handoff`` writes the views of the final database into ``build/squall_chn/handoff``. The
corners are slow (1.08 V, 125 C) and fast (1.32 V, -40 C for the cells, -55 C for the SRAMs,
the kit's fast SRAM corner).

=============================  ===========================  =====================================
View                           File                         Use
=============================  ===========================  =====================================
GDS                            ``final.gds``                chip assembly, DRC and LVS
netlist with physical cells    ``final.v``                  chip LVS, with fillers, ties and
                                                            antenna diodes
netlist without physical       not written yet              simulation, equivalence and STA
cells
SPEF, one per corner           ``final_slow.spef``,         chip STA with the netlist
                               ``final_fast.spef``
SDC, one per mode              ``squall_chn_func.sdc``      chip STA of the block in context.
                               only                         shift, capture and mbist are in
                                                            ``constraints/`` and not copied yet.
LEF abstract                   ``squall_chn.lef``           floorplan, placement and routing
Liberty, one per corner        ``squall_chn_slow.lib``,     chip synthesis and STA with the block
                               ``squall_chn_fast.lib``      as one cell, functional mode
=============================  ===========================  =====================================

The Liberty models carry the functional mode only. The netlist without physical cells and the
SDC of the three test modes are still to be added to ``make handoff``.
