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

.. table:: Review findings

   ==== ======== ====================================================== ====================================================== ==============================
   id   severity failing case                                           fix                                                    covered by
   ==== ======== ====================================================== ====================================================== ==============================
   R1   serious  Coefficients change at a record start with a non-zero  No product is registered ahead of the loop. Both       ``directed`` (case coefswap)
                 state. A registered a2 product keeps the old a2, so    products share one carry-save tree, and the pending
                 w is off by about 27 output counts at w = 400, and the pair becomes active with the record-start sample.
                 error recurs.
   R2   serious  Columns at distances 63 to 66 in one lane. Three       The window base is the smallest pointer among the      ``directed`` (case straddle)
                 pointers freeze, the base stays on the smallest, and   columns at distance 63 or less.
                 the in-aperture column leaves the window after about
                 8 rows.
   R3   serious  A reset of one side during a transfer clears the held  Held registers have no reset and load only while both   ``reset_compute``,
                 address, data or read data while the other side        request and acknowledge are low. Read data is captured ``reset_fabric``,
                 samples them, so a register gets mixed bits or the     in hclk registers. After a reset no request is raised  ``reset_both``
                 master reads mixed bits with OKAY.                     until the acknowledge is low, and the compute side
                                                                        waits for the request to be low.
   R4   serious  An access in the first cycle after a reset rises is    hresetn is released on hclk and timed, so the slave is ``reset_compute``,
                 lost with OKAY, or a record start is dropped.          live at once. The compute domain leaves reset a fixed  ``reset_fabric``
                                                                        two cycles after rst_n and ignores traffic before.
   R5   serious  A pass on an incomplete or empty bank adds stale or    Each bank has a count and a complete flag, samples at  ``directed`` (case empty),
                 unknown words to the partial sums of the whole chain.  or past the count read zero, and EMPTY is set. The     four-state reset simulation
                                                                        pass reads only the newest complete bank.
   R6   serious  The slice took the whole 2% IR drop, although the      1.5% for the slice from the TopMetal2 crossings, 0.5%  sign-off ``ir`` check
                 die's TopMetal2 drop adds to it.                       for the die's grid.
   R7   serious  256 rows with an increment of 3 need 3 samples a row,  Port A reads in every cycle that the writer leaves     ``directed`` (case rate3)
                 but port B gives 2, so the window falls behind.        free, at least 3 samples a cycle in all.
   R8   minor    Taps of columns outside the aperture leave the window  WINDOW is set only for a tap with a non-zero gated     ``workload`` (flag clear),
                 in every pass, so the flag is always set.              weight.                                                ``errors`` (case window)
   R9   minor    A window refill of 16 cycles at W = 24 makes W change  Double-buffered setup and a refill through both ports: ``workload`` (figure),
                 the image time.                                        a 12-cycle gap for every W, 8,383 cycles an image.     ``errors`` (case gap)
   R10  minor    One gate on psum_in_valid holds the last rows of a     Each stage is gated by its own valid bit, the valid    every run (3-cycle assertion)
                 group until the next group arrives.                    pipeline is not gated.
   R11  minor    After an underrun the read-ahead never catches up.     The reader restarts at the base, taps read zero and    not reachable from the ports,
                                                                        UNDERRUN is set until the window is full.              see section 2
   R12  minor    A geometry or table write during a pass changes later  Only CTRL, STATUS and COEF writes are taken during a   ``ahb``, ``errors``
                 groups of the same image.                              pass, other writes get ERROR.                          (case passwrite)
   R13  minor    Advancing the SRAM clock leaves hold short at about    Hold is repaired at both corners after the clock tree  sign-off ``slack`` (hold)
                 190 SRAM inputs.                                       with a margin, with delay cells on the SRAM inputs.
   R14  minor    The unit estimates added to 26,200 cells.              Estimates revised. The trial synthesis count sets W.   first synthesis run in runs/
   S1   serious  Negative steering gives negative pointers. Unsigned    Pointers and base are signed 16 bits, wide enough for  ``errors`` (case negsteer)
                 pointers move the base backwards, and signed ones      every programmable sum. A sample with a negative index
                 fetch wrapped addresses as echo data.                  reads zero.
   S2   serious  rst_n released near a clk edge leaves two slices'      rst_n is released synchronously by the die with a      sign-off ``slack`` (recovery
                 compute domains one cycle apart, so one loses a        stated input delay, and the release is timed at the    and removal), ``reset_compute``
                 record start.                                          synchronizer (recovery and removal).
   ==== ======== ====================================================== ====================================================== ==============================

2 Open points
=============

R11 guards a state that the bandwidth of section 4.2 of the specification
keeps out of reach: with rows no more often than one a cycle and a read rate of
at least three samples a cycle, the read-ahead cannot fall behind inside a
group, and the 12-cycle gap covers the refill. The restart logic is therefore
not exercised from the ports.
