Run e2: the placement estimate against the extraction of b4
===========================================================

Run b4 reads -2.290 ns functional setup at slow after detailed routing, extracted as at sign-off. Its
placement, run p8, read -0.169 ns on the placement estimate and -2.098 ns on the trial global route. We timed
the 20 worst functional setup endpoints of b4's extraction in several parasitic views, split the difference
into its causes and fitted new estimate values (``flow/estimate_rc.tcl``, not yet sourced by any stage).

The placement estimate misses the detours of the nets that cross the ``cos_syn`` macro. They make 87% of
the gap on these paths, and no per-length value can put them back. The global route estimate sees the
detours, and with fitted layer values it reads within 0.44 ns of the extraction on every one of the 20 paths.

Views
-----

Every view is the slow corner in functional mode (``constraints/func.sdc``, propagated clocks where a tree
exists). The routed views time each path through the same pins with the same edges as the extraction.
``groute.odb`` differs from ``route.odb`` only by antenna diodes and fillers. ``place.odb`` has neither the
clock tree nor the later repairs, so its column is the worst path between the same two registers, which
often runs through other cells.

=================  ==============  ======================================================  ========  ========
View               Database        Parasitics                                              WNS (ns)  TNS (ns)
=================  ==============  ======================================================  ========  ========
extracted          ``route.odb``   ``route_slow.spef`` as at sign-off                      -2.290    -47.1
global             ``groute.odb``  global route estimate, kit values (``setRC.tcl``)       -1.944    -33.1
placement          ``groute.odb``  placement estimate, kit values                          -0.499    -5.7
placed             ``place.odb``   placement estimate, kit values, ideal clocks            -0.169    -0.8
placed_global      ``place.odb``   trial global route of ``flow/report.tcl``, kit values   -2.098    -76.7
fit                ``groute.odb``  placement estimate, wire values of ``estimate_rc.tcl``  -0.606    -9.2
fit_crossing       ``groute.odb``  as fit, with ``estimate_placement`` (425 um)            -1.205    -23.6
fit_macro_detour   ``groute.odb``  as fit, each net across a macro at its routed length    -1.855    -37.3
fit_detour         ``groute.odb``  as fit, every net at its routed length                  -2.116    -38.7
global_fit         ``groute.odb``  global route estimate, layer values of the new file     -2.585    -67.3
placed_global_fit  ``place.odb``   trial global route, layer values of the new file        -2.953    -86.2
=================  ==============  ======================================================  ========  ========

In fit_macro_detour and fit_detour each listed net is estimated again with its wire RC scaled by its routed
length in ``route.odb`` over its Steiner length, so those two views know the real lengths and serve only to
split the gap.

The paths
---------

Fourteen endpoints are ``u_syn_mod.u_lanes.product_q[0][*]`` and six are ``syn_coef[*]``. Every path but the
one to ``syn_coef[16]`` holds at least one net whose pins lie on both sides of a macro.

===  ========================================  =========  ======  =========  ======
#    endpoint                                  extracted  global  placement  placed
===  ========================================  =========  ======  =========  ======
1    u_syn_mod.u_lanes.product_q[0][21]_reg/D  -2.290     -1.532  0.486      0.492
2    u_syn_mod.u_lanes.product_q[0][63]_reg/D  -1.901     -1.081  2.569      1.023
3    u_syn_mod.u_lanes.product_q[0][61]_reg/D  -1.845     -0.888  2.667      1.120
4    u_syn_mod.u_lanes.product_q[0][62]_reg/D  -1.811     -0.938  2.725      1.110
5    u_syn_mod.u_lanes.product_q[0][22]_reg/D  -1.499     -1.449  0.823      0.273
6    syn_coef[10]_reg/D                        -1.440     0.010   0.987      2.062
7    syn_coef[9]_reg/D                         -1.412     0.110   0.199      0.483
8    u_syn_mod.u_lanes.product_q[0][60]_reg/D  -1.406     -0.539  3.105      1.453
9    u_syn_mod.u_lanes.product_q[0][59]_reg/D  -1.361     -0.497  3.115      1.542
10   syn_coef[5]_reg/D                         -1.323     0.170   0.768      2.038
11   syn_coef[16]_reg/D                        -1.266     0.291   0.177      1.106
12   u_syn_mod.u_lanes.product_q[0][58]_reg/D  -1.193     -0.327  3.302      1.654
13   u_syn_mod.u_lanes.product_q[0][29]_reg/D  -1.079     -0.837  1.386      0.151
14   u_syn_mod.u_lanes.product_q[0][27]_reg/D  -1.041     -0.781  1.438      0.343
15   u_syn_mod.u_lanes.product_q[0][31]_reg/D  -1.032     -0.778  1.436      0.193
16   u_syn_mod.u_lanes.product_q[0][57]_reg/D  -0.968     -0.079  3.537      1.845
17   u_syn_mod.u_lanes.product_q[0][53]_reg/D  -0.901     0.096   2.685      1.871
18   u_syn_mod.u_lanes.product_q[0][25]_reg/D  -0.888     -0.628  1.570      0.487
19   syn_coef[3]_reg/D                         -0.881     0.688   0.986      2.115
20   u_syn_mod.u_lanes.product_q[0][56]_reg/D  -0.839     -0.138  3.055      1.921
all  mean error                                0.000      0.862   3.170      2.483
all  largest error                             0.000      1.569   4.536      3.503
all  within 0.3 ns                             20         5       0          0
===  ========================================  =========  ======  =========  ======

