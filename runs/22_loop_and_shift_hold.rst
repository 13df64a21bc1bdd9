.. ==========================================================================
.. 22_loop_and_shift_hold.rst: closing run with both loop paths and scan_en's
.. hold at the hclk registers
.. ==========================================================================

========================================================================
Run 22: closing run with both filter-loop paths and scan_en's shift hold
========================================================================

Two checks of the signed-off slice measured less than the requirements and
the specification say, and were changed at commit ``1a76287``:

* ``scripts/loop_slack.tcl`` timed each filter loop from the w[n-1]
  registers (``state1``) back to themselves only. The a2 product of w[n-2]
  (``state2``) feeds the same one-cycle carry-save tree (specification,
  section 3.2), so the paths from ``state2`` into ``state1`` are part of the
  recursion. The script now times both, applies the exception and
  one-period tests to each, and gives the worse as the channel's figure.
  A new sign-off fault, ``loop_state2_multicycle``, puts a two-cycle path
  on hpf1's w[n-2] paths alone, which the old script passed.
* The ``shift`` constraints' hold false paths ran from clock ``clk`` to
  clock ``hclk`` and back. ``scan_en``'s input delay is referenced to
  ``clk``, so they also removed its hold check at the 92 flops of chain 3
  and the three clock gates of the fabric side. They now start at the
  registers of each clock (``all_registers -clock``), so ports keep their
  hold checks and register paths between the clocks stay excepted, as the
  written reason says.

The layout was not changed. A clean clone of ``ef18871`` (empty ``build/``
and ``HOME``) ran one uninterrupted ``make signoff RECORD=--record`` from
08:44 to 12:44 (3 h 59 min), with no other job on the machine. The
target exited 0. Its record (only the ``excepted_endpoints`` rows
changed) is committed as ``5fa41a5``. The verdicts were::

   SIGNOFF PASS rxbf_slice-lp: 31 passed; not applicable: lock, levels, record
   SIGNOFF PASS rxbf_slice-mute: 31 passed; not applicable: lock, levels, record
   SIGNOFF PASS rxbf_slice: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS rxbf_slice-sat: 31 passed; not applicable: levels, faults, record

In the first wave, ``lock`` found no locked limits next to the clone and
compared nothing; the locked limits were put in place before the second
wave, whose ``lock`` passed (3 of 3 and 2 of 2), and the release run of releases 1.2
and 1.3 compared them (section 4).

1 Flows
=======

Release 1.0 with release 1.1's ECO and both sets of views (eight threads)
ran beside release 1.2 with release 1.3's ECO and both sets of views (seven
threads), from 08:44 to 10:29 (1 h 44 min). Release 1.2's flow reads the
``shift`` constraints in its hold repairs after the clock tree and after
routing, and so ran with the new ones. Every view of the four releases came
out equal to the committed one (``cmp`` of each committed file of
``views``, ``views_sat``, ``views_lp`` and ``views_mute`` against the
clone's ``build/``, and sign-off's ``rebuilt`` in each configuration), so
the new exceptions changed neither the layouts nor the timing models.

2 The checks, before and after
==============================

Filter loops, slow corner, ``func`` mode, each release's final database.
Before (run 21 and run 13, one line per channel, ``state1`` paths only)::

   LOOP hpf0 mode func slack_ns 1.091          (releases 1.2, 1.3)
   LOOP hpf1 mode func slack_ns 0.989
   LOOP hpf0 mode func slack_ns 1.653          (releases 1.0, 1.1)
   LOOP hpf1 mode func slack_ns 1.180

