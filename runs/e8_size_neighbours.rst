Record e8: the sizing ECO on run s23's functional ECO database
===============================================================

Trial A runs ``flow/eco_size.tcl`` as at commit 08d103b, with its input set to ``eco_func``, on run s23's
functional ECO database and its own extraction, in a separate build folder (THREADS=6 on 7 cores of its own,
beside s23). It is not a sign-off run and not the flow's chain, which reaches ``eco_size`` only after the final,
port, useful-skew, register-pull and output-stream ECOs; it shows how the two rounds of record e7 behave on the
new placement. Setup is functional at the slow corner, hold at the fast corner.

Results
-------

=====================  ======================  =======================  ===========================
Round                  after sizing            after buffers            routed, extracted
=====================  ======================  =======================  ===========================
input (``eco_func``)   -0.319 ns, TNS -5.446   --                       --
round 1                -0.114 ns (56 cells)    +0.030 ns (10 buffers)   -0.140 ns, TNS -0.755
round 2                -0.060 ns (24 cells)    -0.042 ns (1 buffer)     stopped, no result
=====================  ======================  =======================  ===========================

Fast hold stayed at 0.030 to 0.031 ns. The first round's changed nets routed with 0 violations; its routing step
inserted 2 antenna diodes and routed again. The second round's routing still had 9 violations after an iteration
of 17 minutes, with trial B sharing its cores, and was stopped to give trial B the cores; it has no result.

Reading
-------

After the first round, 0.170 ns separate the estimate from the routed database. The worst endpoint after it,
``u_syn_lattice.u_rotator.cos_a_low[19]_reg``, was read on both databases with a script of its own (propagated
clocks, both extractions). Its path runs through about 35 cells of the synthesis rotator, eleven of them a chain
of ``nand2_1`` gates at 0.10 to 0.20 ns each. The stages that changed:

::

                                 eco_func            round 1, routed
    _102739_ xnor2_1             0.483 ns, 4 loads   0.411 ns, 3 loads
    sizebuf_116338 buf_2         (none)              0.316 ns
    rebuffer14011 buf_1          0.271 ns            0.167 ns
    _103209_ nand3_1             0.544 ns            0.623 ns
    sum                          1.298 ns            1.517 ns

``sizebuf_116338`` is the buffer that the first round's third buffer pass placed for
``cos_a_low[24]_reg`` (gain 0.017 ns on the estimate). It took the far loads of ``_102739_``, among them the
buffer ``rebuffer14011`` that feeds ``cos_a_low[19]``, and cost that endpoint 0.22 ns on these three stages.
The pass keeps a buffer when its own endpoint gains and the worst slack does not fall; ``cos_a_low[19]`` was not
the worst endpoint then, so its loss was not weighed, and routing took the rest of its margin. The upstream
sizing of the round (fanout buffers to ``buf_16``) had moved its worst path to another start point
(``a_low[1]`` for ``cos_q[5]``).

So a change that helps one endpoint may push another below the target while the worst slack holds, and the
nets that a buffer splits routed slower than their placement estimate. A change that counts what every endpoint
under the target loses (the sum of each one's shortfall under the target) would have refused this buffer.

Trial B: the shortfall rule
---------------------------

Commit 4ce03f4 keeps a sizing change only where the sum of the shortfalls under ``size_target`` falls, and a
buffer only where that sum falls by ``buffer_gain`` as well. Trial B runs that script on the same database in the
same way (THREADS=6; trial A shared its cores until its second round was stopped).

=====================  ======================  =======================  ===========================
Round                  after sizing            after buffers            routed, extracted
=====================  ======================  =======================  ===========================
round 1                -0.114 ns (59 cells)    +0.007 ns (8 buffers)    -0.204 ns, TNS -0.891
round 2                -0.085 ns               -0.016 ns                -0.123 ns, TNS -0.300
=====================  ======================  =======================  ===========================

The rule refused one sizing change and, among others, the buffer at ``_102739_`` that had cost ``cos_a_low[19]``
0.22 ns in trial A; the round's changed nets routed with 0 violations (one antenna diode) and fast hold stayed at
0.031 ns. Routed, it is 0.064 ns worse than trial A's first round. Its worst endpoint is ``cos_a_low[23]_reg``,
read at +0.036 ns on the estimate before the buffers and -0.204 ns routed. Its worst path now starts at
``cos_q[0]`` and runs through ``sizebuf_616344``, the buffer kept for ``cos_a_low[24]`` at ``_102781_`` (shortfall
0.229 to 0.184 ns on the estimate): ``_102781_`` 0.490 ns, the buffer 0.256 ns, ``rebuffer15547`` 0.134 ns.

Where the buffers stand
-----------------------

A buffer is timed at its driver's location, and the rows' room is found for it only after the last round. Read
on each trial's first-round database (a script of its own listing each ``sizebuf`` cell and the driver of its
input):

=======  =========  =================================  ==========================
Trial    buffers    buffers over 25 um from driver     farthest
=======  =========  =================================  ==========================
A        10         5 (26.9 to 39.7 um)                ``sizebuf_416342``, 39.7 um
B        8          4 (32.2 to 51.1 um)                ``sizebuf_616344``, 51.1 um
=======  =========  =================================  ==========================

The far ones stand in the rotators' rows, where the legaliser found no room beside the driver, so their input
nets carry up to 51 um of wire that the estimate did not have. This, rather than the neighbours' losses, is the
larger part of the gap in both trials. Timing a buffer at the site that the legaliser will give it, or refusing a
buffer that gets no room near its driver, has not been run. Trial B's second round ended at -0.123 ns routed and
extracted (fast hold 0.031 ns), again below its estimate, by 0.107 ns.
