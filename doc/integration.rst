.. ==========================================================================
.. integration.rst: datasheet of the slice for the die
.. ==========================================================================

==============================
rxbf_slice integration notes
==============================

1 Design
========

``rxbf_slice`` is a flat hard macro in IHP SG13G2 with four two-port SRAMs.
Sixteen copies sit on each receiver die, abutted west to east, and each adds
its two channels onto the partial sums that the chain carries from west to
east. The slice runs on ``clk`` at 100 MHz and on ``hclk`` at 50 MHz, and is
configured over AHB-Lite. The ports and their behaviour are given in
*rxbf_slice ports and registers*, and the budgets behind them in the
specification, *rxbf_slice receive beamformer slice*.

Every figure in this document comes from run 10, the closing run, a whole
``make signoff`` from a clean checkout, unless another run is named.

2 Views
=======

``make views`` writes the hand-off views of the final database into
``build/views``, and ``make read-views`` reads them back (section 6.3). The
abstract and the timing models are also committed in ``views/``. The views
are listed in the following table.

.. table:: Hand-off views

   ============================== ================================================================
   file                           contents
   ============================== ================================================================
   ``rxbf_slice.gds``             layout, with the SRAMs and standard cells as instances
   ``rxbf_slice.lef``             abstract, L-shaped OVERLAP outline, antenna areas at the pins
   ``rxbf_slice.v``               final netlist
   ``rxbf_slice.pg.v``            final netlist with the supply connections, for LVS
   ``rxbf_slice_slow.spef``       parasitics, capacitance x1.12, for the slow corner
   ``rxbf_slice_fast.spef``       parasitics, capacitance x0.88, for the fast corner
   ``rxbf_slice_typ.spef``        parasitics at nominal capacitance, for the typical corner
   ``rxbf_slice_func_slow.lib``   timing model, function, 1.08 V, 125 C
   ``rxbf_slice_func_fast.lib``   timing model, function, 1.32 V, -40 C
   ``rxbf_slice_func_typ.lib``    timing model, function, 1.20 V, 25 C
   ``rxbf_slice_shift_slow.lib``  timing model, scan shift, 1.08 V, 125 C
   ``rxbf_slice_shift_fast.lib``  timing model, scan shift, 1.32 V, -40 C
   ``rxbf_slice_func.sdc``        functional constraints of the slice
   ``rxbf_slice_shift.sdc``       scan shift constraints of the slice
   ============================== ================================================================

The three SPEF files come from one extraction with the kit's via
resistances and differ only in their capacitance unit, which is the scaling
that sign-off applies to its own extraction. The timing of the sign-off run
on the flat layout is the slice's sign-off timing. The timing models are
derived from the same database for the die and do not replace it.

3 Outline and pins
==================

3.1 Outline and notch
---------------------

The slice is 2,503.68 um wide and 1,564.92 um high, less a notch of
626.40 x 521.64 um at the northeast corner, from (1,877.28, 1,043.28) to
the corner. The notch holds the ADC bank's reference buffer. No cell, wire,
strap, pin or obstruction of the slice enters it, and the LEF's OVERLAP
layer describes the L (3,591,303.6 um2), so the die can place into the
notch and route through it on every layer. ``make views`` fails if any pin
or obstruction of the abstract enters the notch.

The LEF obstructs Metal1 to TopMetal1 over the L. TopMetal2 belongs to the
die and is left free over the whole slice.

3.2 Pins by edge
----------------

The signal pins are placed as given in the following table. Positions are
pin centres in slice coordinates.

