.. ==========================================================================
.. 10_closing_run.rst: whole make signoff from a clean checkout
.. ==========================================================================

========================
Run 10: the closing run
========================

Run 10 is the closing run. It was made in a clean checkout of ``6632f56``
(empty ``build/`` and ``HOME``, ``THREADS=8``). ``make views`` took the
slice from synthesis to the final database and wrote the hand-off views,
which were committed (``0364b2a``). In the same tree, at that commit,
``make signoff RECORD=--record`` found the flow up to date, wrote the views
again and ran the whole sign-off run and the project's checks. Its only
failure was ``rebuilt``, and its fix is the release run at the end of this
record.

1 Sign-off
==========

The record run gave 30 checks passed, with ``frozen``, ``levels`` and
``record`` not applicable (the run wrote the record).

::

   PASS  slack        42 of 42 items passed, 535 s
   PASS  lvs          10 of 10 items passed, 627 s
   PASS  routing      6 of 6 items passed, 697 s
   PASS  gatesim      22 of 22 items passed, 715 s
   PASS  drc          3 of 3 items passed, 1892 s
           note: density was not checked
   PASS  faults       3 of 3 items passed, 85 s
   SIGNOFF FAIL rxbf_slice (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, levels, record

``rebuilt`` failed on the two shift models: ``write_timing_model`` had
written ``scan_en``'s setup and hold groups against ``clk`` and ``hclk`` in
the other order than in the copy committed from the same database an hour
before (``related_pin (clk against hclk)``, 12 entries). The function models
and the LEF were byte-identical. ``scripts/sort_timing.py`` now orders every
run of timing groups by related pin and timing type after the model is
written, and the sorted models of both runs are byte-identical.

The project's checks passed in the same run (``build/checks/checks.log``).

::

   FLOORPLAN PASS
   LOOP hpf0 mode func slack_ns 1.653
   LOOP hpf1 mode func slack_ns 1.180
   SCAN PASS: netlist
   XCHECK PASS: netlist
   READ PASS: rxbf_slice_shift_fast

2 Figures against run 08
========================

The following table compares the closing run with run 08. Timing is the
sign-off run's, in function unless a mode is named.

.. table:: Run 10 against run 08

   ================================ ============== ==============
   figure                           run 08         run 10
   ================================ ============== ==============
   setup, slow                      +0.213 ns      +0.226 ns
   hold, fast                       +0.090 ns      +0.091 ns
   setup, shift, slow               +1.009 ns      +21.708 ns
   ``scan_en`` timed in shift       no             yes
   filter loops, slow               +1.669/+1.610  +1.653/+1.180
   ``clk`` insertion, slow          2.520 - 3.171  2.605 - 2.953
   ``clk`` spread, slow / fast      0.650 / 0.270  0.347 / 0.157
   sign-off clock skew              0.619 ns       0.331 ns
   hold buffers                     4,127          1,706
   placed cells                     72,030         69,720
   utilization, routed              58.1%          57.2%
   wire length                      3.91 m         4.06 m
   power on the workload            53.7 mW        54.3 mW
   clock power                      21.5 mW        22.3 mW
   static drop                      0.097%         0.095%
   DRC, routing faults              0, 0           0, 0
   ================================ ============== ==============

Run 08's insertion and spread are read on its extraction at sign-off's
capacitance factors, as run 10's are. Run 08's shift setup was a functional
crossing under a 10 ns bound, and the shift mode now times the two clocks in
phase. The ``hpf1`` loop lost 0.43 ns but keeps 1.18 ns. Clock power rose by
0.8 mW although the tree's spread halved; its cause was not analysed, and
clock power was not optimized.

3 Flow against sign-off
=======================

Every stage wrote its own slow setup and fast hold (``scripts/stage_slack.py``).

.. table:: Slack by stage in run 10, ns

   ========================= ============ ========== ========= ================ ===============
   stage                     parasitics   setup slow hold fast setup - sign-off hold - sign-off
   ========================= ============ ========== ========= ================ ===============
   after the tree and repair placement    +0.008     +0.150    -0.218           +0.059
   global route              global route -0.053     +0.074    -0.279           -0.017
   detailed route            extracted    +0.128     +0.092    -0.098           +0.001
   after the ECO             extracted    -0.290     +0.091    -0.516           0.000
   final                     extracted    -0.290     +0.091    -0.516           0.000
   final, scan_en low        extracted    +0.226     +0.091    0.000            0.000
   sign-off                  extracted    +0.226     +0.091    \-               \-
   ========================= ============ ========== ========= ================ ===============

The flow leaves ``scan_en`` free at the functional period, so that it
repairs the shift paths with function. After the ECO's re-route its worst
paths were ``scan_en`` into clock-gate test enables, which sign-off's
function mode holds constant::

   g_lane[2].u_lane/u_stage5_gate.u_icg/SCE (sg13g2_slgcp_1)   11.220   11.510   -0.290 (VIOLATED)
   g_lane[2].u_lane/u_stage6_gate.u_icg/SCE (sg13g2_slgcp_1)   11.345   11.504   -0.159 (VIOLATED)

In the shift mode these paths have over 21 ns to spare. The final report
now also gives its figure with ``scan_en`` held low, as sign-off's function
mode does, and that figure equals sign-off's. The row ``final, scan_en low``
was made by running ``flow/final_report.tcl`` on run 10's final database in a
session of its own, since that part of the script was added while the run
was going. Its first rows lie 0.22 to 0.28 ns below sign-off's setup, the
allowance of the estimates before routing.

4 Not checked
=============

The density rules were not checked (``note: density was not checked``),
since fill and density are left to the die. The SRAMs are the kit's black
boxes in DRC and LVS. Clock power was not optimized. The first sign-off run in
this tree, started by mistake through ``make -n signoff`` (make runs a recipe
line that holds ``$(MAKE)`` even under ``-n``), passed everything but the
loop fault, whose inner make inherited ``-n``, and the record; it is not
counted.
