Runs b2, s1 and s2: first full pass and the whole sign-off runs
===============================================================

Run b2 is the committed flow from the placement of run p8 to GDS. Run s1 is the whole sign-off
command on the GDS of the trial run b1, with the functional workload, and its second run with
the random-pattern shift workload (power and IR only, same limits). Run s2 is the same on the
GDS of b2. Every item that fails stands in ``signoff/pending``.

Run b2
------

=============================================  ===============================
Stage                                          Figure
=============================================  ===============================
placement (p8), slow setup                     -0.169 ns, ideal clocks
after the tree, slow setup                     -0.370 ns
TAP branch                                     5 delay cells, 4.118 ns against 4.113 ns
after repair at the tree                       -0.935 ns setup, hold +0.014 ns
hold buffers, func / shift / capture / route   766 / 39 / 100 / 251
after test-mode hold repair                    -0.296 ns (scan ports aside)
global route, before and after repair          -2.877 ns, then -1.438 ns
detailed route                                 0 violations, 12 iterations
antennas after routing                         0 nets
extracted, slow setup / hold                   -1.056 ns / -0.122 ns
extracted, fast hold                           -0.091 ns
=============================================  ===============================

The first detailed route of b2 ended in ``DPL-0036``: the antenna diodes found no room among
the filler cells, and the routed database was not written. The stage now saves the routed
database first and removes the fillers around each round of diodes. The first try of repair
at global route crashed in ``remove_buffers`` (signal 11 in the router's net removal), so
rebuffer chains are no longer removed there.

``make check-layout`` on b2 with its extracted parasitics::

    utilization 57.1% (cells 1263481 um2, macros 878581 um2, core 3749848 um2)
    hold buffers 1.92% of the cell area (1485 cells, 24249 um2)
    clk slow: 8707 registers, earliest 3.333 ns, latest 4.185 ns, mean 3.732 ns, skew 0.852 ns
    hclk slow: 100 registers, skew 0.017 ns, insertion 0.855 ns
    tck slow: 79 registers, skew 0.256 ns, insertion 4.328 ns
    FAIL: clk skew at slow is 0.852 ns, over 0.60 ns

Run s1 on b1
------------

b1 predates the fixes of its own record (no TAP branch delay, no repair after global route),
so its timing and electrical results do not stand for the design. It was run whole to find
what the sign-off command finds on a routed GDS of this block.

============  ===========  ====================================================================
Check         Result       Figure or reason
============  ===========  ====================================================================
lock, design  pass
size          pass         88,151 synthesized cells
bench         pass         15 of 15, 8 cycles per sample
coverage      pass
mutants       pass         both draws caught (2 of 2 items)
structure     pass         the unread AHB and sample inputs listed
equiv         pass         compared with scan_en and test_mode at 0
rtl           open         merged registers have no RTL partner (m_axis_tdata[1] equals bit 0)
crossings     pass         15 listed crossings
gatesim       pass         every run on both netlists, the MBIST run included
placement     pass
macros        pass
grid          pass
routing       pass         no marker, open or short
antenna       open         21 nets over the ratio, up to 249.6 against 200
parasitics    pass
corners       pass
slack         open         func setup -4.13 ns (MBIST mask path), hold -0.16 ns in every mode
electrical    open         56 slew and 28 capacitance misses at slow, worst 4.6 ns and 526 fF
clocks        open         clock-pin slew 194 ps at typical (6 pins); tck port registers in
                           shift and capture 2.96 ns from the mean
sdc           fail         set_max_delay of 30 ns against 8 ns (since removed)
exceptions    pass
constrained   pass
power         pass         functional workload
ir            pass         0.90% on each rail against 1.6%
lvs           pass         SRAMs as the kit's black boxes
drc           not ended    the extra decks had run over 90 minutes when this record was made
============  ===========  ====================================================================

Items marked pass here failed in the run only on stale rows of ``signoff/pending``, which
named checks that had not run before. The rows have been removed.

The second run, with the shift workload: power 61.4 mW, static drop 0.79%, both pass.

Run s2 on b2
------------

The whole sign-off on the GDS of b2, with the functional workload:

- pass: lock, design, size, structure, bench, coverage, mutants, placement, macros, grid,
  routing, antenna, parasitics, corners, crossings, equiv, gatesim, power, IR (0.92% on VDD,
  0.91% on VSS), exceptions, constrained, sdc and LVS (14 of 14, SRAMs as black boxes)
- open, in the pending list: slack (func setup -1.488 ns at slow, from
  ``u_syn_mod.u_lanes.element_q[11]_reg`` to ``product_q[0][22]_reg``, 101 endpoints; hold
  -0.086 ns at slow, 20 endpoints), electrical (5 slew and 8 capacitance pins over at slow,
  worst 2.906 ns at a group gate's enable and 384 fF), clocks (28 of 32 items) and rtl
- DRC: the run was stopped by the end of the session before the decks ended, and DRC was run
  again on its own (``--only drc``, run s3)

Worst paths by mode in s2 (sign-off's reports, slow unless named):

=======  =====  ==========  =====================================================================
Mode     Check  Slack (ns)  Path
=======  =====  ==========  =====================================================================
func     setup  -1.488      ``u_syn_mod.u_lanes.element_q[11]_reg`` to ``product_q[0][22]_reg``
func     hold   -0.086      ``u_eq.u_eq_state.write_data_q[13]_reg`` to the macro's ``B_DIN[13]``
func     hold   -0.089      fast: ``eq_data[14]_reg`` to ``u_regroup.eq_data_q[14]_reg``
shift    hold   -0.059      fast: ``u_cfg.cross_wdata[26]_reg`` to ``u_cfg.response_error_reg/SCD``
capture  hold   -0.089      fast: ``eq_data[14]_reg`` to ``u_regroup.eq_data_q[14]_reg``
mbist    setup  -1.488      as in func
mbist    hold   -0.086      as in func
=======  =====  ==========  =====================================================================

Shift and capture meet setup. The second run with the shift workload (``--only power,ir``): 62.16 mW, static drop 0.80% on
each rail, both pass.

Sign-off's own extraction read setup 0.43 ns worse than the flow's on the same database. The
flow now extracts as sign-off does (the kit's OpenRCX rules, its via resistances, the
capacitance scaled by 1.12 and 0.88), and reads -1.488 ns and -0.089 ns on the routed
database of b2, the same figures as sign-off.

The project's checks on the final netlist of b2:

- ``scan-shift-final``: pass. Every chain's length and order as stitched (1075, 1075, 1114,
  1113, 986, 985, 1230 and 1229 flops), one group clocked on each ``tck`` cycle, 50 ns apart.
- ``four-state-final``: fail. ``scan_out[5]`` was unknown in every sample after reset::

      FOUR STATE FAIL at 258.354 ns, clk edge: ... scan_out 00x00000
      FOUR STATE FAIL 1000 unknown samples

  The stitched netlist of b2 fails the same way. Chain 5 ends on
  ``u_regroup.eq_data_q[3]_reg``, which reset clears, but which loads unknown equalizer data on
  the first clock after reset in functional mode. Each ``scan_out`` now leaves through an AND
  gate with ``test_mode`` in place of the buffer, so it is low outside the test modes. The
  stitched netlist of run b4 passes (``FOUR STATE PASS``), and CI runs the four-state
  simulation on the stitched netlist from now on.