.. table:: Pins by edge

   ========= ============================================ ========= ==============================
   edge      pins                                         layer     position um
   ========= ============================================ ========= ==============================
   north     ``adc0_*``, ``adc1_*``, ``clk``, ``rst_n``   Metal2    x = 861.60 to 1,000.80
   west      ``psum_in_data``, ``psum_in_valid``          Metal3    y = 433.86 to 998.34
   east      ``psum_out_data``, ``psum_out_valid``        Metal3    y = 433.86 to 998.34
   south     ``scan_in``, ``scan_en``, ``test_mode``,     Metal2    x = 802.56 to 837.12
             ``scan_out``
   south     ``dly_data``, ``dly_valid``                  Metal2    x = 856.32 to 1,347.84
   south     AHB-Lite and ``hresetn``                     Metal2    x = 1,367.04 to 1,701.12
   south     ``hclk``                                     Metal2    x = 1,570.56
   ========= ============================================ ========= ==============================

3.3 Chain-edge pin order
------------------------

``psum_in_data[i]`` on the west edge and ``psum_out_data[i]`` on the east
edge lie at the same height on the same layer, so that slices abut with
straight Metal3 connections. The pins run at a pitch of 2.52 um in bit
order from the south, with the valid pin at the north end. The partial sums
leave a slice 3 cycles after they enter it. ``make views`` writes the
following table from the final database of run 10, and fails if a pair
differs in height, layer or edge.

.. include:: chain_pins.rst

4 Clocks
========

``clk`` enters on the north edge at x = 933.60 um and ``hclk`` on the south
edge at x = 1,570.56 um, both on Metal2. ``clk`` drives one
``sg13g2_buf_16`` and ``hclk`` two. The insertion delay from the pin to the registers and SRAM clock
pins is given in the following table, from ``scripts/clock_report.tcl`` on
the final database with the 5% derates of the constraints.

.. table:: Clock insertion delay, run 10

   ====== ====== ====== =============== ========== ===================
   corner clock  sinks  insertion ns    mean ns    SRAM clock pins ns
   ====== ====== ====== =============== ========== ===================
   slow   clk    7,125  2.605 to 2.953  2.771      2.744 to 2.889
   slow   hclk   92     0.993 to 1.071  1.028
   fast   clk    7,125  1.172 to 1.329  1.244      1.252 to 1.298
   fast   hclk   92     0.431 to 0.474  0.450
   ====== ====== ====== =============== ========== ===================

The timing models hold the insertion delay without derates as clock tree
path arcs, and state the mean arrival at the registers from which the port
budgets count (section 6.1).

5 Resets
========

Both resets are asserted asynchronously and released synchronously, each to
its own clock. Their release and minimum length are given in the following
table.

.. table:: Resets

   =========== ========================================= ================= ======================
   reset       release                                   budget ns         minimum low time
   =========== ========================================= ================= ======================
   ``rst_n``   on ``clk``, same cycle for all 16 slices  0.0 to 5.0        8 ``clk`` cycles
   ``hresetn`` on ``hclk``, as AHB-Lite defines          0.0 to 9.0        2 ``hclk`` cycles
   =========== ========================================= ================= ======================

The release of ``rst_n`` is timed at the reset synchronizer, and the compute
domain leaves reset two cycles after ``rst_n`` is first sampled high. The
die must therefore release it on one ``clk`` edge for every slice, so that
all slices leave reset in the same cycle. In test mode the synchronizer is
bypassed, and ``rst_n`` must stay high for the whole shift.

6 Timing
========

6.1 Budgets and their reference
-------------------------------

The die must meet the port budgets of the specification, which count from
the mean clock arrival at the slice's registers. A die that times the slice
at its clock pin adds that arrival to each budget, so an input may arrive
at most (mean arrival + budget) after the clock edge at the slice's pin.
The mean arrival of each corner is given in the following table, as each
timing model states it in its library comment.

.. table:: Mean clock arrival at the registers, run 10

   ====== ========== ===========
   corner clk ns     hclk ns
   ====== ========== ===========
   slow   2.555      0.909
   typ    1.657      0.586
   fast   1.163      0.406
   ====== ========== ===========

The delay stream of a slice leads its partial sums by exactly 8 cycles, so
the die skews each slice's stream by 3 cycles per position in the chain.

6.2 Timing models
-----------------

