.. ==========================================================================
.. specification.rst: rxbf_slice design specification
.. ==========================================================================

==========================================
rxbf_slice receive beamformer slice
==========================================

1 Design
========

``rxbf_slice`` is the plane-wave delay-and-sum receive beamformer slice of a
32-channel ultrasound receiver die. Sixteen slices sit on each die, two
channels each, and four dies serve a 128-element probe. Each slice filters its
two ADC channels, keeps the echo record of the last transmit in SRAM, and adds
the delayed and weighted samples of both channels onto a chain of partial sums
that runs west to east through the slices. During a pass it adds one row of
eight pixels every cycle.

The slice is one flat hard macro in IHP SG13G2 with four two-port
1024 x 32 SRAMs (``RM_IHPSG13_2P_1024x32_c2_bm_bist``). It runs at 100 MHz on
the ADC sample clock and is configured over a 32-bit AHB-Lite slave on a 50 MHz
fabric clock. The ports, the register map and the behaviour at the boundary
are given in the interface document, *rxbf_slice ports and registers*. This
document gives the structure, the sizes and the budgets behind it.

1.1 Main figures
----------------

The following table lists the main figures of the slice.

.. table:: Main figures

   ============================== ====================================================
   item                           value
   ============================== ====================================================
   channels                       2, 12-bit samples at 100 MSPS
   filter                         second order, zeros at DC, one-cycle pole loop
   echo buffer                    2 copies per channel, 2 banks of 1024 samples each
   pixel columns per group        8, four per SRAM copy
   window depth ``W``             12 samples (range 12 to 24)
   apodization                    16 multipliers, 12 x 8 bits
   partial sums                   8 columns x 28 bits, 3 cycles in to out
   throughput                     one 8-pixel row per cycle
   image of 128 x 512 pixels      8,383 cycles (limit 8,400)
   compute clock                  ``clk``, 100 MHz
   fabric clock                   ``hclk``, 50 MHz, asynchronous
   ============================== ====================================================

2 Units
=======

The slice is built from the units in the following table. Every kit cell that
the RTL names sits in one of the four wrappers at the bottom of the table.

.. table:: Units

   ================= ====== =================================================================
   unit              copies function
   ================= ====== =================================================================
   ``hpf_channel``   2      input register, zeros at DC, one-cycle pole loop, rounding, saturation
   ``echo_lane``     4      record writer, one SRAM copy, reader on both ports, window, four taps,
                            four apodization multipliers
   ``delay_select``  1      stream input register, sixteen 64-way 2-bit increment selects
   ``column_sum``    1      partial-sum input register, eight 3-input 28-bit adders, output register
   ``pass_control``  1      group and row counters, double-buffered group setup, banks, status events
   ``config_regs``   1      compute-side registers, weight and start-delay tables
   ``ahb_slave``     1      AHB-Lite slave on ``hclk``, request and acknowledge handshake
   ``echo_ram``      4      SRAM wrapper: port A write and read, port B read, DLY high, BIST off
   ``clock_gate``    many   integrated clock gate ``sg13g2_slgcp_1``, test enable on ``scan_en``
   ``sync_2ff``      3      two-stage synchronizer
   ``reset_sync``    1      compute reset release, bypassed in test mode
   ================= ====== =================================================================

Lane ``k`` of channel ``n`` is SRAM copy ``k`` of that channel and serves
columns ``4k`` to ``4k + 3`` of the current group.

3 Filter
========

3.1 Arithmetic
--------------

The filter is the second-order recursive section described in *Project SEC:
Design-Space Exploration for a Second-Order IIR Filter*, section "The Filter",
with both zeros fixed at DC and a programmable pole pair. Unlike the
transposed form of that section, the slice uses direct form I
(state on both the input and the output), so the zeros are formed ahead of the
loop. The interface document, section 3.2, gives the exact formats. The transfer function is

``H(z) = (1 - z^-1)^2 / (1 + a1 z^-1 + a2 z^-2)``

with ``a1`` and ``a2`` in [-2, 2) at 12 fraction bits. The state ``w`` carries
two fraction bits against the input, so the rounding error of the recursion
stays a quarter of an input step below the output's own rounding.

3.2 Loop
--------

A sample arrives every cycle and the model fixes the rounding, so the pole
loop cannot be pipelined by look-ahead, and no register can be moved out of
it. The loop therefore runs in one cycle from ``w[n-1]`` through the ``a1``
partial products, one carry-save tree, the final adder and the saturation back
to ``w[n]``. The zeros term ``2^14 d[n]``, the ``a2`` product of ``w[n-2]`` and
the rounding constant enter the same tree. No product is registered ahead of
the loop, because a pre-formed ``a2`` product would hold the old coefficient
across a coefficient change (design review R1). The ``a1`` partial products are
Booth recoded from the active coefficient register, so only the partial-product
select lies on the loop.

The loop's budget at the slow corner is given in the following table.

.. table:: Filter loop budget, slow corner

   ======================================================= ==========
   item                                                    ns
   ======================================================= ==========
   clock period                                            10.00
   setup uncertainty                                       0.30
   scan flop clock to output and setup, with 5% derate     0.90
   left for the loop logic and wire                        8.80
   ======================================================= ==========

The worst slack of each loop at the slow corner is reported for every run by
``scripts/loop_slack.tcl``, and no timing exception covers either loop.

3.3 Pipeline
------------

A sample on ``adcN_data`` in cycle t leaves the filter in cycle t + 4: input
register, zeros and history, pole loop, output rounding and saturation. The
active coefficient pair is held Booth recoded (seven radix-4 digits each), and
is loaded from the pending pair as the record-start sample enters the zeros
stage. The filter registers are clock gated by the valid bit of their stage,
and the valid, start and clear pipeline runs on the free clock.

3.4 Dead band
-------------

