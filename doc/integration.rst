.. ==========================================================================
.. integration.rst: notes for placing the slice on the die
.. ==========================================================================

==============================
rxbf_slice integration notes
==============================

1 Views
=======

``make views`` writes the hand-off views of the final database into
``build/views``. The following table lists them.

.. table:: Hand-off views

   ================================ ==================================================
   file                             contents
   ================================ ==================================================
   ``rxbf_slice.gds``               layout, cells and SRAMs as instances
   ``rxbf_slice.lef``               abstract with the L-shaped outline as OVERLAP
   ``rxbf_slice_slow.lib``          timing model, 1.08 V, 125 C
   ``rxbf_slice_fast.lib``          timing model, 1.32 V, -40 C
   ``rxbf_slice_typ.lib``           timing model, 1.20 V, 25 C
   ``rxbf_slice.v``                 final netlist
   ``rxbf_slice_CORNER.spef``       extracted parasitics, one file a corner
   ``rxbf_slice_func.sdc``          functional constraints
   ``rxbf_slice_shift.sdc``         scan shift constraints
   ``rxbf_slice_chain_pins.txt``    partial-sum pins with edge and height
   ================================ ==================================================

Each timing model is written in a session with only its own corner loaded,
and without the source latency of the clocks, so the die adds its own clock
insertion delay.

The slice holds no hardened block other than its four SRAMs: its layout is
flat (the unit hierarchy is kept through synthesis for names and placement
only), so the flat timing of the sign-off run, on the final database with
extracted parasitics, is the slice's sign-off timing. The timing models above
are derived from that database for the die and do not replace it.

2 Chain edge
============

``psum_in_data[i]`` on the west edge and ``psum_out_data[i]`` on the east edge
lie at the same height, in the same bit order, so that sixteen slices abut
west to east with straight connections. The file
``rxbf_slice_chain_pins.txt`` gives the height and layer of every partial-sum
pin. The partial sums leave a slice 3 cycles after they enter it.

3 Timing at the die
===================

The die must meet the port budgets of the specification. In addition, the die
releases ``rst_n`` synchronously to ``clk`` no later than 5.0 ns after the
clock edge at the slice, and in the same cycle for all sixteen slices, so that
every slice leaves reset in the same cycle. The delay stream of a slice leads
its partial sums by exactly 8 cycles, so the die skews each slice's stream by
3 cycles per position in the chain.

4 Power
=======

The slice's supply pins are its TopMetal1 straps, 2.2 um wide at a pitch of
75.6 um, VDD and VSS alternating. TopMetal2 belongs to the die. The slice's
1.5% of static drop is measured from the points where the die's TopMetal2
rails cross these straps. The sign-off run assumes horizontal TopMetal2 rails
of each supply every 100 um across the slice, which the die's grid must match
or improve. The die's own grid is allowed 0.5% up to those points.

5 Test
======

Scan chains 0 to 2 are clocked by ``clk`` and chain 3 by ``hclk``. In shift
mode ``scan_en`` and ``test_mode`` are high and both clocks run at 25 MHz.
``test_mode`` bypasses the compute reset synchronizer, so that ``rst_n``
drives the compute domain's reset pins directly. The tester holds ``rst_n``
high for the whole shift, since a low ``rst_n`` would clear the chains; the
shift constraints state this by case analysis. Each chain ends on a flop with
a reset, so that ``scan_out`` is known after reset in function too. The chain
lengths are printed by ``scripts/check_floorplan.tcl`` for each build.
