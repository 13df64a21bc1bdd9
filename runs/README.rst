.. ==========================================================================
.. README.rst: table of flow runs
.. ==========================================================================

===============
rxbf_slice runs
===============

Each run that decided something has a record in this folder. The table below
gives the stage it reached and its figures at the slow corner (setup) and the
fast corner (hold). Area is the utilization of the L-shaped core with the notch
excluded. A dash marks a figure that the run did not reach.

.. table:: Runs

   === ============================= ==================== ====== ====== ======= ======== ===== ======================= ========= =========
   run change                        stage reached        WNS ns TNS ns hold ns overflow DRC   area                    loop 0 ns loop 1 ns
   === ============================= ==================== ====== ====== ======= ======== ===== ======================= ========= =========
   01  trial synthesis, W 12/16/24   synthesis            \-     \-     \-      \-       \-    37,242 cells at W 12    \-        \-
   02  flat, then hierarchical       synthesis            \-     \-     \-      \-       \-    54,586 cells, 0.785 mm2 \-        \-
   03  first placement, W 16         clock tree           -0.003 -0.003 +0.012  0        \-    61.8%                   +1.39     +0.49
   04  early sign-off of the SDC     placement            \-     \-     \-      \-       \-    \-                      n/m       n/m
   05  W 12, registered table read   global route         +0.03  0.00   0 viol. 0        \-    56.2% placed            +1.62     +1.49
   06  first route, sign-off groups  GDS, sign-off        +0.058 \-     -0.103  0        0     56.6%                   +1.86     +1.40
   07  margins, clock split, ECO     GDS, sign-off        -0.464 -2.027 +0.084  0        9,697 63.4% routed            +1.883    +1.407
   08  scaled estimates, clean run   GDS, sign-off        +0.213 0.00   +0.090  0        0     63.4% routed            +1.669    +1.610
   09  scaled ECO; gate-grouped scan ECO, sign-off timing +0.218 0.00   +0.089  0        \-    63.4% routed            +1.693    +1.679
   10  closing run, clean checkout   GDS, sign-off        +0.226 0.00   +0.091  0        0     57.2% routed            +1.653    +1.180
   12  1.1 ECO, held-wire route      ECO, flow report     +0.226 \-     +0.091  0        0     57.2% routed            \-        \-
   13  1.1 closing run               GDS, sign-off        +0.226 0.00   +0.091  0        0     57.2% routed            +1.653    +1.180
   14  1.2 tree, SRAM clock trials   clock tree           +0.020 \-     +0.146  \-       \-    \-                      \-        \-
   15  1.2 first full run            GDS, sign-off        +0.514 0.00   +0.095  0        0     55.5% routed            +1.159    +0.764
   16  1.2, far clock sinks moved    GDS, sign-off        +0.463 0.00   +0.100  0        0     55.6% routed            +1.300    +0.952
   17  1.2, far-sink buffer depth    GDS, flow report     +0.480 \-     +0.105  0        \-    \-                      \-        \-
   18  1.2 closing run, clean clone  GDS, sign-off        +0.480 0.00   +0.105  0        0     55.4% routed            +1.091    +0.989
   19  1.3 mute, metal-only ECO      GDS, sign-off        +0.479 0.00   +0.106  0        0     55.4% routed            +1.091    +0.989
   20  1.3 closing, out of memory    GDS, sign-off        +0.479 0.00   +0.106  0        0     55.4% routed            +1.091    +0.989
   21  1.3 closing run, clean clone  GDS, sign-off        +0.479 0.00   +0.106  0        0     55.4% routed            +1.091    +0.989
   22  1.3, both loop paths timed    GDS, sign-off        +0.479 0.00   +0.106  0        0     55.4% routed            +1.040    +0.887
   23  1.2/1.3, SRAM antenna diodes  GDS, sign-off        +0.462 0.00   +0.102  0        0     55.6% routed            +1.124    +0.680
   === ============================= ==================== ====== ====== ======= ======== ===== ======================= ========= =========