The cell delays carry most of the difference. The same cells drive loads up to ten times larger once
routed, as the largest nets on the paths show (lengths in um, loads in pF). The placed column is the net of
the same driver pin in ``place.odb``, where it exists.

==  ====================  =================  ====================  =================
#   extracted cell / net  global cell / net  placement cell / net  placed cell / net
==  ====================  =================  ====================  =================
1   8.716 / 1.069         8.208 / 0.893      6.890 / 0.231         7.012 / 0.109
2   9.236 / 0.200         8.507 / 0.150      5.005 / 0.032         6.655 / 0.034
3   9.119 / 0.202         8.294 / 0.145      4.856 / 0.034         6.508 / 0.036
4   9.085 / 0.204         8.323 / 0.150      4.794 / 0.034         6.517 / 0.036
5   8.239 / 0.571         8.230 / 0.569      6.611 / 0.094         7.231 / 0.102
6   8.307 / 0.487         7.178 / 0.255      6.515 / 0.154         5.523 / 0.150
7   8.102 / 0.271         6.897 / 0.150      7.127 / 0.144         7.140 / 0.112
8   8.767 / 0.194         8.012 / 0.141      4.495 / 0.023         6.220 / 0.024
9   8.757 / 0.192         7.992 / 0.140      4.513 / 0.022         6.165 / 0.024
10  8.434 / 0.216         7.097 / 0.113      6.548 / 0.185         5.518 / 0.179
11  8.128 / 0.152         6.810 / 0.066      7.114 / 0.126         6.518 / 0.090
12  8.590 / 0.192         7.828 / 0.140      4.326 / 0.022         6.048 / 0.024
13  7.960 / 0.761         7.774 / 0.698      6.214 / 0.062         7.475 / 0.105
14  7.918 / 0.761         7.723 / 0.697      6.170 / 0.062         7.283 / 0.105
15  7.896 / 0.761         7.703 / 0.698      6.148 / 0.062         7.416 / 0.105
16  8.349 / 0.191         7.561 / 0.139      4.076 / 0.022         5.841 / 0.024
17  8.337 / 0.107         7.427 / 0.074      4.898 / 0.027         5.833 / 0.030
18  7.762 / 0.759         7.558 / 0.697      6.030 / 0.061         7.131 / 0.104
19  8.218 / 0.165         6.769 / 0.071      6.451 / 0.170         5.433 / 0.166
20  8.201 / 0.144         7.587 / 0.099      4.495 / 0.021         5.743 / 0.024
==  ====================  =================  ====================  =================

