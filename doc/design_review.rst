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
A second review of the plan added S1 and S2. A review of release 1.1's
change, by a reviewer who had only the requirements and the changed
specification, added V1 onward, and the review of the ECO's plan added E1
to E5. A review of release 1.2's change, by a reviewer who had only the
requirements and the changed specification, added L1 onward, and the review
of release 1.2's plan added P1 to P5. The review of release 1.3's plan added
M1 to M5, and a review of release 1.3's change, by a reviewer who had only
the requirements and the changed specification, added N1 onward. That review also found that a 5%
derate on each side gives about 100 ps of unshared variation per nanosecond
of insertion, not 50 ps. Each finding
below gives the failing case, its severity, the fix in the specification,
and the bench run or flow run that covers it. Bench runs are named by their
``+test`` argument.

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
   * - V1
     - serious
     - Section 11.1 makes release 1.1 an ECO because release 1.0's masks are partly committed. The 11 new cells and six diodes on free sites need new Activ, GatPoly, implant, Cont and Metal1 shapes, and the rerouted nets change Metal1 to Metal5 and their vias, so only TopMetal1 and TopMetal2 stay as in 1.0. No spare cells are listed for release 1.0, so a metal-only change is not available either.
     - Section 11.1 names the committed mask layers and states that the ECO changes every layer from Activ to Metal5. If base layers are committed, the change waits for a full mask set. The ECO is kept to preserve the 1.0 placement, routing and timing, not its masks.
     - specification, section 11.1
   * - V2
     - serious
     - The clamp conditions and valid bits are in the filters in the north pocket. The STATUS write strobe, write data bits 10 and 11 and ``ack_rdata`` are on the compute side of the AHB handshake, which section 8.2 places with ``config_regs`` at the south edge, most of the 1,557 um core height away. Wherever the flags are placed, at least two new or extended nets cross the band that holds the pointers, windows, taps and multipliers. A net of that length needs repeaters, and the 24 cells and 40 nets of section 11.2 hold none.
     - Section 11.2 places the two event cells at the filter output stages and the flags, clear, next-state and read cells at ``config_regs``, so that only the two event nets cross. Repeaters on those nets are allowed by the 1.0 repair rule and counted in the cell and net totals, and the ECO nets must pass a global route without overflow before detailed routing.
     - run 12, sign-off ``electrical`` and ``slack`` of release 1.1
   * - V3
     - serious
     - SATn counts every valid output sample, also those that no record stores. Until the first record start after reset the active pair is zero, so the filter is ``(1 - z^-1)^2`` with a gain of 4 at Nyquist. An input alternating between +1024 and -1024 gives d = 4,096, w = 16,384 and 4,096 before ``sat12``, and SAT is set before any record, while the pending 1 MHz Butterworth pair (a1 = -7,828, a2 = 3,748 at 12 fraction bits) leaves the same input at about 1,115. A settled step of 2,048 counts also clamps, so a transmit feedthrough between records sets SAT. A die that takes SAT as a property of its images reads a false alarm.
     - Interface section 6 states that every valid sample counts whether it is stored or not, and that the active pair is zero until the first record start. To report the images only, the die keeps ``adcN_valid`` low outside its records or clears SATn after each record start.
     - interface, section 6; ``saturation``
   * - V4
     - minor
     - The filter output is 2,047 both for w = 8,186 to 8,189 (no clamp) and for w = 8,190, which rounds half up to 2,048 and is clamped. It is -2,048 both for w = -8,194 (no clamp) and for w = -8,195. A mux select formed as "at least 2,047" gives the same output as the strict one, so the net that section 11.1 takes as the clamp condition can set SAT for w = 8,188. With the zero pair, d = 2,047 gives w = 8,188 and no flag, and d = 2,048 gives w = 8,192 and a flag.
     - Interface section 6 defines the event as ``floor((w + 2) / 4)`` outside [-2,048, 2,047], which is w of at least 8,190 or at most -8,195. The tapped net must be proven that condition by the equivalence check. The bench drives d = 2,047, 2,048, -2,048 and -2,049 with the zero pair, and w = 8,190 and -8,195 with a non-zero pair.
     - sign-off ``equiv`` of release 1.1; ``saturation`` (no flag at the rails)
   * - V5
     - minor
     - Interface section 6 times SATn from the output stage, which is not a port, and section 10 has no row for a STATUS read and a SAT event. A clamped sample on ``adcN_data`` in cycle t loads the output stage at edge t + 3, so a read served in cycle t + 3 returns 0 and one in cycle t + 4 returns 1. A W1C write served in cycle t + 3 leaves the flag set, and one in cycle t + 4 clears it. The bench cannot place a request on a compute cycle, so it has no rule for accesses near a clamp.
     - Interface section 6 gives the rule at the port, from cycle t + 4 for reads and writes, and section 10 gains a row for a STATUS read and a flag event. The bench keeps STATUS accesses at least 8 cycles away from clamped samples, as it does for CLEAR.
     - interface, sections 6 and 10; ``saturation`` (W1C swept against one clamp)
   * - V6
     - minor
     - A leaf that drives fewer than 8 sinks may drive 7, and the two flags then make 9 against the limit of 8. Flops are clustered eight to a leaf, so a leaf with room is rare, and a copied leaf driver adds a load to a parent that is clustered to its limit too. If the two flags sit on different leaves, the link between them is a third cross-tree scan hop, and the budget holds hold buffers for two.
     - Both flags share one ungated leaf with at most 6 sinks, or a copy of a leaf driver whose parent has a spare load, and sit next to each other in the chain. Where that leaf drives two adjacent flops of a chain, the flags go between them, so no new scan link crosses trees and no hold buffer is needed.
     - run 12 (one leaf, 6 sinks before), sign-off ``electrical`` of release 1.1
   * - V7
     - minor
     - Both flags join one chain, so if the three ``clk`` chains balance the 7,117 flops of section 7.4 (2,373, 2,372 and 2,372), the longest grows to 2,374 or 2,375. The die's shift count and patterns then change, although section 11.1 says that nothing in the ports or the timing changes. A flag next to the first or last flop of a chain also changes the scan port timing in the Liberty view, and section 7.4 still gives 402 ungated flops and 7,125 sinks.
     - Section 11 gives the 1.1 chain lengths, keeps the flags away from chain ends, lists the views that change (GDS, netlist, SPEF, Liberty) and those that do not (LEF), and says that the die regenerates its scan patterns. Section 7.4 gives 404 ungated flops and 7,127 sinks for release 1.1.
     - integration notes, section 10; specification, section 11.3
   * - V8
     - minor
     - Section 11.2 says the ECO removes no cells and every 1.0 cell keeps its place. The free sites of a signed-off database hold filler and decap cells, so the new cells cannot be placed without removing some, and 1.0 antenna diodes on the 16 changed nets may be left on branches that the reroute drops.
     - Section 11.2 states that filler and decap cells are removed from the sites that the new cells take and filled again afterwards, gives the decap capacitance lost, and lets the antenna check decide which 1.0 diodes on changed nets stay.
     - specification, section 11.2; sign-off ``frozen`` and ``antenna`` of release 1.1
   * - V9
     - minor
     - Release 1.0 reads bits 10 and 11 as zero and the slice has no release field, so software cannot tell a 1.0 slice that overdrives a filter from a 1.1 slice that does not.
     - The specification states that the slice carries no release identifier and that the die's own identification tells software whether SAT0 and SAT1 are implemented. A release field is left out because it would change the register map.
     - interface, section 6
   * - E1
     - serious
     - A flag taken from the pole loop's overflow select would add a port to the loop and flops on the loop clock, and would copy the carry-save tree into the ECO.
     - The flag is taken from the clamp of ``y`` at the output stage. A clamp of ``w`` by ``sat16`` always clamps ``y``, so the output stage sees every clamp of the state, and ``hpf_pole_loop`` is not touched.
     - ``saturation`` on the patched copy, sign-off ``equiv`` of release 1.1
   * - E2
     - serious
     - Routing the touched nets alone on the routed 1.0 database stopped with DRT-1010 on the router's own wires at SRAM and port pins (run 07), which is why the 1.0 ECO stage reroutes every net.
     - The cause is found before the ECO's route, and the changed nets are routed with every other 1.0 wire held. Sign-off's ``frozen`` check counts the nets rerouted against the specification's budget.
     - run 12, sign-off ``frozen`` and ``goals`` of release 1.1
   * - E3
     - minor
     - A clock leaf that already drives 8 sinks cannot take the two new flops, because of the fanout limit of 8.
     - The ECO takes the nearest ungated leaf with at most 6 sinks, and stops on any net that would pass the limit.
     - run 12, sign-off ``electrical`` of release 1.1
   * - E4
     - minor
     - Sweeping the old read-data cones of ``ack_rdata[10]`` and ``[11]`` removes 1.0 cells, which the placement part of the ``frozen`` check counts.
     - Each flag joins its read-data bit through a new gate, and the old cone stays as it is.
     - sign-off ``frozen`` of release 1.1
   * - E5
     - minor
     - Views of the ECO written into the 1.0 views folder, or a reuse of the flow variant ``eco``, break release 1.0's ``rebuilt`` check.
     - The ECO runs in its own build folder and flow variant (``sat``), and its views are written to and committed in a folder of their own.
     - sign-off ``rebuilt`` of both releases
   * - L1
     - serious
     - Section 12.5 centres each spare cluster on the nearest clock leaf with at most six sinks, and most leaves lie behind a clock gate (928 of the 1,113 leaves of release 1.1). A SAT flag remade by metal alone on a spare flop whose leaf is behind channel 1's output-stage gate is clocked only while ``adc1_valid`` is high, so a STATUS write that clears the flag between records is lost. Ungated leaves with room are few, so two grid points can also pick the same leaf, and four spare flops then share room for two.
     - Not changed in release 1.2. Section 12.5 states that a cluster's leaf is often a gated one, that no leaf serves two clusters, and that a spare flop which needs the free-running clock takes the cluster's ``buf_4`` as its own leaf, joined by metal to a trunk net of the ungated tree with a free load. The integration notes give each cluster's leaf.
     - spare cluster table of release 1.2 (``views_lp``), the project's clock report
   * - L2
     - minor
     - A metal-only change cannot add a cell, and a cluster holds no antenna diode. Release 1.1's own change needed a diode at the far end of channel 0's event net of about 900 um. The same net built from spare cells by metal alone has no diode to take, so its antenna repair is left to layer changes that section 12.5 does not provide for.
     - Not changed in release 1.2. Section 12.5 states that a metal-only change repairs a long new net by a jump to a higher metal layer near its gate, since it cannot add a diode.
     - open
   * - L3
     - minor
     - A grid point inside an SRAM's halo or the notch is dropped, not moved. An SRAM of 264,167 um2 is at least 554 um long with its halo. Where a grid row falls just inside the halo, a cell at the middle of that long edge lies up to 250 um from the next row and 125 um along it, about 280 um from a cluster against the 200 um of section 12.5. Centring a cluster on a leaf can move it further still.
     - Not changed in release 1.2. Section 12.5 gives the 280 um along the long SRAM edges as the exception to the 200 um.
     - spare cluster table of release 1.2 (``views_lp``)
   * - L4
     - minor
     - Section 12.3 bounds the SRAM clock advance by a 0.5 ns that section 10 is said to allow, but section 10 has no such figure, and neither section names the corner of the 0.45 ns. The fast-corner insertion is about 45% of the slow one (1.244 against 2.771 ns mean), so 0.45 ns taken at the fast corner is about 1.0 ns at the slow corner. With the 5% late derate on the capture register's path below the shared net, a 0.45 ns advance costs the read-data capture register 0.47 ns of hold plus the 0.05 ns uncertainty, and the document gives no minimum SRAM clock to data out to show that it holds. The read path gains 0.43 ns, not 0.45 ns.
     - Section 10 gains a row for the SRAM clock advance, up to 0.5 ns at the slow corner and bounded by the read-data capture hold at the fast corner. Section 12.3 names the corner and gives the advance of the placed database, 0.27 to 0.39 ns.
     - sign-off hold at the fast corner (read-data capture registers) of release 1.2
   * - L5
     - minor
     - Release 1.1's groups other than the clock add to 16.74 + 9.72 + 5.58 = 32.04 mW, so a run that meets the clock goal of 15.0 mW draws 47.04 mW against the 47.0 mW goal. Trial E also needs 1,622 hold cells against 1,539 on release 1.0's tree, although section 12.4 says that the hold cells fall. The ``buf_4`` leaves give slower edges at the flop clock pins, and section 12.1 counts that internal power in the sequential group, so the other groups rise rather than fall.
     - Both figures stay the specification's goals. Section 12.4 gives the hold cells of the kept tree with the SRAM advance, 1,491 and 17 in the two passes against 1,539 on release 1.0's tree. The sequential group is measured, not assumed, in the run record that compares the releases.
     - sign-off ``power`` and ``goals`` of release 1.2
   * - L6
     - minor
     - The rows of the table of clock cells give 1,235 + 928 + 222 + 185 = 2,570 ``buf_16`` cells, while the text gives 2,583, of which 1,113 are leaves, so 13 trunk or delay buffers are missing from the table. The table's power adds to 22.27 mW, which is the whole clock group, while the split by unit gives 21.7 mW to the clock tree's own cells.
     - The table of clock cells lists the 13 dummy-load and root ``buf_16`` cells and the smaller dummy loads in rows of their own, so that its counts add to 2,583 and its power to the clock group. The split by unit names the cells that the tree builder added, without the clock gates.
     - ``scripts/power_groups.py`` on run 13's sign-off power
   * - L7
     - minor
     - Section 12.6 says that the spare cells of the equivalence reference have no load, but the reference is synthesized and the spare cells are placed after the clock tree, so it has none. With some 50 grid points left outside the SRAMs and the notch, the final netlist holds about 100 spare flops that have no counterpart, and a check that matches registers reports them as unmatched.
     - Section 12.6 states that the reference has no spare cells and that the final netlist's spare cells have no load and no counterpart in it.
     - sign-off ``equiv`` of release 1.2
   * - L8
     - minor
     - Release 1.2 synthesizes and stitches the patched copy again with placement free, so its chains differ from those of release 1.1, where the two flags went between two registers of the nearest link on the 1.0 database. If the stitching balances the 7,119 ``clk`` flops, the chains are 2,373 each instead of one chain grown by two. The insertion also moves (2.8 to 3.3 ns for trial E), so the Liberty views change. Section 12 says none of this, and a die that keeps its 1.1 patterns fails good parts.
     - Section 12.7 states that the chains change in order and length, that the die regenerates its scan patterns, and which views change. The integration notes give the chains of the three releases.
     - the project's scan-shift check on release 1.2, integration notes
   * - P1
     - serious
     - The plan grew leaf clusters to 16 to 24 flops. The kit's fanout limit of 8 binds clock nets too, so every leaf fails sign-off ``electrical``, and a ``buf_2`` with 24 flops (about 70 fF of pins and wire) also fails the 150 ps clock-pin slew of ``clocks``.
     - A leaf keeps at most eight sinks, and the saving comes from the size of every tree buffer (section 12.2).
     - sign-off ``electrical`` and ``clocks`` of release 1.2, the clock report's leaf table
   * - P2
     - serious
     - About 75 spare scan flops on no chain make the project's floorplan and scan-shift checks fail, since both take every sequential cell as a flop that must be on a chain.
     - The chain checks pass over a ``spare_*`` flop only when its outputs are open and its inputs tied, and count it, so that a real flop left off a chain still fails.
     - floorplan and scan-shift checks on the 1.2 database, each seen to fail with a spare flop's output joined to logic (faults ``spare_joined_floorplan`` and ``spare_joined_scan``)
   * - P3
     - serious
     - With both flows side by side, rebuilding release 1.1 removes and copies its patched sources again, and a 1.2 flow that read that copy would lose its files mid-stage or synthesize again.
     - Release 1.2 has its own patched copy, made again only when the content of the patch or a copied source changes.
     - the stage log of release 1.2 in the closing run, with one synthesis
   * - P4
     - serious
     - The whole close (two flows, the ECO, three sign-off runs, the checks, the record and the release run) does not fit one working session.
     - The close takes two landings: the recorded ``make signoff`` from a fresh clone, then the release run in the same tree.
     - the closing run's record
   * - P5
     - serious
     - A later metal-only change that uses a spare flop must join its clock pin to ``clk``. With every leaf at eight sinks the join fails ``electrical``, and a copied leaf driver or a hold buffer on the new scan hop is a new cell.
     - The leaf nearest each cluster keeps at most six sinks, and each cluster holds one delay cell and one ``buf_4``.
     - the clock report's cluster lines and the spare cluster table of release 1.2
   * - M1
     - serious
     - With the mute gate between a lane's accept register and its product cone, the one-cycle path runs from the mute register by the configuration registers across about 1.7 mm to lane 0, through the gate and the 12 x 8 multiplier, on a slice with 0.48 ns of setup slack. A metal-only change cannot size a cell, so a miss would have no remedy.
     - The gate drives the D input of each lane's stage-7 accept register (``stage7_accept <= stage6_accept & ~mute``), a register-to-register path with nothing after the gate, and the RTL patch is written the same way (specification, section 13.1).
     - sign-off setup at the slow corner and hold at the fast corner on the 1.3 database, sign-off ``rtl`` and ``equiv``
   * - M2
     - serious
     - Release 1.1's held-wire route converged only after its new cells were moved into gaps free of neighbouring cells and Metal2. Spare cells cannot move, release 1.2's router was free to cover their pins with Metal2, and release 1.1's fallback (a full reroute with repair) adds and sizes cells, which fails ``frozen`` base layers.
     - Spares are chosen by the reach of their pins against the Metal2 of the routed database (section 13.2). The route may release and reroute named neighbouring nets under a goal on the nets rerouted. No fallback adds, moves or sizes a cell.
     - sign-off ``frozen`` (base layers) and ``drc`` on the 1.3 database, the ECO record's nets rerouted
   * - M3
     - serious
     - A pass ends when its last row is accepted, so an ELEM write served in the first cycles after ACTIVE falls gets OKAY and loads MUTE while up to five rows of the image are still in the lanes. Those rows' products change, and the plan said that a mute never changes within an image.
     - The mute applies to every row whose stage-7 accept loads after the MUTE register does, that is to the stream rows from cycle s - 6 for a write served in cycle s (interface, section 5.5). The contention table, the model and a bench case state and hold it.
     - the bench's sweep of ELEM writes after a pass in the ``directed`` run, bit exact against the model, on the RTL and on the 1.3 netlist (sign-off ``bench`` and ``gatesim``)
   * - M4
     - minor
     - Nineteen of the 39 cluster leaves already have six sinks, and the clock report fails a cluster leaf above six, so a mute flop joined to its own cluster's leaf fails the report. Two flops from two clusters also need two scan hops with one delay cell each.
     - Both mute flops come from one cluster, on leaves within the clock reach of 150 um, and join one chain next to each other. A leaf with a used spare flop may hold eight sinks, and the report's rule becomes the leaf's sinks plus the cluster's unused spare flops, at most eight (section 13.3).
     - the project's clock report and scan-shift check on the 1.3 database, sign-off ``electrical`` and ``clocks``
   * - M5
     - minor
     - The bench holds twelve runs at most, and release 1.1's design description already lists twelve, so a separate mute run fails ``bench``.
     - The mute cases join the ``directed`` run.
     - sign-off ``bench`` and ``gatesim`` of release 1.3
   * - N1
     - minor
     - Section 13.3 gives ``clk`` 7,127 sinks in release 1.3, two more than in release 1.2. Release 1.0 had 7,125 sinks for 7,117 flops, and release 1.1 added the two SAT flags for 7,127 (V7). Release 1.2 kept that logic with 7,119 ``clk`` flops (L8) and left the clock pins of its spare flops tied, so it also had 7,127 sinks. With the two mute registers release 1.3 has 7,129, and a clock report held to the stated figure is off by two.
     - Section 13.3 gives 7,129 sinks for release 1.3, two more than the 7,127 of releases 1.1 and 1.2.
     - the project's clock report on the 1.3 database (sinks of ``clk``)
   * - N2
     - minor
     - The plan lets the route release named neighbouring nets where a pin cannot be reached (M2), but section 13.2 sets the nets routed again at 42, which are exactly the nets whose pins change. Pin reach was measured against Metal2 only, so a landing that is clear on Metal2 but closed in by held wires along its track and on Metal3 above can still need a neighbour released. One released net makes 43 and fails the goal, although the route is legal and the plan allows it.
     - Section 13.2 keeps the goal at the plan's figure and states that a neighbouring net that the route must release raises it only with its name and reason in the ECO's run record.
     - sign-off ``frozen`` and ``goals`` on the 1.3 database, the ECO record's list of nets routed again
   * - N3
     - minor
     - Section 12.6 states that the equivalence reference has no spare cells and that the spare cells of the final netlist have no load and no counterpart (L7). In release 1.3 thirteen spare cells carry logic, and two of them (``spare_13_sdfrbp_0`` and ``spare_13_sdfrbp_1``) are the registers that the reference synthesizes from the RTL patch under names of its own. A check that pairs registers by name then finds the two mute registers of the reference unmatched and two loaded spare flops without a counterpart, so it cannot prove ELEM read data bits 7 and 23 or the D inputs of the four stage-7 accept registers. Section 13 neither amends section 12.6 nor gives the pairing.
     - Section 13.1 names the two mute registers of the reference (``u_config_regs.mute[0]`` and ``[1]``) and the spare flops that implement them, which keep their spare names. The equivalence check matches renamed registers by their function, not by name. Section 12.6 now says that only unused spare cells are without load and counterpart.
     - sign-off ``equiv`` of release 1.3, with both mute registers reported as paired

2 Open points
=============

R11 guards a state that the bandwidth of section 4.2 of the specification
keeps out of reach: with rows no more often than one a cycle and a read rate of
at least three samples a cycle, the read-ahead cannot fall behind inside a
group, and the 12-cycle gap covers the refill. The restart logic is therefore
not exercised from the ports.
