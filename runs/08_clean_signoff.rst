.. ==========================================================================
.. 08_clean_signoff.rst: whole make signoff from a clean checkout
.. ==========================================================================

=====================================================
Run 08: whole ``make signoff`` from a clean checkout
=====================================================

Run 08 is ``make signoff THREADS=8 RECORD=--record`` in a fresh clone of
commit ``52904ab`` ("Write the ECO's database before extracting its new
wires"), with an empty ``HOME`` and an empty ``build/``: synthesis, the flow
to the routed database, the ECO stage, the final stage and GDS, the hand-off
views, one whole ``signoff run`` (both modes, all corners, all groups) and
the project's checks. It took 2 hours 13 minutes (01:36 to 03:49) beside other
work on the machine. ``runs/signoff.csv`` is that run's record.

Changes against run 07
======================

* The flow's wire estimates take the sign-off run's capacitance factors by
  corner (``flow/parasitics.tcl``: 1.12 slow, 0.88 fast).
* The ECO extracts once a corner with the same factors, repairs setup by
  sizing only, and writes its database before extracting again.
* In the sign-off run the functional constraints hold ``scan_en`` low.
* ``scripts/check_floorplan.tcl`` applies the starting-utilization window
  to the placed database only.

Flow figures
============

After the clock tree: 3,781 hold buffers under the 0.15 ns margin, setup
+0.004 ns on the scaled estimates. Global routing: no overflow, 346 more
hold buffers, setup +0.014 ns. Detailed routing ended with 0 violations. The
ECO read, on its scaled extraction, setup +0.266 ns and hold +0.042 ns and
5 fanout and 1 capacitance violations; it inserted 6 buffers and 3 hold
buffers (30 nets touched), routed the slice again (0 violations, no antenna
violation) and wrote the database. Its last report, from a second
extraction in the same session, read -0.321 ns on the same paths with the
same wire length (3.91 m both); the flow's final report, extracting the
written database in a session of its own, read +0.63 ns at nominal
capacitance, and the sign-off run below passes. The ECO's second extraction
in one session is therefore not to be trusted; the sign-off figures are the
ones that count.

Sign-off
========

.. table:: Sign-off checks of run 08 (whole run, clean checkout)

   ========================= ======== ==================================================
   checks                    result   figures and misses
   ========================= ======== ==================================================
   lock, design, size        pass     59,788 synthesized cells
   structure, crossings      pass     listed constant outputs and unread inputs only
   equiv, rtl                pass     with scan_en = 0, test_mode = 0
   gatesim                   pass
   bench, coverage, mutants  pass     lines 100%, branches 99.6%; mutants 93.3% / 90%
   placement, grid, macros   pass     72,030 placed cells, 58.1% by the command's
                                      measure (rectangular core)
   routing, antenna          pass     0 violations, 3.91 m of wire, 499,567 vias
   drc, lvs                  pass     0 DRC violations (SRAMs as the kit's black
                                      boxes, density not checked); LVS clean
   parasitics, corners       pass     capacitance x1.12 slow, x0.88 fast
   slack                     pass     func setup +0.213 ns slow, +2.615 typical,
                                      +3.173 fast; hold +0.090 ns (fast); shift setup
                                      +1.009 ns slow
   electrical                pass     capacitance, slew and fanout
   clocks                    pass     skew 0.619 ns, latency 2.689 ns, slew 86 ps
   constrained, exceptions   pass     13 exceptions
   sdc                       open     pending: no port budgets in the limits for
                                      rst_n, scan_in, scan_out in function
   power, ir                 pass     53.7 mW on the workload (clock 21.5 mW, SRAMs
                                      5.6 mW); static drop 0.097% (1.17 mV)
   goals, faults             pass     bench_image_cycles 8,383; psum_pin_moved caught
   record                    n/a      written by this run (--record)
   ========================= ======== ==================================================

The run's figures (``runs/signoff.csv``): setup slack +0.213 ns, hold slack
+0.090 ns, power 53.681 mW, cell area 1.2005 mm2, wire 3.912 m, 37,573 timed
endpoints, 13 exceptions over 5,934 endpoints.

Verdict: ``SIGNOFF OPEN rxbf_slice (not signed off): 29 passed; open: sdc; not
applicable: frozen, rebuilt, levels, record``. Everything that the sign-off
command judges passes but the two ``sdc`` items that stand in
``signoff/pending``, where the specification's limits give the test ports and
``rst_n`` no functional budget.

Project checks (``make checks``, run beside the sign-off command):

* ``scripts/check_floorplan.tcl``: FLOORPLAN PASS; utilization after
  routing 63.4% (cells 1,200,516 um2, macros 1,056,669 um2, L-shaped core
  3,562,527 um2); chains of 2,373, 2,374, 2,370 and 92 flops; routed wires
  read from a DEF, none in the notch and none above Metal5.
* ``scripts/loop_slack.tcl``: filter loops +1.871 ns (``u_hpf0``) and
  +1.829 ns (``u_hpf1``) at the slow corner.
* ``scripts/scan_shift.sh``: SCAN PASS on ``6_final.v``.
* ``scripts/reset_xcheck.sh``: XCHECK PASS on ``6_final.v`` (no output
  unknown after reset, ``scan_out`` included).
* ``scripts/clock_report.tcl``, one session a corner:

.. table:: Clock figures of run 08

   ====== ====== ============== ========= ========== ===========
   corner clock  insertion ns   spread ns skew setup skew hold
   ====== ====== ============== ========= ========== ===========
   slow   clk    2.474 to 3.118 0.644     1.655      -0.923
   slow   hclk   0.977 to 1.068 0.091     1.405      0.626
   fast   clk    1.161 to 1.433 0.272     0.892      -0.429
   fast   hclk   0.433 to 0.477 0.045     0.958      0.249
   ====== ====== ============== ========= ========== ===========

The SRAM clock pins arrive at 2.748 to 2.934 ns (slow) and 1.284 to
1.360 ns (fast), inside the spread of the registers. The skew columns are
OpenSTA's ``report_clock_skew`` and include the clock uncertainty and the
checks at clock gates; the sign-off ``clocks`` check passes.

``routed.png`` is the routed slice from the flow's final report of this
run, scaled down; ``placed.png`` is the unit map of its placed database.
