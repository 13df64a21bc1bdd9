.. ==========================================================================
.. 02_flow_synthesis.rst: flat against hierarchical synthesis in the flow
.. ==========================================================================

========================================
Run 02: synthesis in the physical flow
========================================

The first synthesis in the flow was flat, with ``ABC_AREA = 1`` and
``REMOVE_ABC_BUFFERS = 1``, at ``W`` = 16.

::

   108590 2.32E+06 cells
        4 1.06E+06   RM_IHPSG13_2P_1024x32_c2_bm_bist
    44711 3.24E+05   sg13g2_buf_1
     7300 3.58E+05   sg13g2_dfrbpq_1

Of 109,185 cells, 55,431 were ABC buffers, which leaves 53,754 cells and
0.794 mm2 of logic. The netlist also showed that flat synthesis had merged
equal registers of the four lanes and of both filters, so that one flop drove
logic in two lanes on opposite sides of the die.

The flow was changed to ``SYNTH_HIERARCHICAL = 1`` with a keep size of 2,000,
so that each lane, filter and control unit keeps its own registers. The next
synthesis gave 54,586 cells after buffer removal (0.785 mm2), 7,175 flops, all
swapped to ``sg13g2_sdfrbp_1`` after the floorplan, and 327 clock gates.

The flow's count is about 1.4 times the Yosys trial count of run 01, because
the area script maps more, smaller cells. It stays within the sign-off ceiling
of 1.5 times the locked 64,000 cells.