===================  ======  =====  ====  =======  ======  ======  ================  ==============  ===========  ==============  ===========  ===========
driver               paths   loads  hpwl  Steiner  global  routed  Metal2/3/4/5      extracted load  global load  placement load  placed load  extracted R
===================  ======  =====  ====  =======  ======  ======  ================  ==============  ===========  ==============  ===========  ===========
fanout3756/X         9 (2)   6      305   305      2440    2388    549/859/598/382   0.496           0.408        0.069           0.075        1968
rebuffer15498/X      1 (5)   4      313   314      2452    2414    161/515/1005/732  0.421           0.364        0.061           n/a          2075
rebuffer15547/X      5 (1)   2      181   181      2366    2351    24/642/1039/646   0.413           0.360        0.040           n/a          1756
rebuffer8355/X       5 (1)   2      226   226      2042    1902    121/339/707/735   0.406           0.293        0.046           0.049        1963
wire9148/X           1 (6)   1      237   237      1869    1830    68/171/624/967    0.395           0.237        0.044           0.044        1965
wire15447/X          1 (1)   2      754   754      1891    1870    4/149/678/1039    0.373           0.237        0.134           n/a          1574
syn_coef_bank_reg/Q  3 (6)   3      829   829      2061    2022    239/184/773/826   0.369           0.287        0.151           0.005        1669
wire9200/X           1 (7)   1      235   235      1129    1110    34/138/594/344    0.227           0.164        0.043           0.043        1172
_102418_/Y           7 (2)   1      188   188      1152    1107    235/139/441/292   0.219           0.174        0.036           n/a          1169
wire13403/X          3 (6)   2      262   262      1006    979     31/176/571/202    0.199           0.160        0.051           0.052        1194
_100005_/Y           5 (1)   3      242   246      803     788     4/17/552/215      0.193           0.123        0.049           n/a          729
wire9185/X           1 (10)  2      257   257      812     807     29/30/537/211     0.182           0.123        0.048           0.045        634
===================  ======  =====  ====  =======  ======  ======  ================  ==============  ===========  ==============  ===========  ===========


Cause
-----

**Detours around the macros.** Most of these nets have their driver west of ``cos_syn`` (x about 1,300 um)
and their loads east of it (x 1,480 to 1,540 um), within the macro's height (y 291 to 708 um). A half perimeter of
180 to 310 um becomes 1.8 to 2.4 mm in the global route, and the detailed route follows the guides within
7%. The guides of ``net15546`` (``rebuffer15547/X``) run west to x = 886 um and down to the south core edge
before they come back east. Over the whole design the detours are confined to such nets
(``scripts/net_fit.py``, Steiner length from the kit's placement estimate):

===============================================  =====  ==========  ================  ===============  =============  ===============  ==============  ================  ===============
nets                                             count  Steiner mm  routed / Steiner  median extra um  mean extra um  C fF/um Steiner  C fF/um routed  R ohm/um Steiner  R ohm/um routed
===============================================  =====  ==========  ================  ===============  =============  ===============  ==============  ================  ===============
signal                                           66274  4024.5      1.08              1                5              0.200            0.186           2.92              2.71
clock                                            2858   605.8       0.91              -10              -18            0.181            0.198           1.79              1.96
signal, Steiner 0-50 um, not across a macro      45360  675.3       1.04              0                1              0.191            0.185           6.75              6.52
signal, Steiner 50-200 um, not across a macro    14695  1680.4      1.04              3                4              0.190            0.184           2.65              2.56
signal, Steiner 200-400 um, not across a macro   5556   1378.9      1.03              3                7              0.191            0.187           1.64              1.60
signal, Steiner over 400 um, not across a macro  246    162.9       1.04              6                30             0.187            0.179           1.10              1.05
signal, not across a macro                       65857  3897.5      1.03              1                2              0.191            0.185           2.94              2.85
signal, across a macro                           417    127.0       2.40              305              425            0.485            0.202           2.34              0.98
across u_ana_state                               47     16.2        2.37              540              471            0.461            0.195           1.81              0.76
across u_rg_buf0                                 7      7.8         1.16              153              181            0.233            0.201           0.78              0.67
across u_route                                   57     17.1        1.72              197              214            0.347            0.202           1.71              1.00
across u_syn_state                               31     8.5         1.89              218              244            0.359            0.190           1.72              0.91
across u_cos_syn                                 275    77.4        2.73              335              487            0.559            0.205           2.82              1.03
===============================================  =====  ==========  ================  ===============  =============  ===============  ==============  ================  ===============

Only 28 signal nets pass over ``cos_syn`` on Metal5 (``scripts/macro_crossings.py``), although the grid's
Metal5 covers 49% of the macro's height there (the via landings of the TopMetal1 pair that drops onto its
flat Metal4 bars), so several hundred tracks are free. The global router therefore gives the island far
less capacity than its free tracks suggest. We did not read the router's capacity map, so this is the
likely reason and not a measured one. The wide macros cannot be crossed north-south at all, since Metal5
runs east-west and they block Metal1 to Metal4.

