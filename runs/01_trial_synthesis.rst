.. ==========================================================================
.. 01_trial_synthesis.rst: trial synthesis and the window depth
.. ==========================================================================

=====================================
Run 01: trial synthesis and W
=====================================

The whole RTL was synthesized with Yosys (``read_slang``, ``synth -flatten``,
typical library, SRAMs as black boxes, before scan and buffering) at three
window depths, to set ``W`` within 12 to 24 nearest the planned 32,000 cells.

.. table:: Trial synthesis, run 01

   ===== ======== ======= ============
   W     cells    flops   clock gates
   ===== ======== ======= ============
   12    37,242   7,137   319
   16    39,177   7,329   327
   24    40,635   7,761   343
   ===== ======== ======= ============

Every depth lies above the plan's figure. The sixteen 12 x 8 apodization
multipliers take about 540 cells each (8,600 in all) and the two filters about
2,400 each, against the plan's 1,800. ``config_regs`` holds 1,318 flops and two
64-way read ports (3,088 cells against 1,900). No function was cut or added to
move the count, and ``W`` = 12 was chosen as the depth nearest the plan.

The hierarchical run at ``W`` = 16 gave the units below.

.. table:: Cells by unit at W = 16, run 01

   ==================== ========
   unit                 cells
   ==================== ========
   ``echo_lane``        5,885 each
   ``config_regs``      3,134
   ``pass_control``     2,763
   ``column_sum``       2,600
   ``hpf_channel``      2,361 each
   ``delay_select``     1,498
   ``ahb_slave``        172
   ``record_writer``    114 each
   ==================== ========