After (run 22, release 1.3; release 1.2 gives the same lines but 0.888 for
hpf1's ``state2`` paths)::

   LOOP hpf0 mode func from state1 slack_ns 1.091
   LOOP hpf0 mode func from state2 slack_ns 1.040
   LOOP hpf0 mode func slack_ns 1.040
   LOOP hpf1 mode func from state1 slack_ns 0.989
   LOOP hpf1 mode func from state2 slack_ns 0.887
   LOOP hpf1 mode func slack_ns 0.887

Release 1.0 gives 1.440 (``state2``) and 1.138 (``state2``), and release
1.1 1.433 and 1.138. In every release the ``state2`` paths are the worse
ones, by 0.04 to 0.22 ns, so the recorded loop figures of earlier runs
overstated the recursion's slack by that much. In the ``shift`` mode the
figures are 30 ns higher (40 ns period). No exception reaches either path
in either mode; each mode's exceptions are listed by the script, as
before. The worst setup path of the slice, +0.479 ns from
``u_hpf1.active_a2_sign[2]`` to ``u_hpf1.state1[9]``, starts at a
coefficient register, not at a state register.

Shift-mode exceptions. Before (run 21)::

   LOOP exception shift rxbf_slice_shift.sdc:93 set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
   LOOP exception shift rxbf_slice_shift.sdc:94 set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
   rxbf_slice-mute,excepted_endpoints,4558

After (run 22)::

   LOOP exception shift rxbf_slice_shift.sdc:94 set_false_path -hold -from [all_registers -clock clk]  -to [get_clocks hclk]
   LOOP exception shift rxbf_slice_shift.sdc:95 set_false_path -hold -from [all_registers -clock hclk] -to [get_clocks clk]
   rxbf_slice-mute,excepted_endpoints,4463

Each configuration's excepted endpoints fell by 95, the 92 flops of chain 3
and the three fabric-side clock gates, whose ``scan_en`` hold is now timed.
Read from sign-off's ``shift`` timing data of release 1.3, the worst
``scan_en`` hold at those 95 endpoints is +1.367 ns at the fast corner and
+3.705 ns at the slow corner (``u_ahb_slave.req_addr[2]``, pin ``SCE``);
release 1.2 gives +1.367 and +3.705 ns. The ``shift`` mode's worst hold
figures are unchanged, since they lie elsewhere:

   ============================ ========================= =========================
   ``shift`` mode, release 1.3  run 21                    run 22
   ============================ ========================= =========================
   setup, slow corner           +22.515 ns                +22.515 ns
   hold, slow corner            +0.352 ns                 +0.352 ns
   hold, fast corner            +0.106 ns                 +0.106 ns
   ``scan_en`` hold at ``hclk`` not timed                 +1.367 ns (fast corner)
   ============================ ========================= =========================

3 Sign-off runs and project checks
==================================

The sign-off runs ran in two waves of two at four jobs each: releases 1.2
and 1.3 from 10:29 to 11:38 (1 h 9 min), then releases 1.0 and 1.1 from
11:38 to 12:44 (1 h 6 min). The used memory, sampled every 30 s over the whole
target, was at most 31,581 MiB. Every other figure of the four
configurations equals run 21's (``power_mw`` 40.917 and ``setup_slack_ns``
+0.479 for release 1.3, 40.914 and +0.480 for release 1.2). Release 1.3
met every goal (``goals`` 9 of 9, ``frozen`` 5 of 5, ``faults`` 3 of 3).
Release 1.0's ``faults`` passed 4 of 4, the new fault among them::

   loop_state2_multicycle pass the command exited with 2 and printed 'from state2 is captured'
   loop_multicycle pass the command exited with 2 and printed 'not within one'


The project's checks ran beside the first wave and passed on all four final
databases (each status 0): floorplan, both loops in both modes (section
2), scan shift through every chain, the four-state reset, the clock report
at both corners and the read-back of the views.

4 Release run
=============

In the same tree, moved on to ``5fa41a5`` (the record's rows, equal to the
tree's own, and one interface document change) with its ``build/`` of the
record run, no flow input changed and nothing rebuilt, releases 1.2 and 1.3
ran side by side at four jobs each, each as ``signoff run
signoff/NAME.toml --release -j 4 --out build/signoff_release/NAME``, from
12:44 to 13:38 (54 min), with at most 21,300 MiB in use. Both exited 0 and
nothing is pending. ``lock`` compared the locked limits (2 of 2),
``record`` compared each run's figures with the committed
``runs/signoff.csv`` (16 of 16), and ``rebuilt`` found every committed view
equal to the one in ``build/``::

   SIGNOFF PASS rxbf_slice-lp: 33 passed; not applicable: levels
   SIGNOFF PASS rxbf_slice-mute: 33 passed; not applicable: levels

Releases 1.0 and 1.1 were not run with ``--release`` again; their record
run compared the locked limits (``lock`` 3 of 3 and 2 of 2) and passed.

5 Not checked
=============

Density was not checked (left to the die), and the SRAMs are the kit's
black boxes in DRC and LVS. In the release runs the kit's extra DRC rules
were not run (sign-off's note: a release of over 10,000 cells). Sign-off's
``equiv`` rests 135 of its 23,173 compare points on release 1.3 on 20,000
random cycles rather than a proof, as in run 21. The loop script's figure is the worst of the paths from the state
registers into ``state1``; the paths from the coefficient registers into
``state1`` (the slice's worst setup path among them) are not part of the
recursion and are timed by sign-off's ``slack`` alone.