The state carries two fraction bits against the input, so a pole pair close
to the unit circle has a dead band in which the recursion settles on a
non-zero value. For a Butterworth pair with a 1 MHz corner, a full-scale step
settles at about +29 output counts instead of 0, and the worst case is about
32 counts. This follows from the formats of the interface document and is
matched bit for bit by the reference model.

4 Echo buffer
=============

4.1 Organisation
----------------

Each channel writes every filtered sample into both of its SRAM copies. A word
holds two consecutive samples, the even one in bits [11:0] and the odd one in
bits [27:16], and the other bits are written as zero. The word address is
``{bank, index[9:1]}``, so each bank of 512 words holds one 1024-sample record.
Bank choice and the complete flags follow the interface document, section 4.

4.2 Port use
------------

Port A writes one word every second cycle while a record is captured at the
full sample rate, and reads in every cycle that the writer leaves free. Port B
reads in every cycle. A lane therefore reads at least 1.5 words, or 3 samples,
a cycle, which is the largest step of the window base in one row. The SRAM's
read data goes straight into a register at its pins.

5 Realignment window
====================

Each lane holds a window of ``W`` samples starting at its base, which is the
smallest pointer among the lane's columns with a distance of 63 or less, plus
a read-ahead of fetched words. A column beyond distance 63 keeps a frozen
pointer and is left out of the base, because its pointer would otherwise hold
the base back (design review R2). A tap reads ``pointer - base``, and a tap
outside ``[0, W - 1]`` reads zero. It sets the WINDOW flag only when its gated
weight is not zero (design review R8), so the columns outside the aperture do
not hide a real fault.

The window is a circular buffer of ``N = 2 ceil((W + 12) / 2)`` samples (24
at ``W`` = 12), held as ``N / 2`` word slots. A word goes to slot
``(word - first word of the group) mod N/2``, and the slot of the base moves
with the base, so a tap is one N-way select at
``(base slot + pointer - base) mod N``. The 12 samples of read-ahead cover
three rows of base movement between the reader and the first tap that a new
read can serve (9), word alignment (2) and the uneven rate of port A (1).

The reader keeps a fetch word ahead of the base. Port B reads the next word
whenever the read-ahead has room, and port A the word after it when there is
room for two and the writer leaves the port free. A word chosen in cycle c can
serve a tap in cycle c + 4: address register at the pins, SRAM access, capture
register at the pins, window slot. Reads run only during a pass, so they never
meet a new record's writes in the same bank.

The window depth sets the smallest usable f-number and not the throughput.
Across the four columns of a lane the pointers spread by the difference of the
receive delays over three pitches. With a pitch ``p`` in samples and an
f-number ``F``, the spread at the aperture edge is about
``3 p / sqrt(1 + (2F)^2)`` samples, and it must stay below ``W``.

At a group change the window is refilled from the new base through both
ports. The refill needs at most 13 words at 1.5 words a cycle, plus three
cycles of SRAM and register latency:

``13 / 1.5 + 3 = 11.7``, so 12 cycles

for every ``W`` from 12 to 24. The gap between groups is therefore 12 cycles,
and ``W`` does not change the throughput (design review R9). With the last row
of a group on the pins in cycle t, the reader restarts at the new base at edge
t + 3 and has 13 issue cycles before the next group's first tap at t + 20. At
1.5 words a cycle that is 19.5 words against the 18 slots needed at
``W`` = 24.

5.1 Window depth
----------------

The trial synthesis of the whole RTL (Yosys, flat, typical library, SRAMs as
black boxes, before scan and buffering) gave the counts below. The planned
size is about 32,000 cells, and ``W`` = 12 comes nearest it, so the released
slice uses ``W`` = 12. The sixteen 12 x 8 multipliers (about 540 cells each)
and the filters (about 2,400 cells each) are larger than the plan's estimates.

.. table:: Trial synthesis by window depth

   ===== ======== ========= ============
   W     cells    flops     clock gates
   ===== ======== ========= ============
   12    37,242   7,137     319
   16    39,177   7,329     327
   24    40,635   7,761     343
   ===== ======== ========= ============

At ``W`` = 12 the pointers of a lane's four columns may spread by at most 11
samples, which the workload's f-number of 1.2 keeps.

6 Pass
======

6.1 Group setup
---------------

A pass covers ``GROUPS`` column groups of ``ROWS`` rows. The setup of a group
(for each channel and column the distance, select index, start pointer, weight
and aperture threshold) is computed sequentially through one read port of the
tables while the previous group runs, and is held in a second register set.
The first group's setup is computed after START. ROWS is at least 32, so the
setup of the next group is always ready at the end of a group.

The setup of the next group starts eight cycles after the last row of a
group has passed the first stage, and takes 16 table reads, 19 cycles in all.
Group 0 is ready 33 cycles after START reaches the pass control.

6.2 Pipeline
------------

The following table gives the stage of each step for a stream row on the pins
in cycle t. Stage k loads at edge t + k.

.. table:: Row pipeline

   ===== ==============================================================
   stage contents
   ===== ==============================================================
   0     stream register at the pins
   1     64-way increment selects, row acceptance and row index
   2     aperture gates (row against onset), increments delayed
   3     lane input register
   4     column pointers
   5     window base, base slot, fetched and range checks
   6     pointer less base, window check, tap slot, flag events
   7     tap select
   8     products, read by the adders
   ===== ==============================================================

The partial-sum row of cycle t + 8 is registered at the west pins at edge
t + 8, at the adders at t + 9 and at the east pins at t + 10. The lanes load
a zero product for a row that was not accepted, so the adders need no mask.

6.3 Image time
--------------

A 128-column image of 512 rows takes

``16 x 512 + 15 x 12 + 8 + 3 = 8,383 cycles``

from the first stream row to the last partial-sum row, against the limit of
8,400 cycles and a transmit interval of 10,000 cycles at 100 MHz.

