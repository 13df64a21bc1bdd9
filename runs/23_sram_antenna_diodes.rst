.. ==========================================================================
.. 23_sram_antenna_diodes.rst: releases 1.2 and 1.3 with antenna diodes at
.. the SRAM pins
.. ==========================================================================

=====================================================================
Run 23: releases 1.2 and 1.3 with antenna diodes at the SRAM pins
=====================================================================

Until this run, release 1.2's flow put no diode at the SRAM pins: its
antenna repair (``check_antennas`` and ``repair_antennas``) reads the
SRAM's abstract, which holds only part of the macro's own wire, and the
kit's deck counts a diode for a net once any layer joins it. Release 1.3,
a metal-only change on release 1.2, kept that layout's base layers. The
strict deck of section 2 was not run on the layouts of run 22, which this
run replaced.

Two changes were made:

* ``scripts/antenna_strict.sh`` (commits ``65bd312`` and ``1a632eb``) runs
  the kit's antenna deck, edited at run time so that a layer's ratio is
  zero only where a diffusion is joined through that layer or below, on a
  final GDS, and ``make checks`` runs it on every release. A metal ratio
  over 200 and at most 220 is listed with its figure and passes; any other
  item fails. ``tests/antenna_strict/run.sh`` (in ``make script-tests``
  and CI) shows it failing a gate on a Metal1 plate at a ratio of 500
  with no diode and with a diode that only Metal2 joins, which the kit's
  own deck passes (run by hand: 0 items), passing the same gate with a
  diode joined on Metal1, and erring on a missing GDS.
* Release 1.2's flow puts an ``sg13g2_antennanp`` beside every SRAM input
  and every cell input that an SRAM output drives before the first global
  route (``lp/diodes.tcl``, commit ``523ccb2``; specification, section
  12.8), and its ECO stage gives a diode to any such pin that a repair
  moved onto a new net and stops if one is left without a diode within
  reach. On the tree stage's database, which has no diode, that check
  reports 1,456 pins without one (run by hand).

1 Build
=======

