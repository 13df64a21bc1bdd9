.. ==========================================================================
.. 13_release_1_1.rst: closing run of release 1.1
.. ==========================================================================

=================================
Run 13: release 1.1 closing run
=================================

A clean checkout of ``c875b6f`` (empty ``build/`` and ``HOME``, 8 threads)
built release 1.0 to GDS with ``make finish``, and repeated run 10's final
database bit for bit. The tree was then brought to ``9efca72``, which
changes none of the 1.0 flow's inputs, and ``make signoff RECORD=--record
THREADS=8`` found the 1.0 flow up to date and ran the rest: the 1.0 views,
the patched copy and its synthesis, the ECO's three steps, the 1.1 views,
both sign-off runs side by side, and the project's checks on both final
databases. The ECO's netlist and DEF equal those of run 12's last attempt.

::

   SAT: 28 nets to route
   SAT: 69962 held wires kept aside
   SAT: round 1, 0 violations, 0 held nets among them:
   SAT: 69962 held wires put back as they were
   PASS  frozen       5 of 5 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 569 s
   PASS  slack        42 of 42 items passed, 2225 s
   PASS  rebuilt      7 of 7 items passed, 1 s
   figures: ... cells_added=12 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=28 ...
   SIGNOFF PASS rxbf_slice-sat: 31 passed; not applicable: levels, faults, record

Release 1.0's run in the same tree failed one check, ``faults``: the build
had grown past 3 GB with release 1.1's folders, so the sign-off command's
fault copies left out the placed database that the two floorplan faults read
(``FLOORPLAN FAIL: no database .../3_3_place_gp.odb``). Its other 30 checks
passed with run 10's figures. The two faults now name that database under
``needs`` (``signoff/rxbf_slice.toml``), and both configurations were run
again with ``--release`` in the same tree (section 3).

1 Release 1.1 against release 1.0
=================================

The following table compares the sign-off figures of both releases. Release
1.0's figures are run 10's, and release 1.1's are this run's.

.. table:: Release 1.1 against release 1.0

   ============================== ==================== ====================
   figure                         release 1.0 (run 10) release 1.1 (run 13)
   ============================== ==================== ====================
   setup, slow corner             +0.226 ns            +0.226 ns
   hold, fast corner              +0.091 ns            +0.091 ns
   shift setup, slow corner       +21.71 ns            +21.71 ns
   filter loops, slow corner      +1.653 / +1.180 ns   +1.653 / +1.180 ns
   power on the workload          54.29 mW             54.31 mW
   clock power                    22.3 mW              22.3 mW
   static IR drop                 0.095%               0.095%
   DRC, LVS                       clean                clean
   cells in the netlist           59,788 (synthesis)   59,864 (synthesis)
   registers                      7,209                7,211
   ``clk`` sinks                  7,125                7,127
   scan chains 0, 1, 2, 3         2,373, 2,374, 2,370, 2,373, 2,376, 2,370,
                                  92                   92
   cells added, nets rerouted     \-                   12 and 1 diode, 28
   image cycles                   8,383                8,383
   ============================== ==================== ====================

The synthesis counts differ by more than the flags because ABC maps the
patched copy differently; the ECO itself adds 12 logic cells and one diode
to release 1.0's netlist. Every project check passed on both databases:
floorplan, both loops at or above zero with no exception reaching them,
scan shift through all four chains, four-state reset, the clock report and
the read-back of the views. The impulse and step runs (``filter0``,
``filter1``) pass bit exact on the ECO's netlist in sign-off's ``gatesim``
(24 of 24 items). Mutants on the patched copy: 28 of 30 and 18 of 20;
coverage 100% of lines and 99.6% of branches.

2 Not checked
=============

Density was not checked, since fill is left to the die. The SRAMs are the
kit's black boxes in DRC and LVS. The mutant draw holds no mutant of the new
flag logic (verification notes, section 5).

3 Release runs
==============

In the same tree at ``3da5f4e``, after the record was committed,
``signoff run --release`` of each configuration ran side by side (7 jobs
each). Both passed with nothing pending, release 1.0's ``faults`` included
and each ``record`` within 2% of ``runs/signoff.csv``::

   SIGNOFF PASS rxbf_slice: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS rxbf_slice-sat: 32 passed; not applicable: levels, faults

Release 1.1 is therefore signed off at that commit.