6.4 Partial-sum chain
---------------------

The partial sums are registered at the west pins, at the adders and at the
east pins, a latency of 3 cycles against the limit of 4. Each stage's data
registers are clock gated by that stage's valid bit, and the valid pipeline is
not gated, so the last rows of a group leave the slice without waiting for the
next group (design review R10). The sum of 128 channels stays below ``2^26``,
so the 28-bit sum cannot overflow in a full probe.

7 Clocks and resets
===================

7.1 Clocks
----------

The following table gives the clocks.

.. table:: Clocks

   ========= ====== ========== =========== ================ =======================
   clock     mode   period ns  setup unc.  hold unc.        source
   ========= ====== ========== =========== ================ =======================
   ``clk``   func   10         0.30        0.05             ADC sample clock
   ``hclk``  func   20         0.60        0.05             fabric clock
   ``clk``   shift  40         0.30        0.05             scan clock
   ``hclk``  shift  40         0.60        0.05             scan clock
   ========= ====== ========== =========== ================ =======================

In function ``clk`` and ``hclk`` are asynchronous. In test both come from the
tester's one timebase (section 7.3). Every register lives in the compute
domain except the AHB-Lite slave. A transfer crosses over a four-phase request
and acknowledge handshake with the address, write data and read data held
stable while the request or acknowledge is high. Only the request, the
acknowledge and the compute reset state are synchronized. The held registers
have no reset and load only while both request and acknowledge are low, so a
reset of one side cannot change a value that the other side is sampling
(design review R3).

7.2 Resets
----------

``rst_n`` is asserted asynchronously and released synchronously to ``clk`` by
the die, within an input delay of 5.0 ns, so that every slice on the die
leaves reset in the same cycle. Its release is timed at the reset
synchronizer's flops (recovery and removal), which therefore cannot resolve
late, and the compute domain leaves reset exactly two cycles after ``rst_n``
is first sampled high. ``hresetn`` follows AHB-Lite: asserted asynchronously,
released synchronously to ``hclk`` and timed as an AHB input, so the slave is
live in the first ``hclk`` cycle after it rises (design review R4).

The minimum reset lengths follow from what each reset must clear.

.. table:: Minimum reset length

   =========== ================== ===================================================
   reset       minimum low time   reason
   =========== ================== ===================================================
   ``rst_n``   8 ``clk`` cycles   two ``hclk`` edges of the synchronizer that tells
                                  the slave the compute domain is in reset (40 ns),
                                  plus one ``hclk`` cycle of phase, plus margin
   ``hresetn`` 2 ``hclk`` cycles  one edge clears the slave, one more for the
                                  request to fall before the slave is live
   =========== ================== ===================================================

7.3 Test
--------

Every flip-flop is a scan flop (``sg13g2_sdfrbp_1``). Chains 0 to 2 are on
``clk`` and chain 3 on ``hclk``, and no chain ends on a synchronizer's first
stage. In test ``test_mode`` is high and both clocks run at 25 MHz, in phase
from the tester's one timebase. ``scan_en`` is high while the chains shift and
low for a capture cycle, and the clock gates pass the clock while it is high.
``test_mode`` bypasses the compute reset synchronizer, so the reset is
controlled from its pin during test, and ``rst_n`` stays high.

The ``shift`` mode of sign-off leaves ``scan_en`` free, so that it times shift,
capture at 25 MHz and the ``scan_en`` tree into the flops and clock gates of
both clocks. Paths between ``clk`` and ``hclk`` are timed as synchronous paths
of one 40 ns period, with no hold check between registers of the two trees;
``scan_en`` keeps its hold check at the flops and clock gates of both. A capture
cycle must therefore pulse one clock at a time, because a capture from
``hclk`` flops into ``clk`` flops misses hold by about 0.7 ns at the fast
corner (run 08).

7.4 Clock tree
--------------

``clk`` enters at the north edge at x = 933.6 um, in the pocket between the
north SRAMs. Its tree is built from ``sg13g2_buf_16`` alone and splits below
the root into two trees. One serves the 316 clock gates and the eight SRAM
clock pins, which the tree builder takes as macro sinks, and the other the
402 ungated flops. Every clock gate is an ``sg13g2_slgcp_1`` with its test
enable on ``scan_en``, and no gate sits behind another. The following table
gives the sinks of ``clk``.

.. table:: Sinks of ``clk``

   ============================== ====== ==================================
   sink                           count  driven from
   ============================== ====== ==================================
   clock gate                     316    gate and SRAM tree
   flop behind a clock gate       6,715  the tree below its gate
   ungated flop                   402    register tree
   SRAM clock pin                 8      gate and SRAM tree, ungated
   ============================== ====== ==================================

Flops are clustered eight to a buffer, and the trunks are buffered every
100 um. Gates and SRAM clock pins are clustered four to a buffer within
100 um, so that gates whose own trees differ in depth do not share a leaf
buffer. A buffer that the built tree leaves with more than eight flops is
copied, and the flops are shared among the copies by position. The scan
chains keep the flops of one clock gate together, because a scan hop between
the trees of two gates carries the derate of their unshared clock path and
needs a hold buffer.

The following table gives the insertion delay of the final layout, with the
late derate, at each corner on the sign-off extraction (run 10).

.. table:: Insertion of ``clk``, run 10

   ============================ ====== ===================== =====================
   sink                         count  slow min, mean, max   fast min, mean, max
   ============================ ====== ===================== =====================
   flop behind a clock gate     6,715  2.605  2.772  2.953   1.179  1.245  1.329
   ungated flop                 402    2.616  2.755  2.843   1.172  1.234  1.274
   SRAM clock pin               8      2.744  2.823  2.889   1.252  1.276  1.298
   all sinks                    7,125  2.605  2.771  2.953   1.172  1.244  1.329
   ============================ ====== ===================== =====================

