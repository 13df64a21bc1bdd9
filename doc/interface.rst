.. ==========================================================================
.. interface.rst: ports, registers and behaviour at the boundary
.. ==========================================================================

=====================================
rxbf_slice ports and registers
=====================================

1 Conventions
=============

The slice has two clock domains. The compute domain runs on ``clk`` (100 MHz)
and holds every datapath register and every configuration register. The fabric
domain runs on ``hclk`` (50 MHz, asynchronous to ``clk``) and holds only the
AHB-Lite slave.

A compute-domain port is sampled at the rising edge of ``clk``. "Cycle t" is
the ``clk`` period that ends with edge t, so a value driven during cycle t is
sampled at edge t. All numbers are two's complement unless the table says
unsigned. Bit fields are given as ``[msb:lsb]``.

The window depth ``W`` is a synthesis parameter of the top level
(``WINDOW_DEPTH``, 12 to 24). The value of the released macro is given in the
specification.

2 Ports
=======

The ports are listed in the following table by interface. The edge column gives
the side of the macro outline on which the pins are placed.

.. table:: Ports

   ==================== ===== ===== ====== =============================================
   port                 dir   width edge   description
   ==================== ===== ===== ====== =============================================
   ``clk``              in    1     north  compute clock, 100 MHz
   ``rst_n``            in    1     north  compute reset, active low (section 9)
   ``adc0_data``        in    12    north  channel 0 sample
   ``adc0_valid``       in    1     north  channel 0 sample valid
   ``adc0_start``       in    1     north  channel 0 record start, read with valid
   ``adc1_data``        in    12    north  channel 1 sample
   ``adc1_valid``       in    1     north  channel 1 sample valid
   ``adc1_start``       in    1     north  channel 1 record start, read with valid
   ``psum_in_data``     in    224   west   partial sums of the eight columns
   ``psum_in_valid``    in    1     west   partial-sum row valid
   ``psum_out_data``    out   224   east   partial sums with this slice added
   ``psum_out_valid``   out   1     east   partial-sum row valid
   ``dly_data``                                                               in    128   south  delay-increment row, 2 bits per distance
   ``dly_valid``        in    1     south  delay-increment row valid
   ``hclk``             in    1     south  fabric clock, 50 MHz
   ``hresetn``          in    1     south  fabric reset, active low (section 9)
   ``hsel``             in    1     south  AHB-Lite slave select
   ``haddr``            in    12    south  AHB-Lite address
   ``htrans``           in    2     south  AHB-Lite transfer type
   ``hwrite``           in    1     south  AHB-Lite write
   ``hsize``            in    3     south  AHB-Lite transfer size
   ``hwdata``           in    32    south  AHB-Lite write data
   ``hready``           in    1     south  AHB-Lite bus ready
   ``hrdata``           out   32    south  AHB-Lite read data
   ``hreadyout``        out   1     south  AHB-Lite slave ready
   ``hresp``            out   1     south  AHB-Lite response (1 = ERROR)
   ``scan_en``          in    1     south  scan shift enable, 0 in function
   ``test_mode``        in    1     south  test mode, 0 in function
   ``scan_in``          in    4     south  scan chain inputs
   ``scan_out``         out   4     south  scan chain outputs
   ==================== ===== ===== ====== =============================================

Column ``c`` (0 to 7) of the partial sums uses bits ``[28c+27:28c]`` of
``psum_in_data`` and ``psum_out_data``. Distance ``d`` (0 to 63) of the delay
stream uses bits ``[2d+1:2d]`` of ``dly_data``, an unsigned increment of 0 to
3 samples.

Scan chains 0 to 2 are clocked by ``clk`` and chain 3 by ``hclk``. In the RTL
``scan_out`` is driven low. The chains are stitched during implementation.

3 Sample input and filter
=========================

3.1 Sample interface
--------------------

