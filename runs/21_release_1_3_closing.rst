.. ==========================================================================
.. 21_release_1_3_closing.rst: closing run of release 1.3
.. ==========================================================================

==================================
Run 21: release 1.3 closing run
==================================

A clean clone of commit ``2a68326`` (empty ``build/`` and ``HOME``; flow
inputs as at ``edd6e7e``, the later commits change ``make signoff``'s
sign-off stage to two waves and the run 20 record) ran one uninterrupted
``make signoff RECORD=--record``, from 19:11 to 22:34 (3 h 22 min), with no
other job on the machine. The target exited 0. The record it wrote to
``runs/signoff.csv`` is committed as ``50beac7``; only the fourteen
``rxbf_slice-mute`` rows were added, and the rows of releases 1.0, 1.1 and
1.2 came out unchanged. The release run of the four configurations followed
in the same tree (section 5) and passed on all four. The record run's
verdicts were::

   SIGNOFF PASS rxbf_slice-lp: 32 passed; not applicable: levels, record
   SIGNOFF PASS rxbf_slice-mute: 32 passed; not applicable: levels, record
   SIGNOFF PASS rxbf_slice: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS rxbf_slice-sat: 31 passed; not applicable: levels, faults, record

1 Flows
=======

Release 1.0 with release 1.1's ECO and both sets of views (eight threads)
ran beside release 1.2 with release 1.3's ECO and both sets of views (seven
threads). The first ended at 20:37 (1 h 26 min) and the second at 20:47
(1 h 36 min), against 2 h 25 min in run 20, whose machine was not idle
for all of its flows. Every view of the four releases came out equal to
the committed one: ``diff -rq`` of ``views``, ``views_sat``, ``views_lp``
and ``views_mute`` against the clone's ``build/`` found no file that
differs (the build folders hold more files, such as the logs of the model
writer, and ``views/README.md`` is committed only), and sign-off's
``rebuilt`` passed in each configuration. Release 1.3's ECO repeated run
19's route::

   MUTE: 41 nets change (16 new, 25 of release 1.2, 1 tie nets left without loads)
   MUTE: 40 nets to route, 1 wires removed
   MUTE: 69919 held wires kept aside
   MUTE: round 1, 0 violations, 0 held nets among them:
   MUTE: 0 nets break the antenna rule

2 Sign-off runs
===============

The sign-off runs ran in two waves of two at four jobs each: releases 1.2
and 1.3 from 20:47 to 21:42 (55 min), then releases 1.0 and 1.1 from
21:42 to 22:34 (51 min). The used memory, sampled every 30 s over the
whole target, was at most 29,873 MiB (at 21:16, in the first wave).

Release 1.3 met every goal::

   PASS  frozen       5 of 5 items passed, 430 s
   PASS  equiv        6 of 6 items passed, 1216 s
   PASS  slack        42 of 42 items passed, 2578 s
   PASS  drc          3 of 3 items passed, 2843 s
   PASS  bench        16 of 16 items passed, 2843 s
   PASS  gatesim      24 of 24 items passed, 2897 s
   PASS  clocks       16 of 16 items passed, 2976 s
   PASS  ir           2 of 2 items passed, 3061 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       3 of 3 items passed, 212 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxbf_slice-mute: 32 passed; not applicable: levels, record

   power_mw 40.917 (at most 47), clock_power_mw 8.9117 (at most 15)
   cells_added, cells_removed, cells_moved, cells_resized 0 (at most 0)
   nets_rerouted 41 (at most 41)
   base_layers, ports, pins, pin_order, outline: 0 changes
   setup/func/slow_1p08V_125C 0.47883 ns, u_hpf1.active_a2_sign[2] to u_hpf1.state1[9]
   hold/func/fast_1p32V_m40C 0.10618 ns, u_pass_control/g_pending[0].eligible to g_lane[0].u_lane/eligible[0]
   setup/shift/slow_1p08V_125C 22.515 ns, scan_en to g_lane[3].u_lane/weight[29]/SCE
   port_skew/func/slow_1p08V_125C/clk 0.1625 ns (at most 0.5); 0 of 612 port registers over
   slew/func/typ_1p20V_25C 107.13 ps (at most 150); 0 of 7213 pins over
   drop/VDD 0.082167 %, drop/VSS 0.083 % (at most 1.5)

Every figure of release 1.3 equals run 19's and run 20's. The figures of
releases 1.0, 1.1 and 1.2 equal their committed rows (``record``, 16 of 16
items each).

3 Project checks and masks
==========================

The project's checks ran beside the first wave, one OpenROAD at a time,
from 20:47 to 21:02, and passed on all four final databases (each status
0). On release 1.3: floorplan (76 spare flops off the chains), both loops
with the exceptions of each mode listed and none reaching them (+1.091 and
+0.989 ns in ``func``, +31.091 and +30.989 ns in ``shift``), scan shift
through chains of 2,373, 2,376, 2,372 and 92 flops (201 of 201 bits out
unchanged on each), the four-state reset, the clock report at both corners
and the read-back of the views. The clock report of the 1.3 database::

   clk      7129     2.610     2.945     3.341     0.731      1.815     -1.114
   sinks    1    2    3    4    5    6    7    8
   leaves   7   65   37  361  376  332  191   32
   spare_13      1365.6     525.6         8.0      4      0  clkbuf_leaf_109_clk_regs