The spread is 0.347 ns at the slow corner and 0.157 ns at the fast corner.
It lies between the trees of different gates. The flops behind one gate lie
within 0.058 ns of each other, and the spread follows the number of buffer
levels (17 to 24), not the distance from the pin. ``hclk`` has its own tree, with a
mean arrival of 0.98 ns at the registers at the slow corner.

8 Floorplan
===========

8.1 Outline
-----------

The outline is an L: a rectangle of aspect 1.6:1 with the long side east-west,
less a notch at the northeast corner of a quarter of the width and a third of
the height. The notch holds the ADC bank's reference buffer, and nothing of the
slice (cells, wires or grid) enters it. Utilization is the area of the standard
cells and macros over the core area with the notch excluded, and starts at 52%.

The outline is fixed at RTL freeze. It was derived once from the frozen
netlist, whose standard cells take 787,566 um2 (ABC's buffers removed, before
scan replacement) and whose four SRAMs take 1,056,669 um2, so that the L core
must hold at least 3,546,606 um2 at 52%. The core keeps a margin of 10 sites
(4.80 um) east and west and one row (3.78 um) north and south, and the die
width follows from the aspect ratio on the 0.48 um site grid. Rows were added
until the L core held the area, which 412 rows do. The notch corner is rounded
outwards to the site and row grid. The flow reads the following figures and no
longer derives them.

.. table:: Fixed outline

   ============================== ===========================================
   figure                         value
   ============================== ===========================================
   die                            2,503.68 x 1,564.92 um (5,216 sites wide)
   die area                       3,918,059 um2
   core                           (4.80, 3.78) to (2,498.88, 1,561.14) um,
                                  412 rows
   notch                          (1,877.28, 1,043.28) um to the die corner
   L core area                    3,562,279 um2
   starting utilization           51.8%
   ============================== ===========================================

The flow measures the synthesized area on every run and stops when the
starting utilization on this outline lies more than 1.0 point from 52%. The
floorplan check reports the same figure for the frozen netlist against the
core of the database, and fails outside the same tolerance.

8.2 Macros and regions
----------------------

The SRAMs sit in two rows with their pin edges facing a logic band across the
middle. Channel 0's lanes are against the north edge (R0, pins facing south),
lane 0 at the west corner and lane 1 just west of the notch. Channel 1's lanes
are against the south edge (MX, pins facing north), lane 0 at the west corner
and lane 1 at the east corner. Columns 0 to 3 are formed in the west half of
the band and columns 4 to 7 in the east half. Each SRAM has a 20 um halo.

.. table:: Regions

   ======================================= =============================================
   region                                  contents
   ======================================= =============================================
   north pocket between the north SRAMs    sample pins, ``clk``, both filters
   south edge between the south SRAMs      stream pins and register, ``delay_select``,
                                           AHB pins, ``ahb_slave``, ``config_regs``, scan
   band between the SRAM rows              pointers and windows at each SRAM's pins, taps,
                                           multipliers, ``column_sum``
   west and east edges, band height        partial-sum pins, 20 um clear of the SRAM rows
   ======================================= =============================================

``psum_in_data[i]`` and ``psum_out_data[i]`` are placed at the same height in
the same order, so that neighbouring slices abut.

9 Power
=======

Signals use Metal1 to Metal5. The grid has Metal1 followpins, Metal5 horizontal
straps that also cross each SRAM's Metal4 supply pins, and TopMetal1 vertical
straps, which are the block's supply pins. TopMetal2 belongs to the die.
``VDDARRAY!`` joins ``VDD``.

The requirements allow 2% static drop per rail for the die as a whole. The
die's TopMetal2 grid and the slice's own grid are in series, so the limit is
shared: 1.5% for the slice, measured from the points where the die's TopMetal2
rails cross the TopMetal1 straps, and 0.5% for the die's grid up to those
points (design review R6). The four SRAMs alone draw about 27 mA at the slow
corner (49.3 uW/MHz, 100 MHz, 1.5 accesses a cycle, four macros).

10 Timing budgets
=================

The following table gives the budgets at the slow corner with 5% derate.

.. table:: Timing budgets

   ============================== ===================================================
   path                           budget
   ============================== ===================================================
   SRAM read to capture register  clock to data out 7.48 ns, 7.85 ns with derate,
                                  against 9.7 ns, so 1.85 ns for wire, setup and skew
   filter loop                    8.8 ns for the loop logic and wire (section 3.2)
   delay stream input             5.5 ns outside, 4.2 ns inside to the input register
   samples                        3.5 ns outside, 6.2 ns inside
   partial sums                   4.0 ns outside each way, three register stages
   AHB-Lite                       9 ns outside each way at 20 ns
   compute reset release          5.0 ns outside, recovery at the synchronizer
   clock crossings                at most 10 ns, clock latency ignored, no hold check
   hold at SRAM inputs            0.92 to 1.04 ns at the slow corner, 0.40 ns at the
                                  fast corner, met by hold buffering after the tree
   SRAM clock advance             up to 0.5 ns ahead of the flops' leaves at the slow
                                  corner (release 1.2). The read-data capture hold at
                                  the fast corner bounds it, and sign-off times it
   ============================== ===================================================

11 Release 1.1
==============

11.1 Saturation flags
---------------------

Release 1.1 adds the sticky flags SAT0 and SAT1 to STATUS (bits 10 and 11),
so that the die can see an ADC gain or a coefficient pair that overdrives a
filter. The interface document, section 6, defines them. Each channel's
output stage already forms the clamp condition of ``sat12`` for its output
mux, and its valid bit enables the output register, so the flag's event is
the AND of the two in the cycle that loads the output register. A clamp of
``w`` by ``sat16`` always clamps ``y`` too, so the pole loop is not touched.
Nothing else in the register map, the ports or the timing changes.

