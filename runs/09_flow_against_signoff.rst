.. ==========================================================================
.. 09_flow_against_signoff.rst: extraction, scan_en and the clock tree
.. ==========================================================================

=====================================================
Run 09: flow against sign-off, and the clock gates
=====================================================

Run 09 took run 08's databases through three changes, each judged before the
closing run. Run 09a is run 08's routed database through the new ECO and
final stage, with sign-off's timing group on the result. Run 09b is run 08's
placed design stitched and clocked again, taken to global route. Both ran in
the working build at a pinned thread count (6 and 8).

1 Flow against sign-off
=======================

In run 08 the flow read three different setup figures for one layout. The
ECO's second extraction read -0.321 ns, the final report +0.632 ns and
sign-off +0.213 ns. Two causes were found.

* ``adjust_rc`` scales the extracted values relative to its own previous
  call. The ECO extracted, scaled by 1.12 for the slow corner, extracted again
  and scaled by 0.88 for the fast one, which gave the fast corner 0.88/1.12 of
  the nominal capacitance. Its second extraction after the re-route gave the
  slow corner 1.12/0.88, which is the -0.321 ns. The ECO's hold repair had
  therefore seen an optimistic fast corner too.
* The stock final report extracts once and reads the nominal SPEF for both
  corners, which is the +0.632 ns.

The SPEF headers of the sign-off run showed how sign-off scales. It
extracts once, with the technology LEF's cut resistances, and writes each
corner with ``*C_UNIT 1.12 PF`` or ``*C_UNIT 0.88 PF``. The flow now does
the same in ``flow/extract.tcl``, which the ECO, the final report and the
checks share. The platform had left 2 ohm a cut in the database, a tenth of
the LEF's values, and the flow now sets the LEF's values before extracting.
On run 08's final database the new extraction read +0.213 ns and +0.090 ns,
sign-off's figures to the picosecond. Every stage now writes its own slow
setup and fast hold, and ``scripts/stage_slack.py`` tabulates them.

.. table:: Slow setup and fast hold by stage, ns

   ========================= ============ ================ ================
   stage                     parasitics   run 08           run 09a
   ========================= ============ ================ ================
   after the tree and repair placement    not written      +0.041 / +0.148
   global route              global route -0.013 (metric)  -0.013 / +0.113
   detailed route            extracted    +0.266 / +0.042  +0.266 / +0.059
   after the ECO             extracted    -0.321 / +0.089  +0.218 / +0.089
   final                     extracted    +0.632 / +0.092  +0.218 / +0.089
   sign-off                  extracted    +0.213 / +0.090  +0.218 / +0.089
   ========================= ============ ================ ================

Run 09a's first two rows come from the same placed design rerun to global
route, since run 08 wrote no stage figures; they equal run 08's by the pinned
thread count (3,781 hold buffers after the tree in both). The flow's last
figures now lie within 1 ps of sign-off's. The estimates before routing lie
0.18 to 0.23 ns below sign-off's setup, and global route is the stage at
which the flow is judged, with that allowance.

2 scan_en in the shift mode
===========================

With ``scan_en`` no longer held high, the locked 10 ns input budget, counted
from the mean ``clk`` arrival (2.8 ns), and the ``scan_en`` tree (4.1 ns at
the slow corner through ``sg13g2_buf_1`` fanout stages) reach the ``hclk``
flops at 16.9 ns. A crossing bound of at most 10 ns (the limits' longest
``set_max_delay``) cannot hold that, and a bound of 20 ns failed ``sdc``
(``set_max_delay: 20 (at most 10)``). With the two clocks timed in phase, as
the tester drives them, sign-off's timing group passed on run 08's database
(slack, clocks, constrained, exceptions, sdc, and crossings). Shift setup is
+22.76 ns on run 09a. Hold between the two trees is not timed: with it
timed, ``hclk`` into ``clk`` captures missed by 0.70 ns at the fast corner
(``u_config_regs.u_request_sync.meta``), so a capture cycle must pulse one
clock at a time.

3 Clock tree and hold buffers
=============================

