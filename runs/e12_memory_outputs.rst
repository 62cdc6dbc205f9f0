Record e12 to e14: trials of the memory-output, capture-fanout and hold steps
=============================================================================

Three flow changes answer misses of run q1 that the flow's own reports never listed. Each was tried on one
database of run s24 (the layout of commit cb81a0d, the same RTL), and none reached a sign-off run.

Memory outputs at the bus limit (e12)
-------------------------------------

The memories' Liberty sets max_capacitance on the output bus (0.064 pF on ``A_DOUT`` and ``B_DOUT``), and
OpenROAD's checks do not apply a bus limit to its bits. So ``B_DOUT[15]`` of ``u_regroup.u_rg_buf0`` drives
64.23 fF on s24's register-pull database, the figure that q1's sign-off gave, while no flow report lists it.
Commit 3389017 makes ``eco_final`` put a buf_4 2 um outside the macro edge nearest each output loaded above 90%
of its bus limit (57.6 fF) and hand it the loads.

Trial e12 ran the step alone on s24's capture database (``eco.odb``), THREADS=8:

=========================================  ==========
Output                                      Load (fF)
=========================================  ==========
``u_regroup.u_rg_buf0`` ``B_DOUT[15]``        64.27
``u_eq.u_eq_state`` ``A_DOUT[8]``             59.31
``u_eq.u_eq_state`` ``A_DOUT[4]``             58.94
``u_regroup.u_rg_buf0`` ``A_DOUT[15]``        58.30
=========================================  ==========

Five outputs were buffered, these four among them, and the legalizer placed the buffers with a largest move
of 117 um. The trial was not routed, so its loads after routing were not read.

Capture-mode fanout (e13)
-------------------------

s24's capture reports list ``fanout16387/X`` with 9 loads against the Liberty limit of 8 from the capture pass
on. The functional reports leave it out, and the port ECO's regular expression took only fanout lines with a
slack figure. Commit 8415505 reads the capture mode's fanout lines too. Trial e13 ran the step on s24's
``eco_final`` database: ``fanout16387/X`` hands 4 of its 9 loads to ``testbuf_0``, legalized with no error. It
was not routed.

A chain from the functional ECO (e14)
-------------------------------------

A clone at commit 245eed6 (THREADS=7 on 7 cores) took trial e11's functional ECO database as its ``eco_func``
stage, which makes it a trial and not a release layout, and ran on. ``eco_shift`` ended in 1,354 s at a shift
hold of 0.022 ns routed and extracted, and the capture pass was running, at -0.086 ns capture hold before its
repair, when the session ended and stopped it. It has no later result.

Read with the diagnostic of record e9 on e14's two databases:

- no register clock pin over 150 ps at typical, of 9,586, after ``eco_func`` and after ``eco_shift``
- 23 electrical violators in func at slow after ``eco_func`` (the ``scan_out`` gates up to 2.92 ns and
  ``table_wdata_q[10]_reg/Q`` at 0.315 pF among them), which the later passes and ``eco_final`` repair on s24
- 5 memory outputs over 57.6 fF, which ``eco_final`` is to buffer

Open
----

- None of the three steps has routed its changes in a trial, and the hold round of ``eco_stream`` (commit
  245eed6) has not run on any database. Run c9 runs all three in one chain.