A sample is taken in every cycle with ``adcN_valid`` high. ``adcN_start`` is
read only with ``adcN_valid`` high, and marks the first sample of a record.
Samples with ``adcN_valid`` low are ignored and leave the filter unchanged.

3.2 Filter arithmetic
---------------------

Each channel runs the following recursion on every valid sample ``x[n]``. The
formats are fixed, so the reference model and the RTL agree bit for bit.

.. table:: Filter quantities

   ========================================================================== =============================================
   quantity                                                                   format
   ========================================================================== =============================================
   ``x[n]``                                                                   12 bits
   ``d[n] = x[n] - 2 x[n-1] + x[n-2]``                                        14 bits, exact
   ``a1``, ``a2``                                                             14 bits, 12 fraction bits, range [-2, 2)
   ``w[n] = sat16(floor((2^14 d[n] - a1 w[n-1] - a2 w[n-2] + 2^11) / 2^12))`` 16 bits, 2 fraction bits against the input
   ``y[n] = sat12(floor((w[n] + 2) / 4))``                                    12 bits
   ========================================================================== =============================================

``sat16`` and ``sat12`` clamp to the signed range of 16 and 12 bits. The
transfer function is ``(1 - z^-1)^2 / (1 + a1 z^-1 + a2 z^-2)`` and both
roundings are half up.

3.3 Coefficients and clear
--------------------------

A write to ``COEF0`` or ``COEF1`` updates that channel's pending pair. The
pending pair is copied into the active pair when a sample with ``adcN_start``
high is filtered, and that sample is the first one filtered with it. A record
is therefore filtered with one pair from its first sample. The filter state
(``x[n-1]``, ``x[n-2]``, ``w[n-1]``, ``w[n-2]``) is not cleared by a record
start.

Reset clears both pairs and the state. ``CTRL.CLEAR`` clears the state of both
channels and leaves the coefficients. A clear acts ahead of the samples that
reach the filter in the cycle after the write and later. The order of a clear
and the samples within 8 cycles of the write is free, and the bench keeps
samples 8 cycles away from a CLEAR write. A COEF write that reaches the compute
domain in the same cycle as a record-start sample reaches the filter may apply
to that record or to the next one; the order is free within that cycle. The
bench keeps COEF writes at least 16 cycles away from record starts.

4 Records and banks
===================

4.1 Writing a record
--------------------

Each channel stores its filtered samples in two banks of 1024 samples. A
record starts with a valid sample that has ``adcN_start`` high and ends after
1024 valid samples, counting the start sample as sample 0. Valid samples after
that, up to the next record start, are not stored. A record start before the
end of a record begins a new record and discards the incomplete one.

Each bank has a complete flag. A record start into bank ``b`` clears the flag
of ``b``. The flag is set when sample 1023 is stored, and bank ``b`` becomes the
channel's newest bank.

4.2 Bank choice
---------------

Each channel keeps a newest-bank pointer, which reset sets to bank 1 with both
complete flags clear. The following rules choose the banks.

* A record start with no pass active writes the bank that is not the newest
  bank, so the newest complete record is kept.
* A record start during a pass writes the bank that the pass does not read.
* A record start into the newest bank moves the newest pointer to the other
  bank.
* A pass reads, for each channel, the newest bank at the time the pass starts.
  If that bank is not complete, every sample of the channel reads as zero for
  the whole pass and ``STATUS.EMPTYn`` is set.

A record that was never read is therefore overwritten by the next record
start during a pass, and kept until the second record start outside a pass.
The writer never writes the bank that an active pass reads.

A record whose sample 1023 is on ``adcN_data`` in cycle t is complete for a
pass whose START write reaches the compute domain in cycle t + 8 or later. The
order of the two is free within those 8 cycles. A record start is judged
against the pass (first or second rule above) when it reaches the writer, 4
cycles after the port, so a record start within 8 cycles of the start or end of
a pass may follow either rule.

5 Pass
======

5.1 Geometry
------------

