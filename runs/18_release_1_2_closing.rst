.. ==========================================================================
.. 18_release_1_2_closing.rst: closing run of release 1.2
.. ==========================================================================

==================================
Run 18: release 1.2 closing run
==================================

A clean clone of commit ``02bff41`` (empty ``build/`` and ``HOME``) ran one
uninterrupted ``make signoff RECORD=--record``, from 05:50 to 08:53 (3 h 3
min): release 1.0 from synthesis at eight threads with release 1.1's ECO and
both sets of views, beside release 1.2 from synthesis at seven threads with
its views (1 h 50 min), then the three sign-off runs side by side (``-j 4``
each) and the project's checks on the three final databases. The target
exited 0. The record it wrote to ``runs/signoff.csv`` is committed as
``57c90a2``; only the ``rxbf_slice-lp`` rows were added, the rows of
releases 1.0 and 1.1 came out unchanged. The tree was then moved on to
``de769c6``, which changes only this record, the README, the integration
notes and the picture (no flow input changed since ``02bff41``), and the
release run of the three configurations was made in it (section 4). The
record run's verdicts were::

   SIGNOFF PASS rxbf_slice: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS rxbf_slice-sat: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS rxbf_slice-lp: 32 passed; not applicable: levels, record

Release 1.2's stage log holds one synthesis (one ``1_2_yosys`` step in
``build/lp``), while release 1.1's copy was built beside it. Every view of
the three releases was rebuilt equal to the committed one (``rebuilt``).
The flow's final report of release 1.2 read setup +0.480 ns and hold
+0.105 ns, as sign-off did.

1 Release 1.2
=============

::

   PASS  clocks       16 of 16 items passed, 2224 s
   port_skew/func/slow_1p08V_125C/clk: 0.161 ns (at most 0.5), u_delay_select/stream_valid$_DFF_PN0_/CLK at 2.644, mean 2.805; 0 of 612 port registers over
   slew/func/typ_1p20V_25C: 107.13 ps (at most 150), g_lane[2].u_lane/a_captured_slot[3]$_DFF_PN0_/CLK; 0 of 7211 pins over
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 162 s
   PASS  drc          3 of 3 items passed, 4157 s

.. table:: Release 1.1 (run 13) against release 1.2 (run 18)

   ================================= ==================== ====================
   figure                            release 1.1 (run 13) release 1.2 (run 18)
   ================================= ==================== ====================
   power on the workload             54.31 mW             40.91 mW
   clock                             22.28 mW             8.91 mW
   sequential                        16.74 mW             16.58 mW
   combinational                     9.72 mW              9.84 mW
   SRAMs                             5.58 mW              5.58 mW
   leakage                           \-                   0.017 mW
   clock buffers                     2,583 ``buf_16``     1,875 ``buf_4``,
                                                          416 ``buf_8``, 1 root
   ``clk`` insertion, slow corner    2.605 to 2.953 ns    2.610 to 3.340 ns
   ``clk`` insertion, fast corner    1.172 to 1.329 ns    1.079 to 1.345 ns
   spread, slow and fast corner      0.348, 0.157 ns      0.731, 0.265 ns
   port registers from the mean      within 0.5 ns        0.161 ns (slow)
   clock-pin slew, typical corner    131 ps               107 ps
   spare cells                       none                 39 clusters, 1,131
   setup, slow corner                +0.226 ns            +0.480 ns
   hold, fast corner                 +0.091 ns            +0.105 ns
   shift setup, slow corner          +21.71 ns            +22.52 ns
   filter loops, slow corner         +1.653 / +1.180 ns   +1.091 / +0.989 ns
   static IR drop, VDD               0.095%               0.083%
   cell area                         1,164,056 um2        1,096,866 um2
   utilization                       57.2%                55.4%
   placed cells                      \-                   70,319
   DRC, LVS                          clean                clean
   ================================= ==================== ====================

The insertion and spread are the clock report's (``scripts/clock_report.tcl``
on the flow's extraction at each corner); the port-register figure is
sign-off's. Hold cells were 1,229 after the tree and 226 more in the routed
stage's pass (run 17, same flow inputs), against 1,706 in release 1.1.

