.. ==========================================================================
.. 15_release_1_2_first.rst: first full run of release 1.2 and its sign-off
.. ==========================================================================

==================================================
Run 15: release 1.2, first full run and sign-off
==================================================

The flow of release 1.2 ran from synthesis to GDS in the working tree
(``make lp-finish LP_THREADS=12``), with tree E, the SRAM clock advance of
run 14 and ``scan_en`` free at placement. The stages up to routing ran at
commit ``3fe8a10``, and the ECO stage with the removal of unloaded clock
buffers of commit ``12dc0e7``. The views
were written (``make lp-write-views``) and ``signoff run
signoff/rxbf_slice_lp.toml -j 10`` judged the database::

   STAGE cts        setup_slow -0.011 hold_fast +0.150 parasitics placement
   STAGE grt        setup_slow -0.005 hold_fast +0.121 parasitics global_route
   STAGE route      setup_slow +0.510 hold_fast +0.089 parasitics extracted
   ECO: 11 clock buffers without a load removed
   STAGE final_func setup_slow +0.514 hold_fast +0.095 parasitics extracted
   figures: ... power_mw=40.916 ... setup_slack_ns=0.51447 hold_slack_ns=0.094839
   SIGNOFF FAIL rxbf_slice-lp (not signed off): 30 passed; failed: clocks, faults, record

1 Release 1.2 against release 1.1
=================================

The following table compares the sign-off figures. Release 1.1's are run
13's.

.. table:: Release 1.1 against release 1.2

   ================================= ==================== ====================
   figure                            release 1.1 (run 13) release 1.2 (run 15)
   ================================= ==================== ====================
   power on the workload             54.31 mW             40.92 mW
   clock                             22.28 mW             8.88 mW
   sequential                        16.74 mW             16.58 mW
   combinational                     9.72 mW              9.88 mW
   SRAMs                             5.58 mW              5.58 mW
   clock buffers                     2,583 ``buf_16``     1,901 ``buf_4``,
                                                          422 ``buf_8``, 1 root
   leaves of ``clk``, sinks at most  1,113, 8             1,400, 8
   ``clk`` insertion, slow corner    2.605 to 2.953 ns    2.602 to 3.304 ns
   ``clk`` insertion, fast corner    1.172 to 1.329 ns    1.076 to 1.341 ns
   spread, slow and fast corner      0.348, 0.157 ns      0.701, 0.264 ns
   leaves by sinks (2 to 8)          \-                   57, 29, 352, 424,
                                                          342, 188, 8
   hold cells                        1,706                1,484
   spare cells                       none                 39 clusters, 1,131
   setup, slow corner                +0.226 ns            +0.514 ns
   hold, fast corner                 +0.091 ns            +0.095 ns
   shift setup, slow corner          +21.71 ns            +22.65 ns
   filter loops, slow corner         +1.653 / +1.180 ns   +1.159 / +0.764 ns
   static IR drop, VDD               0.095%               0.083%
   cell area                         1,164,056 um2        1,097,400 um2
   utilization                       57.2%                55.5%
   clock-pin slew, typical corner    131 ps               224 ps (7 pins over
                                                          150 ps)
   DRC, LVS                          clean                clean
   ================================= ==================== ====================

By unit, the four lanes went from 19.47 to 18.57 mW and the cells that the
tree builder added from 21.67 to 7.73 mW. The clock group split as
follows::

   leaf of a gated net    sg13g2_buf_4            1180      3.10      2.63
   trunk                  sg13g2_buf_8             422      2.00      4.73
   leaf                   sg13g2_buf_4             181      1.24      6.84
   delay                  sg13g2_buf_4             203      1.20      5.90
   other                  sg13g2_slgcp_1           319      0.66      2.08
   trunk                  sg13g2_buf_4             337      0.66      1.95

The setup slack grew because the flow no longer sizes cells for ``scan_en``
paths at the functional period and the SRAM read paths start up to 0.39 ns
earlier. The filter loops lost about 0.45 ns each, from the longer and
wider-spread tree (the loops' launch and capture flops sit on different
leaves), but keep +0.76 ns with no exception. The project's checks passed
on the database (floorplan with 78 spare flops counted, both loops, scan
shift, four-state reset, clock report with every cluster's leaf at six
sinks or fewer, read-back of the views). Sign-off ``equiv``, ``gatesim``
(impulse and step bit exact on the final netlist), ``frozen`` (no change to
ports, pins, pin order or outline against release 1.1), ``structure`` and
``goals`` passed with the spare cells in place.

2 Failures
==========

``clocks`` failed on clock-pin slew at the typical corner::

   fail slew/func/typ_1p20V_25C: 223.74 ps (at most 150), u_column_sum.sum_valid$_DFF_PN0_/CLK; 7 of 7211 pins over

The tree builder had ended branches of the ungated register tree on
``buf_4`` nets whose sinks lie up to 970 um apart
(``clknet_5_5__leaf_clk_regs``: 4 loads over 970 x 91 um). With
``buf_16`` in release 1.1 the same shape stayed under the limit. The fix,
``lp/clock_reach.tcl`` (commit ``00a2fe2``), moves every clock sink farther
than 150 um from its buffer to the nearest buffer of the same clock domain
with room under the fanout limit, before the SRAM clock advance. On this
tree it moved 110 sinks, the seven failing ones among them, and 419 sinks of
gated nets stayed, having no other leaf of their domain within reach (none
of them was over the limit here). The flow was started again from the
clock tree with the fix (run 16).

``faults`` could not run ``spare_joined_scan``, because the fault's copy of
the project lacked the 1.2 netlist (the build is over 3 GB). The netlist is
now under that fault's ``needs``, and ``signoff run --only faults`` on this
database then passed both faults::

   PASS  faults       2 of 2 items passed, 217 s

``record`` has no row for
``rxbf_slice-lp`` until a run with ``--record``.

3 Clock non-default rule
========================

The tree builder gave 687 of the 2,645 clock nets its double-spacing rule.
The router's own check over the whole die (``scripts/route_drc.tcl``,
``drt::check_drc``) reported no marker on this database, nor on release
1.0's final database::

   ROUTE: 2645 clock nets, 687 of them under a non-default rule
   ROUTE PASS: no marker

The same check on a copy with one spare NAND2 moved by a site and a row
reported 12 markers (shorts and minimum areas on Metal1), so it reads the
wires. The 1,194 double-spacing misses of run 12 were counted by the
detailed router when it routed again on the read-back database, not by its
checker, so they are a property of that rerouting (run 12 record), not of
the final wires. Whether the rule lowers the trunk nets' capacitance was not
measured, so the rule stays as the tree builder sets it.

4 Not checked
=============

Density was not checked (left to the die). The SRAMs are the kit's black
boxes in DRC and LVS. This run was made in the working tree, not from a
fresh clone, and it is not the closing run of the release.
