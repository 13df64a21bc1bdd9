.. ==========================================================================
.. verification.rst: testbench runs, checks and known weaknesses
.. ==========================================================================

==============================
rxbf_slice verification
==============================

1 Reference model and bench
===========================

The Python reference model (``model/rxbf_model.py``) implements the interface
document bit for bit, with the window depth as a parameter. Its generator
(``model/gen_cases.py``) writes the stimulus and the expected partial sums and
status reads of twelve cases into ``tests/cases/``, and checks that each case
gives the same files at window depths 12, 16 and 24. The model's own tests run
with ``python3 model/test_model.py``.

The self-checking testbench (``tb/rxbf_slice_tb.sv``) was written from the
specification, not from the RTL. It plays the cases and runs its own AHB and
reset tests. Every run checks that each partial-sum row leaves exactly three
cycles after it enters, that no extra row appears, and the AHB-Lite response
protocol. The runs are given in the following table.

.. table:: Bench runs

   ============================== ===========================================================
   run                            contents
   ============================== ===========================================================
   ``+test=workload``             128 x 512 image with the next record captured, prints
                                  ``FIGURE image_cycles``
   ``+test=filter0``, ``filter1`` impulse, steps and random samples of one channel, bit exact
   ``+test=directed``             coefswap, straddle, empty, rate3, readahead
   ``+test=errors``               window, gap, negsteer, passwrite
   ``+test=ahb``                  every register, ERROR cases, IDLE and BUSY, back to back
   ``+test=reset_compute``        rst_n alone in mid-traffic at its minimum length, first
                                  cycle after the release
   ``+test=reset_fabric``         hresetn alone in each cycle of a write and a read
   ``+test=reset_both``           both resets from a random state, seeds 1 to 3
   ============================== ===========================================================

2 Mutants and coverage
======================

The sign-off mutants check at ``W`` = 12 caught 28 of 30 mutants over all
modules and 18 of 20 in control logic, and coverage reached 100% of lines and
99.6% of branches. The following survivors stay listed, because no test from
the ports can show them. Each was examined in a separate simulation against the
correct RTL.

.. table:: Surviving mutants

   ======================================== ================================================
   mutant                                   reason it survives
   ======================================== ================================================
   ``u_ahb_slave.u_compute_sync.meta``      only the first transfer after hresetn changes,
   never reset                              by one wait cycle (5 against 6), both inside
                                            the specified range; the stage guards against
                                            metastability, which simulation cannot show
   ``underrun_hit`` stuck at 0              UNDERRUN cannot be reached from the ports
                                            (review finding R11)
   ``u_config_regs.armed`` stuck at 1       with the minimum rst_n length the request is
                                            always low at least 37 ns before the compute
                                            domain leaves reset (1,600 phases swept); it
                                            becomes reachable only with hclk below 31 MHz
   ``~refilling`` stuck at 1 in ``behind``  the extra restart fires but leaves the window
                                            in the same state by the end of the refill
                                            (2,400 rows compared)
   ======================================== ================================================

3 Project checks
================

The checks that the sign-off command does not make are scripts of the
project. Each was seen to fail on a bad input, as the table states.