Release 1.1 is made as a functional ECO on release 1.0's final database, so
that release 1.0's placement, routing and timing stay as they were signed
off. The new cells need their own shapes on every layer from Activ to
Metal1, and their nets are routed on Metal2 to Metal5, so the change is not
a metal-only one. The grid on TopMetal1 and TopMetal2 does not change. The
1.0 RTL, testbench and flow scripts stay as released. The RTL, model, case
and testbench changes are one patch, which the build applies to a copy of
the sources and synthesizes with the 1.0 settings. That netlist is the
reference of the equivalence check on the ECO's final netlist.

11.2 Cells and nets of the ECO
------------------------------

The ECO adds the cells in the following table and removes none. Every 1.0
cell keeps its place and size. The new cells take free sites near the 1.0
cells they join, and the fill cells on those sites are replaced by shorter
ones. The slice has no decap cells.

.. table:: Cells of the ECO

   ============================================ ======== ======== =======
   function                                     SAT0     SAT1     total
   ============================================ ======== ======== =======
   flag register, scan flop with reset on clk   1        1        2
   clamp condition from the clamp terms         0        1        1
   event: output valid and clamp                1        1        2
   clear: STATUS write with data bit 10 or 11   1        1        2
   next state: set, hold or clear               1        1        2
   read: flag into ``ack_rdata`` bit 10 or 11   1        1        2
   STATUS read decode                                             1
   logic cells in all                                             12
   ============================================ ======== ======== =======

Channel 0's output stage forms its clamp condition as one net. Channel 1's
keeps the positive clamp and the complement of the negative clamp apart, so
its event takes one more gate. Each tapped 1.0 net was checked against the
RTL for all of its input values, and the sign-off equivalence check proves
the flag registers against the patched RTL.

The event gates stand at the filters' output stages and drive the event net
to the flags, so that only the two event nets cross the core. Channel 0's is
about 900 um long, so its gate has twice the drive of the other new gates
and an antenna diode sits at its far end. The flags, clear, next-state and
read gates stand near the STATUS registers. Every new cell takes a gap that
is free of 1.0 cells in its own row and in the rows above and below, and free
of 1.0 Metal2 wires in its own row, because a new pin next to a 1.0 pin or
under a held Metal2 wire has no access that the router can use.

The flag registers take their clock from one leaf of the ungated ``clk``
tree that drives at most 6 registers, so that it drives at most 8 with the
flags, the Liberty fanout limit. Their reset and scan enable come from nets of
the 1.0 trees with room for two more loads. Where no such leaf or net lies
within reach, a copy of its driver or a buffer is added. With one clock
driver copy, two buffers for reset and scan enable, two repeaters on the
event nets, four hold buffers and four antenna diodes, at most 25 cells are
added.

The change creates 12 nets (the two flag outputs and the ten outputs of the
new gates) and changes the pins of 16 nets of release 1.0: the two valid
bits, the three clamp nets, the STATUS write strobe, write data bits 10 and
11, the STATUS index and register decodes, the two old read-data inputs of
``ack_rdata`` bits 10 and 11, the clock leaf, the compute reset, the scan
enable and the scan link that the two flags join. These 28 nets are routed
again, with every other 1.0 wire held. With one more net for each allowed
driver copy, buffer, repeater and hold buffer, at most 40 nets are routed
again.

11.3 Scan
---------

The two flag registers join the compute chain whose link runs nearest to
them, between two registers of that link, so that chain grows by two and no
chain end moves. In release 1.1, ``clk`` has 404 ungated registers and 7,127
sinks in all, against 402 and 7,125 in section 7.4. The integration notes give the chain lengths of both
releases, and the die must regenerate its scan patterns for release 1.1.

12 Release 1.2
==============

12.1 Power of release 1.1
-------------------------

Sixteen slices per die draw about 0.87 W on the workload, and release 1.2
brings a slice from 54.3 mW to at most 47.0 mW, of which at most 15.0 mW is
clock power, with exactly the function of release 1.1. The figures are the
sign-off run's, on the whole workload run at the typical corner.

The following table gives release 1.1's power by group (run 13). The clock
group holds every cell whose output carries a clock, with the switching of
the clock nets, so the flops' clock pins count there. The flops' own
internal power stays in the sequential group.

.. table:: Power of release 1.1 by group, run 13

   ================ ======== ========== ========== ========
   group            mW       internal   switching  leakage
   ================ ======== ========== ========== ========
   clock            22.28    16.02      6.25       0.004
   sequential       16.74    15.47      1.26       0.006
   combinational    9.72     3.14       6.57       0.008
   SRAMs            5.58     5.55       0.02       0.003
   total            54.31
   ================ ======== ========== ========== ========

By unit, the four echo lanes take 19.5 mW (5.6 of it in their SRAMs),
``column_sum`` 4.9 mW, ``delay_select`` 3.2 mW and the cells that the tree
builder added 21.7 mW (the clock gates stay in their units). The following
table splits the clock group.

.. table:: Clock cells of release 1.1, run 13

   ============================ ================= ======= ======== =========
   cells                        cell              count   mW       uW each
   ============================ ================= ======= ======== =========
   trunk buffers                ``buf_16``        1,235   8.90     7.2
   leaves behind clock gates    ``buf_16``        928     4.80     5.2
   balancing delay buffers      ``buf_16``        222     3.94     17.8
   leaves of ungated flops      ``buf_16``        185     3.46     18.7
   dummy loads                  ``buf_16``        12      0.17     14.4
   root                         ``buf_16``        1       0.03     30.2
   clock gates                  ``slgcp_1``       319     0.77     2.4
   dummy loads                  smaller cells     221     0.21
   ============================ ================= ======= ======== =========