``scripts/clock_tree_report.tcl`` read run 08's tree at each corner (on the
scaled extraction). The spread of ``clk`` lies between the branches of
different clock gates, not inside them and not with distance from the pin.

.. table:: Insertion of ``clk`` in run 08 by sink class, ns

   ================================ ====== ===================== =====================
   sink                             count  slow min, mean, max   fast min, mean, max
   ================================ ====== ===================== =====================
   flops behind a clock gate        6,715  2.520  2.822  3.171   1.138  1.264  1.409
   ungated flops                    402    2.714  2.849  2.930   1.210  1.276  1.319
   SRAM clock pins                  8      2.797  2.890  2.983   1.259  1.300  1.336
   flops behind copied drivers      64     2.596  2.607  2.614   1.158  1.169  1.176
   ================================ ====== ===================== =====================

The flops behind one gate lie within 0.056 ns of each other. The 316 gates
are clustered by the tree builder four to a buffer within 1,371 um, its
default for macro sinks, so gates with very different subtrees share one
leaf buffer. The gates' own arrivals (1.65 to 2.69 ns) then make up for their
subtrees only roughly, and small gates deep in the tree land latest. Every
250 um band from the ``clk`` pin has a mean of 2.80 to 2.90 ns, and the SRAM
pins and the copied drivers lie inside the spread of the flops.

The 4,130 hold buffers of the final database were classed by the endpoint
they protect.

.. table:: Hold buffers of run 08 by endpoint

   ======================================== ======== ==========================
   endpoint                                 buffers  clock skew, mean (range)
   ======================================== ======== ==========================
   scan data across clock-gate branches     2,270    +0.016 (-0.126 to +0.215)
   scan data, ungated to gated or back      312      +0.004
   scan data inside one branch              30       about 0
   flop data across clock-gate branches     521      +0.051 (-0.08 to +0.18)
   flop data, ungated to gated or back      58       -0.006
   flop data from input ports               401      \-
   SRAM inputs                              351      +0.03
   output ports                             170      \-
   other                                    17       \-
   ======================================== ======== ==========================

Of about 7,200 scan hops, 4,509 crossed from one gate's branch to another.
Their skew is near zero, but the branches part near the root, so the 5%
derate applies to about 0.65 ns of unshared clock path, 0.065 ns after
pessimism removal. That left them just under the 0.15 ns hold margin, and
about 85% of the buffers fixed endpoints that already met hold without
margin. Two causes lie in the flow, and both were fixed.

* The chains were stitched by position alone. ``flow/scan_stitch.tcl`` now
  keeps the flops of one clock gate together, in the order in which the
  snake first reaches them.
* Gates and SRAM clock pins are now clustered four to a buffer within 100 um
  (``CTS_ARGS`` with ``-macro_clustering_max_diameter 100``).

.. table:: Run 09b against run 08 at global route

   =============================== ============= =============
   figure                          run 08        run 09b
   =============================== ============= =============
   hold buffers after the tree     3,781         1,539
   hold buffers at global route    346           167
   setup, slow, after the tree     +0.041        +0.008
   setup, slow, global route       -0.013        -0.053
   hold, fast, global route        +0.113        +0.074
   wire length, global route       5,186,419 um  5,332,744 um
   routing usage, overflow         28.9%, 0      30.0%, 0
   =============================== ============= =============

On the placement estimate the slow spread fell from 0.551 to 0.358 ns with
the clustering alone. Trials of other settings at the tree (``-balance_levels``,
obsolete in this version, clusters of two within 50 um, four within 200 um, a
buffer distance of 250 um) gave no better result. A lower hold margin would
remove more buffers, but run 08 signed off hold at only +0.090 ns after the
0.15 ns margin, so the margin stays. The SRAM input buffers follow from the
SRAM's own hold time (0.31 to 0.40 ns at the fast corner), and the
input-port buffers from the 0.0 ns minimum input delay over the full
insertion.

4 Not checked
=============

Run 09b was not routed. Its clock power, insertion and skew after routing
are figures of the closing run. Clock power was not measured in any trial.
