.. ==========================================================================
.. 12_sat_eco.rst: release 1.1 ECO on the release 1.0 database
.. ==========================================================================

==========================================
Run 12: saturation flags as an ECO
==========================================

Run 12 built the ECO of release 1.1 (specification, section 11) on release
1.0's final database from the clean tree of run 10, whose flow a second clean
checkout of ``c875b6f`` repeated bit for bit (same ``6_final.v``, DEF and SDC
at 8 threads). It took the ECO through several placements and routes before
the held-wire route worked. The figures at the end are those of the last
attempt, which the closing run (run 13) repeated from its own build.

1 Why the router could not take back its own wires
==================================================

Run 07 met DRT-1010 when it routed only the touched nets::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(38.88, 389.02) end=(37.92, 418.74), layer Metal2 on net net578
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(228, 1151.22) end=(228.96, 1175.9), layer Metal3 on net net8

Three probes on release 1.0's final database with OpenROAD 26Q2 gave no
DRT-1010 at all, so that fault is not reproduced on this database. They
showed the real obstacle instead:

.. table:: Probes of the router on the 1.0 final database

   ===== ================================================== ================================
   probe setup                                              router's count after iteration 0
   ===== ================================================== ================================
   1     two nets' wires removed, ``detailed_route``        1,194 (spacing, Metal1 to Metal3)
   2     the 1.0 ECO sequence: incremental global route,    1,194, unchanged after 1st
         two nets removed, ``detailed_route``               iteration
   3     clock rules taken off the 738 clock nets           0
   ===== ================================================== ================================

Read back from the database, the clock tree's wires break their own
non-default rule (double spacing, 0.36 um on Metal1 and 0.42 um above)
against the rails and their neighbours at 1,194 places. Sign-off's deck
checks the layers' own spacing and finds nothing there. The final database
also keeps a route guide for every net, and the incremental global route
writes one for every net again, so the router treats every net as its own
and tears up held wires to mend those 1,194 places. That is how run 07's
partial ECO ran away to over 500,000 faults.

2 Held-wire route
=================

``eco/sat_route.tcl`` keeps a guide only on the nets it routes, and counts
only the violations that name one of them. The router still writes every
net's wires back, and dropped the ``TAPER`` marks of the clock rule at the
clock nets' pins as it did. Sign-off counted 743 nets rerouted with the
clock rules taken off for the route, and 754 with them kept, against 28
changed. A copy of every held wire is therefore kept detached, out of the
router's sight, and put back afterwards.

The new cells' pins were the other obstacle. Placed by legalization next to
1.0 cells, they met pins whose access the held wires fix, and held Metal2
wires that had run over fill cells now ran over their pins. Three rounds,
each adding the held nets that the router named, left the same shorts::

   SAT: round 1, 16 violations, 6 held nets among them: net9039 net7451 _3205_ net9052 net5674 u_pass_control/_0869_
   SAT: round 2, 16 violations, 0 held nets among them:
   SAT: round 3, 16 violations, 0 held nets among them:

Two sites of padding left 10 to 19. The cause was the pins' surroundings, so
``eco/sat_cells.tcl`` now places each new cell in the nearest gap that is
free of 1.0 cells in its own row and in the rows above and below, two sites
wider on either side, and free of 1.0 Metal2 in its own row
(``eco/wire_map.py`` maps the Metal2 of every wire to its rows). The route
then converged in one round::

   SAT: 28 nets to route
   SAT: 69962 held wires kept aside
   SAT: round 1, guides on 28 nets
   SAT: round 1, 0 violations, 0 held nets among them:
   SAT: 0 antenna diodes added
   SAT: 69962 held wires put back as they were

Channel 0's event net, about 900 um long, broke the antenna rule at the
next-state gate (partial ratio on Metal2 at ``sat_next0_gate/B1``), and the
repair's diode could not be legalized among the fill. Step 1 now places
``sat_event0_diode`` at that gate.

3 Result
========

.. table:: ECO figures, last attempt of run 12

   ================================= ==========================================
   figure                            value
   ================================= ==========================================
   logic cells added                 12, and one antenna diode
   1.0 cells removed, moved, resized 0, 0, 0 (sign-off ``frozen``)
   nets rerouted                     28 (12 new, 16 of release 1.0)
   router violations                 0 after 5 iterations, one round
   clock leaf of the flags           ``clknet_leaf_14_clk_regs``, 4 sinks before
   reset and scan enable             ``net7293`` (4 loads before), ``net8881``
                                     (6 before)
   scan link                         ``u_config_regs.rows[4]`` to ``rows[3]``,
                                     chain 1 from 2,374 to 2,376 flops
   flow's final report, slow setup   +0.226 ns with ``scan_en`` low, as 1.0
   flow's final report, fast hold    +0.091 ns, as 1.0
   ================================= ==========================================

Each tapped 1.0 net (channel 0's clamp, channel 1's positive and negative
clamp terms, the STATUS write strobe and the index and register decodes) was
checked against the RTL for all of its input values before it was used. The
sign-off equivalence check of run 13 proves the flag registers again.

Not done: the flags' clock leaf lies about 350 um from them, the nearest
ungated leaf with room, so the flags are clocked somewhat later than their
neighbours. No copy of a leaf driver was tried, since timing passed.
