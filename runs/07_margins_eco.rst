.. ==========================================================================
.. 07_margins_eco.rst: run 06's misses taken into the flow, first ECO stage
.. ==========================================================================

======================================================
Run 07: repair margins, clock fanout, ECO after route
======================================================

Run 07 rebuilt the slice from synthesis with the changes that run 06's
misses called for (commits "Take run 06's misses into the flow..." and
"Route the whole slice again in the ECO stage..."), 8 threads, in the
working build (not a clean checkout). The sign-off command then ran whole
(``make signoff``, one run, all groups).

Changes
=======

* ``HOLD_SLACK_MARGIN`` 0.03 to 0.15 ns, ``CAP_MARGIN`` 30 and
  ``SLEW_MARGIN`` 20 (run 06 missed hold by 0.103 ns and capacitance by 28%
  after extraction).
* ``flow/post_cts.tcl`` copies a clock driver with more than 8 sinks. The log
  reads::

     Clock net clknet_1_0_0_u_delay_select\/stream_clock: 16 sinks shared by 2 copies ...
     Clock net clknet_1_1_0_u_delay_select\/stream_clock: 16 sinks shared by 2 copies ...

* ``flow/scan_stitch.tcl`` ends each chain on a flop with a reset::

     Scan chain 1 ends on u_config_regs.ack$_DFFE_PN0P_, moved from position 2371 of 2374

* The shift constraints hold ``rst_n`` high (case analysis).
* New stage ``eco`` (``flow/eco.tcl``) after detailed routing.

Flow figures
============

After the clock tree, repair found 4,042 hold endpoints under the 0.15 ns
margin and inserted 3,697 hold buffers; setup ended at +0.007 ns. Global
routing ended with no overflow (Metal2 51%, Metal3 53% used) and +0.022 ns
of setup on the flow's estimate. Detailed routing took 28.5 minutes and
ended with 0 violations.

The first ECO removed the wires of the 991 touched nets only. The detailed
router then stopped::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(38.88, 389.02) end=(37.92, 418.74), layer Metal2 on net net578

on wires that it had written itself, at SRAM and port pins, which decode
as orthogonal paths from the database. With the SRAM and port nets removed
as well it ran, but counted 522,826 violations after two iterations (165,593
minimum-area faults on Metal2, 186,468 shorts on Metal3) and was stopped. The
ECO now removes every signal wire and routes again from the guides: 0
violations in about 25 minutes, then a second route after diode insertion.
On the flow's nominal extraction it took hold from -0.297 ns (SRAM address
pins) to +0.081 ns with 221 hold buffers.

Sign-off
========

.. table:: Sign-off checks of run 07 (whole run, working build)

   ========================= ======== ==================================================
   checks                    result   figures and misses
   ========================= ======== ==================================================
   lock, design, size        pass
   structure, crossings      pass     chain ends and the shift reset as above
   equiv, rtl, gatesim       pass     22 of 22 simulations
   placement, grid, macros   pass
   antenna                   pass
   routing                   fail     9,697 minimum-area faults (Metal2 to Metal4),
                                      2 spacing faults on Metal2
   clocks, corners           pass
   parasitics, constrained   pass
   exceptions                pass
   power, ir                 pass
   lvs                       pass     SRAMs as the kit's black boxes
   drc                       fail     59,980 Metal2 and 10,315 Metal3 minimum-area
                                      faults (M2.d, M3.d), 1 Metal2 spacing (M2.b)
   slack                     fail     functional setup -0.464 ns at the slow corner
                                      (16 endpoints); hold and shift pass
   electrical                fail     slew 2.774 ns against 2.507 ns on two pins;
                                      capacitance and fanout pass
   sdc                       open     the pending port budgets
   bench, coverage, mutants  pass
   goals                     pass     ``bench_image_cycles`` 8,383
   faults                    error    the placed database that the fault's check
                                      reads had been removed by the start of the
                                      next build before the check ran
   record                    error    no ``runs/signoff.csv`` yet (no ``--record``)
   ========================= ======== ==================================================

The run's figures: power 53.4 mW, cell area 1.2026 mm2, wire 3.92 m, worst
setup -0.464 ns, worst hold +0.084 ns, 59,788 synthesized cells. Verdict:
SIGNOFF FAIL (routing, drc, slack, electrical, faults, record).

Two causes, both fixed for run 08:

* Routing and DRC. The sign-off command notes that no wire has a patch:
  ``extract_parasitics`` drops the router's minimum-area patches from the
  wires it reads, and the ECO extracted the rerouted slice before writing
  it. The ECO now writes the database first.
* Setup and slew. The sign-off run takes the nominal extraction's
  capacitance times 1.12 at the slow corner (and 0.88 at the fast one). The
  flow's estimates and the ECO used nominal values: on the same paths the
  flow saw +0.03 ns. The flow's estimates now use the same factors by corner
  (``flow/parasitics.tcl``): the global-route database of this run reads
  -0.36 ns with them against +0.08 ns without. The ECO extracts once a corner
  with the factors and repairs setup by sizing.

The worst setup paths were ``scan_en`` into clock-gate test enables (-0.464,
-0.326 ns), a lane path ``eligible[3]`` to ``base_slot[3]`` (-0.290 ns) and
``row_accept`` to ``fetch_word[14]`` (-0.116 ns). ``scan_en`` is low in
function; the functional constraints now state it by case analysis in the
sign-off run, as for ``test_mode``. Timing, ``sdc``, ``constrained`` and
``exceptions`` were run again on this database with that change: the worst
functional setup was then -0.290 ns (10 endpoints), ``constrained`` and
``exceptions`` passed, and ``sdc`` stayed open on the pending budgets of
``rst_n``, ``scan_in`` and ``scan_out`` only.

Project checks on the final database: ``scripts/scan_shift.sh`` and
``scripts/reset_xcheck.sh`` passed (``scan_out`` is now known after reset),
the filter loops read +1.883 and +1.407 ns, and
``scripts/check_floorplan.tcl`` ran to the end (reading the wires from a
DEF) and missed only the starting-utilization window, 63.4% on the routed
database; that window now applies to the placed database only.

.. table:: Clock figures of run 07 (``scripts/clock_report.tcl``)

   ====== ====== ============== ========= ========== ===========
   corner clock  insertion ns   spread ns skew setup skew hold
   ====== ====== ============== ========= ========== ===========
   slow   clk    2.399 to 2.950 0.551     1.585      0.832
   slow   hclk   0.968 to 1.068 0.100     1.405      0.625
   fast   clk    1.120 to 1.366 0.246     0.847      -0.380
   fast   hclk   0.431 to 0.478 0.047     0.958      0.250
   ====== ====== ============== ========= ========== ===========

The skew columns are OpenSTA's ``report_clock_skew``, which includes the
clock uncertainty and the checks at clock gates.