The clock report of the 1.2 database counts 1,401 leaves of ``clk``, none
above eight sinks, against 1,113 in release 1.1 (run 15 record)::

   sinks    1    2    3    4    5    6    7    8
   leaves   7   65   37  361  376  332  193   30

By unit, from ``scripts/power_groups.py`` on the power files of this tree's
release run (section 4) of releases 1.1 and 1.2, whose totals equal the
record run's (54.31 and 40.91 mW):

.. table:: Power by unit on the workload, mW

   ============================== ============= =============
   unit                           release 1.1   release 1.2
   ============================== ============= =============
   cells added by the tree        19.97         7.74
   four lanes                     19.47         18.57
   column sum                     4.91          4.83
   top level                      4.24          4.36
   delay select                   3.15          3.08
   pass control                   0.84          0.84
   weight and start tables        0.60          0.39
   the rest                       1.12          1.11
   ============================== ============= =============

The clock group of release 1.2 by cell (the names the tree builder gave;
``other`` holds the clock gates, the root and the far-sink buffers)::

   leaf of a gated net    sg13g2_buf_4            1177      3.06 mW
   trunk                  sg13g2_buf_8             420      2.05 mW
   leaf                   sg13g2_buf_4             181      1.25 mW
   delay                  sg13g2_buf_4             203      1.18 mW
   other                  sg13g2_slgcp_1           319      0.66 mW
   trunk                  sg13g2_buf_4             337      0.66 mW
   other                  sg13g2_buf_16              1      0.03 mW
   other                  sg13g2_buf_4               8      0.02 mW

Release 1.1's clock group held 2,570 ``buf_16`` trunk, leaf and delay cells
(21.10 mW) and the same 319 clock gates (0.77 mW). The counts by size agree
with the clock report once ``hclk``'s 31 ``buf_4`` and 4 ``buf_8`` are added
to ``clk``'s.

2 Project checks
================

On each of the three final databases ``make checks`` exited 0: floorplan
(78 spare flops counted on release 1.2), both filter loops with no
exception reaching them (release 1.2: +1.091 and +0.989 ns in ``func``),
scan shift through every chain, the four-state reset check, the clock
report at both corners with every spare cluster's nearest leaf at six sinks
or fewer, and the read-back of the views.

3 Not checked
=============

Density was not checked (left to the die). The SRAMs are the kit's black
boxes in DRC and LVS. The release run did not run the project's checks
again; they were run on the same three databases by the record run
(section 2).

4 Release run
=============

In the same tree, at commit ``de769c6`` with its ``build/`` of the record
run and nothing rebuilt, the three configurations ran side by side, from
09:13 to 10:04 (51 min), each as ``signoff run signoff/NAME.toml --release
-j 4 --out build/signoff_release/NAME``. Each exited 0 and nothing is
pending. The ``record`` check compared each run's figures with the
committed ``runs/signoff.csv`` (16 of 16 items each), and ``rebuilt`` found
every committed view equal to the one in ``build/``::

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  drc          3 of 3 items passed, 1151 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=54.291 period_ns=10 setup_slack_ns=0.22557 hold_slack_ns=0.091481 ...
   SIGNOFF PASS rxbf_slice: 32 passed; not applicable: frozen, levels

   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  frozen       5 of 5 items passed, 180 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=54.313 period_ns=10 setup_slack_ns=0.22557 hold_slack_ns=0.091489 ...
   SIGNOFF PASS rxbf_slice-sat: 32 passed; not applicable: levels, faults

   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 146 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 222 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=40.914 period_ns=10 setup_slack_ns=0.47996 hold_slack_ns=0.10472 ...
   SIGNOFF PASS rxbf_slice-lp: 33 passed; not applicable: levels

``record`` is applicable in the release run because it compares with the
committed record instead of writing one, which is why each configuration
has one check more passed than in the record run. ``faults`` is not
applicable to ``rxbf_slice-sat``, whose configuration lists no fault.

Release 1.2 is therefore the flow inputs of commit ``02bff41``: clone
``02bff41``, record ``57c90a2``, release run at ``de769c6``.