The plan had assumed about 900 leaf buffers at about 18 uW each. The tree
holds 2,583 ``buf_16`` at 8.2 uW on average, and only 1,113 of them are
leaves. Each of the 319 gated nets has its own tree, whose root, branch
levels and balancing delays are built from the tree builder's root buffer,
so most of the clock power lies in the trunks and delays of small gated
trees. The lever is therefore the size of every tree buffer, not of the
leaves alone, and then the number of trunk and delay buffers.

12.2 Clock tree for power
-------------------------

Release 1.2 builds the tree from ``sg13g2_buf_4`` and ``sg13g2_buf_8``, with
``buf_4`` as the root buffer of every gated net and as the leaf buffer. The
kit's fanout limit of 8 binds clock nets, so a leaf keeps at most eight
sinks. Trunk repeaters stand every 200 um, and the tree builder adds no
dummy loads. The clock gates stay as they are, since the RTL is locked.
The tree builder's double-spacing rule stays on the trunk nets it chooses
(687 of 2,645 clock nets in run 15), and the router's own check finds no
marker on the final wires.

The following table gives the trials of run 14, each after the tree and timing repair
on the placed database, with the flow's power estimate (typical corner,
placement parasitics, data toggling at 0.1 a cycle and clocks ungated). The
estimate read 15.5 mW of clock power on release 1.0's tree, where sign-off
measured 22.3 mW, so it serves to compare trees only.

.. table:: Clock tree trials of release 1.2

   ======= ================================== ============ ========= ========== =========
   trial   tree buffers                       clock mW     hold      insertion  setup
                                              (estimate)   cells     slow, ns   ns
   ======= ================================== ============ ========= ========== =========
   1.0     ``buf_16`` only                    15.5         1,539     2.8 to 3.2 +0.008
   A       ``buf_4``, ``buf_8``, root 16      12.3         1,776     3.0 to 3.5 +0.065
   B       ``buf_4``, root 8                  8.3          1,902     3.4 to 3.8 +0.061
   C       ``buf_2`` leaves, root 16          12.3         1,735     3.0 to 3.5 +0.037
   D       ``buf_4`` only                     6.3          1,892     3.9 to 4.5 +0.030
   E       ``buf_4``, ``buf_8``, root 4,      6.3          1,622     2.8 to 3.3 +0.020
           no dummy loads, 200 um
   ======= ================================== ============ ========= ========== =========

Trial E is kept. Its insertion is the shortest of the power trees, so it
also needs the fewest hold cells. A clock sink farther than 150 um from its
leaf buffer moves to the nearest buffer of the same clock domain that has
room under the fanout limit and starts within 0.15 ns of its own, and a
far sink with no such buffer whose clock slew passes 0.2 ns at the slow
corner gets a ``buf_4`` of its own, shared only by far sinks of the same
leaf within 150 um of each other and fed from the leaf's input net, so that
the sink keeps the depth of the leaf's other sinks. Branches of the ungated register tree
that ended on a ``buf_4`` with sinks up to 970 um apart gave 224 ps of
clock-pin slew at the typical corner in run 15, against 150 ps, and moves
without the arrival bound left a port register 0.507 ns from the mean
arrival in run 16, against 0.5 ns. A buffer fed from the leaf's own net, a
level later, put the column-sum valid registers 0.39 ns after the mean at
the slow corner after the tree (trial L of run 17), and one buffer for two
sinks 690 um apart gave 144 ps of slew in the estimate. In run 15 the slice
drew 40.92 mW on the workload, of which 8.88 mW is clock power.

12.3 SRAM clock pins
--------------------

After the tree is built, each SRAM's two clock pins move up the tree to the
highest net that starts at most 0.45 ns before their own leaf at the slow
corner, within the 0.5 ns of section 10, and that keeps room for both pins
under the fanout limit. The advance is 0.27 to 0.39 ns on the placed
database of run 14, and about half of that at the fast corner, where the read-data
capture registers see it as hold. The SRAM read paths gain that time, and the hold at the SRAM
inputs needs fewer delay cells. The SRAM input setup has more than 7 ns of
slack, so it does not bound the advance.

12.4 Hold, sizing and modes
---------------------------

The flow repairs the functional mode with ``scan_en`` held low, as sign-off
times it, so no cell is sized for a scan-enable path at 10 ns. The scan
hops, which only the shift mode times, get their hold repair in a second
pass with the shift constraints at 40 ns, after the tree and again after
routing. Hold is repaired with ``sg13g2_dlygate4sd3_1`` delay cells, as in
release 1.0, so the hold cells fall with the shorter unshared insertion
rather than with a change of cell. With the SRAM clocks advanced, the tree
stage needs 1,491 hold cells in the functional pass and 17 in the shift
pass, against 1,606 and 16 on trial E alone and 1,539 on release 1.0's tree,
whose one pass covered both. Power recovery after hold repair
(downsizing on paths with slack) is off in release 1.2: with a 0.3 ns margin
it saved 0.47 mW of the flow's estimate, about 0.2 mW at the workload's
activity, and took the worst setup path from +0.020 to -0.016 ns, which the
worst paths must not lose.

12.5 Spare cells
----------------

Release 1.2 carries spare cells, so that the next functional change can be
made in the metal layers alone. The following table gives one cluster.

.. table:: Spare cluster

   ============================= ============================ =======
   function                      cell                         count
   ============================= ============================ =======
   scan flop with reset          ``sg13g2_sdfrbp_1``          2
   2-input multiplexer           ``sg13g2_mux2_1``            2
   NAND2                         ``sg13g2_nand2_1``           4
   NOR2                          ``sg13g2_nor2_1``            4
   AOI21                         ``sg13g2_a21oi_1``           2
   OAI21                         ``sg13g2_o21ai_1``           2
   inverter                      ``sg13g2_inv_1``             4
   delay cell                    ``sg13g2_dlygate4sd3_1``     1
   buffer                        ``sg13g2_buf_4``             1
   tie low, 8 inputs each        ``sg13g2_tielo``             7
   ============================= ============================ =======