Each timing model is written by ``write_timing_model`` in an OpenROAD run of
its own, with that corner's Liberty alone loaded, the final database, the
corner's SPEF and the mode's constraints. With several corners loaded the
fast model would get the slow corner's clock to output. The constraints are
read without the driving cell of ``clk`` and ``hclk``, because
``write_timing_model`` would count it into every arc. The functional models
hold ``scan_en`` and ``test_mode`` at 0, as the functional sign-off does, so
they time the die's functional paths and not the static ``scan_en`` tree.
The shift models hold ``test_mode`` and ``rst_n`` at 1 and leave ``scan_en``
free, so they give its setup and hold against both clocks, as the shift
mode of sign-off times it.

The die must note four properties of the models:

* They carry no on-chip variation, because ``write_timing_model`` sets the
  constraints' derates aside. The die applies its own.
* The slice's clock tree is held in clock tree path arcs, which count from
  the clock pin only with propagated clocks. With an ideal clock the timer
  takes the ideal latency as the arrival at the slice's registers and
  subtracts the slice's tree.
* The clock to output arcs hold the late delay alone, so a hold check at the
  die against a slice output is optimistic by the spread of that path.
* ``VDD`` and ``VSS`` appear as input pins without arcs, and are left
  unconnected in a timing netlist.

6.3 Read-back
-------------

``make read-views`` reads the LEF, the netlist and each timing model in
OpenROAD, compares their pins, and times each model in a wrapper with the
specification's clocks, uncertainties and port budgets, counted from the
mean arrival of section 6.1, with propagated clocks. It fails when a file is
missing or unreadable, the pins differ, a budgeted port has no arc, or a
budget is missed. On run 10 every view reads back with 707 signal pins and 2
supply pins in the LEF, 707 ports in the netlist and 707 signal pins in each
model. Each model gives an area of 3,458,136 um2, the sum of its instances
with fill, and the LEF gives the L outline of section 3.1 with the notch
free.

The worst slack of each budget group in function is given in the following
table, in ns, for the three functional models. The AHB-Lite rows include
``hresetn``. The constant outputs ``hrdata[14]``, ``hrdata[15]``,
``hrdata[30]`` and ``hrdata[31]`` and the unread inputs ``htrans[0]``,
``hwdata[14]``, ``hwdata[15]``, ``hwdata[30]`` and ``hwdata[31]`` have no
arc, and ``scan_en`` and ``test_mode`` are held.

.. table:: Port budgets in function against the timing models, run 10

   =================== ===== ====== ========= ====== ====== ====== ====== ====== ======
   ports               dir   clock  budget    slow          typ           fast
   ------------------- ----- ------ --------- ------------- ------------- -------------
   \                                          setup  hold   setup  hold   setup  hold
   =================== ===== ====== ========= ====== ====== ====== ====== ====== ======
   ``adc*``            in    clk    0.0, 3.5  4.318  0.964  5.080  0.568  5.498  0.345
   ``dly*``            in    clk    0.0, 5.5  2.047  0.942  2.897  0.564  3.358  0.366
   ``psum_in*``        in    clk    0.0, 4.0  2.535  0.678  3.791  0.403  4.489  0.251
   ``psum_out*``       out   clk    0.0, 4.0  4.530  0.409  4.972  0.230  5.225  0.133
   ``rst_n``           in    clk    0.0, 5.0  3.504  1.115  3.966  0.665  4.232  0.405
   ``scan_in[2:0]``    in    clk    0.0, 5.0  3.225  1.041  3.822  0.622  4.136  0.400
   ``scan_in[3]``      in    hclk   0.0, 5.0  13.615 0.574  13.950 0.313  14.122 0.172
   ``scan_out[2:0]``   out   clk    0.0, 5.0  3.337  0.654  3.860  0.370  4.166  0.221
   ``scan_out[3]``     out   hclk   0.0, 5.0  13.456 0.798  13.833 0.445  14.054 0.261
   AHB-Lite inputs     in    hclk   0.0, 9.0  6.273  0.539  7.916  0.313  8.828  0.176
   AHB-Lite outputs    out   hclk   0.0, 9.0  9.171  0.583  9.630  0.332  9.893  0.196
   =================== ===== ====== ========= ====== ====== ====== ====== ====== ======

