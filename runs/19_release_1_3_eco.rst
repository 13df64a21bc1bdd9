.. ==========================================================================
.. 19_release_1_3_eco.rst: release 1.3 channel mute as a metal-only ECO
.. ==========================================================================

=============================================
Run 19: channel mute as a metal-only ECO
=============================================

Run 19 built release 1.3 (specification, section 13) on release 1.2's final
database of run 18, in a tree that holds run 18's release 1.2 build and the
release 1.3 sources of commit ``d3ede06``. The ECO ran at seven threads,
the count of the closing run's release 1.2 and 1.3 flows, and its views
are the committed ``views_mute/``. The sign-off run and the project's checks
below are that tree's (``signoff run signoff/rxbf_slice_mute.toml -j 8``).
It is a development run, not the closing run: release 1.3 is not signed off
until a whole ``make signoff RECORD=--record`` from a fresh clone and the
release run of the four configurations pass.

1 Spare cells by pin reach
==========================

Release 1.2 placed its spare clusters among the logic and routed over them,
and a spare cannot move out from under a wire. Each pin that the change
could use was measured on the routed 1.2 database against the Metal2 of
every other net: the share of the pin's area where a Via1 landing stays
0.4 um from any other Metal2 shape. A few lines of that map for cluster
13, by the configuration registers::

   spare_13_sdfrbp_0   RESET_B:100% SCD:82% Q:30% CLK:38% D:100% Q_N:0% SCE:100%
   spare_13_sdfrbp_1   RESET_B:58%  SCD:12%[spare_13_low_1] Q:43% CLK:100% D:54% SCE:100%
   spare_13_buf_0      X:8%[spare_13_low_3,u_pass_control/fetch_start[0]] A:100%
   spare_23_buf_0      X:100% A:100%

Pins covered only by the cluster's own tie nets were taken, since those
nets lose pins and are routed again anyway. Cluster 13's ``buf_4`` was not
taken, because its output lies under a held net, and the repeaters are the
``buf_4`` of clusters 23 and 14. On the placed database with estimated
wires, the scan hop out of MUTE1 held by 0.098 ns at the fast corner, so
the cluster's delay cell went onto that hop (0.377 ns).

2 First route: lane 1's Q_N pin
===============================

The first route (41 nets, four threads, scratch tree) left one violation
after three rounds::

   MUTE: round 1, 1 violations, 1 held nets among them: {g_lane\[1\].u_lane/_07073_}
   MUTE: round 2, 1 violations, 0 held nets among them:

   violation type: Short
       srcs: net:g_lane\[1\].u_lane/_07073_ net:lane1_stage6_inverse
       bbox = (1487.9000, 875.9750) - (1488.1000, 876.2650) on Layer Metal2

The short sits at the Q_N pin of lane 1's stage-6 accept register and stayed
after ``_07073_`` was released and routed again, so no landing on that pin
clears the neighbour. Lane 1's gate became ``spare_23_mux2_1``, which passes
``stage6_accept`` on A0 and selects A1, left on its tie net, while MUTE0 is
set. The plan fell to 41 nets (16 new), and the stage-6 Q_N of lane 1 stays
open.

3 Second route
==============

The second route, ``make mute-views`` at seven threads, converged in one
round, with no antenna violation::

   MUTE: 41 nets change (16 new, 25 of release 1.2, 1 tie nets left without loads)
   MUTE: 40 nets to route, 1 wires removed
   MUTE: 69919 held wires kept aside
   MUTE: round 1, 0 violations, 0 held nets among them:
   MUTE: 0 nets break the antenna rule
   MUTE: 69919 held wires put back as they were

The router's count over the whole slice (1,481 after five iterations) is the
held clock wires' own double spacing against their neighbours, as in run 12,
which the sign-off deck does not count. The connect stage took a second,
the route 10.5 minutes, the final report and GDS 3.6 minutes and the views
2.4 minutes. The flow's final report gave setup +0.479 ns at the slow corner
and hold +0.106 ns at the fast corner, with ``scan_en`` low.

The following table gives the cells in use by cluster and those left.

.. table:: Spare cells in use and left

   ========== ==================================================== ===== ====
   cluster    cells in use                                         used  left
   ========== ==================================================== ===== ====
   spare_13   both ``sdfrbp`` (MUTE0, MUTE1), ``dlygate4sd3``          7    15
              (scan hop), ``inv_0``, ``inv_3``, both ``a21oi``
              (read-back)
   spare_23   ``buf_0`` (MUTE0 repeater), ``mux2_1`` (lane 1)          2    20
   spare_14   ``buf_0`` (MUTE1 repeater)                               1    21
   spare_20   ``nor2_2`` (lane 0)                                      1    21
   spare_10   ``nor2_2`` (lane 2)                                      1    21
   spare_25   ``nor2_3`` (lane 3)                                      1    21
   other 33   none                                                     0   726
   all 39                                                             13   845
   ========== ==================================================== ===== ====

