Antenna ratios with each layer's own connectivity (run a1)
===========================================================

Sign-off's antenna item reads the kit's antenna deck, which decides on the whole net whether a gate has a diode.
A driver's diffusion that only a higher metal joins then counts on the lower layers too, although during their
etch the gate is not yet joined to it. The sign-off command's help on closing (section on IHP SG13G2) gives a
stricter copy of the deck, which decides it layer by layer; it names hardened blocks, whose abstracts carry no
antenna figures, as the case where this matters, and says that a ratio up to 220 against the limit of 200 may
stand. The block has no hardened block, but its SRAM macros bring their own internal wiring to every input pin.

``scripts/antenna_strict.sh`` makes that deck at run time from the kit's deck (no kit file in the repository),
checks that each of its three edits took, runs it with KLayout, and lists each gate polygon that breaks a rule
with the largest ratio that the rule's items carry. It exits 1 if any gate breaks a rule and 2 if it cannot run;
``make antenna-strict`` runs it on the final GDS. It is not part of ``make signoff``.

Run a1: the script on the clean build's GDS of run s13 (``final.gds`` of the build of commit 4456f61, whose
shapes are b15's), 4 threads, about 45 minutes. It fails: 20 gate polygons break a rule, in 10 pairs of equal
ratio (two polygons of one net's gate each), 8 polygons above 220, worst 235.1. The kit's deck, in sign-off's
antenna item, passes all of them (s13). The rows, by pair, with the instance under the gate (read from the
final database by position):

.. list-table::
   :header-rows: 1

   * - Gate (um)
     - Ratio
     - First layer over 200
     - Under
   * - x 2062.6, y 527.8 to 530.4
     - 235.1
     - Metal3
     - ``syn_state`` (2P 256x32), above its B-port address pins
   * - x 1511.6, y 84.4 to 87.0
     - 232.5
     - Metal4
     - ``cos_syn`` (1P 256x32), above its address pins
   * - x 2062.6, y 523.6 to 526.2
     - 231.3
     - Metal3
     - ``syn_state``
   * - x 1513.1, y 84.4 to 87.0
     - 227.0
     - Metal4
     - ``cos_syn``
   * - x 2086.5, y 527.8 to 530.4
     - 216.0
     - Metal3
     - ``syn_state``
   * - x 2086.5, y 98.4 to 101.0
     - 212.0
     - Metal4
     - ``syn_work`` (2P 256x32, mirrored)
   * - x 870.6, y 438.7 to 441.3
     - 203.9
     - Metal3
     - ``u_regroup.u_route``'s macro (1P 256x16)
   * - x 2062.6, y 94.2 to 96.8
     - 201.3
     - Metal4
     - ``syn_work``
   * - x 1475.4, y 779.3 to 781.8
     - 200.7
     - Metal3
     - a scan flop of ``u_latcoef`` (``sdfrbpq_1``)
   * - x 1024.4, y 473.3 to 475.7
     - 200.0
     - Metal4
     - ``fanout6959`` (``buf_1``)

Eight of the ten nets end at gates inside SRAM macros, 48 to 54 um above the pin row, at the x of the address
pins (``B_ADDR``/``B_BIST_ADDR`` bits 2, 3 and 5 of ``syn_state`` and ``syn_work``; ``A_ADDR``/``A_BIST_ADDR``
bits 3 to 5 of ``cos_syn``). Which pin of each pair feeds the gate was not traced. The macros' LEF gives
``B_ADDR[2]`` a gate area of 0.20 um2 with 13.1 um2 of internal Metal2 and 1.5 um2 of Metal3, while the deck
reads a gate of 0.91 um2 on that net and a cumulative Metal2 ratio of about 87; the router's antenna check reads
the LEF's figures, which is the likely reason why it repaired nothing there (not shown further). The fix would be
an ``sg13g2_antennanp`` diode beside each such macro pin, joined below the layer that breaks the rule, on the
routed database; it was not made. The row stays open in the README.

Run a2: the same script on s14's GDS (the flow with ``eco_stream``, record e6), 4 threads: the same 20 gate
polygons at the same ratios (worst 235.1), since neither ECO touched those nets.

Diode trials a3 to a6
---------------------

``flow/eco_antenna.tcl`` adds an ``sg13g2_antennanp`` at the pins of the gates that the strict check lists
(``flow/antenna_gates.txt``, run a2's table), on the routed database of the sizing, and routes the changed nets
again as the other ECO stages do. The trials ran by hand in scratch build folders, each from the ``eco_size``
database of s15's clean build (a3 and a4 from trial t3's, which is byte-identical to it), with ``finish``, the GDS
and ``scripts/antenna_strict.sh`` (4 threads) after the stage. None of them is in the flow.

- a3, 4 threads: a diode at each of the 296 SRAM address pins, placed outside the macro's 20 um halo at the
  pin's place. The rows there are 92 to 100% full (138 to 157 um of cells in each 150 um of row below
  ``syn_state``'s pins), and the legalizer moved 237 of the diodes more than 48 um from their pins, up to 100 um.
  Stopped before routing.
- a4, 4 threads: diodes only at the listed gates, at the input pins nearest to each gate along x (with the other
  pin of each address pair), and legalized: 15 diodes, 35 to 98 um from their pins; two gates, under a flop and
  under ``u_route``, lie nearest to clock pins and were left. Routed clean, setup +0.030 ns and hold +0.031 ns
  as before. Strict check: 12 gate polygons (6 nets) left of 20, 4 above 220, worst 235.1: the gates of
  ``cos_syn`` (232.5 and 227.0), ``syn_work``'s 212.0 and ``fanout6959``'s 200.0 are cleared, the three of
  ``syn_state`` (235.1, 231.3, 216.0) and ``syn_work``'s 201.3 are not, at the same ratios.
- a5, 8 threads: as a4, with each diode put into the nearest of 12 rows by its pin that had room once their
  cells moved aside (85 cells moved by up to 60 um): 15 diodes 24 to 57 um from their pins, 209 nets routed
  again, clean, setup +0.029 ns and hold +0.031 ns. Strict check: the same 12 polygons at the same ratios.
  The final DEF shows ``syn_state``'s ``B_ADDR[2]`` and ``B_ADDR[5]`` diodes joined to their pins on Metal2 and
  Metal3, so the diodes were joined below the first layer that broke the rule, and the gates were not on those
  nets.
- The gates' own pins, traced in the macros' layouts (``scripts/gate_pins.py``: poly, contacts, Metal1 to Metal4
  and their vias joined by KLayout, the net named by its pin label): ``syn_state``'s gates at x 2062.6 and
  2086.6 um are on ``B_ADDR[7]``, ``B_ADDR[6]`` and ``B_ADDR[4]``, up to 25 um along the edge from the pins that
  a4 and a5 chose; ``cos_syn``'s on ``A_BIST_ADDR[5]`` and ``A_ADDR[5]``, which a4 and a5 had among theirs;
  ``syn_work``'s on ``B_ADDR[5]`` and ``B_ADDR[7]``; ``u_route``'s on ``A_ADDR[0]``, not on the clock pin; the
  flop's on its ``CLK``, a clock net; ``fanout6959``'s on its ``A``.
- a6, 8 threads: the stage with that tracing (commit 3ad0ac5), 9 diodes on 9 nets (the flop's clock pin left),
  24 to 56 um from their pins, 161 nets routed again, clean; routed and extracted, setup +0.032 ns and hold
  +0.031 ns (the final database reads the same). Strict check on its GDS: 2 gate polygons of 1 net left, the
  flop's ``CLK`` at 200.7, none above 220; the nine nets with diodes are cleared. The final database is sha256
  fd9e9194... The stage is in the flow after ``eco_size`` from commit 7244555; DRC with the kit's main and
  extra rules on a6's GDS (s18) was started in a run of its own and is not recorded here.
- s17 (``runs/s17_signoff.txt``): ``make signoff`` with the stage in the clean checkout; its ``eco_antenna`` and
  final databases are byte-identical to a6's, and its GDS differs from a6's only in the dates of 1,351 library and
  structure records, so a6's strict check holds for s17's shapes. Sign-off's antenna item passes on it.
