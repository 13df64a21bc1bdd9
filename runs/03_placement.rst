.. ==========================================================================
.. 03_placement.rst: first placement and the pass control setup path
.. ==========================================================================

==========================================
Run 03: first placement at the slow corner
==========================================

The hierarchical netlist of run 02 was placed on the L-shaped floorplan
(2,497.92 x 1,561.14 um, notch 624.48 x 521.64 um, core 3.545 mm2 without the
notch, 52.0% at synthesis and 56.3% after global placement). Timing was read at
the slow corner with scan flops, clock gates, 5% derate and the uncertainty in,
on placement parasitics.

::

   group clk          worst setup slack -3.150
   group hclk         worst setup slack 7.516
   group asynchronous worst setup slack 0.598
   group clk failing endpoints 288

   Startpoint: u_pass_control/lookup_distance[2]$_DFF_PN0_
   Endpoint: u_pass_control/g_pending[1].pointer[12]$_DFF_PN0_
   u_pass_control/g_pending[1].pointer[12]$_DFF_PN0_/D   9.198   12.348   -3.150 (VIOLATED)

Every failing endpoint lay in the pass control's group setup: the registered
distance addressed the 64-entry start-delay table in ``config_regs`` on the
south edge, and its read data went through the pointer adder to sixteen
pending registers in the band, in one cycle. After the clock tree and repair
the path met with -0.003 ns, but only by sizing.

The setup is sequential and off the row pipeline, so the RTL now registers the
table read data before the pointer adder. The setup of a group takes 19
cycles instead of 18, group 0 is ready 33 cycles after START, and every bench
run still passes.

.. table:: Slow-corner figures, run 03

   ================== ========== ========== ==========
   stage              WNS ns     TNS ns     hold ns
   ================== ========== ========== ==========
   end of placement   -3.467     -375.2     -0.59 (ideal clocks)
   clock tree, repair -0.003     -0.003     +0.049 (fast +0.012)
   ================== ========== ========== ==========

The filter loops had +1.49 and -0.20 ns at the end of placement and +1.39 and
+0.49 ns after repair. ``u_hpf1`` was placed in the middle of the band next to
its lanes rather than in the north pocket, which lengthens its loop wires.
Global routing estimated no overflow at 26% usage. Hold repair added 710
buffers, mostly on SRAM address and data inputs, as review finding R13
expected.
