Record e7: buffers at weak drivers in the sizing ECO
===================================================

Trials of ``flow/eco_size.tcl`` on run s20's saved database (``eco_stream``, with its own
extraction), in a separate build folder, THREADS=3 for trial 1 and 6 for the others. They are
not sign-off runs. Setup is functional at the slow corner.

Cause
-----

s20 ended 0.314 ns short of setup at ``u_ana_lattice.result_c[14]_reg``. Its worst path,
read on the final database, runs through 31 cells of the analysis rotator's adder across
about 430 um. The slowest stage is an ``o21ai_1`` (``_112950_``) driving 63 fF to two loads
150 um away, 0.879 ns with a slew of 0.962 ns:

::

     2    0.063    0.962    0.879    9.183 ^ _112950_/Y (sg13g2_o21ai_1)
     2    0.017    0.213    0.349    9.532 v _112952_/Y (sg13g2_nand2_2)

The kit has ``o21ai`` at one strength only, so the sizing ECO could not help, and it stopped at
that endpoint with the rest of the design unsized: on the same database, fanout buffers of
``buf_1`` and ``buf_2`` driving 58 and 100 fF stayed on the paths to
``u_ana_lattice.u_rotator.sin_a_high[23]_reg``.

Changes
-------

- Trial 1: after the sizing, a buffer pass. A round takes the slowest stage on the worst
  endpoint's path whose driver has loads over 40 um away, hands those loads to a buffer beside
  the driver, and keeps the strength (``buf_2``, ``buf_4``, ``buf_8``) that gains most, if the
  endpoint gains at least 0.03 ns and neither the worst setup slack nor the fast hold falls.
  Split nets are timed on the placement estimate, the rest on the extraction.
- Trial 2: both passes skip an endpoint that they cannot help and go on to the next one.
- Trial 3: the sizing and buffer passes, the routing of the changed nets and the extraction
  run twice, the second time on the first one's extraction.

A first form of trial 1 read the extraction again after each buffer round. That put the whole
extracted wire back on each driver that a kept buffer had split, and the estimate fell from
-0.135 to -0.543 ns over seven buffers, so it was stopped and not kept.

Results
-------

=======================  ====================  =====================  ======================
Run                      after sizing          after buffers          routed, extracted
=======================  ====================  =====================  ======================
s20 (``eco_size``)       not logged            none                   -0.314 ns, TNS -0.608
trial 1                  -0.286 ns             -0.053 ns (2 buffers)  -0.085 ns, TNS -0.142
trial 2                  -0.286 ns (16 rounds) +0.020 ns (3 buffers)  -0.107 ns, TNS -0.107
trial 3, first round     as trial 2            as trial 2             -0.107 ns, TNS -0.107
trial 3, second round    -0.105 ns (5 cells)   +0.064 ns (2 buffers)  -0.052 ns, TNS -0.165
=======================  ====================  =====================  ======================

Fast hold stayed at 0.031 to 0.032 ns, and the changed nets routed with 0 violations in each
trial. In trial 2 every endpoint but one is at +0.04 ns or better. The one left,
``u_ana_lattice.result_saturated_reg`` at -0.107 ns, read +0.017 ns with its buffer on the
estimate, so the buffer's nets routed about 0.12 ns slower than estimated. Its path also has
0.23 ns of clock skew against it (launch 4.219 ns, capture 3.749 ns plus 0.242 ns of
reconvergence pessimism).

The second round of trial 3 brought ``result_saturated_reg`` above the target, but the nets that
it routed again moved their neighbours: ``u_ana_lattice.u_rotator.sin_a_high[23]_reg`` and
``[24]`` went from +0.058 ns before the round to -0.05 ns after it, and ``result_c[0]_reg`` to
-0.04 ns. Four endpoints end between -0.052 and -0.02 ns, fast hold at 0.027 ns. Each round
takes about 35 minutes at 6 threads, most of it in the detailed routing of the changed nets.

``flow/eco_size.tcl`` keeps trial 3's form at commit a582a6d. s22 runs its stages up to
``eco_stream`` with the earlier script and takes this one from ``eco_size`` on. Whether the
stages after it (``eco_antenna``, ``eco_spare``) keep the figure, and whether the database of
s22 closes, was not run here.
