.. ==========================================================================
.. design_review.rst: findings of the plan reviews and their fixes
.. ==========================================================================

==============================
rxbf_slice design review
==============================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and whose task was to break it with worked cases.
A second review of the plan added S1 and S2. Each finding below gives the
failing case, its severity, the fix in the specification, and the bench run or
flow run that covers it. Bench runs are named by their ``+test`` argument.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - Coefficients change at a record start with a non-zero state. A registered a2 product keeps the old a2, so w is off by about 27 output counts at w = 400, and the error recurs.
     - No product is registered ahead of the loop. Both products share one carry-save tree, and the pending pair becomes active with the record-start sample.
     - ``directed`` (case coefswap)
   * - R2
     - serious
     - Columns at distances 63 to 66 in one lane. Three pointers freeze, the base stays on the smallest, and the in-aperture column leaves the window after about 8 rows.
     - The window base is the smallest pointer among the columns at distance 63 or less.
     - ``directed`` (case straddle)
   * - R3
     - serious
     - A reset of one side during a transfer clears the held address, data or read data while the other side samples them, so a register gets mixed bits or the master reads mixed bits with OKAY.
     - Held registers have no reset and load only while both request and acknowledge are low. Read data is captured in hclk registers. After a reset no request is raised until the acknowledge is low, and the compute side waits for the request to be low.
     - ``reset_compute``, ``reset_fabric``, ``reset_both``
   * - R4
     - serious
     - An access in the first cycle after a reset rises is lost with OKAY, or a record start is dropped.
     - hresetn is released on hclk and timed, so the slave is live at once. The compute domain leaves reset a fixed two cycles after rst_n and ignores traffic before.
     - ``reset_compute``, ``reset_fabric``
   * - R5
     - serious
     - A pass on an incomplete or empty bank adds stale or unknown words to the partial sums of the whole chain.
     - Each bank has a count and a complete flag, samples at or past the count read zero, and EMPTY is set. The pass reads only the newest complete bank.
     - ``directed`` (case empty), four-state reset simulation
   * - R6
     - serious
     - The slice took the whole 2% IR drop, although the die's TopMetal2 drop adds to it.
     - 1.5% for the slice from the TopMetal2 crossings, 0.5% for the die's grid.
     - sign-off ``ir`` check
   * - R7
     - serious
     - 256 rows with an increment of 3 need 3 samples a row, but port B gives 2, so the window falls behind.
     - Port A reads in every cycle that the writer leaves free, at least 3 samples a cycle in all.
     - ``directed`` (case rate3)
   * - R8
     - minor
     - Taps of columns outside the aperture leave the window in every pass, so the flag is always set.
     - WINDOW is set only for a tap with a non-zero gated weight.
     - ``workload`` (flag clear), ``errors`` (case window)
   * - R9
     - minor
     - A window refill of 16 cycles at W = 24 makes W change the image time.
     - Double-buffered setup and a refill through both ports: a 12-cycle gap for every W, 8,383 cycles an image.
     - ``workload`` (figure), ``errors`` (case gap)
   * - R10
     - minor
     - One gate on psum_in_valid holds the last rows of a group until the next group arrives.
     - Each stage is gated by its own valid bit, the valid pipeline is not gated.
     - every run (3-cycle assertion)
   * - R11
     - minor
     - After an underrun the read-ahead never catches up.
     - The reader restarts at the base, taps read zero and UNDERRUN is set until the window is full.
     - not reachable from the ports, see section 2
   * - R12
     - minor
     - A geometry or table write during a pass changes later groups of the same image.
     - Only CTRL, STATUS and COEF writes are taken during a pass, other writes get ERROR.
     - ``ahb``, ``errors`` (case passwrite)
   * - R13
     - minor
     - Advancing the SRAM clock leaves hold short at about 190 SRAM inputs.
     - Hold is repaired at both corners after the clock tree with a margin, with delay cells on the SRAM inputs.
     - sign-off ``slack`` (hold)
   * - R14
     - minor
     - The unit estimates added to 26,200 cells.
     - Estimates revised. The trial synthesis count sets W.
     - first synthesis run in runs/
   * - S1
     - serious
     - Negative steering gives negative pointers. Unsigned pointers move the base backwards, and signed ones fetch wrapped addresses as echo data.
     - Pointers and base are signed 16 bits, wide enough for every programmable sum. A sample with a negative index reads zero.
     - ``errors`` (case negsteer)
   * - S2
     - serious
     - rst_n released near a clk edge leaves two slices' compute domains one cycle apart, so one loses a record start.
     - rst_n is released synchronously by the die with a stated input delay, and the release is timed at the synchronizer (recovery and removal).
     - sign-off ``slack`` (recovery and removal), ``reset_compute``

2 Open points
=============

R11 guards a state that the bandwidth of section 4.2 of the specification
keeps out of reach: with rows no more often than one a cycle and a read rate of
at least three samples a cycle, the read-ahead cannot fall behind inside a
group, and the 12-cycle gap covers the refill. The restart logic is therefore
not exercised from the ports.
