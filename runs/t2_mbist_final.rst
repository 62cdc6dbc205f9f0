t2: MBIST with a stuck bit on the final netlist
===============================================

MBIST must be shown to work on the final netlist. Two simulations cover it: the sign-off
command's gate-level runs of the bench, whose ``mbist`` run starts March C- on fault-free macros,
and the project's own fault test, which now runs on the final netlist as well as on the RTL.

Sign-off gate-level runs in s2
------------------------------

The ``gatesim`` check runs every bench run of ``design.json`` on the synthesized netlist and on
the final netlist, each from three random starts and from all ones, in Verilator with the cells
from their Liberty functions and no delays. In run s2 the final netlist is the command's own
export of the routed database of b2 (``layout/final.v``), flattened by Yosys. The ``mbist`` run
starts MBIST on all 11 macros through the TAP and expects every pass flag set and the failure
fields at 0, tries a second start and the table accesses while it runs, repeats with mask
``4A5``, and then resets, reloads the tables and checks 1700 outputs against the model.

The check passed in s2, and the ``mbist`` run on the final netlist passed from every start::

    PASS  gatesim      20 of 20 items passed, 2107 s

    run mbist, clk period 8.333 ns
    outputs checked 1700, nonzero 393, mismatches 0, worst AHB wait 8 hclk cycles
    BENCH PASS
    - Verilator: $finish at 345us; walltime 27.059 s; speed 12.766 us/s

The kit's SRAM models carry no fault there, so these runs show that the controller, the TAP
path and the BIST ports work in the netlist, but not that a failing macro is found and named.
The sign-off run on the netlist of b4 was still in progress when this record was written and
has not been read.

Fault test on the netlist
-------------------------

``make mbist-fault-final`` runs the fault cases of ``make mbist-fault-sim`` on
``$(BUILD)/final.v`` (``scripts/mbist_fault_netlist.sh``), with the same testbench and the same
SRAM models with a stuck bit. The cells come from the Liberty functions of the slow corner and
the two clock gates from ``scripts/scan_sim_cells.v``, as in the scan shift simulation. The
flops of those models update at the end of the time step, so a register behind a deeper branch
of the clock tree still samples the old value of its driver. Icarus with the kit's cell models
was not used, because there the flops behind the clock tree lose bits unless Q has a delay.
Timing is left to sign-off. The macro instances keep their RTL paths as escaped names in the
netlist, and the fault model finds them under the same names as in the RTL.

Every case gives the same status word as on the RTL, read on run b4's netlist and on the RTL
of commit 56b5b97:

===========================  ===========  ===========  =====================
Case (macro, address, mask)  RTL          b4 netlist   Reported
===========================  ===========  ===========  =====================
no fault, 7FF                ``0001ffd``  ``0001ffd``  all pass
7 (route), 90, 7FF           ``0b4fdfd``  ``0b4fdfd``  macro 7, address 90
6 (rg_buf1), 451, 7FF        ``386defd``  ``386defd``  macro 6, address 451
5 (rg_buf0), 511, 7FF        ``3febf7d``  ``3febf7d``  macro 5, address 511
10 (syn_work), 255, 7FF      ``1ff4ffd``  ``1ff4ffd``  macro 10, address 255
3 (eq_coef), 128, 7FF        ``1007fdd``  ``1007fdd``  macro 3, address 128
8 (cos_syn), 0, 7FF          ``0011bfd``  ``0011bfd``  macro 8, address 0
0 (ana_work), 17, 7FF        ``0221ff9``  ``0221ff9``  macro 0, address 17
6 (rg_buf1), 451, 3BF        ``0000efd``  ``0000efd``  masked, all pass
===========================  ===========  ===========  =====================

The status word holds done, busy, 11 pass flags, the failing macro and the failing address, from
bit 0 up. A run passes only when the bench reads exactly the expected pass flags, macro and
address, and the model has placed the fault, if the case has one, in the named instance and
nowhere else.

``make mbist-fault-final-fault`` must fail on two bad inputs, and did::

    macro7_address90_mask7FF_placed_in_macro10: MBIST_STAT 0b54ffd: done 1 busy 0 pass 3ff macro 10 address 90
    macro7_address90_mask7FF_placed_in_macro10: MBIST FAULT FAIL failing macro 10, expected 7
    macro7_address90_mask7FF_no_fault: MBIST_STAT 0001ffd: done 1 busy 0 pass 7ff macro 0 address 0
    macro7_address90_mask7FF_no_fault: MBIST FAULT FAIL failing address 0, expected 90
    MBIST FAULT FAIL 2 runs
    mbist-fault-final-fault passed

The first places the stuck bit in ``syn_work`` while the bench expects ``route``. The second
places no fault while the bench expects one, and the script expects none placed, so only the
bench's reading of the status fails it.

Both targets were run with ``BUILD=/var/cache/squall_chn/mbist_dev``, whose ``final.v`` is a
link to the netlist of b4, and ``make -o finish`` so that the flow was not run again there.

Run times
---------

With ``THREADS=2``, 9 runs of 59 us each:

==========================  =====  ===========  ==========
Target                      Build  Runs         Whole
==========================  =====  ===========  ==========
mbist-fault-sim (RTL)       34 s   1 s          36 s
mbist-fault-final           209 s  7 s          216 s
mbist-fault-final-fault     213 s  3 s          216 s
==========================  =====  ===========  ==========

Verilator's conversion of the netlist (22 MB, mostly fill cells) takes 130 s of each build, and
the C++ is compiled without optimization. Each target builds its own model.

Not run or not covered
----------------------

- The netlist simulation has no delays. It shows the function of the final netlist, not its
  timing in MBIST mode, which sign-off judges (setup -1.488 ns in ``mbist`` mode in s2).
- Only single stuck-at bits at the eight places listed are injected. Coupling and address
  decoder faults are not modelled.
- ``make signoff`` and CI do not call the two new targets yet. CI builds no final netlist.
- The netlist of b2 was not run through the fault test, and Icarus was not run on any netlist.
