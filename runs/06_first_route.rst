.. ==========================================================================
.. 06_first_route.rst: first routed slice and first sign-off checks
.. ==========================================================================

=============================================
Run 06: first route and sign-off by groups
=============================================

Run 05 was continued through detailed routing, fill and GDS (``make finish``,
8 threads, 63 minutes for the whole flow). Detailed routing ended with no
violation and no antenna violation. The sign-off command was then run on the
final database in four parts side by side (``--only`` with separate
``--out``), since a whole run would not have ended within the session. The
whole ``make signoff`` from a clean checkout has not been run yet.

.. table:: Sign-off checks of run 06

   ======================== ======== =================================================
   checks                   result   figures and misses
   ======================== ======== =================================================
   placement, grid, macros  pass     56.6% utilization, 68,573 placed cells
   routing, antenna         pass     0 router violations, 3.86 m of wire
   parasitics, corners      pass
   clocks                   pass     skew 0.449 ns, latency 2.63 ns, slew 82 ps
   power                    pass     52.6 mW on the workload (clock 21.2 mW, SRAMs 5.6)
   ir                       pass     0.095% (1.1 mV) against 1.5%, 480 feeds a supply
   constrained, exceptions  pass
   sdc                      open     budgets of rst_n and scan ports, see pending
   slack                    fail     func setup +0.058 ns slow, +3.07 typical, +3.49
                                     fast; hold -0.103 ns on 2 scan data endpoints;
                                     shift setup -7.58 ns on one crossing
   electrical               fail     17 pins over capacitance, 2 clock buffers over
                                     fanout
   size, equiv, rtl         pass
   structure, crossings     pass     after the crossing and allow entries of this run
   gatesim                  pass     22 of 22, synthesized and final netlists
   drc, lvs                 pass     SRAMs as black boxes, density not checked
   ======================== ======== =================================================

The sign-off slack in function at the slow corner, with extracted parasitics
and 5% derate, is +0.058 ns. The filter loops read +1.86 ns (``u_hpf0``) and
+1.40 ns (``u_hpf1``) on the flow's own extraction (``scripts/loop_slack.tcl``).
The scan shift simulation passed on the final netlist (chains of 2,373, 2,374,
2,370 and 92 flops), and the four-state reset simulation failed::

   XCHECK FAIL at 190.0 ns: scan_out[1] is x
   619 output samples checked, 619 unknown bits

Chain 1 ends on ``ack_rdata[7]``, which has no reset by design, so the chain
stitching must end each chain on a flop with a reset.

The misses have these causes, and the next round takes all of them together.

* Hold on scan data pins of the pass control: the flow repaired hold with a
  0.03 ns margin on its own parasitics, which left two endpoints short by up
  to 0.10 ns in sign-off. A larger margin, and an ECO on the routed database
  for what remains.
* Shift setup from ``rst_n`` through the test-mode reset bypass into the
  fabric domain's synchronizer of the compute reset state: the shift
  constraints bound the clock crossings but not this port path.
* Capacitance: the record writer of channel 1 drives both of its SRAM copies,
  which sit at opposite corners of the south edge, and a port buffer drives a
  long net. Repair needs a capacitance margin before routing.
* Fanout: the tree behind the stream register's clock gate has two buffers
  with 16 sinks each.

``routed.png`` is the routed slice as the flow's final report draws it, scaled
down.