Every tie cell stays. One tie net of cluster 13 (``spare_13_low_0``) lost all
its loads and its wire, and keeps its tie cell alone.

4 Changed masks
===============

``make mute-masks`` compared the GDS of release 1.2 (run 18's build) and
release 1.3 layer by layer. Only the layers of the following table differ,
every one inside Metal1 to Metal5 and Via1 to Via4, and every other layer
of the GDS, from Activ and GatPoly to TopMetal1, is the same.

.. table:: Layers that differ from release 1.2

   ============== ========= =============
   layer          XOR boxes XOR area um2
   ============== ========= =============
   Metal1               14         0.134
   Via1                144         1.520
   Metal2            1,158       337.268
   Via2                274         9.891
   Metal3              976     1,065.668
   Via3                 88         3.177
   Metal4              227       425.216
   Via4                 47         1.697
   Metal5               79       356.774
   ============== ========= =============

5 Checks and sign-off
=====================

The project's checks passed on the 1.3 database (``make checks`` with the
1.3 results, views and configuration)::

   Scan chain 0: 2373 flops on clk
   Scan chain 1: 2376 flops on clk
   Scan chain 2: 2372 flops on clk
   Scan chain 3: 92 flops on hclk
   FLOORPLAN PASS
   LOOP hpf0 mode func slack_ns 1.091
   LOOP hpf1 mode func slack_ns 0.989
   7289 scan flops in the netlist, 7213 on chains, 76 spare flops with open outputs and tied inputs
   SCAN PASS: netlist
   XCHECK PASS: netlist
   clk      7129     2.610     2.945     3.341     0.731      1.815     -1.114
   spare_13      1365.6     525.6         8.0      4      0  clkbuf_leaf_109_clk_regs
   CLOCKS DONE at the slow corner

The sign-off run gave::

   PASS  frozen       5 of 5 items passed, 112 s
   PASS  equiv        6 of 6 items passed, 581 s
   PASS  bench        16 of 16 items passed, 905 s
   PASS  slack        42 of 42 items passed, 914 s
   PASS  gatesim      24 of 24 items passed, 1120 s
   PASS  drc          3 of 3 items passed, 2597 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       2 of 2 items passed, 208 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL rxbf_slice-mute (not signed off): 32 passed; failed: record; not applicable: levels

The fault ``spare_clocked_unused``, which holds the clock report's new
cluster rule, was added after this run, and ``signoff run
signoff/rxbf_slice_mute.toml --only faults`` in the same tree then passed
3 of 3 items. The draw of mutants (28 of 30 caught, 18 of 20 in the
control logic, the four survivors of release 1.2) holds no mutant of the
mute logic. ``record`` fails because ``runs/signoff.csv`` has no ``rxbf_slice-mute``
row yet. That row comes from the closing run, so the item stands in
``signoff/pending``. Every other check passed, among them ``lvs``,
``antenna``, ``electrical``, ``clocks``, ``rtl``, ``mutants`` and
``coverage``.

6 Release 1.2 against release 1.3
=================================

The following table compares run 18's sign-off of release 1.2 with this
run's of release 1.3.

.. table:: Release 1.2 (run 18) against release 1.3 (run 19)

   ============================== ================ ================
   figure                         release 1.2      release 1.3
   ============================== ================ ================
   setup, slow corner             +0.480 ns        +0.479 ns
   hold, fast corner              +0.105 ns        +0.106 ns
   shift setup, slow corner       +22.52 ns        +22.52 ns
   filter loops                   +1.091, +0.989   +1.091, +0.989
   power on the workload          40.914 mW        40.917 mW
   clock power                    8.911 mW         8.912 mW
   static IR drop                 0.083%           0.083%
   clock-pin slew                 107 ps           107 ps
   ``clk`` sinks                  7,127            7,129
   scan chain 1                   2,374 flops      2,376 flops
   registers                      7,211            7,213
   cell area                      1,096,866 um2    1,096,866 um2
   wire length                    4,076,750 um     4,081,778 um
   vias                           497,095          497,214
   cells added, removed           \-               0, 0
   cells moved, resized           \-               0, 0
   nets routed again              \-               41
   clock leaves touched           \-               2 (ELEM leaves,
                                                   7 to 8 sinks)
   ============================== ================ ================

The mute registers clock only on ELEM writes, and the mute nets hold 0 on
the workload, so the power rises by 3 uW, mostly in the lane gates and
their wires, which switch with the accepted rows. Setup and hold moved by
about 1 ps, which was not traced to a path.

7 Not done
==========

Release 1.3 is not signed off. Its close takes a whole ``make signoff
RECORD=--record`` from a fresh clone, which rebuilds releases 1.0 to 1.3
and runs the four configurations, then the release run of the four in that
tree. The flows of this run did not come from a fresh clone, the mute ECO
was not repeated, and nothing was run on the netlists of releases 1.0 and
1.1 in this run.