**Per-length RC.** This is a small part, and it works in the other direction for resistance. Away from the
macros, the extraction at slow has 0.191 fF per um of Steiner length against the kit's 0.173 (10% more).
The kit's OpenRCX rules give 0.44 ohm/um on Metal2 to Metal5, and ``extract_corners`` gives 20 ohm per cut,
so a long net reads 0.71 ohm/um plus 56 ohm per pin, where ``setRC.tcl`` has 2.07 ohm/um. The placement
estimate is therefore pessimistic on resistance. The global route estimate has the kit's layer values,
whose Metal5 capacitance (0.086 fF/um) is less than half the extraction's (the fit per layer is below), so
it reads the detoured nets on Metal4 and Metal5 15 to 40% light and misses by up to 1.57 ns.

**Buffering.** The placed paths through the same registers carry as many buffers as the routed ones or
more (3 to 18 against 2 to 18), and under the same placement estimate the placed netlist, with ideal
clocks, reads 0.69 ns worse than the routed one on average. Nothing that later stages removed accounts for the gap. The long-wire
buffers of the placement stage are set by Steiner length (250 um), so they cannot see a detour: the
181 um net of ``rebuffer15547`` is routed 2.35 mm from a buffer at its west end.

The split below takes the placement view to the extraction in steps. Each column is the change in slack
from one view to the next (ns), and the skew column is the part of the last step that is clock skew.

====  =====  ================  =======================  ==============================  =======================  =============
#     gap    placement to fit  fit to fit_macro_detour  fit_macro_detour to fit_detour  fit_detour to extracted  of which skew
====  =====  ================  =======================  ==============================  =======================  =============
1     2.776  0.139             2.092                    0.371                           0.175                    -0.007
2     4.470  0.099             4.324                    0.001                           0.045                    0.106
3     4.512  0.104             4.324                    0.001                           0.084                    0.106
4     4.536  0.107             4.324                    0.033                           0.072                    0.102
5     2.322  0.154             2.201                    0.014                           -0.046                   -0.007
6     2.427  0.384             1.905                    0.000                           0.139                    0.060
7     1.611  0.351             0.348                    0.006                           0.906                    0.363
8     4.511  0.099             4.324                    0.023                           0.065                    0.089
9     4.476  0.092             4.324                    0.001                           0.058                    0.089
10    2.091  0.361             1.652                    0.000                           0.078                    0.065
11    1.444  0.364             0.000                    0.078                           1.001                    0.373
12    4.495  0.094             4.324                    0.023                           0.055                    0.089
13    2.465  0.091             2.036                    0.005                           0.332                    0.028
14    2.479  0.088             2.036                    0.005                           0.350                    0.040
15    2.468  0.092             2.036                    0.005                           0.335                    0.029
16    4.505  0.091             4.324                    0.025                           0.065                    0.089
17    3.586  0.145             3.163                    0.006                           0.272                    0.104
18    2.459  0.087             2.036                    0.005                           0.330                    0.040
19    1.867  0.363             1.440                    0.000                           0.063                    0.065
20    3.895  0.100             3.781                    0.013                           0.000                    0.104
mean  3.170  0.170             2.750                    0.031                           0.219                    0.096
====  =====  ================  =======================  ==============================  =======================  =============


Over the 20 paths the gap is 3.17 ns on average: 0.17 ns (5%) per-length RC, 2.75 ns (87%) detours around
macros, 0.03 ns (1%) other detours and 0.22 ns (7%) left over, 0.10 ns of it clock skew. The residue is
largest on ``syn_coef[9]`` and ``syn_coef[16]`` (0.9 and 1.0 ns). Their clock skew is 0.39 ns worse in the
extraction than in the placement estimate of the same tree, and their data nets near the ``route``
macro carry more capacitance than the fit gives them. The global route estimate of the tree has the skew
right (-0.654 and -0.688 ns against -0.664 and -0.698 ns).

Proposal
--------

``flow/estimate_rc.tcl`` is sourced after ``setRC.tcl``. It holds:

- ``set_wire_rc`` for the placement estimate: signal 0.71 ohm/um and 0.191 fF/um at slow (0.150 at fast),
  clock 0.75 ohm/um and 0.181 fF/um (0.142). These are the fits above, and the fast capacitance is scaled
  by 0.88 / 1.12 as in ``extract_corners``.