In scan shift every port has a budget of 0.0 to 10.0 ns at a period of
40 ns. The worst slack of each group is given in the following table, in
ns. ``rst_n`` and ``test_mode`` are held, and ``scan_en`` is timed against
both clocks.

.. table:: Port budgets in scan shift against the timing models, run 10

   =================== ===== ====== ====== ====== ====== ======
   ports               dir   clock  slow          fast
   ------------------- ----- ------ ------------- -------------
   \                                setup  hold   setup  hold
   =================== ===== ====== ====== ====== ====== ======
   ``adc*``            in    clk    27.818 0.964  28.998 0.345
   ``dly*``            in    clk    27.547 0.942  28.858 0.366
   ``psum_in*``        in    clk    26.535 0.678  28.489 0.251
   ``psum_out*``       out   clk    28.530 0.409  29.225 0.133
   ``scan_en``         in    clk    22.258 1.895  27.083 0.628
   ``scan_en``         in    hclk   24.822 2.302  27.721 0.792
   ``scan_in[2:0]``    in    clk    28.225 1.041  29.136 0.400
   ``scan_in[3]``      in    hclk   28.615 0.574  29.122 0.172
   ``scan_out[2:0]``   out   clk    28.337 0.654  29.166 0.221
   ``scan_out[3]``     out   hclk   28.456 0.798  29.054 0.261
   AHB-Lite inputs     in    hclk   25.273 0.539  27.828 0.176
   AHB-Lite outputs    out   hclk   28.262 0.502  28.931 0.162
   =================== ===== ====== ====== ====== ====== ======

7 Scan chains
=============

Every flip-flop of the slice is on one of four scan chains, given in the
following table. Each chain ends on a flop with a reset, so that
``scan_out`` is known after reset in function too.

.. table:: Scan chains, run 10

   ===== ======= ======= ================ =================
   chain clock   flops   input            output
   ===== ======= ======= ================ =================
   0     clk     2,373   ``scan_in[0]``   ``scan_out[0]``
   1     clk     2,374   ``scan_in[1]``   ``scan_out[1]``
   2     clk     2,370   ``scan_in[2]``   ``scan_out[2]``
   3     hclk    92      ``scan_in[3]``   ``scan_out[3]``
   ===== ======= ======= ================ =================

In shift ``scan_en`` and ``test_mode`` are high and both clocks run at
25 MHz. When the die joins the chains from slice to slice, each
``scan_out[n]`` to the next slice's ``scan_in[n]`` on the south edge, the
joint must also meet the functional clock. The specification's limits give
``scan_in`` and ``scan_out`` a budget of 0.0 to 5.0 ns in function, against
``clk`` for chains 0 to 2 and against ``hclk`` for chain 3.

8 Power
=======

The slice's supply pins are its TopMetal1 straps, 2.2 um wide and vertical,
at a pitch of 75.6 um for each supply, with ``VDD`` and ``VSS`` alternating
37.8 um apart. The LEF holds 34 ``VDD`` and 35 ``VSS`` straps. West of the
notch they run from y = 3.56 um to 1,561.36 um, and below the notch they
end at y = 1,041.64 um. ``VDDARRAY!`` of the SRAMs joins ``VDD`` inside the
slice.

The requirements allow 2% of static drop per rail for the die. The slice is
given 1.5% of it, measured from the points where the die's TopMetal2 rails
cross the straps, and the die's own grid 0.5% up to those points. The
sign-off run assumes horizontal TopMetal2 rails of each supply every 100 um
from y = 50 um, which gives 480 ``VDD`` and 484 ``VSS`` feed points
(``signoff/rxbf_slice.feeds.toml``, written by ``scripts/feed_points.tcl``).
The die's grid must cross the straps at least as often. The figures of
run 10 are given in the following table.