The build folder was empty at the start. Release 1.0 with release 1.1's
ECO and their views ran at eight threads from 03:45 to about 05:10, beside
release 1.2 at seven threads. Release 1.2 was synthesized, placed and
built through the clock tree twice (a new file under ``tests/`` changed
the patched copy's content, so its stamp made the copy again), and its
routing stages three times from the same tree-stage database:

.. table:: Release 1.2 routing attempts, run 23

   ======= ================================================= =====================================
   attempt diodes                                            outcome
   ======= ================================================= =====================================
   1       none placed                                       stopped at once: the global route
                                                             stage has no ``MACRO_PLACE_HALO``
                                                             (now ``RXBF_SRAM_HALO``)
   2       at each pin's x past the halo, legalized with     stopped during detailed routing:
           the other cells held                              the nearest diode of 54 SRAM pins
                                                             lay 50 to 70 um away, which the ECO
                                                             stage's check would not take
   3       held at the free site nearest each pin in the     finished; kept
           first four rows past the halo, the covered
           cells moved by legalization
   ======= ================================================= =====================================

Attempt 3 ran global routing from about 04:20 (no overflow), detailed routing
to 04:49 and the ECO stage to 05:18, which added 8 diodes behind the
repair's new buffers, rerouted the slice and found every pin with a diode
in reach::

   DIODES: 1264 SRAM inputs and 192 cell inputs behind SRAM outputs, 1456 diodes added
   DIODES: 1264 SRAM inputs and 192 cell inputs behind SRAM outputs, 8 diodes added
   DIODES: 1264 SRAM inputs and 192 cell inputs behind SRAM outputs, 0 without a diode

The final database holds 1,464 of these diodes and 130 of the flow's own
antenna repair. Distance from each SRAM input to its nearest diode, along
x and y: 1,189 pins at 20 to 30 um, 69 at 30 to 40 um, 6 at 40 to 50 um.
Release 1.3's ECO then joined its 13 spare cells and routed its 41 nets in
one round with no violation and no antenna fault (``MUTE: 40 nets routed``,
one wire removed). ``runs/lp_diodes.png`` (``make lp-diodes-picture``)
shows the diodes along the lower edge of SRAM ``g_lane[1]``.

Every view of releases 1.0 and 1.1 came out equal to the committed one
(``cmp`` of each file of ``views`` and ``views_sat``, and
``doc/chain_pins.rst``). Those of releases 1.2 and 1.3 changed and were
committed from this build: timing models, spare table (cluster places move
by up to 2 um and two clusters' nearest leaves change) and the LEF, whose
pins and outline are unchanged and whose antenna areas differ on six pins
(``hwdata[17]``, ``[23]``, ``[25]``, ``psum_in_data[175]``, ``[177]``,
``[186]``).

2 Strict antenna check
======================

``scripts/antenna_strict.sh`` on each final GDS, two threads, about 12
minutes each (run by hand on each GDS and again by ``make checks`` in the
sign-off run, with the same result):

.. table:: Strict antenna check, run 23

   ========= ======== ======================================================
   release   verdict  metal ratios over 200, at most 220
   ========= ======== ======================================================
   1.0       PASS     200.4 (Metal3 and up) and 201.1 (Metal4 and up), one
                      net each, inputs of ``g_lane[0].u_lane/tap[1]`` and
                      ``g_lane[2].u_lane/product[59]``
   1.1       PASS     the same two
   1.2       PASS     200.1 (Metal4 and up), an input of
                      ``g_lane[0].u_lane/stage3_increment[1]``, and 200.8
                      (Metal3 and up), the hold cell ``hold11773`` on the
                      port net of ``hwdata[22]``
   1.3       PASS     the same two
   ========= ======== ======================================================

No item lies over 220, and no SRAM pin or cell input behind an SRAM output
has a ratio over 200 in any release. Releases 1.0 and 1.1 were not
changed.

3 Sign-off
==========

``make signoff RECORD=--record SIGNOFF_WAVES=lp,mute`` in the working tree
of ``523ccb2`` (the record run started at ``2600f41``, whose tree it is;
only the commit message was amended), 05:36 to 06:28 (52 minutes: views
written again, then one wave of releases 1.2 and 1.3 at four jobs each
from 05:40). The target exited 0, and the project's checks passed on all
four final databases. Releases 1.0 and 1.1 were not judged by sign-off in
this run. Record committed as ``9a426db``. Verdicts::

   SIGNOFF PASS rxbf_slice-lp: 32 passed; not applicable: levels, record
   SIGNOFF PASS rxbf_slice-mute: 32 passed; not applicable: levels, record

.. table:: Sign-off figures, run 22 against run 23

   ================================ ===================== =====================
   figure                           run 22 (1.2 / 1.3)    run 23 (1.2 / 1.3)
   ================================ ===================== =====================
   setup, slow corner               +0.480 / +0.479 ns    +0.464 / +0.462 ns
   hold, fast corner                +0.105 / +0.106 ns    +0.102 / +0.102 ns
   power on the workload            40.914 / 40.917 mW    40.906 / 40.909 mW
   clock power                      8.91 mW               8.906 / 8.907 mW
   cell area                        1,096,870 um2         1,104,580 um2
   wire length                      4.077 / 4.082 m       4.085 / 4.090 m
   port registers from the mean     0.163 ns (1.3)        0.175 ns (both)
   clock-pin slew, typical          107 ps                108 ps
   IR drop, VSS                     0.083%                0.083%
   ``shift`` setup, slow corner     +22.52 ns             +22.58 ns
   ``scan_en`` hold at 95 ``hclk``  +1.367 ns             +1.347 ns (1.3),
   endpoints, fast corner                                 +1.347 ns (1.2)
   release 1.3 goals                0, 0, 0, 0 cells;     0, 0, 0, 0 cells;
                                    41 nets               41 nets
   ================================ ===================== =====================

The worst hold path is now ``g_lane[2].u_lane/a_data[17]`` into SRAM pin
``A_DIN[21]`` (+0.102 ns, fast corner). ``scan_en``'s hold was read from
sign-off's ``shift`` timing data at the fast corner; the slow corner gives
+3.640 ns (1.3) and +3.639 ns (1.2), at ``u_ahb_slave.req_addr[2]``.

Filter loops, slow corner, ``func`` mode (``make loop-check`` in the
project's checks), release 1.2; release 1.3 reads 1 ps less on each::

   LOOP hpf0 mode func from state1 slack_ns 1.180
   LOOP hpf0 mode func from state2 slack_ns 1.125
   LOOP hpf0 mode func slack_ns 1.125
   LOOP hpf1 mode func from state1 slack_ns 0.840
   LOOP hpf1 mode func from state2 slack_ns 0.681
   LOOP hpf1 mode func slack_ns 0.681

Run 22 gave +1.040 / +0.888 ns for release 1.2. The worst hpf1 path
starts at ``u_hpf1.state2[6]``, whose only load is a ``buf_1``
(``fanout4919``) that also drives the scan input of
``g_lane[1].u_lane/stage5_pointer[2]`` about 530 um away: 145 fF and
0.74 ns on that stage. The ECO stage repairs setup only below its 0.15 ns
margin, so nothing resizes it. Whether run 22's database had the same
buffer was not checked (that database was not kept).

By-layer XOR of the release 1.2 and 1.3 GDS (``make mute-masks``): nine
layers differ, Metal1 to Metal5 and Via1 to Via4, as in runs 21 and 22.

4 Release run
=============

In the same tree at ``7ecd0c2`` (record and documents committed; no flow
input changed since ``523ccb2``), ``signoff run signoff/NAME.toml
--release -j 4`` of releases 1.2 and 1.3 side by side, 06:33 to 07:00,
each exit 0, nothing pending::

   SIGNOFF PASS rxbf_slice-lp: 33 passed; not applicable: levels
   SIGNOFF PASS rxbf_slice-mute: 33 passed; not applicable: levels

``lock`` compared the locked limits (2 of 2), ``record`` compared each run
with ``9a426db``'s ``runs/signoff.csv`` (16 of 16 items each) and
``rebuilt`` found every committed view equal (8 of 8). As in earlier
release runs, sign-off notes that the kit's extra DRC rules were not run
on a block of over 10,000 cells, and ``equiv`` that 143 (1.2) and 135
(1.3) of about 23,170 compare points rest on 20,000 random cycles.

5 CI
====

``.ci/run`` on a clean clone of ``523ccb2`` with an empty ``HOME`` and the
environment reduced to ``PATH``, ``HOME``, ``PDK_ROOT``, ``FLOW_HOME`` and
``PYTHON_EXE``: exit 0 in 5 min 37 s, with ``tests/antenna_strict/run.sh``
passing its four cases. The same on a clean clone of ``ed924d0`` (the
record, pictures and documents added): exit 0 in 4 min 36 s.
