r1: RTL comparison and flops merged in synthesis
================================================

The ``rtl`` check of sign-off run s2 (on the layout of b2) compares the final netlist with the
RTL register by register. It failed on one output, 559 registers and 700 macro inputs, and found
no netlist partner for 581 registers of the RTL. We repeated it on a netlist from the flow's own
synthesis of the current RTL, then on three versions of ``flow/synth.tcl``.

How it was run
--------------

Each netlist was synthesized in its own folder and taken through ``flow/floorplan.tcl`` only,
because the check writes its final netlist from the database in ``files.odb``. That database
has the synthesized logic with ABC's buffers removed, and no scan flops, chains, tree or repair.
A temporary copy of ``signoff/squall_chn.toml`` pointed ``files.synth`` and ``files.odb`` at these
files and had no ``files.gds``, and each check ran with ``signoff run ... --only rtl``. The
netlist from the flow's unchanged synthesis reproduced the s2 failure:

.. code-block:: text

    OPEN  rtl          3 of 6 items passed, 986 s
        fail outputs: 1 of 56 outputs differ from the RTL: m_axis_tdata[1]
        fail registers: 558 of 9370 registers' next states differ from the RTL: table_addr[0], ...
        fail macros: 700 of 2588 macro inputs differ from the RTL: u_syn_mod.u_cos_syn.g_macro.u_macro/A_BIST_ADDR[0], ...
        note: 581 registers of the RTL have no partner: u_axis_out.entry[1][1], u_axis_out.entry[2][1], ...
        note: 21 registers of the final netlist have no partner: u_ana_lattice.u_ana_state.expect_pipe[1], ...

Cause
-----

Every failing point traces back to an RTL flop that synthesis folded into another flop or
renamed. The check leaves such a flop without a partner, and its free start value then reaches
every register and macro pin that it feeds. Four steps of Yosys's ``synth`` did this:

- ``opt_merge`` merged flops with equal inputs, 371 times in one synthesis (from its debug
  log). Most are the input registers that each SRAM wrapper keeps for its macro. The BIST
  registers (``bist_addr_q``, ``bist_data_q``, ``expect_pipe``) of all wrappers on one clock
  became one set, and the table write data and masks were shared between macros. In the MBIST
  unit ``bist_ren`` merged with ``bist_check`` and ``bist_expect`` with ``bist_data``. Bits 1
  and 0 of ``out_data`` merged because the output word ends in 00 or 11, and ``in_word[1]``,
  ``entry[*][1]`` and the head bit behind ``m_axis_tdata[1]`` then merged in turn. The output
  word is only 3 of the 581 flops, not the whole cause as the pending note supposed.
- ``wreduce`` folded flop bits whose inputs are copies of a lower bit (``com_data_q[15:14]``,
  the rotators' ``*_high[24]``, the work RAMs' ``write_mask_q``).
- ``memory_share`` widened the register arrays, so that ``index_pipe[1][0]`` came out as
  ``index_pipe[0][4]``.
- ``fsm`` recoded ``u_cfg.u_core.state`` from two bits to one-hot (``state[2]_reg``), and every
  register behind the register block then differed.

Gate simulation passed in s2 and on the fixed netlist, as expected, since these flops agree
once reset has acted. The check's
help says that merged registers are handled. In these runs even a merged pair with the same
reset and the same input (``bist_ren`` and ``bist_check``) got no partner. We did not test the
check further, and the fix does not depend on it.

Fix
---

``flow/synth.tcl`` runs the steps of ``synth`` one by one, with ``-keepdc`` on every ``opt``
and on ``wreduce``, ``memory -nomap -nowiden`` and no ``fsm`` pass. A plain ``opt_dff`` at the
end still removes flops with a constant input, as ``synth`` did. Every RTL flop is then a
netlist flop with its RTL name. The SRAM wrappers' input registers stay one set for each
macro, which is what the RTL describes, so they can be placed next to their own macros.

Before and after
----------------

Each row is a netlist from the current RTL, checked as described above.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Items passed
     - Outputs differ
     - Registers differ
     - Macro inputs differ
     - RTL flops without partner
   * - flow before the fix
     - 3 of 6
     - 1
     - 558 of 9370
     - 700 of 2588
     - 581
   * - ``opt -keepdc`` only
     - 4 of 6
     - 0
     - 397 of 9615
     - 215 of 2588
     - 43
   * - and ``wreduce -keepdc``, ``-nowiden``, final ``opt_dff``
     - 5 of 6
     - 0
     - 151 of 9656
     - 0
     - 0 (netlist ``state[2]_reg`` alone)
   * - and no ``fsm`` (committed)
     - all 7 comparison items
     - 0
     - 0 of 9661
     - 0
     - 0

With the committed synthesis the check reads:

.. code-block:: text

    registers pass 9239 of 9661 registers' next states proved equal to the RTL
    macros pass 2588 of 2588 macro inputs proved equal to the RTL
    random pass 0 differences from the RTL in 64 random runs of 20000 cycles
    note: not a full proof: 422 of 31165 compare points rest on 20000 random cycles (u_ana_lattice.u_rotator.cos_a_high[10], ...)

Its only failing item is ``pending/*``, because nothing fails under the pending row any more.
The row stays until a layout built with this synthesis has passed the check.

On the same netlist and database, ``gatesim`` (20 of 20), ``size`` and ``equiv`` pass.
``structure`` fails only on the unread ``scan_in`` and constant ``scan_out`` ports, which the
flow stitches after placement.

Cost
----

=====================================  ====================  ====================
Figure                                 Before                After
=====================================  ====================  ====================
flops                                  8,886                 9,434
synthesized cell area                  1,210,673 um2         1,236,233 um2
cell area at the floorplan             821,314 um2           850,342 um2
core from ``flow/floorplan.tcl``       2449.4 x 1530.9 um    2473.4 x 1545.9 um
die area                               3,836,721 um2         3,911,710 um2
=====================================  ====================  ====================

The floorplan still sizes the core from the cell area, so the die would exceed the goal of
3,840,000 um2. If the outline stays at 2449.4 x 1530.9 um, the floorplan's planned utilization
(cell area times 1.35, plus the macros) rises from 53.0% to 54.0%.

Not checked
-----------

- The check ran on the floorplan database, not on a placed, stitched and routed layout.
- Placement, timing, scan stitching and the four-state simulations have not been run on this
  synthesis.
- The 422 points in the rotators' multipliers rest on random cycles, not on a proof.