.. table:: Power and static drop, run 10

   ========================================= =========================
   item                                      value
   ========================================= =========================
   static drop, ``VDD``                      0.095% (1.13 mV)
   static drop, ``VSS``                      0.091% (1.10 mV)
   power on the workload, typical corner     54.3 mW
   clock network                             22.3 mW
   sequential cells                          16.7 mW
   combinational cells                       9.7 mW
   SRAMs                                     5.6 mW
   leakage                                   0.02 mW
   ========================================= =========================

The power is that of the bench run ``test=workload`` (one 128 x 512 image
with the next record captured) in function at 100 MHz and 50 MHz.

9 Physical verification
=======================

9.1 Fill and density
--------------------

The GDS holds filler cells in the rows but no metal, active or poly fill.
Density was not checked in the sign-off DRC, which is otherwise clean. The
die fills every layer over the slice after merging its GDS and checks
density on the whole die.

9.2 LVS
-------

The sign-off LVS compares the GDS with the netlist with supplies and is
clean, with 192,553 instances, 77,491 nets and 709 ports. The four
``RM_IHPSG13_2P_1024x32_c2_bm_bist`` SRAMs are black boxes, as the kit
provides them, and the die's LVS must treat them the same way.

9.3 Antennas at the slice's edge
--------------------------------

The slice's own antenna checks pass (the flow's, and the strict deck on
the final GDS of the verification notes, section 8), but they cannot see
the die's wire on a net that leaves the slice. In releases 1.2 and 1.3 the
net of ``hwdata[22]``, from its pin to its hold cell, already stands at a
ratio of 200.8 on the strict deck within the slice (run 23), so any of the
die's wire that joins it below the layer of its driver's join takes it
further over 200. Each signal pin of the LEF therefore carries
the gate area (``ANTENNAGATEAREA``) and the diffusion area
(``ANTENNADIFFAREA``) of the cells on its net inside the slice, summed from
the cells' own LEF. Every input drives a delay cell or buffer, 56 input
nets of 444 carry an antenna diode (run 10), and every output is driven by
a buffer or tie cell. The wire between the pin and those cells is not
stated, so the die's check counts from the pin. The die checks and repairs
these nets with its own wire, after placing and routing the slices.

10 Release 1.1
==============

Release 1.1 adds the saturation flags SAT0 and SAT1 (STATUS bits 10 and 11,
interface document, section 6) as an ECO on release 1.0's final database.
The outline, the pins, their order and every 1.0 cell's place are those of
release 1.0, so a die planned with the 1.0 abstract takes the 1.1 slice
unchanged. The changes for the die are given in the following table.

.. table:: Changes from release 1.0 to 1.1

   ============================ ============================================================
   item                         change
   ============================ ============================================================
   STATUS bits 10 and 11        SAT0 and SAT1, W1C, read as zero in release 1.0
   scan chain 1                 2,374 flops in release 1.0, 2,376 in release 1.1, so the
                                die's shift count and patterns change
   scan chains 0, 2 and 3       unchanged (2,373, 2,370 and 92 flops)
   views                        ``views_sat/``: LEF, timing models and chain pin order of
                                release 1.1 (``make sat-views``); the GDS, netlists and
                                SPEF are built in ``build/views_sat``
   ports, pins, outline, grid   unchanged
   ============================ ============================================================

The two flags join chain 1 between two registers of the STATUS and
geometry block, so no chain end moves, and ``scan_out[1]`` is still driven by
the same register. The die must take the 1.1 views for timing and LVS, and
regenerate its scan patterns.

11 Release 1.2
==============

Release 1.2 implements exactly the function of release 1.1 again, with a
clock tree built for power and with spare cells, on release 1.0's
floorplan. The outline, the pins, their order, the SRAM places and the grid
are those of releases 1.0 and 1.1, so a die planned with the 1.1 abstract
takes the 1.2 slice in place. Release 1.2 is signed off at the flow inputs
of commit ``523ccb2`` (run 23, with its release run), with an antenna diode
beside every SRAM input and every cell input that an SRAM output drives
(specification, section 12.8). The changes for the die are given in the
following table.