A pass forms ``8 * GROUPS`` pixel columns in ``GROUPS`` column groups, each of
``ROWS`` rows. Group ``g`` covers pixel columns ``x = 8g + c`` for ``c`` = 0 to
7. For channel ``n`` with element column ``e_n`` (``ELEM``), the distance of
column ``x`` is ``d = |x - e_n|``. A column with ``d`` above 63 has a zero
weight for the whole group and its pointer is frozen.

5.2 Delay stream and rows
-------------------------

Each valid cycle of ``dly_valid`` carries one row. The rows of a pass are
numbered in the order they arrive, group after group. The partial-sum row that
belongs to a stream row arrives on ``psum_in`` exactly 8 cycles later: the
stream row in cycle t is added to the partial sums in cycle t + 8.

A row is accepted when a pass is active, its group is ready, and the row is not
inside a gap. The group gap is the 12 cycles that follow the cycle of the last
row of a group (cycles t + 1 to t + 12 for a last row in cycle t). A row in a
gap, or a row before group 0 is ready, is ignored and sets ``STATUS.GAP``.
Group 0 is ready no later than 64 cycles after the START write has completed
on the AHB bus. Rows while no pass is active are ignored and set no flag.

The last group has no gap. The pass ends with the last row of its last group:
``STATUS.ACTIVE`` clears and ``STATUS.DONE`` is set within 16 cycles, while the
last rows are still in the pipeline. Rows after the last row are ignored and
set no flag. A write of ``CTRL.STOP`` ends an active pass at once. A row in the
cycle in which STOP reaches the pass control, and every row after it, is
ignored, and ``DONE`` is not set. Rows accepted before STOP still leave with
their products.

5.3 Pointers and window
-----------------------

Each (channel, column) pair holds a signed 16-bit sample pointer. At the start
of group ``g`` it is

``P = START[d] + OFFSET + STEER * x``

with ``START[d]`` unsigned, ``OFFSET`` and ``STEER`` signed, and ``x`` the
pixel column. Row ``r`` of the group (r = 0 to ROWS - 1) then uses

``p_r = p_(r-1) + inc_r[d]``, with ``p_(-1) = P``,

where ``inc_r[d]`` is the 2-bit increment of distance ``d`` in that row, so
row 0 already adds its own increment. For example, with ``P = 100`` and
increments 2, 3 and 0 in rows 0 to 2, the taps read samples 102, 105 and 105.
A frozen column keeps its pointer, its tap reads zero and it sets no flag. A
lane none of whose columns is at distance 63 or less has no base, and all its
taps read zero.

Lane ``k`` of channel ``n`` serves columns ``4k`` to ``4k + 3``. Its window
base in row ``r`` is the smallest ``p_r`` of its columns with ``d`` of 63 or
less. The tap of a column reads sample ``s[p_r]`` of the pass bank when

* ``0 <= p_r < 1024`` and the bank is complete, and
* ``p_r - base_r <= W - 1``.

Otherwise the tap reads zero. A tap that fails the second condition while its
gated weight is not zero sets ``STATUS.WINDOW``. A tap whose sample has not yet
been fetched from the SRAM reads zero and sets ``STATUS.UNDERRUN``. With rows
no more often than one a cycle and the 12-cycle gap, the read rate of at least
three samples a cycle keeps the window filled, so UNDERRUN is not expected in
operation.

5.4 Apodization and partial sums
--------------------------------

The gated weight of a column in row ``r`` is ``WEIGHT[d]`` (unsigned 8 bits)
when ``d <= 63`` and ``r >= d * SLOPE - ROW_OFFSET`` (a signed comparison),
and zero otherwise. The product is the 12-bit tap times the gated weight, a
signed 20-bit value. For an accepted row, column ``c`` gives

``psum_out[c] = psum_in[c] + prod_0[c] + prod_1[c]   (mod 2^28)``

where ``prod_n[c]`` is channel ``n``'s product for that column.

5.5 Channel mute
----------------

