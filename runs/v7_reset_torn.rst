Record v7: the mend of reset-torn writes
========================================

Commit 2fdc35b. What was changed, the runs made on it, and what is still open.

Fault
-----

``hresetn`` is asserted asynchronously. Falling in the setup window of an ``hclk`` edge that wrote
the ``hclk`` copy of bank and D, it changed the write enable while the four copy flops sampled
it, so each took its old or its new bit, and ``rst_n`` alone in the next eight ``hclk`` cycles
restored that mix. A zero-delay simulation gives every flop the value computed with the reset
low, so the race is modelled by forcing the flops that load at the raced edge each way.

An audit of every RTL file for the same class (a flop without reset, an SRAM write or a word
clock gate that takes a value of several bits under an enable or data path that a reset changes
at once, where the value is used after the reset) listed ten places. Each is named below with
what was done.

Changes
-------

=====================================  ============================================================
Place                                   Mend
=====================================  ============================================================
``chn_cfg_ahb``, copy of bank and D     two halves and a pointer; a write goes to the half not in
                                        use, the pointer moves one edge later, the void flag clears
                                        one edge after that; while void, both halves are written
                                        and the pointer rests at 0; a response waits while busy
``chn_cfg_ahb``, held access            loaded at least one edge before the request rises (state
                                        HOLD for the write data); not reloaded at the edge where
                                        ``hresetn`` cuts a request short, nor the edge after
``chn_cfg_core``, access response       acknowledge one ``clk`` edge after the response (RESPOND)
``chn_cfg_core``, refresh answer        acknowledge one edge after bank and D (``refresh_held``)
``chn_eq``, coefficient write mask      the half select has no reset
``chn_latcoef``, coefficient words      word gates take ``write_go``, a decision flop without reset
``chn_mbist``, status fields            done one edge after the fields (``finishing``)
``chn_tap``, MBIST start                request one ``tck`` edge after the Update-DR of the mask
``chn_tap``, mask at ``trst_n``         not mended: a ``trst_n`` at that Update-DR leaves the mask
                                        unknown until the next one; the interface now says so, and
                                        no run takes such a mask
table address select (cos_ana,          not mended, open: see below
cos_syn, route, eq_coef)
=====================================  ============================================================

Runs
----

All at commit 2fdc35b's RTL unless named otherwise, THREADS=4.

- Reset race test (``scripts/reset_race_sim.sh``): cases a to d as in record v6 (256, 480, 4 and 44
  trials) and bound (145 trials) pass. Case e, new: 648 trials pass (324 at a response edge: 204
  old, 120 new setting; 324 at a refresh edge: 204 old, 120 new; 216 with the copy rewritten by
  the refresh before ``rst_n``, at ``hclk`` edge 8 of the release).
- ``make reset-race-copy-fault``: case e on the RTL at 02d4316 (one copy register) fails in 144 of
  576 trials (D outside 2 to 7 48, neither setting 144), as it must.
- ``make reset-race-fault``: on the unmended RTL, regenerated against this RTL, cases a to d fail
  (a: 80 of 128; b: 168 of 480; c: 4 of 4; d: 12 of 44), as in record v6.
- Bench (sign-off's bench item): 15 of 15. The worst AHB wait is 11 ``hclk`` cycles (10 on most
  tests), within the interface's 12; the RTL at 02d4316 gave 11 (8 on most tests).

- ``make ci`` in the working checkout at commit 2fdc35b (THREADS=4, beside s21): sign-off's lock,
  design, bench (15 of 15), coverage (3 of 3) and mutants (2 of 2) pass. Mutant survivors: 10
  (``u_ana_mod.slot_block_q`` never reset, not in v6's list), 21, 90, 100, 101 and 107 (as in v6).
  Of the 16 steps, 14 passed; four-state-rtl and its fault twin failed to build, since both sides of
  the register crossing now have a conditional between two enum values, so they come in through Yosys,
  which wrote a bitwise multiplexer that Icarus does not know. Commit 8958ceb maps it in the conversion
  (``bwmuxmap``), and both steps then pass (four-state-rtl 1,000 checks; the twin fails as it must).

Not run here: every layout check; the layout run s21 started from synthesis at this commit.

Open
----

- Table writes and the address select. In ``chn_ana_mod``, ``chn_syn_mod``, ``chn_regroup`` and
  ``chn_eq``, the SRAM address of a table write is selected by a decode of several flops that
  ``rst_n`` clears (``slot_live`` and ``phase``, or ``mod_valid_q`` with ``table_request_q``), and
  the wrapper's input registers, which have no reset, sample address and write decision at the
  same edge. If the clears reach those flops at different times within the setup window of a
  writing edge, the decode can pulse and the word can go to a mix of the two addresses. It needs a
  reset skew that no check measures, and its mend, a write decision and address taken one cycle
  ahead into flops without reset, changes the table ports' timing. It is listed, not mended.
- Mutant survivor 10 (``u_ana_mod.slot_block_q`` never reset) needs a better test; none was written.
