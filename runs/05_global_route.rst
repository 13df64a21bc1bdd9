.. ==========================================================================
.. 05_global_route.rst: W = 12 with the registered table read, to routing
.. ==========================================================================

=============================================
Run 05: window depth 12 through global route
=============================================

The RTL at ``W`` = 12 with the registered table read of run 03 was taken
through the clock tree and global routing (``make finish``, 8 threads). The
figures are the flow's own, at both corners, on parasitics estimated from
placement and global routing. They are not sign-off figures.

.. table:: Figures of run 05

   ===================== ========== ========== ==================================
   stage                 WNS ns     TNS ns     note
   ===================== ========== ========== ==================================
   detailed placement    +0.07      0.00       after repair
   clock tree            -0.54      -0.60      before the re-sourced SDC's repair
   global route          +0.03      0.00       no setup or hold violation
   ===================== ========== ========== ==================================

::

   Total          1868015        533069           28.54%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 5097657 um
   clk period_min = 9.97 fmax = 100.30
   hclk period_min = 13.74 fmax = 72.78
   max slew violation count 0
   max fanout violation count 4
   max cap violation count 1

Global routing has no overflow at 28.5% usage. The pass control path of run
03 is gone from the worst paths. The worst setup path is now the recovery of
the pending setup registers from the reset synchronizer, which fans out to
every compute flop. The filter loops read +1.62 ns (``u_hpf0``) and +1.49 ns
(``u_hpf1``) on the global-route database (``scripts/loop_slack.tcl``).

Three problems remain for the next round.

* Two clock buffers behind the stream register's clock gate drive 16 sinks
  against the kit's fanout limit of 8, and two data nets drive 9 and 10.
* ``g_lane[0].u_lane/u_ram/u_sram/B_DOUT[18]`` sees 0.07 pF against the SRAM's
  0.06 pF limit, so its capture register is not close enough to the pin.
* ``u_hpf1`` still sits in the middle of the band rather than in the north
  pocket.