- ``set_layer_rc`` for the global route estimate: 0.44 ohm/um on Metal2 to Metal5, 20 ohm per cut on Via1
  to Via4, and the capacitance fitted per layer over nets routed over 300 um (below).
- ``estimate_placement``, which replaces ``estimate_parasitics -placement`` and adds 425 um, the mean
  detour, to every net whose pins lie on both sides of a macro and within its span.

======  ===============  =======
layer   share of length  C fF/um
======  ===============  =======
Metal2  0.08             0.155
Metal3  0.20             0.177
Metal4  0.33             0.205
Metal5  0.39             0.185
======  ===============  =======

Before and after, on the same 20 paths:

===  ========================================  =========  =========  ======  ============  ==========  ======  ==========
#    endpoint                                  extracted  placement  fit     fit_crossing  fit_detour  global  global_fit
===  ========================================  =========  =========  ======  ============  ==========  ======  ==========
1    u_syn_mod.u_lanes.product_q[0][21]_reg/D  -2.290     0.486      0.347   -0.545        -2.116      -1.532  -2.585
2    u_syn_mod.u_lanes.product_q[0][63]_reg/D  -1.901     2.569      2.469   0.968         -1.856      -1.081  -1.979
3    u_syn_mod.u_lanes.product_q[0][61]_reg/D  -1.845     2.667      2.564   1.063         -1.761      -0.888  -1.897
4    u_syn_mod.u_lanes.product_q[0][62]_reg/D  -1.811     2.725      2.618   1.117         -1.739      -0.938  -1.841
5    u_syn_mod.u_lanes.product_q[0][22]_reg/D  -1.499     0.823      0.670   -0.782        -1.545      -1.449  -1.936
6    syn_coef[10]_reg/D                        -1.440     0.987      0.603   -0.087        -1.302      0.010   -1.386
7    syn_coef[9]_reg/D                         -1.412     0.199      -0.152  -0.315        -0.506      0.110   -1.051
8    u_syn_mod.u_lanes.product_q[0][60]_reg/D  -1.406     3.105      3.006   1.505         -1.341      -0.539  -1.474
9    u_syn_mod.u_lanes.product_q[0][59]_reg/D  -1.361     3.115      3.022   1.522         -1.303      -0.497  -1.440
10   syn_coef[5]_reg/D                         -1.323     0.768      0.408   -0.351        -1.245      0.170   -1.252
11   syn_coef[16]_reg/D                        -1.266     0.177      -0.187  -0.187        -0.265      0.291   -0.849
12   u_syn_mod.u_lanes.product_q[0][58]_reg/D  -1.193     3.302      3.208   1.707         -1.139      -0.327  -1.265
13   u_syn_mod.u_lanes.product_q[0][29]_reg/D  -1.079     1.386      1.294   0.402         -0.747      -0.837  -1.259
14   u_syn_mod.u_lanes.product_q[0][27]_reg/D  -1.041     1.438      1.351   0.458         -0.691      -0.781  -1.200
15   u_syn_mod.u_lanes.product_q[0][31]_reg/D  -1.032     1.436      1.345   0.452         -0.697      -0.778  -1.201
16   u_syn_mod.u_lanes.product_q[0][57]_reg/D  -0.968     3.537      3.445   1.944         -0.903      -0.079  -1.020
17   u_syn_mod.u_lanes.product_q[0][53]_reg/D  -0.901     2.685      2.540   1.104         -0.629      0.096   -0.743
18   u_syn_mod.u_lanes.product_q[0][25]_reg/D  -0.888     1.570      1.483   0.591         -0.558      -0.628  -1.047
19   syn_coef[3]_reg/D                         -0.881     0.986      0.623   0.027         -0.817      0.688   -0.923
20   u_syn_mod.u_lanes.product_q[0][56]_reg/D  -0.839     3.055      2.955   1.504         -0.839      -0.138  -1.053
all  mean error                                0.000      3.170      2.999   1.924         0.219       0.862   -0.051
all  largest error                             0.000      4.536      4.429   2.928         1.001       1.569   -0.438
all  within 0.3 ns                             20         0          0       0             14          5       17
===  ========================================  =========  =========  ======  ============  ==========  ======  ==========

