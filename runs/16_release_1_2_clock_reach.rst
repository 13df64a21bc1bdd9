.. ==========================================================================
.. 16_release_1_2_clock_reach.rst: release 1.2 with far clock sinks moved
.. ==========================================================================

===================================================
Run 16: release 1.2 with the far clock sinks moved
===================================================

Run 16 repeated run 15's flow from the clock tree on, in a clone of commit
``00a2fe2`` with run 15's placed database, with ``lp/clock_reach.tcl``
moving every clock sink farther than 150 um from its buffer to the nearest
buffer of the same clock domain with room (110 sinks). The views were
written and ``signoff run signoff/rxbf_slice_lp.toml -j 13`` judged the
database, with the clone brought to ``16268be`` (no flow input changed)::

   STAGE cts        setup_slow -0.011 hold_fast +0.150 parasitics placement
   STAGE grt        setup_slow -0.049 hold_fast +0.138 parasitics global_route
   STAGE final_func setup_slow +0.463 hold_fast +0.100 parasitics extracted
   fail port_skew/func/slow_1p08V_125C/clk: 0.50653 ns (at most 0.5), u_column_sum.west_valid$_DFF_PN0_/CLK at 2.322, mean 2.829; 1 of 612 port registers over
   figures: ... power_mw=40.885 ... setup_slack_ns=0.46333 hold_slack_ns=0.10044
   SIGNOFF FAIL rxbf_slice-lp (not signed off): 31 passed; failed: clocks; open: record

The clock-pin slew now passed (108 ps at most, against 224 ps in run 15),
and both spare faults passed inside the sign-off command's copy. The
following table compares runs 15 and 16.

.. table:: Runs 15 and 16

   ================================= ==================== ====================
   figure                            run 15               run 16
   ================================= ==================== ====================
   power, clock power                40.92, 8.88 mW       40.89, 8.83 mW
   setup, hold                       +0.514, +0.095 ns    +0.463, +0.100 ns
   filter loops, slow corner         +1.159 / +0.764 ns   +1.300 / +0.952 ns
   ``clk`` insertion, slow corner    2.602 to 3.304 ns    2.068 to 3.702 ns
   hold cells                        1,484                1,778
   clock-pin slew, typical           224 ps (7 over)      108 ps
   worst port register offset        within 0.5 ns        0.507 ns (1 over)
   sign-off                          30 passed, 3 failed  31 passed, 1 failed
   ================================= ==================== ====================

The moves ignored the leaves' arrivals, so sinks went to leaves up to about
0.8 ns earlier or later than their own. The spread grew to 1.63 ns at the
slow corner, the tree stage needed 1,550 hold cells against 1,257, and the
port register ``u_column_sum.west_valid`` landed 0.507 ns ahead of the mean,
against the 0.5 ns allowed where macros are present.

Fix (commit ``4bfb6e6``): a sink moves only to a buffer that starts within
0.15 ns of its own on the placement estimate, and the far sinks left over
whose clock slew at the slow corner passes 0.2 ns get a ``buf_4`` at their
centre. Judged at the tree stage on the same placement (trial L, typical
corner, placement estimate): 98 sinks moved, 6 buffers added, 1,227 hold
cells, the largest clock-pin slew 144 ps, and the three ``u_column_sum``
valid registers at the east edge 0.25 ns after the mean, against 0.29 ns
before it in run 16. Whether that stays within 0.5 ns at the slow corner
after routing was not run.