.. table:: Changes from release 1.1 to 1.2

   ============================ ============================================================
   item                         change
   ============================ ============================================================
   power on the workload        40.9 mW in release 1.2 against 54.3 mW in release 1.1,
                                of which the clock network 8.9 mW against 22.3 mW (run 23)
   function, registers, ports   unchanged from release 1.1
   scan chains                  2,373, 2,374, 2,372 and 92 flops on the same ports and
                                clocks, in a new order, so the die regenerates its scan
                                patterns
   ``clk`` insertion            2.59 to 3.28 ns at the slow corner and 1.07 to 1.33 ns at
                                the fast corner, on the flow's extraction (run 23)
   antenna diodes               1,464 ``sg13g2_antennanp`` at the SRAM inputs and the cell
                                inputs that SRAM outputs drive, besides the flow's own
   spare cells                  39 clusters of 29 cells, listed in
                                ``views_lp/spare_cells.rst``
   views                        ``views_lp/``: LEF, timing models, chain pin order and the
                                spare cluster table (``make lp-views``); the GDS, netlists
                                and SPEF are built in ``build/views_lp``. The LEF's pin
                                antenna areas differ from release 1.1's on 35 pins
   ============================ ============================================================

Each spare cluster is centred on a clock leaf that drives at most six sinks,
so that a later change made in the metal layers alone can clock a spare flop
from it. The spare cells' inputs are tied low and their outputs are open.
The die's DRC, LVS and antenna runs see them as ordinary cells.

12 Release 1.3
==============

Release 1.3 adds the channel mute, MUTE0 and MUTE1 in ELEM bits 7 and 23
(interface document, section 5.5), as a metal-only change on release 1.2's
final database. No cell is added, removed, moved or resized, so every layer
below Metal1 and the grid on TopMetal1 are those of release 1.2, and the
pins, their order and the outline are unchanged. The changes for the die
are given in the following table.

.. table:: Changes from release 1.2 to 1.3

   ============================ ============================================================
   item                         change
   ============================ ============================================================
   ELEM bits 7 and 23           MUTE0 and MUTE1, RW, reset 0 by the compute reset, read as
                                zero in releases 1.0 to 1.2
   scan chain 1                 2,374 flops in release 1.2, 2,376 in release 1.3, so the
                                die's shift count and patterns change
   scan chains 0, 2 and 3       unchanged (2,373, 2,372 and 92 flops)
   masks                        Metal1 to Metal5 and Via1 to Via4 change; every other
                                layer of the GDS equals release 1.2's
   spare cells                  13 of the 39 clusters' cells are in use, listed in
                                ``views_mute/spare_cells.rst``
   views                        ``views_mute/``: LEF and chain pin order equal to release
                                1.2's, new timing models and spare table (``make
                                mute-views``); the GDS, netlists and SPEF are built in
                                ``build/views_mute``
   ports, pins, outline, grid   unchanged
   ============================ ============================================================

To take a channel out of the image, the die writes ELEM with the channel's
MUTE bit set and its element column unchanged, between images. A write of
ELEM is refused during a pass, and one served in the first cycles after a
pass still mutes the last rows of that pass (interface document, section
5.5), so the die writes it after the last partial-sum row of the image has
left the chain. Writing the bit to 0 restores the channel from the next
rows on. A muted channel keeps filtering and recording, so its STATUS flags
still report its samples.

The two mute registers join chain 1 between two registers of weight
entry 23, so no chain end moves and ``scan_out[1]`` is still driven by the
same register. The die must take the 1.3 views for timing and LVS, order
the changed masks (Metal1 to Metal5 and Via1 to Via4), and regenerate its
scan patterns. The spare cells still free are those of the spare table that
are not listed as in use, among them 76 spare flops.
