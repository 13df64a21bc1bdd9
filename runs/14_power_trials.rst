.. ==========================================================================
.. 14_power_trials.rst: release 1.2 clock tree, SRAM clock and recovery trials
.. ==========================================================================

=============================================
Run 14: release 1.2 trials at the clock tree
=============================================

Release 1.1's power was split from run 13's sign-off power files with
``scripts/power_groups.py`` (specification, section 12.1). The clock group
took 22.28 of 54.31 mW, and 2,583 ``buf_16`` cells took 21.3 mW of it, at
8.2 uW each on average. Only 1,113 of them are leaves::

   trunk                  sg13g2_buf_16           1235      8.90      7.20
   leaf of a gated net    sg13g2_buf_16            928      4.80      5.18
   delay                  sg13g2_buf_16            222      3.94     17.75
   leaf                   sg13g2_buf_16            185      3.46     18.70

The plan's estimate (about 900 leaves at 18 uW) misplaced the power: the
tree builder's root buffer (``buf_16`` in release 1.0) builds the root, the
branch levels and the balancing delays of each of the 319 gated nets, so
the trunks and delays of the small gated trees hold most of it. The lever is
therefore the root buffer and the buffer list together, not the leaf
buffer alone.

All trials ran the flow's clock tree stage of release 1.2
(``lp/post_cts.tcl``, 4 threads) on one placed database, with timing repair,
spare clusters and the shift-mode hold pass, and were judged by
``lp/power_estimate.tcl`` at the typical corner with placement parasitics.
That estimate reads release 1.0's tree at 15.5 mW of clock power against
sign-off's 22.3 mW, so it compares trees only.

1 Clock tree
============

The following table gives the trees that were tried. Insertion is the
range of the flop clock pins at the slow corner.

.. table:: Clock tree trials

   ===== ===================================== ========= ======== =========== ======
   trial buffers                               clock mW  hold     insertion   setup
                                               estimate  cells    ns          ns
   ===== ===================================== ========= ======== =========== ======
   1.0   ``buf_16`` only (release 1.0, run 10)  15.5      1,539    2.78-3.16   +0.008
   A     4 and 8, root 16, sink 4, 100 um       12.3      1,776    3.05-3.50   +0.065
   B     4, root 8, sink 4, 200 um              8.3       1,902    3.44-3.85   +0.061
   C     2, 4 and 8, root 16, sink 2, 100 um    12.3      1,735    3.05-3.53   +0.037
   D     4 only, root 4, 100 um                 6.3       1,892    3.86-4.50   +0.030
   E     4 and 8, root 4, 200 um, no dummies    6.3       1,622    2.75-3.32   +0.020
   ===== ===================================== ========= ======== =========== ======

In A and C the ``buf_16`` root buffer still built 1,321 trunk and 277 to 292
delay buffers, so the smaller leaves gained little. B showed the same with
a ``buf_8`` root (1,506 ``buf_8`` trunk buffers). D and E both brought the
clock to 6.3 mW, and E kept the shortest insertion, close to release 1.0's,
with the fewest hold cells of the power trees. E is kept.

2 SRAM clock pins
=================

On top of tree E, the SRAM clock pins were moved up the tree by a number of
levels, then by an arrival bound. The advance is the change of the SRAM clock
arrival at the slow corner on the placed database.

.. table:: SRAM clock trials on tree E

   ============================ =============== =========== ======= ===========
   trial                        advance ns      hold cells  setup   SRAM read
                                                            ns      slack ns
   ============================ =============== =========== ======= ===========
   E, none                      0               1,622       +0.020  +0.68
   G, one level                 0.12 to 0.13    1,580       +0.020  \-
   F, two levels                0.25 to 0.26    1,525       +0.020  +0.92
   H, four levels               0.51 to 0.55    1,458       +0.020  \-
   J, at most 0.45 ns           0.27 to 0.39    1,508       +0.020  \-
   ============================ =============== =========== ======= ===========

Four levels passed the 0.5 ns of the specification, so the pins now climb
while the next net starts at most 0.45 ns before their leaf (J, kept). The
SRAM input setup kept more than 7 ns of slack in every trial.

3 Power recovery
================

Three attempts were made to downsize cells on paths with slack after hold
repair:

- The flow's own ``RECOVER_POWER`` stops in the global route stage, because
  its helper calls ``report_power`` without a scene in a two-corner session::

     [ERROR STA-0103] -scene keyword required with multi-scene analysis.
     Error: global_route.tcl, 121 STA-0103

- ``repair_timing -recover_power 100 -setup_margin 0.3`` after hold repair
  (trial I) resized 892 cells and saved 0.47 mW of the estimate (about
  0.2 mW at the workload's activity), but took the worst setup path from
  +0.020 to -0.016 ns.
- ``repair_timing -recover_power 50 -setup_margin 0.8`` (trial K) resized
  nothing, and the estimate stayed at 43.80 mW.

Recovery is therefore off (``RXBF_RECOVER_POWER = 0`` in ``lp/config.mk``).
Hold cells are ``sg13g2_dlygate4sd3_1`` delay cells already, so the hold lever
is the shorter unshared insertion and the SRAM advance, not a cell change.

4 A constant net without a buffer tree
======================================

The trials placed the slice with ``scan_en`` held low, as the flow's
functional mode now holds it. Placement's electrical repair skips a
constant net, so ``scan_en`` reached its 7,530 loads on one net. The global
route stage of the first full run then stayed in antenna repair for over 40
minutes on one net, inside ``ant::wiresToPolygonSetMap`` with 9 GB of memory,
and was stopped. The placement now keeps ``scan_en`` free (``SDC_FILE`` is
the functional SDC), and the case analysis applies from the clock tree on.
The trials compare trees on one placement, so their ranking stands, but
their absolute figures belong to that placement.
