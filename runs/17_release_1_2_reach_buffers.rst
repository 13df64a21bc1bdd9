.. ==========================================================================
.. 17_release_1_2_reach_buffers.rst: far clock sinks at the leaf's depth
.. ==========================================================================

=====================================================
Run 17: release 1.2 with the far clock sinks' depth
=====================================================

Run 16 left one port register 0.507 ns ahead of the mean clock arrival at
the slow corner, against 0.5 ns. Commit ``4bfb6e6`` bounded the sink moves
by arrival and gave far sinks without a suitable leaf a ``buf_4`` of their
own, fed from their leaf's net. Three trials at the clock tree stage, on
one placed database, judged that and two changes to it; the last was then
run through the whole flow in a clean clone.

1 Trials at the clock tree stage
================================

Each trial ran the flow's tree step (``do-cts`` with ``lp/post_cts.tcl``)
on the same placed database in a flow variant of its own, and was read on
the placement estimate: clock arrivals at the slow corner against the mean
of all ``clk`` registers (``u_column_sum`` valid registers, which sit at the
east edge beside their ports), the largest clock-pin slew at the typical
corner, hold cells and the flow's power estimate with the workload's
activity.

.. table:: Far-sink buffers at the tree stage

   ======= ================================ ========== ========= ====== ==========
   trial   far-sink buffer                  valid regs slew, typ hold   clock mW
                                            slow, ns   ps        cells  (estimate)
   ======= ================================ ========== ========= ====== ==========
   L       one per leaf, fed from the leaf  +0.35 to   144       1,227  6.20
           net (commit ``4bfb6e6``)         +0.39
   M       one per leaf, fed from the       +0.13 to   144       1,231  6.21
           leaf's input net                 +0.16
   N       one per group within 150 um,     +0.11 to   114       1,229  6.21
           fed from the leaf's input net    +0.16
   ======= ================================ ========== ========= ====== ==========

In trial L the valid registers sat a buffer level below the rest of the
tree. Feeding the buffer from the leaf's input net (M) put them at the
leaf's depth. In M one buffer drove ``u_column_sum.psum_out_valid`` and
``g_lane[3].u_lane/product_valid``, 690 um apart, from their centre, which
gave the 144 ps; in N each far sink more than 150 um from the others of its
group has a buffer of its own (8 buffers), and the largest slew is the one
of run 16's tree (114 ps in the estimate, 108 ps at run 16's sign-off).
Trial N is kept (commit ``4178b83``). Run 16's estimate at this stage read
the port register 0.462 ns from the mean, where sign-off read 0.507 ns after
routing.

2 The whole flow at commit ``4178b83``
======================================

A clean clone of ``4178b83`` (empty ``build/`` and ``HOME``) ran ``make
flows``: release 1.0 at eight threads with the 1.1 ECO and both sets of
views, and release 1.2 at seven threads from synthesis to its views, side
by side, in 1 h 36 min. Its
placed and clock tree databases equal those of trial N. The flow's own
stage reports::

   STAGE cts        setup_slow -0.011 hold_fast +0.150 parasitics placement
   STAGE grt        setup_slow -0.116 hold_fast +0.117 parasitics global_route
   STAGE route      setup_slow +0.486 hold_fast +0.107 parasitics extracted
   STAGE final_func setup_slow +0.480 hold_fast +0.105 parasitics extracted

On the final database with the flow's slow-corner extraction, every ``clk``
register's clock arrives between 2.610 and 3.340 ns, mean 2.945 ns (0.335
ns before and 0.395 ns after it, against 0.5 ns for port registers), the
``u_column_sum`` valid registers between -0.064 and +0.024 ns of the mean,
and the largest clock-pin slew at the typical corner is 107 ps. These are
the project's own readings with OpenROAD, not sign-off's; the sign-off run
of this tree is the closing run.

Release 1.0's views (``views/``) and release 1.1's views (``views_sat/``)
came out byte for byte equal to the committed ones, so both flows repeat at
eight threads. Release 1.2's views differ from run 16's, as its tree did,
and were committed from this run (``views_lp/``): the spare clusters moved
by up to 3 um, and their nearest leaves hold 1 to 6 sinks (cluster 27's is
the far-sink buffer ``clkreach_1``, with one sink). The tree stage added
1,229 hold cells and the routed stage's hold pass 226.
