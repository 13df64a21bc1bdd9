.. ==========================================================================
.. 20_release_1_3_closing_attempt.rst: first closing run of release 1.3
.. ==========================================================================

=====================================================
Run 20: release 1.3 closing run, out of memory
=====================================================

A clean clone of commit ``edd6e7e`` (flow inputs final for release 1.3,
``signoff/pending`` removed; empty ``build/`` and ``HOME``) ran one ``make
signoff RECORD=--record`` from 13:32 to 17:27 (3 h 55 min). The target
exited 1: the kernel ended the ``rxbf_slice-lp`` sign-off run for want of
memory at 16:37, so release 1.2 got no verdict, and the run is not a
closing run. Release 1.3 is therefore not signed off, and no row of this
run was committed to ``runs/signoff.csv``.

1 Flows
=======

Release 1.0 with release 1.1's ECO and both sets of views (eight threads)
ran beside release 1.2 with release 1.3's ECO and both sets of views (seven
threads). The first ended at 15:42 and the second at 15:57 (2 h 25 min).
Every view of the four releases came out equal to the committed one
(``diff -rq`` of ``views``, ``views_sat``, ``views_lp`` and ``views_mute``
against the clone's ``build/``). Release 1.3's ECO repeated run 19's route::

   MUTE: 41 nets change (16 new, 25 of release 1.2, 1 tie nets left without loads)
   MUTE: 40 nets to route, 1 wires removed
   MUTE: round 1, 0 violations, 0 held nets among them:
   MUTE: 0 nets break the antenna rule

2 Sign-off runs
===============

The four configurations started side by side at three jobs each at 15:58.
Three of them passed::

   SIGNOFF PASS rxbf_slice: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS rxbf_slice-sat: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS rxbf_slice-mute: 32 passed; not applicable: levels, record

The figures of ``rxbf_slice`` and ``rxbf_slice-sat`` equal their committed
rows. Those of ``rxbf_slice-mute`` equal run 19's::

   PASS  goals        9 of 9 items passed, 0 s
   power_mw 40.917 (at most 47), clock_power_mw 8.9117 (at most 15)
   cells_added, cells_removed, cells_moved, cells_resized 0 (at most 0)
   nets_rerouted 41 (at most 41)
   figures: ... setup_slack_ns=0.47883 hold_slack_ns=0.10618 ...
   setup/shift/slow_1p08V_125C 22.515 ns
   slew/func/typ_1p20V_25C 107.13 ps (at most 150); 0 of 7213 pins over
   drop/VDD 0.082167 % (at most 1.5)

``rxbf_slice-lp`` passed nine checks (``lock``, ``rebuilt``, ``design``,
``size``, ``structure``, ``equiv``, ``frozen``, ``crossings``, ``grid``)
before the kernel's out-of-memory handler ended its ``signoff`` process at
16:37:45::

   Out of memory: Killed process 20530 (python3) total-vm:10534872kB, anon-rss:6067984kB
   /bin/bash: line 23: 20530 Killed  signoff run $config -j 3 --record --out build/signoff/$out

At that moment the four ``signoff`` processes held 5.2 to 5.8 GB each
(22.1 GB), ten KLayout processes of their checks 1.0 to 3.3 GB each (21.4
GB), a C++ compiler 1.5 GB and Magic 1.1 GB, and the machine's 48 GB were
in use (resident sizes from the kernel's log). A by-layer XOR of the 1.2 and
1.3 GDS (``make mute-masks``, 0.65 GB) ran in the same tree from 16:36 to
16:39, outside the target, and added to that. The four runs side by side
were near the machine's memory without it, so the target is at fault as
well as the extra job.

3 Project checks and masks
==========================

The project's checks passed on all four final databases (each status 0).
On release 1.3: floorplan, both loops with the exceptions of each mode
listed and none reaching them (+1.091 and +0.989 ns in ``func``), scan
shift through chains of 2,373, 2,376, 2,372 and 92 flops, the four-state
reset, the clock report at both corners (``clk`` 7,129 sinks, cluster 13
at 8 sinks with its unused spare flops) and the read-back of the views.
The XOR of section 2 listed the same nine changed layers as run 19
(Metal1 to Metal5, Via1 to Via4), every other layer the same.

4 Change for the next closing run
=================================

``make signoff`` now runs the four sign-off runs in two waves of two,
releases 1.2 and 1.3 first, at four jobs each (``SIGNOFF_WAVES``,
``SIGNOFF_JOBS``), and logs each run's start. By the figures above, two
runs with four jobs each hold at most about 38 GB (2 x (5.8 + 4 x 3.3)),
beside the project's checks, which run one OpenROAD at a time. The
closing run is to be the only job on the machine.

5 Release 1.2 again in this tree
================================

To see whether this clone's release 1.2 database passes, its configuration
ran alone in the same tree after the target, without ``--record``, from
17:28 to 18:03 (35 min at eight jobs)::

   signoff run signoff/rxbf_slice_lp.toml -j 8 --out build/signoff/rxbf_slice_lp_again

   PASS  drc          3 of 3 items passed, 1997 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 118 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rxbf_slice-lp: 33 passed; not applicable: levels

``record`` compared the run's figures with run 18's committed row and
found them equal. This run is not part of a closing run and closes
nothing; it shows that the failure of section 2 was the memory, not the
database.

6 Trial of the first wave
=========================

The first wave of the changed target was tried in the same tree: the
``rxbf_slice-lp`` and ``rxbf_slice-mute`` configurations side by side at
four jobs each, with the project's checks on the 1.3 database beside them,
from 18:10 to 19:04 (54 min), with the used memory sampled every 10 s::

   SIGNOFF PASS rxbf_slice-lp: 33 passed; not applicable: levels
   SIGNOFF PASS rxbf_slice-mute: 33 passed; not applicable: levels
   checks exit 0
   used memory at most 29.8 GB (18:42:22)

``record`` passed for ``rxbf_slice-mute`` only because the target of
section 2 had written its rows into the clone's ``runs/signoff.csv``,
which was never committed; the trial closes nothing. The closing run,
with flows of 2 h 25 min and two waves of about 54 min, should take about
3 h 55 min.

7 Not done
==========

Release 1.3 is not signed off. Its close takes a whole ``make signoff
RECORD=--record`` from a fresh clone, in which all four configurations
pass, and then the release run of the four configurations in that tree.