Run 23 rebuilt release 1.2 with an antenna diode beside every SRAM input
and every cell input that an SRAM output drives, and release 1.3's
metal-only ECO on it, and signed both off (``make signoff RECORD=--record
SIGNOFF_WAVES=lp,mute``, record ``9a426db``, and the release run of both;
see its record). Its figures are release 1.3's; releases 1.0 and 1.1 were
rebuilt unchanged and not judged by sign-off again. Run 22 is a closing run
like run 21 with two checks changed and the layout unchanged: the loop figures are the worse of the w[n-1] and the w[n-2]
paths into w[n-1] (the w[n-2] paths in both channels), and the ``shift``
mode times ``scan_en``'s hold at the ``hclk`` registers (see its record).
The loop figures of runs 03 to 21 time the w[n-1] paths alone. Run 21 is release 1.3's closing run, a whole ``make signoff
RECORD=--record`` in a clean clone of ``2a68326`` with the sign-off runs in
two waves of two: all four configurations passed, its record is
committed as ``50beac7``, and the release run of the four in the same tree
passed (see its record, section 5). Run 20 is release 1.3's first closing run from a clean clone: three
configurations passed, among them ``rxbf_slice-mute`` (its figures in the
table), and the ``rxbf_slice-lp`` run was ended for want of memory, so the
target failed and nothing was recorded (see its record). Run 19 is release 1.3's metal-only ECO on run 18's release 1.2 database and
its development sign-off, which failed only ``record`` (no
``rxbf_slice-mute`` row before the closing run), with every goal met and
41 nets routed again; it is not the closing run. Run 18 is release 1.2's closing run, a whole ``make signoff RECORD=--record``
in a clean clone of ``02bff41``, and its release run of the three
configurations in the same tree (``signoff run --release``, all three
``SIGNOFF PASS``; see its record, section 4). Run 17 is the clock tree trial
of far-sink buffers that led to it. Run 16 is release 1.2 again from the clock tree with far clock sinks moved
(slew met, one port register 0.507 ns from the mean against 0.5 ns). Run
15 is release 1.2's first full run in the working tree, with its sign-off
(40.92 mW on the workload, failed on the clock-pin slew of seven pins), and
run 14 holds the trials of its clock tree, SRAM clock advance and power
recovery at the clock tree stage (figures of the kept trial on the flow's
placement estimate). Run 13 is release 1.1's closing run, and run 12 built its ECO on release
1.0's database (its figures are the flow's final report with ``scan_en``
low; see both records). Run 10 is the closing run, a whole ``make signoff`` from a clean checkout;
its record run failed only ``rebuilt``, which the release run fixed (see its
record). Run 09 is run 08's routed database through the new ECO and final stage, with
sign-off's timing group alone (its DRC was not run), and a trial of
gate-grouped chains and clustered clock gates to global route (see its
record). Runs 06 to 08 give the sign-off command's figures, with extracted
parasitics, for the functional mode; their DRC column is the sign-off run's
count of routing faults (run 07: minimum-area faults, see its record). Run 08
is the whole ``make signoff`` from a clean checkout, recorded in
``signoff.csv``. Run 06's figures are for the functional mode (shift setup misses on one path, see its record). Run
03's WNS is after the clock tree and repair. At the end of placement it
was -3.467 ns (TNS -375.2 ns), which led to the pass control change of that
record. Its overflow is the estimate of global routing on the placed design.

The two loop columns give the worst setup slack of each filter pole loop
(``u_hpf0``, ``u_hpf1``) at the slow corner from ``scripts/loop_slack.tcl``, on
the last database of the run: after the tree and repair in run 03, at global
route in run 05, and on the final database from run 06 on. Runs 03 to 07 read
the flow's estimates or its nominal extraction. Run 08's figures are on its
extraction at sign-off's capacitance factor (x1.12); on the nominal extraction
the script read +1.871 and +1.829 ns. Run 04 kept no database, so its loops
were not measured (n/m).

``placed.png`` is the unit map of the placed slice of run 10, drawn by ``scripts/layout_picture.tcl`` and
``scripts/layout_picture.py`` (``make picture``).