Clusters stand on the points of a 250 um grid over the core, less the SRAMs
with their halos and the notch, which gives 39 clusters. Every logic cell
has a cluster within about 200 um, except along the long edges of the SRAMs,
where a grid row falls inside a halo and the nearest cluster can be about
280 um away. Each cluster is centred on the clock leaf nearest its point
that has at most six sinks, and no leaf serves two clusters, so that a
spare flop can later join that leaf by metal alone and the leaf still keeps
the fanout limit. Most leaves lie behind a clock gate, so a cluster's leaf
is often a gated one. A spare flop that needs the free-running clock takes
the cluster's ``buf_4`` as its own leaf, joined by metal to a trunk net of
the ungated tree with a free load. A metal-only change cannot add an antenna
diode, so a long new net is repaired by a jump to a higher metal layer near
its gate. Every input is
tied low, the outputs are open, and the flops' clock pins are tied, so they
draw no clock power. The cells are named ``spare_<cluster>_<cell>_<n>``, are
placed after the clock tree and held through every later repair. The spare
flops are on no scan chain. The project's chain checks pass over a spare
flop only when its outputs are open and its inputs tied, and count it. The
integration notes list the clusters and their places.

12.6 Floorplan and sign-off
---------------------------

Release 1.2 keeps release 1.0's floorplan as it is: outline, notch, pins and
pin order, SRAM places, halos, grid and supply pins. Its sign-off
configuration keeps ports, pins, pin order and outline from release 1.1's
final database, whose own sign-off held them to release 1.0's, and leaves
placement free. Its goals are the two power figures of section 12.1. The
equivalence check proves the final netlist against the synthesized patched
copy. That netlist has no spare cells, and the unused spare cells of the
final netlist have no load and no counterpart in it.

12.7 Chains and views
---------------------

Release 1.2 is synthesized, stitched and placed again, so its scan chains
differ from release 1.1's in order and length, and the die must regenerate
its scan patterns. The chains keep their ports and clocks. The GDS, the
netlists, the SPEF and the timing models change. The LEF keeps the outline,
the pins and their order of release 1.1, so a die planned with the 1.1
abstract takes the 1.2 slice in place.

12.8 Antenna diodes at the SRAMs
--------------------------------

The SRAM's abstract gives each input pin its gate area and part of the
macro's own wire on that pin, but the GDS holds all of that wire, and a
driver or a diode protects a gate only from the metal layer that joins
it. A net into an SRAM input, or out of an SRAM output to a cell's input,
can therefore break the rule in the GDS while the flow's own antenna check
passes, and which nets do so depends on the route.

Release 1.2 gives each such pin a diode (``sg13g2_antennanp``) of its own,
before the first global route (``lp/diodes.tcl``, run from
``lp/global_route.tcl``):

