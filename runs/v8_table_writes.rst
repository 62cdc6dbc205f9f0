Record v8: table writes that rst_n meets
========================================

Commit b029281 (RTL) and 865d4c7 (test). What was changed, the runs made on it, and what is
still open.

Fault
-----

In front of each table memory, the data path's read selected the SRAM address and held off an
AHB write. It was decoded from flops that ``rst_n`` clears: ``slot_live && !phase[0]`` in
``chn_ana_mod`` and ``chn_syn_mod``, ``slot_live && (phase == 3'd0)`` in ``chn_regroup``, and
``mod_valid_q`` in ``chn_eq``. The memory wrapper's input registers have no reset. When the
clears reach the decode flops at different times around a ``clk`` edge, the select can pulse on
or turn off while a write is pending. The write decision then goes through and the address
register's bits each take the read address or the write address, so a word that was never
written changes, also in the bank in use.

Change
------

The read decision is now a flop without reset, loaded a cycle ahead with the value that the
decode would have in the next cycle: ``route_read <= slot_go``, ``lane_read <= slot_go ||
(slot_live && phase[0] && phase != 7)``, and ``sample_read <= mod_valid``. The select is then
static at every edge at which a write can be registered, and the address of a write comes from
``table_addr_q``, which has no reset either. ``rst_n`` can only decide whether the write is
performed. Assertions ``route_read_ahead``, ``lane_read_ahead`` and ``sample_read_copy`` hold each
flop to the decode that it replaces outside reset and test mode. The table access timing and
the data path's schedule are unchanged.

Runs
----

THREADS=4, at commit 865d4c7 in a separate checkout.

=============================================  ============================================
Run                                            Result
=============================================  ============================================
bench (sign-off's bench item, at b029281)      15 of 15 pass
reset race test, cases a to f and bound        pass, 73 s; case f 84 trials
case f on the RTL before the mend              fails in 34 of 84 trials
(``make reset-race-table-fault``)              (other word changed: route 10, cos_ana 10,
                                               cos_syn 9, eq_coef 5), so the twin passes
``make reset-race-fault``                      passes (a 80 of 128, b 168 of 480, c 4 of 4,
                                               d 12 of 44 failing on the unmended RTL)
``make reset-race-copy-fault``                 passes (e fails in 144 of 576)
=============================================  ============================================

Case f on the mended RTL: route, cos_ana and cos_syn 24 trials each (written word old in 12,
new in 12), eq_coef 12 trials (old in 12). In none of the 84 trials did the early clear change
the wrapper's inputs. On the old RTL every one of the 84 trials changed them, and some torn
writes landed in bank 0 (route word 99, for one). Seeds 2 to 4 gave the same verdicts (34 or 35
of 84 failing on the old RTL).

Weaknesses of case f
--------------------

- Only the decode flop named above is cleared early. ``table_request_q``, ``table_busy`` and
  ``table_write_q`` are cleared with ``rst_n`` after the edge. On the mended RTL they can change
  only whether the write happens, not its address, and the case does not race them.
- Write data and mask registers are not split, since they do not depend on the decode flops.
- Verilator's ``$assertoff`` does not take a scope, so every assertion of the design is off from
  the early clear until ``rst_n`` ends (about 300 ns a trial). The mended RTL's three new
  assertions fail once a trial when left on, as the early clear of a flop breaks the equality
  they state.
- The stream stops when ``rst_n`` falls, so the core has not run on bank 0 when the table is
  read back.

Sign-off's lock, design, bench, coverage and mutants items at commit 0b9aae9 (RTL as at b029281,
``-j 4``, beside the layout run s22): all pass (bench 15 of 15, coverage 3 of 3, mutants 2 of 2),
with the survivors of record v7 and no new one: 10, 21, 90, 100, 101 and 107.

Survivor 10 (``u_ana_mod.slot_block_q`` never reset) was read again on this RTL. The register loads
at every ``slot_go``, and the first lane read after a reset comes one edge after the first
``slot_go`` (``lane_read <= slot_go``). The tags that it feeds are taken only with a valid word
(``read_pipe``, which has a reset). By that reading no run can tell the mutant from the design,
but this was not proven, and the survivor stays listed.

Not run here: every layout check. Layout run s22 lays out this RTL from synthesis.