In release 1.3, ``ELEM.MUTE0`` and ``ELEM.MUTE1`` take a channel out of the
partial sums, so that a probe element that has died or turned noisy adds
nothing to the image. While MUTEn is 1, ``prod_n[c]`` is zero for all eight
columns of every row, so an accepted row gives
``psum_out[c] = psum_in[c] + prod_m[c]`` with ``m`` the other channel, and a
row with both channels muted passes unchanged. The mute changes nothing
else: the filter, the records and banks, the pointers, the weights, the
flags, ``psum_out_valid`` and the latency of the partial-sum chain are the
same as with the bit at 0, and with both bits at 0 the slice behaves exactly
as release 1.2.

The mute acts where a row's products are formed. A write of ELEM served in
compute cycle s applies its MUTE bits to the stream rows of cycle s - 6 and
later (the ``dly_valid`` cycle of section 5.2), and the rows before keep the
MUTE bits that were set before the write. ELEM cannot be written during a
pass (section 7.1), but a pass ends when its last row is accepted, before
that row's products are formed. For a last row in cycle t, ACTIVE reads 0
from cycle t + 2, so the earliest ELEM write after the pass is served in
cycle t + 2 and mutes or unmutes the rows of cycles t - 4 to t. A die that
changes MUTE between images must wait until the last partial-sum row of the
image has left, 11 cycles after the last stream row (section 8).

Both bits are cleared by the compute reset, written with every ELEM write and
read back with ELEM. Releases 1.0 to 1.2 read bits 7 and 23 of ELEM as zero
and ignore writes to them.

5.6 Partial-sum chain
---------------------

A partial-sum row on ``psum_in`` in cycle t leaves on ``psum_out`` in cycle
t + 3, with ``psum_out_valid`` high. Rows with ``psum_in_valid`` low give
``psum_out_valid`` low three cycles later, and ``psum_out_data`` then keeps the
last valid row, and is zero from a compute reset until the first. A
partial-sum row that no accepted stream row belongs to passes unchanged. The
products of an accepted row whose partial-sum cycle has ``psum_in_valid`` low
are dropped.

6 Register map
==============

The AHB-Lite slave decodes ``haddr[11:0]``. Every register is 32 bits wide and
lives in the compute domain. Reserved bits read as zero and ignore writes.

.. table:: Register map

   ========= ============ ====== ======= ===============================================
   address   name         access reset   fields
   ========= ============ ====== ======= ===============================================
   0x000     CTRL         W      0       [0] START, [1] CLEAR, [2] STOP; read as 0
   0x004     STATUS       R/W1C  0       see table below
   0x008     COEF0        RW     0       [13:0] a1, [29:16] a2 of channel 0 (pending)
   0x00C     COEF1        RW     0       [13:0] a1, [29:16] a2 of channel 1 (pending)
   0x010     ELEM         RW     0       [6:0] e_0, [7] MUTE0, [22:16] e_1, [23] MUTE1
                                          (e_0 and e_1 unsigned; MUTE from release 1.3)
   0x014     GEOM         RW     see     [3:0] GROUPS - 1 (reset 15), [25:16] ROWS (reset 512)
   0x018     APER         RW     0       [7:0] SLOPE, [25:16] ROW_OFFSET (both unsigned)
   0x01C     STEER        RW     0       [11:0] OFFSET (signed), [23:16] STEER (signed), read back
                                          as written, not sign extended
   0x100     WEIGHT[d]    RW     0       [7:0] weight of distance d, at 0x100 + 4d
   0x200     START[d]     RW     0       [9:0] start delay of distance d, at 0x200 + 4d
   ========= ============ ====== ======= ===============================================

The STATUS bits are given in the following table. W1C bits are cleared by
writing 1 and set again by their event.

