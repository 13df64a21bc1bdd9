.. ==========================================================================
.. 11_release.rst: release 1.0 sign-off run
.. ==========================================================================

=========================
Run 11: release 1.0
=========================

Release 1.0 is commit ``0d7fb24``. In the clean tree of run 10, at that
commit, ``make signoff RECORD=--release`` found the flow up to date, wrote the
hand-off views again and ran ``signoff run --release`` and the project's
checks. Nothing is pending, and every project check passed.

::

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  slack        42 of 42 items passed, 502 s
   PASS  drc          3 of 3 items passed, 646 s
   PASS  faults       3 of 3 items passed, 89 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_image_cycles=8383 synth_cells=59788 die_area_um2=3.9181e+06 ... power_mw=54.291 period_ns=10 setup_slack_ns=0.22557 hold_slack_ns=0.091481
   SIGNOFF PASS rxbf_slice: 32 passed; not applicable: frozen, levels

1 Filter loops and exceptions
=============================

``make loop-check`` lists every exception of both modes and fails if any
reaches a loop. None does: both loops are ordinary one-cycle setup checks in
both modes.

::

   LOOP exception func rxbf_slice_func.sdc:32 set_case_analysis 0 [get_ports test_mode]
   LOOP exception func rxbf_slice_func.sdc:94 set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
   LOOP exception func rxbf_slice_func.sdc:95 set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
   LOOP exception func rxbf_slice_func.sdc:100 set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
   LOOP exception func rxbf_slice_func.sdc:101 set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
   LOOP exception func rxbf_slice_func.sdc:129 set_case_analysis 0 [get_ports scan_en]
   LOOP hpf0 mode func slack_ns 1.653
   LOOP hpf1 mode func slack_ns 1.180
   LOOP exception shift rxbf_slice_shift.sdc:33 set_case_analysis 1 [get_ports test_mode]
   LOOP exception shift rxbf_slice_shift.sdc:40 set_case_analysis 1 [get_ports rst_n]
   LOOP exception shift rxbf_slice_shift.sdc:93 set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
   LOOP exception shift rxbf_slice_shift.sdc:94 set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
   LOOP hpf0 mode shift slack_ns 31.653
   LOOP hpf1 mode shift slack_ns 31.180

2 Impulse and step responses
============================

The bench runs ``filter0`` and ``filter1`` carry each channel's impulse and
full-scale steps, checked bit exact against the reference model. Sign-off's
``gatesim`` (22 of 22 items) ran every bench run on the final netlist from
three random starts and from all ones. Its logs of the final netlist end, for
both runs and every start, with::

   26 transfers OKAY, 0 ERROR, 0 cut by hresetn
   BENCH PASS

3 Not checked
=============

Density was not checked, since fill is left to the die. The SRAMs are the
kit's black boxes in DRC and LVS.