.. table:: Project checks

   ================================= ===================================== ===============================
   script                            checks                                bad input that fails it
   ================================= ===================================== ===============================
   ``scripts/check_floorplan.tcl``   fixed outline, notch, SRAM            one partial-sum pin moved by
                                     orientation and halos, starting       one pitch
                                     utilization, pin sides and order,     (``scripts/fault_moved_pin.tcl``),
                                     layers, supply pins, chains           and die and core 200 um taller
                                                                           (``scripts/fault_outline.tcl``)
   ``scripts/loop_slack.tcl``        worst setup slack of each filter      a database without the loop
                                     loop at the slow corner, from the     registers; a two-cycle path on
                                     w[n-1] and the w[n-2] registers into  the loop, and one on its w[n-2]
                                     w[n-1], with no exception on either   paths alone (sign-off faults
                                                                           ``loop_multicycle`` and
                                                                           ``loop_state2_multicycle``)
   ``scripts/reset_xcheck.sh``       four-state simulation, no unknown     ``--selftest``: one reset
                                     output after reset (Icarus)           removed from a copy of the RTL
   ``scripts/scan_shift.sh``         every chain traced and shifted at     ``--selftest``: two scan
                                     25 MHz                                inputs swapped in a copy
   ``scripts/def_wires.py``          routed signal wires (read from a      ``tests/def_wires/``: a wire in
                                     DEF by ``check_floorplan.tcl``) stay  the notch, one on TopMetal1, a
                                     out of the notch and on Metal1 to     top via, and an unreadable
                                     Metal5                                point (``make script-tests``)
   ``scripts/clock_report.tcl``      insertion delay, spread and skew of   an unknown corner, a missing
                                     each clock at one corner, on the      SPEF and an unreadable SPEF
                                     final database and its SPEF           (run by hand on the tree's
                                                                           database)
   ``scripts/clock_tree_report.tcl`` insertion of ``clk`` by gating,       a missing database, an unknown
                                     tree, copied driver, levels and       corner and an unreadable SPEF
                                     distance, and each hold buffer        (run by hand)
                                     chain by endpoint class
   ``scripts/read_views.tcl``        hand-off views read back: pins of     a Liberty view cut short, one
                                     LEF, netlist and timing model, the    with a port's arcs removed,
                                     L outline and its free notch, port    and a missing view (run by
                                     budgets against each model            hand on run 08's views)
   ``scripts/lef_outline.py``        no pin, strap or obstruction of the   a supply strap drawn into the
                                     abstract in the notch                 notch (run by hand)
   ``scripts/antenna_strict.sh``     antenna ratios of the final GDS,      ``tests/antenna_strict/``: a
                                     with the SRAMs' contents, a driver    gate on a Metal1 plate at a
                                     or diode counted only from the        ratio of 500 with no diode,
                                     metal layer that joins it (the        and with a diode that only
                                     kit's deck edited at run time); a     Metal2 joins (which the kit's
                                     metal ratio over 200 and at most      own deck passes), and a
                                     220 is listed and passes              missing GDS
                                                                           (``make script-tests``)
   ``lp/diodes.tcl``, at the end of  a diode beside every SRAM input       the release 1.2 tree stage's
   the release 1.2 ECO stage         (within the halo and 30 um) and       database, which has none
                                     every cell input that an SRAM         (1,456 pins without a diode,
                                     output drives (within 30 um)          run by hand)
   ================================= ===================================== ===============================

``scripts/clock_report.tcl`` reports and judges nothing against a bar: the
skew figures are those of OpenSTA's ``report_clock_skew``, which include the
clock uncertainty and the checks at clock gates, and the spread is that of
the rising-edge arrivals at every register, clock gate and SRAM clock pin.
``scripts/clock_tree_report.tcl`` judges nothing either. It takes as hold
buffers the cells that the repair names ``hold<N>``, and classes each chain
of them by the worst hold path through its first buffer.

``tests/ahb_wait/run.sh`` judges nothing either. It simulates the RTL
(Icarus) with pipelined and spaced AHB writes at 24 phases of ``hclk``
against ``clk``, once as designed and once with every synchronizer a stage
longer, and prints the range of wait states and of the time from the end of
the service cycle to the completion of the transfer. It gave 4 to 7 wait
states and 60.1 to 80.1 ns as designed, and 6 to 11 wait states and 79.9 to
100.0 ns with every synchronizer a cycle late: the bounds of the interface
document, sections 7.1 and 7.2.

4 Known weaknesses
==================

* The RTL run of ``scripts/reset_xcheck.sh`` is optimistic about unknown
  values (an ``if`` on X takes its else branch), so it missed a removed reset
  of ``hrdata``. The netlist run is the one that counts.
* ``scripts/scan_shift.sh`` reads the chains from the netlist itself, since the
  flow writes no chain report, so a chain that is reordered but still whole
  passes.
* No test reaches a row that arrives before group 0 is ready, because the
  specification lets group 0 be ready at once.
* Hold between registers of ``clk`` and of ``hclk`` is not timed in the
  ``shift`` mode, which otherwise times shift, capture and the ``scan_en`` tree
  into both clocks with ``scan_en`` free. A capture that pulses both clocks at once would miss hold from
  ``hclk`` into ``clk`` flops by about 0.7 ns at the fast corner (run 08), so
  the test program must capture one clock at a time.
* ``scripts/read_views.tcl`` times the timing models without on-chip
  variation, since ``write_timing_model`` leaves the derates out, and their
  clock to output arcs hold the late delay alone. Its hold figures at the
  outputs are therefore optimistic, and the flat sign-off timing is the one
  that counts.
* The ECO stage repairs on extracted parasitics, but the nets that it creates
  have none (OpenROAD's EST-0027), so its new buffers are sized on pin loads
  alone; the sign-off run after it is the figure that counts.
* The antenna figures that count for the die are the strict deck's on the
  final GDS (``scripts/antenna_strict.sh``), which sign-off does not run; the
  flow's ``check_antennas`` sees neither the wire inside an SRAM nor the
  layer at which a diode joins. The strict deck lists ratios over 200 and at
  most 220 as standing, and the project's checks pass them (section 8).
* The release 1.1 ECO takes its taps by name from the release 1.0 netlist.
  Each tap was checked against the RTL for all of its input values while the
  ECO was built (run 12), but that check is not part of the build. The
  sign-off equivalence check on the ECO's netlist is what proves the flags.
* The DRT-1010 fault of run 07 was not reproduced on release 1.0's final
  database, so its cause is not known. The release 1.1 route stops on any
  violation that names a changed net, and the ``frozen`` check counts every
  net whose wires differ from release 1.0.
* The flags of release 1.1 take their clock from the nearest ungated leaf
  with room, about 350 um away, so they are clocked later than their
  neighbours. Sign-off's ``slack`` judges the paths into and out of them.

5 Release 1.1
=============

Release 1.1 adds the saturation flags SAT0 and SAT1 (interface document,
section 6). Its RTL, model, case and testbench changes form one patch,
``eco/sat.patch``, which ``make sat-src`` applies to a copy of the release 1.0
sources in ``build/sat/src``, so the 1.0 files stay as released. The copy is
judged by ``signoff/rxbf_slice_sat.toml`` under the limits of release 1.0
(``make sat-bench``, ``make sat-function``). The sign-off command takes the
paths of a design JSON from the project root, so the copy's ``design.json``
names its files under ``build/sat/src``. The testbench looks for its cases
beside its own source file, so the copy plays its own cases.

5.1 Model and cases
-------------------

The model sets SATn when a valid sample of channel n leaves the filter
clamped by ``sat12``, whether a record stores it or not. It applies AHB
transfers between two cycles without their latency, so it treats a STATUS
access within 8 cycles after a clamped sample as unspecified, and no case
holds one. The final STATUS read of every case now covers bits 10 and 11
with the model's value, and the write that follows clears them with the
other flags. The cases that clamp are filter0 and empty on channel 0, and
filter1, coefswap, window and gap on channel 1. The workload clamps no
sample (the generator fails if it does), so its final read checks that both
flags are clear.

The new case ``saturation`` captures records whose pole pairs ring past both
rails on both channels and reads channel 0's back. Before the pass it checks
that CTRL.CLEAR and writes of other bits keep both flags and that a write of
1 clears each flag alone. During the pass channel 1 clamps again outside a
record, so the final read holds SAT1 alone.

5.2 Bench run
-------------

The release 1.0 runs are kept. STATUS checks that follow random samples in
``ahb`` and ``reset_compute`` leave bits 10 and 11 out, because such samples
may clamp. The write of all ones in ``ahb`` still checks them cleared.

The new run, ``+test=saturation``, plays the ``saturation`` case and then,
from reset, makes the checks of the following table. Every STATUS read is
compared in all 32 bits.

.. table:: Checks of +test=saturation

   ========================== =============================================================
   check                      stimulus
   ========================== =============================================================
   no flag at the rails       a1 = -2 and a2 = 1, which pass the input through, and
                              samples of 2,047 and -2,048
   each channel at each rail  a1 = -2 alone and a step of 300 or -300, clamped through
                              ``sat16``
   flag held                  100 cycles without samples
   flag kept                  CTRL.CLEAR written with bits 10 and 11 set, a STATUS write
                              of every other bit, an ELEM write
   flag cleared               a write of 1, to each flag alone
   W1C against one clamp      a1 = a2 = 0 and a full-scale sample, which clamps the
                              next output alone, at 32 offsets from the write
   W1C during clamps          a clamp in every cycle of the write
   fabric reset               flags kept, STATUS read in the first ``hclk`` cycle after
                              ``hresetn`` rises
   compute reset              flags cleared, STATUS read back to back from the reset on
   samples after ``rst_n``    a clamp from samples taken from cycle t + 2, none from the
                              sample in cycle t + 1
   ========================== =============================================================

The compute cycle in which a write takes effect cannot be seen at the ports,
so the sweep checks that the outcome changes once, from cleared to set, and
at the same offset on both channels (offset 9). A flag in which the clear
wins over an event in the cycle of the write would give the same sweep one
offset later, so the bench cannot tell the two apart.

5.3 Results
-----------

The following figures were given by ``signoff run
signoff/rxbf_slice_sat.toml --only lock,design,bench,mutants,coverage -j 4``
(``make sat-function``) on the copy made from commit ``74cae9b``.

.. table:: Function results of release 1.1

   ======================= ================== ==================
   item                    release 1.0        release 1.1
   ======================= ================== ==================
   bench runs passed       11 of 11           12 of 12
   mutants, all modules    28 of 30           28 of 30
   mutants, control logic  18 of 20           18 of 20
   lines covered           759 of 759         762 of 762
   branches covered        282 of 283         284 of 285
   cells after synthesis   59,792             59,868
   flip-flops              7,209              7,211
   ======================= ================== ==================

The survivors are the four of section 2, with the same reasons. The draw
holds no mutant of the flag logic. The branch not reached is the
``test_mode`` arm of the reset synchronizer, as in release 1.0. Both cell
counts come from the same synthesis command, and the patched netlist
(``make sat-synth``) holds the flag registers ``u_config_regs.sat_flags[0]``
and ``[1]``. The other 74 cells are a change of ABC's mapping, which also
moves modules that the patch does not touch (each echo lane by about 40
cells), so the synthesized count does not measure the ECO.

6 Release 1.2
=============

Release 1.2 has release 1.1's function, so its RTL, testbench, cases and
design description are release 1.1's patched copy, made in
``build/lp/src`` by ``make lp-src``. That copy's design description names
its own folder and ``lp/config.mk``. Sign-off of release 1.2
(``signoff/rxbf_slice_lp.toml``) runs the bench, mutants and coverage on it,
the impulse and step runs on its final netlist, and the equivalence of that
netlist with the copy's synthesis. In run 15 the bench passed 16 of 16
items, the mutants 28 of 30 and 18 of 20 as in release 1.1, coverage stayed
at 100% of lines and 99.6% of branches, and ``gatesim`` passed 24 of 24.

The spare cells add three project checks and two faults. The floorplan and
scan-shift checks count a ``spare_*`` flop off the chains only when its
outputs are open and its inputs tied, and the faults ``spare_joined_floorplan``
and ``spare_joined_scan`` join one spare flop's output to a NAND2 input
(``scripts/fault_spare_joined.tcl``), which both checks must fail. The clock
report fails a leaf above 8 sinks and a spare cluster whose nearest leaf
has more than 6. Each was seen to fail by hand on a test database. In run 15
the floorplan fault failed its check inside the sign-off command's copy, and
the scan-shift fault could not run there, because the copy lacked the
netlist. With the netlist under the fault's ``needs``, ``signoff run --only
faults`` on run 15's database passed both (2 of 2 items).

Weaknesses of release 1.2:

- Spare cells are recognised by the ``spare_`` prefix of their names.
- A spare cluster's leaf is often behind a clock gate (design review L1).
- The chain checks and the clock report were not run on a database with a
  spare cell's input left untied, apart from the hand checks above.

7 Release 1.3
=============

Release 1.3 adds MUTE0 and MUTE1 to ELEM (interface document, section 5.5).
Its RTL, model, case and testbench changes form ``eco/mute.patch``, which
``make mute-src`` applies on top of release 1.1's patch to a copy of the
release 1.0 sources in ``build/mute/src``, made again only when a patch or
a copied source changes. The copy is judged by
``signoff/rxbf_slice_mute.toml`` (``make mute-bench``, ``make
mute-function``), and CI runs its bench beside release 1.1's.

7.1 Model and cases
-------------------

The model keeps each row's products per channel until the row's partial-sum
cycle, and a row of stream cycle r takes the MUTE bits of the last ELEM write
served at or before cycle r + 6. A write of a restricted register served in
the cycle after a pass's last row is still refused, so the earliest ELEM
write after a pass is served in cycle t + 2 and mutes the rows of cycles
t - 4 to t. With both bits at 0 the model gives release 1.2's results, and
every earlier case regenerates byte for byte.

The new case ``mute`` plays a 32-row pass with channel 0 muted from its
setup and reads ELEM back at the end. Its file ``mute.txt`` holds the same
run played again as further passes with no mute, MUTE0, MUTE1 and both,
and the generator fails unless every column of every row gives four
different sums under the four settings.

7.2 Bench checks
----------------

The release 1.2 runs are kept. ELEM reads in ``ahb`` and the reset runs now
compare bits 7 and 23. The mute checks run at the end of ``+test=directed``,
so the bench still holds twelve runs, and are given in the following table.

.. table:: Mute checks in +test=directed

   ========================= ==============================================================
   check                     stimulus
   ========================= ==============================================================
   each channel muted        the ``mute`` case with MUTE0, then further passes with MUTE1,
                             both, none and MUTE0, each compared row by row with the model
   write after the pass      24 passes whose rows are shifted by 0 to 23 cycles against a
                             fixed train of ELEM writes that set both bits
   mute cleared              a further pass with no mute gives the unmuted rows
   flags under mute          a window miss with both channels muted still sets WINDOW,
                             and the rows pass unchanged
   read-back and reset       eight ELEM patterns in all 32 bits, reserved bits ignored,
                             ELEM reads 0 after a compute reset
   ========================= ==============================================================

The compute cycle in which a write is served cannot be seen at the ports,
so in the sweep each pass must show refused writes followed by accepted
ones, and rows that match the model unmuted up to a cut-off row and muted
from it on. The cut-off must never lie ahead of stream cycle t - 4, must
move monotonically with the offset, and must reach t - 4 at some offset
(offset 8 reaches row 27 of 32 in the passing run). Each new check was seen
to fail on a copy of the RTL with one fault planted, as the following table
shows.

.. table:: Planted faults and the checks that caught them

   ======================================== ==============================================
   fault                                    caught by
   ======================================== ==============================================
   mute ignored                             the ``mute`` case's rows
   mute applied one cycle late              the sweep (first muted row 28, not 27)
   read-back missing                        the case's ELEM read, ``ahb``, reset runs
   MUTE0 and MUTE1 swapped                  the ``mute`` case's rows
   MUTE not cleared by the compute reset    the read after reset, ``reset_compute``,
                                            ``reset_both``
   a refused ELEM write still loads MUTE    the sweep (row 19 muted, ahead of t - 4)
   ======================================== ==============================================

7.3 Results
-----------

The following figures were given by ``make mute-function`` (``signoff run
signoff/rxbf_slice_mute.toml --only lock,design,bench,mutants,coverage -j
3``) on the copy made from commit ``dc65090``.

.. table:: Function results of release 1.3

   ======================= ================== ==================
   item                    release 1.2        release 1.3
   ======================= ================== ==================
   bench runs passed       12 of 12           12 of 12
   mutants, all modules    28 of 30           28 of 30
   mutants, control logic  18 of 20           18 of 20
   lines covered           762 of 762         764 of 764
   branches covered        284 of 285         284 of 285
   ======================= ================== ==================

The survivors are the four of section 2. The draw holds no mutant of the
mute logic, so the planted faults above are the only evidence that the mute
checks catch one. The branch not reached is the ``test_mode`` arm of the
reset synchronizer. The synthesized reference (``make mute-synth``) holds
``u_config_regs.mute[0]`` and ``[1]``.

The clock report's rule for a spare cluster became, in release 1.3, the
sinks of its nearest leaf plus the cluster's unused spare flops, at most
eight. The fault ``spare_clocked_unused`` (``scripts/fault_spare_clocked.tcl``)
joins the clock pin of an unused spare flop of cluster 4 to that cluster's
leaf and leaves its output open, and the report must then fail::

   CLOCKS FAIL: spare cluster spare_4 lies nearest to leaf clkbuf_3_0_0_u_pass_control\/g_pending\[3\].pending_clock with 7 sinks and 2 unused spare flops, above 8

Weaknesses of release 1.3's checks:

- The sweep mutes both channels at once, so a timing fault of one channel
  shows as a row that matches neither expectation, without naming the
  channel.
- Flags under mute are checked for WINDOW with both channels muted only.
- The sweep's offsets assume the handshake of the bench's fixed clock
  phases (16 cycles between writes). A slower handshake would make the
  sweep fail, not pass.
- An ELEM write just after a STOP, and one that changes e_0 or e_1 while
  rows are in flight, are not tested.

8 Antennas
==========

``scripts/antenna_strict.sh`` runs the kit's antenna deck, edited at run
time, on a final GDS with the SRAMs' contents: each layer's ratio is taken
as zero only where a diffusion of more than 0.16 um\ :sup:`2` (a driver or
a diode) is joined through that layer or the layers below, and every net is
held to the ratio without a diode, 200. The kit's deck as it stands gives a
net its diode for every layer once any layer joins one. ``make checks``
runs the script on every release's final GDS; a cumulative metal ratio
over 200 and at most 220 is listed with its figure and passes, any other
item fails.

.. table:: Strict antenna check on the final GDS, run 23

   ========= ======================= ==========================================
   release   items over 220          metal ratios over 200, at most 220
   ========= ======================= ==========================================
   1.0       0                       200.4 and 201.1, one net each: inputs of
                                     the flops ``g_lane[0].u_lane/tap[1]`` and
                                     ``g_lane[2].u_lane/product[59]``
   1.1       0                       the same two nets as release 1.0
   1.2       0                       200.1 (an input of the flop
                                     ``g_lane[0].u_lane/stage3_increment[1]``)
                                     and 200.8 (the hold cell on the port net
                                     of ``hwdata[22]``)
   1.3       0                       the same two nets as release 1.2
   ========= ======================= ==========================================

No SRAM pin and no cell input behind an SRAM output has a ratio over 200 in
any release. Each listed net is reported on Metal3 or Metal4 and on every
layer above, since the ratio is cumulative. The port net of ``hwdata[22]``
ends at the slice's pin; the die's wire adds to it (integration notes,
section 9.3).

Weaknesses:

- The strict deck runs outside sign-off, in the project's checks, and
  takes about 12 minutes a release at two threads.
- The gates are reported by place; the instances named above were found by
  hand from those places in the final databases.
- The ECO stage's check counts a diode by distance from the pin, not by the
  layer at which the route joins it; the strict deck is the measure.