.. table:: STATUS

   ===== ========= ====== =====================================================
   bit   name      access meaning
   ===== ========= ====== =====================================================
   0     ACTIVE    R      a pass is active
   1     DONE      W1C    a pass has ended after its last row
   2     WINDOW    W1C    a tap with a non-zero gated weight lay outside its window
   3     UNDERRUN  W1C    a tap read a sample that had not been fetched
   4     GAP       W1C    a row arrived inside a group gap or before group 0 was ready
   5     EMPTY0    W1C    a pass started with no complete record on channel 0
   6     EMPTY1    W1C    a pass started with no complete record on channel 1
   8     RECORD0   R      channel 0's newest bank is complete
   9     RECORD1   R      channel 1's newest bank is complete
   10    SAT0      W1C    a valid output sample of channel 0 was clamped by
                          ``sat12`` (release 1.1)
   11    SAT1      W1C    a valid output sample of channel 1 was clamped by
                          ``sat12`` (release 1.1)
   ===== ========= ====== =====================================================

A STATUS read served 16 or more cycles after an event (the row or sample on
the pins, or the service of the START write) sees it; an earlier read may or
may not.

Release 1.0 reads bits 10 and 11 as zero. In release 1.1, SATn is set by
every valid output sample of channel n that ``sat12`` clamps, that is, where
``floor((w + 2) / 4)`` lies outside -2,048 to 2,047 (``w`` of 8,190 or more,
or -8,195 or less). Samples count whether a record stores them or not, and
the active coefficient pair is zero until the first record start after
reset. A sample that is clamped at ``adcN_data`` in cycle t sets the flag for
reads served from cycle t + 4 on, and a write of 1 served in cycle t + 3 or
earlier leaves it set. A clamp of ``w`` by ``sat16`` always clamps ``y`` as
well (``w`` = 32,767 gives 8,192 before ``sat12``), so the flag also reports
every clamp of the filter state. Like the other W1C flags, SAT0 and SAT1 are
cleared by the compute reset and by a write of 1, and not by CTRL.CLEAR. They
tell the die that an ADC gain or a coefficient pair overdrives a filter. To
judge its images alone, the die keeps ``adcN_valid`` low outside its records
or clears the flags after each record start. The slice holds no release
number, so the die's own identification must tell the two releases apart.

START starts a pass when none is active and is ignored during a pass. CLEAR
clears both filters' state. STOP ends an active pass. A write with more than
one of these bits set acts in the order STOP, CLEAR, START. A flag event in the
same cycle as a write of 1 to that flag leaves the flag set.

7 AHB-Lite slave
================

7.1 Transfers
-------------

A transfer is addressed when ``hsel``, ``hready`` and ``htrans[1]`` are high at
an ``hclk`` edge. IDLE and BUSY transfers get a zero-wait OKAY. Only 32-bit
transfers (``hsize`` = 2) to word addresses are carried out. An addressed
transfer gets an ERROR response, and changes nothing, when

* ``hsize`` is not 2 or ``haddr[1:0]`` is not zero,
* the address is not in the register map,
* it writes a register other than CTRL, STATUS, COEF0 and COEF1 while a pass
  is active,
* it writes GEOM with ROWS below 32, or
* the compute domain is in reset when the transfer starts, or enters reset
  more than three ``hclk`` cycles before the transfer completes.

A transfer that starts in cycle t + 2 of section 9.1 may be carried out, and
one that a reset meets in its last three ``hclk`` cycles may complete OKAY,
carried out before the reset.

Every other transfer crosses to the compute domain over a four-phase request
and acknowledge handshake. The slave holds ``hreadyout`` low until the
acknowledge returns, 4 to 11 ``hclk`` cycles (at most 7 while no synchronizer
resolves a cycle late), and then gives OKAY with the read data on ``hrdata``.
An ERROR response takes two cycles, the first with ``hreadyout`` low and
``hresp`` high, as AHB-Lite requires. ``hrdata`` is zero outside the data
phase of a read of this slave.

7.2 Ordering against the compute domain
---------------------------------------