- each SRAM input on a signal or clock net: a diode in one of the first
  four rows past the SRAM's halo, at the free site nearest the pin along x
  and y. The diodes are put in place first and held, and legalization moves
  the cells that they cover. With the halo a placement blockage, each diode
  stands 20 to 50 um from its pin along x and y (1,189 of the 1,264 within
  30 um in run 23's final database);
- each cell input on a net that an SRAM output drives: a diode at the cell,
  placed by legalization.

That is 1,456 diodes for the 1,264 SRAM inputs and 192 cell inputs of the
tree stage's database. The ECO stage gives a new diode to any such pin that
a repair has moved onto a new net (a buffer before an SRAM input or after
an SRAM output; 8 in run 23), and stops if a pin is left without a diode
within reach: the halo and 30 um for an SRAM input, 30 um for a cell input.
The flow's own antenna repair adds its diodes as before (130 in run 23).
Release 1.3 keeps all of them with release 1.2's base layers.

``scripts/antenna_strict.sh`` measures the rule on the final GDS of every
release with the kit's antenna deck, edited at run time so that a driver
or diode counts only from the metal layer that joins it, and with the
SRAMs' contents in place. A cumulative metal ratio above 200 and at most
220 may stand on that deck and is listed with its figure; any other item
fails the project's checks.

13 Release 1.3
==============

13.1 Channel mute
-----------------

Release 1.3 adds MUTE0 and MUTE1 to ELEM (bits 7 and 23), so that the die
can take a channel whose probe element has died or turned noisy out of the
partial sums. The interface document, sections 5.5 and 6, defines them.
Each bit is a register on the ELEM write, reset by the compute reset and read
back with ELEM. Each lane gates the D input of its stage-7 accept register,
``stage7_accept <= stage6_accept & ~mute``, so a muted channel's rows reach
the product stage as not accepted and their products load zero. The product
register loads zero after the last unmuted row and holds it, as it does after
the last row of a pass. Filters, records, pointers, weights, flags and the
partial-sum chain are not touched.

The gate stands before a register because the mute net crosses up to
1.7 mm of the core, and a metal-only change cannot size a cell on a path
that misses. From the stage-6 register to the stage-7 register the path
has only the gate and its wires. A gate between the accept register and the
multiplier would have put the whole mute net in series with the 12 x 8
multiplier.

The synthesized reference names the two registers ``u_config_regs.mute[0]``
and ``u_config_regs.mute[1]``. In the layout they are the spare flops
``spare_13_sdfrbp_0`` and ``spare_13_sdfrbp_1``, which keep their spare
names, and the equivalence check matches them by their function.

Release 1.3 is made as a metal-only ECO on release 1.2's final database.
No cell is added, removed, moved or resized, the fill and tie cells stay,
and only Metal1 to Metal5 and Via1 to Via4 change. The release 1.0 sources
stay as released. The RTL, model, case and testbench changes are a second
patch on top of release 1.1's, applied to a copy of its own and synthesized
with the release 1.0 settings, and that netlist is the reference of the
equivalence check.

13.2 Spare cells of the ECO
---------------------------

The spares were chosen from the spare cluster table of release 1.2 by the
reach of their pins. A spare cannot move out from under a release 1.2 wire,
so each pin that the change uses was measured against the Metal2 of every
other net on the routed database (a Via1 landing at least 0.4 um from any
other Metal2 shape). The cells in the following table have such a landing
on every pin they use. The tie nets of the cluster that cover some outputs
are rerouted anyway, since they lose the pins that the change takes.

.. table:: Spare cells used in release 1.3

   ========================== ============================ ==========================
   function                   cell                         place (um)
   ========================== ============================ ==========================
   MUTE0 register             ``spare_13_sdfrbp_0``        1352, 514
   MUTE1 register             ``spare_13_sdfrbp_1``        1361, 510
   scan hop delay             ``spare_13_dlygate4sd3_0``   1352, 533
   MUTE0 repeater             ``spare_23_buf_0``           1375, 809
   MUTE1 repeater             ``spare_14_buf_0``           1632, 525
   lane 0 gate (NOR2)         ``spare_20_nor2_2``          622, 752
   lane 1 gate (MUX2)         ``spare_23_mux2_1``          1390, 790
   lane 2 gate (NOR2)         ``spare_10_nor2_2``          621, 525
   lane 3 gate (NOR2)         ``spare_25_nor2_3``          1888, 726
   read-back, bit 7           ``spare_13_inv_3``,          1378, 529 and 1351, 525
                              ``spare_13_a21oi_0``
   read-back, bit 23          ``spare_13_inv_0``,          1350, 529 and 1361, 522
                              ``spare_13_a21oi_1``
   ========================== ============================ ==========================

Each lane's gate is a NOR2 of the mute bit and the stage-6 accept register's
Q_N output, which release 1.2 leaves open, so one gate serves a lane. Lane
1's Q_N pin has no landing clear of the Metal2 of its neighbouring net
``_07073_``, which shorted to it in the first route however that net was
routed, so lane 1's gate is a MUX2 that passes ``stage6_accept`` and selects
its other input, left on its tie net, while the mute bit is set. Cluster
13 stands by the configuration registers, and each repeater stands on the
way from it to its channel's lanes. The read data of ELEM bits 7 and 23 is
the AOI21 that forms each bit's register term (``_6807_`` and ``_7270_``). Its
A2 input is low when a selected register has the bit set, and its B1 input
holds the bit low outside the register space. The old A2 term is inverted,
and an AOI21 of the decoded ELEM index (``_3134_``) and the mute bit with
that inverse drives A2 again, so an ELEM read returns the mute bit.

The change cuts the following pins from their nets: the D input of each
lane's stage-7 accept register (from ``stage6_accept``), A2 of ``_6807_``
and ``_7270_``, the scan input of weight entry 23 bit 3, and every input of
the used spares from its tie net, except the A1 input of lane 1's MUX2. It
joins the mute registers' D inputs to write data bit 7 (``net5818``) and
``req_wdata[23]``, their clocks to the
two leaves of the ELEM register's gated clock, their resets to ``net8025``
and their scan enables to ``net9652``. With the 16 nets that the change
creates, 41 nets change their pins, and one tie net loses all its loads and
keeps only its tie cell. These 41 nets are the plan's figure for the nets
that are routed again. A neighbouring net that the route must release adds
to it, and only with its name and reason in the ECO's run record.

13.3 Clock, reset and scan
--------------------------

The ELEM register's gated clock has two leaves of seven flops each, 100 and
140 um from cluster 13, within the flow's clock reach of 150 um. Each mute
register joins one of them, so each leaf drives eight flops, the Liberty
fanout limit, and the register loads only on an ELEM write, without a hold
multiplexer. The clock report's rule for a spare cluster becomes the sinks of
its nearest leaf plus the cluster's unused spare flops, at most eight. In
release 1.3, ``clk`` has 7,129 sinks, two more than the 7,127 of releases
1.1 and 1.2.

The two registers join the chain whose link runs from weight entry 23 bit 1
to bit 3, 17 and 19 um from the cluster: bit 1 drives MUTE0's scan input,
MUTE0 drives MUTE1's, and MUTE1 drives bit 3's through the cluster's delay
cell. That chain grows by two and no chain end moves. On the placed
database with estimated wires, the hop out of MUTE1 held by 0.10 ns at the
fast corner without the delay cell and by 0.38 ns with it, and the hop in by
0.14 ns. The die must regenerate its scan patterns.

13.4 Route and sign-off
-----------------------

The changed nets are routed with every other release 1.2 wire held, by the
method of release 1.1's ECO (``eco/mute_route.tcl``): a copy of each held
wire is kept aside and put back after the route, guides stand only on the
changed nets, and each round adds the held nets that the router names in a
violation with a changed net, at most three rounds. No fallback adds,
moves or sizes a cell. A long net that breaks the antenna rule stops the
stage, since no diode can be added, and is repaired by the route of that
net to a higher layer near its gate. The diodes at the SRAMs' pins
(section 12.8) are part of release 1.2's base layers, which release 1.3
keeps.

``signoff/rxbf_slice_mute.toml`` (``rxbf_slice-mute``) judges release 1.3
under the same locked limits, with the design pointed at the mute copy and
the equivalence reference at its synthesis. Its ``[frozen]`` table starts
from release 1.2's final database and keeps the base layers, ports, pins,
pin order and outline. Its goals are release 1.2's power figures (47.0 mW,
of which 15.0 mW clock power), no cell added, removed, moved or resized, and
at most 41 nets routed again. A by-layer comparison of the release 1.2 and
1.3 GDS (``make mute-masks``) lists the changed masks for the die. It is a
record, and a layer outside Metal1 to Metal5 and Via1 to Via4 that differs
is a defect to fix.