Against release 1.2 (run 18's report), two leaves moved from seven to
eight sinks: the two leaves of the ELEM register's gated clock that the
mute registers joined. Cluster 13, whose two spare flops are now the mute
registers, has no unused spare flop left, so the report's rule on the
nearest leaf applies to it no more.

After the target, ``make mute-masks`` in the same tree compared the GDS
of releases 1.2 and 1.3 of this run layer by layer (1 min 54 s). The same
nine layers as in run 19 differ, with the same XOR counts and areas (run
19 record, section 4), every one inside Metal1 to Metal5 and Via1 to
Via4; every other layer, from Activ and GatPoly to TopVia1 and TopMetal1,
is the same::

   Metal5.drawing          67/0           79       356.774  changed
   TopVia1.drawing        125/0            0         0.000  same
   TopMetal1.drawing      126/0            0         0.000  same
   GDS: 9 layers differ: Metal1.drawing, Metal2.drawing, Via1.drawing, Via2.drawing, Metal3.drawing, Via3.drawing, Metal4.drawing, Via4.drawing, Metal5.drawing

4 Release 1.2 against release 1.3
=================================

The following table compares the two configurations of this run, from the
sign-off reports.

.. table:: Release 1.2 against release 1.3, both from run 21

   ============================== ================ ================
   figure                         release 1.2      release 1.3
   ============================== ================ ================
   setup, slow corner             +0.480 ns        +0.479 ns
   hold, fast corner              +0.105 ns        +0.106 ns
   shift setup, slow corner       +22.515 ns       +22.515 ns
   shift hold, slow corner        +0.352 ns        +0.352 ns
   filter loops                   +1.091, +0.989   +1.091, +0.989
   power on the workload          40.914 mW        40.917 mW
   clock power                    8.911 mW         8.912 mW
   combinational power            9.842 mW         9.844 mW
   static IR drop, VDD and VSS    0.082%, 0.083%   0.082%, 0.083%
   clock-pin slew, typical        107.13 ps        107.13 ps
   port registers from the mean   0.161 ns         0.163 ns
   registers on the chains        7,211            7,213
   scan chain 1                   2,374 flops      2,376 flops
   placed cells                   70,319           70,319
   cell area                      1,096,866 um2    1,096,866 um2
   wire length                    4,076,750 um     4,081,778 um
   vias                           497,095          497,214
   cells added, removed           \-               0, 0
   cells moved, resized           \-               0, 0
   nets routed again              \-               41
   clock leaves touched           \-               2 (7 to 8 sinks)
   spare cells in use, left       0, 858           13, 845
   ============================== ================ ================

The spare cells in use are those of run 19's record (section 3): both
flops, the delay cell, two inverters and two ``a21oi`` of cluster 13, two
``buf_0`` repeaters of clusters 23 and 14, the ``mux2_1`` of cluster 23 and
the three ``nor2`` of clusters 20, 10 and 25. The nets cut and joined are
those of the ECO's plan (41), none of them a neighbour net released for
the route.

5 Release run
=============

In the same tree, moved on to ``50beac7`` (the record's rows, equal to the
tree's own) with its ``build/`` of the record run, no flow input changed
and nothing rebuilt, the four configurations ran in the same two waves at
four jobs each, each as ``signoff run signoff/NAME.toml --release -j 4
--out build/signoff_release/NAME``: releases 1.2 and 1.3 from 22:37 to
23:20 (43 min), then releases 1.0 and 1.1 from 23:20 to 00:02
(42 min). Each exited 0 and nothing is pending. The ``record`` check
compared each run's figures with the committed ``runs/signoff.csv`` (16 of
16 items each), and ``rebuilt`` found every committed view equal to the
one in ``build/``::

   SIGNOFF PASS rxbf_slice-lp: 33 passed; not applicable: levels
   SIGNOFF PASS rxbf_slice-mute: 33 passed; not applicable: levels
   SIGNOFF PASS rxbf_slice: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS rxbf_slice-sat: 32 passed; not applicable: levels, faults

Release 1.3 is signed off and released at commit ``2a68326``, the clone's
commit, whose flow inputs are those of ``edd6e7e``. The used memory of the
release run was at most 21,218 MiB.

6 Not checked
=============

Density was not checked (left to the die), and the SRAMs are the kit's
black boxes in DRC and LVS. In the four release runs the kit's extra DRC
rules were not run (sign-off's note: a release of over 10,000 cells). Sign-off's
``equiv`` compares with ``scan_en`` and ``test_mode`` at 0 and leaves the
four ``scan_out`` ports out (the project's scan-shift check covers the
chains), and of its 23,173 compare points on release 1.3, 135 (pass
control's pending pointers among them) rest on 20,000 random cycles
rather than a proof; the other configurations give 138 to 143 such points.
These are sign-off's own notes, given in every configuration of this run. The
release runs did not run the project's checks again; they ran on the same
four databases in the record run (section 3).