A write takes effect in the compute domain in one cycle, before the
acknowledge is returned, so the next transfer always sees it. A read returns
the value of the register in the compute cycle in which the request is served.
That cycle ends 3 to 4 ``hclk`` cycles before an OKAY transfer completes (up to
5 when the acknowledge's synchronizer resolves a cycle late).
A write of a table entry during a pass is refused, so a pass never sees a
table change. A COEF write during a pass takes effect at the next record start
(section 3.3). A STATUS write of 1 and a flag event in the same cycle leave the
flag set.

8 Timing of the pass and of the records
=======================================

The following timing constants are part of the interface.

.. table:: Timing constants

   ===================================================== ==========================
   item                                                  value
   ===================================================== ==========================
   stream row to its partial-sum row                     8 cycles
   partial sum in to out                                 3 cycles
   group gap                                             12 cycles
   START write complete to group 0 ready                 at most 64 cycles
   last row of a pass to ``DONE``                        at most 16 cycles
   sample 1023 of a record to complete for a pass        8 cycles
   ===================================================== ==========================

A 128-column, 512-row image therefore takes 16 x 512 + 15 x 12 + 8 + 3 = 8,383
cycles from the first stream row to the last partial-sum row.

9 Resets
========

9.1 Compute reset
-----------------

``rst_n`` is asserted asynchronously. The die releases it synchronously to
``clk`` within the input delay given in the specification. If ``rst_n`` is
sampled high first at edge t, the compute domain leaves reset at edge t + 2:
samples, stream rows and partial sums in cycle t + 2 are taken, and those
before it are ignored. ``psum_out_valid`` is low during reset. A compute reset
alone clears every compute register and table, both filters, both banks'
complete flags and the pass. The AHB slave answers a transfer with ERROR
while it sees the compute domain in reset, and ends a transfer that is waiting
for the compute domain with ERROR, within the bounds of section 7.1. The
minimum low time of ``rst_n`` is 8 ``clk`` cycles, long enough for the fabric
domain to see it.

In ``test_mode`` the reset synchronizer is bypassed.

9.2 Fabric reset
----------------

``hresetn`` is asserted asynchronously and released synchronously to
``hclk``, as AHB-Lite defines. While it is low, ``hreadyout`` is high and
``hresp`` is OKAY. The slave takes a transfer in the first ``hclk`` cycle after
``hresetn`` rises. A fabric reset alone ends any transfer, leaves every
register and the pass unchanged, and a write that had not been acknowledged is
either done once or not at all. The minimum low time of ``hresetn`` is 2
``hclk`` cycles.

After a reset of either side no new request is raised until the acknowledge
has been seen low, and the compute side ignores the request after its reset
until it has seen the request low.

10 Contention
=============

Where two requests can meet on one resource, the outcome is given in the
following table.

.. table:: Requests that can meet

   ====================================== ==============================================
   requests                               outcome
   ====================================== ==============================================
   START during a pass                    ignored
   table, ELEM, GEOM, APER or STEER        ERROR, no change
   write during a pass
   COEF write and a record start          applies to that record or the next (3.3)
   record start and a pass start          bank rules of 4.2; 8-cycle window of 4.2
   record start during a pass             other bank; an unread record is lost (4.2)
   row inside a group gap                 ignored, GAP set
   row before group 0 is ready            ignored, GAP set
   row with no pass                       ignored
   SRAM write and read on port A          the write wins; port A reads when free
   STATUS W1C and a flag event            flag stays set
   ELEM write with MUTE in cycle s just   applies to stream rows from cycle s - 6 (5.5)
   after a pass's last row
   STATUS read and a SAT event            the read sees the flag from cycle t + 4 (6)
   transfer while compute is in reset     ERROR; one starting in cycle t + 2 of 9.1 may
                                          be carried out (7.1)
   compute reset during a transfer        ERROR, not carried out later; in its last
                                          three ``hclk`` cycles may complete OKAY (7.1)
   fabric reset during a transfer         transfer ended, a write done once or not at all
   ====================================== ==============================================