The wire values alone move the paths by 0.1 to 0.4 ns, and the added 425 um by up to 1.5 ns more, which
still leaves the placement estimate 0.7 to 2.9 ns optimistic. The largest nets on these paths were detoured
by 0.9 to 2.2 mm, two to five times the mean, so no single figure fits both them and the rest of the
crossing nets. Trials with an earlier set of wire values (1.2 ohm/um) gave the crossing nets 2000 um more,
or eight times their wire RC. Those read the whole design at -9.5 and -16.4 ns, and these paths up to 5.2
and 4.1 ns pessimistic. With each net at its real length (fit_detour) the same wire values bring 14 of the 20 paths within 0.3 ns,
so the per-length values are sound once the length is known.

The target of 0.3 ns is therefore not met by any placement estimate. The global route estimate with the
new layer values meets it on 17 of 20 paths, and its worst miss is 0.44 ns pessimistic on
``product_q[0][22]``. On the whole design it reads -2.585 ns against -2.290 ns. Run on the placement of
p8, the trial global route with these values reads -2.953 ns instead of -2.098 ns. Of the 20 endpoints it
puts ``product_q[0][22]`` and ``product_q[0][21]`` worst (-2.804 and -2.046 ns), fifth and first in b4's
extraction. We propose that the placement stage be judged on that trial route, and that the crossings of ``cos_syn`` be
removed in the floorplan (the lanes' fence of run p4) and not priced into the estimate.

Not checked
-----------

- Hold at fast was not compared path by path. The whole-design figures are -0.127 ns extracted, -0.103 ns
  on global_fit and -0.019 ns on fit.
- ``estimate_placement`` was not used inside a repair. The resizer estimates the nets it changes with the
  plain wire values, so the added length is lost on those nets.
- The values are fitted to one run. The 20 paths all end in the synthesis lanes or the ``syn_coef``
  registers, and the rest of the design is covered only by the fit over every net.
- The router's capacity over ``cos_syn`` was not read.
- The estimated views use ``groute.odb``, which lacks the antenna diodes of ``route.odb``.

Making the tables
-----------------

The tables above are generated. ``scripts/path_views.tcl`` times the paths in one view a session (the
extracted view picks them), ``scripts/net_views.tcl`` writes every net of ``route.odb`` in both the
placement estimate and the extraction, and the Python scripts print the tables::

    export BUILD=/var/cache/squall_chn/b4 VIEWS_DIR=/var/cache/squall_chn/e2/views THREADS=2
    OR="openroad -no_init -no_splash -exit"
    $OR scripts/net_views.tcl
    python3 scripts/net_fit.py $VIEWS_DIR $BUILD/route_slow.spef
    VIEW=extracted $OR scripts/path_views.tcl
    VIEW=global $OR scripts/path_views.tcl
    VIEW=placement $OR scripts/path_views.tcl
    VIEW=placed $OR scripts/path_views.tcl
    VIEW=placement LABEL=fit CROSSING_FACTOR=0 RC_SCRIPT=flow/estimate_rc.tcl $OR scripts/path_views.tcl
    VIEW=placement LABEL=fit_crossing RC_SCRIPT=flow/estimate_rc.tcl $OR scripts/path_views.tcl
    VIEW=placement LABEL=fit_detour CROSSING_FACTOR=0 RC_SCRIPT=flow/estimate_rc.tcl \
        DETOUR_FACTORS=$VIEWS_DIR/detour_factors.txt $OR scripts/path_views.tcl
    VIEW=global LABEL=global_fit RC_SCRIPT=flow/estimate_rc.tcl $OR scripts/path_views.tcl
    python3 scripts/path_table.py $VIEWS_DIR extracted global placement placed --steiner placement \
        --spef $BUILD/route_slow.spef
    python3 scripts/path_table.py $VIEWS_DIR extracted placement fit fit_crossing fit_detour global global_fit
    python3 scripts/path_table.py $VIEWS_DIR extracted --steps placement fit fit_macro_detour fit_detour
    openroad -python -no_splash scripts/macro_crossings.py $BUILD/route.odb

fit_macro_detour is made as fit_detour with ``detour_factors_crossing.txt``, and the placed_global views with
``VIEW=placed_global``. Each session on ``route.odb`` with its extraction took 2.0 GB and about 3.5 minutes on two threads.
