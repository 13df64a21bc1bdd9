# rxbf_slice

`rxbf_slice` is the plane-wave delay-and-sum receive beamformer slice of a
32-channel ultrasound receiver die, built as a hard macro in IHP SG13G2 at
100 MHz. Each slice high-pass filters two 12-bit ADC channels, keeps each
channel's echo record in two copies of a two-port 1024 x 32 SRAM, and adds one
row of eight delayed and apodized pixels per cycle onto a 28-bit partial-sum
chain that runs west to east through the sixteen slices of a die. It is
configured over an AHB-Lite slave on a 50 MHz fabric clock.

<img src="runs/mute_eco.png" width="480" alt="Release 1.3: spare cells in use and the mute wires">

The picture shows release 1.3 (run 19): the four SRAMs in two rows facing
the logic band, the notch at the northeast corner, the 39 spare clusters of
release 1.2 (red), the 13 spare cells that release 1.3 puts in use (black)
and the wires of its changed nets (blue) over the logic (grey).
`runs/lp_clock.png` shows release 1.2's clock cells, `runs/lp_diodes.png`
its antenna diodes along the lower edge of SRAM `g_lane[1]` (run 23), and
`runs/placed.png` and `runs/routed.png` the placed units and the routed
slice of release 1.0.

Release 1.3 adds a mute bit per channel (ELEM bits 7 and 23) as a
metal-only ECO on release 1.2's final database, from release 1.2's spare
cells: no cell is added, removed, moved or resized, and only Metal1 to
Metal5 and Via1 to Via4 change. Release 1.2 implements release 1.1's
function again with a clock tree built for power and with spare cells, on
the same floorplan and pins, and draws 40.91 mW on the workload against
54.3 mW for release 1.1.

Releases 1.2 and 1.3 carry an antenna diode beside every SRAM input and
every cell input that an SRAM output drives, 1,464 in all (specification,
section 12.8): the wire inside an SRAM and the layer at which a diode joins
a net are seen only in the GDS, where the strict antenna check of the
project (`scripts/antenna_strict.sh`) finds no SRAM net over the kit's
ratio of 200 in any release. Run 23 (one `make signoff RECORD=--record
SIGNOFF_WAVES=lp,mute` in the working tree of `523ccb2`, whose build folder
started empty, record `9a426db`) rebuilt the four releases, releases 1.0 and
1.1 with every view equal to the committed one, and gave `SIGNOFF PASS` for
`rxbf_slice-lp` and `rxbf_slice-mute` with 32 checks passed each and every
goal met: setup +0.464 and +0.462 ns, hold +0.102 ns, 40.91 mW on the
workload (goal 47.0), clock 8.91 mW (goal 15.0), and for release 1.3 0
cells added, removed, moved or resized and 41 nets routed again. The
project's checks passed on all four databases. The release run of both
configurations in that tree (`signoff run --release` at `7ecd0c2`, no flow
input changed) gave `SIGNOFF PASS` for `rxbf_slice-lp` and
`rxbf_slice-mute` (33 passed each) with nothing pending, so releases 1.2
and 1.3 are **signed off** at the flow inputs of commit `523ccb2`
(`runs/23_sram_antenna_diodes.rst`). Releases 1.0 and
1.1 were not judged by sign-off again in run 23: their layouts and views are
those of run 22, which gave `SIGNOFF PASS` for all four configurations
(`runs/22_loop_and_shift_hold.rst`).

Earlier sign-offs of releases 1.2 and 1.3, before the diodes: release 1.2
at the flow inputs of `02bff41` (run 18, `runs/18_release_1_2_closing.rst`)
and release 1.3 at `2a68326` (run 21, `runs/21_release_1_3_closing.rst`);
run 22 passed both again with the filter-loop check widened to the w[n-2]
paths and `scan_en`'s hold at the `hclk` registers timed in the `shift`
mode. Release 1.1
adds the saturation flags SAT0 and SAT1 (STATUS bits 10 and 11) as an ECO on
release 1.0's final database, and is **signed off** at commit `3da5f4e`
(run 13, `runs/13_release_1_1.rst`). Release 1.0 (commit `0d7fb24`) passed
`signoff run --release` with nothing pending (`runs/11_release.rst`).

## Targets and results

The following table gives each target of the specification against the
measurement of release 1.3 in run 23, its latest closing run (records in
`runs/`). Release 1.2's figures in the same run are in run 23's record
(section 3) and differ by at most 3 uW and 2 ps except where the table
says; those of releases 1.0 and 1.1 are in their own sections below.

| target | specification | measured in run 23 (release 1.3) | source |
|---|---|---|---|
| compute clock `clk` | 100 MHz at 1.08 V, 125 C | +0.462 ns setup slack at the slow corner, extracted (capacitance x1.12), 5% derate (release 1.2 +0.464 ns) | sign-off `slack` |
| fabric clock `hclk` | 50 MHz | met within the setup figure above | sign-off `slack` |
| hold, both corners | no violation | +0.102 ns (fast corner, capacitance x0.88) | sign-off `slack` |
| scan shift and capture at 25 MHz | no violation | +22.58 ns setup, +0.102 ns hold, `scan_en` free; `scan_en` hold at the 95 `hclk` registers and clock gates +1.347 ns (fast corner) | sign-off `slack`, mode `shift` |
| image of 128 x 512 pixels | at most 8,400 cycles | 8,383 cycles | bench `test=workload` (`bench_image_cycles`) |
| partial sum in to out | at most 4 cycles | 3 cycles, every row | bench assertion, all runs |
| filter loops | one cycle, no exception | +1.124 / +0.680 ns at the slow corner, the worse of the w[n-1] and w[n-2] paths into w[n-1] (w[n-2] in both), no exception reaches them (release 1.2 +1.125 / +0.681 ns) | `make loop-check` |
| outline | 1.6:1, notch 1/4 x 1/3 at NE, at most 3,920,000 um2 | 2,503.68 x 1,564.92 um (3,918,059 um2), unchanged from release 1.1 | sign-off `goals`, `frozen` |
| starting utilization | 52% | 51.8% of the fixed L core; 55.6% placed and routed | `scripts/check_floorplan.tcl`, sign-off `placement` |
| size | about 32,000 cells | 37,242 cells (Yosys trial, W = 12); 59,999 synthesized for release 1.3's function (59,864 for release 1.1's) | runs 01, 18 and 21 |
| static IR drop | 1.5% per rail for the slice | 0.083% (VSS), feeds at assumed TopMetal2 crossings | sign-off `ir` |
| power on the workload (releases 1.2 and 1.3) | at most 47.0 mW | 40.91 mW | sign-off `power`, `goals` |
| clock power (releases 1.2 and 1.3) | at most 15.0 mW | 8.91 mW | sign-off `power`, `goals` |
| clock-pin slew | at most 150 ps (typical) | 108 ps, 0 of 7,213 pins over | sign-off `clocks` |
| port registers' clock arrival | within 0.5 ns of the mean (macros present) | 0.175 ns at the slow corner, 0 of 612 port registers over | sign-off `clocks` |
| clock tree | none given | `clk` insertion 2.592 to 3.279 ns slow (0.687 spread), 7,129 sinks, 1,875 `buf_4`, 416 `buf_8`, leaves at most 8 sinks | `scripts/clock_report.tcl`, run 23 |
| spare cells | clusters within about 200 um, leaf at most 6 sinks | 39 clusters of 29 cells, 13 cells in use in release 1.3, each nearest leaf with its unused spare flops at most 8 sinks | `views_mute/spare_cells.rst`, clock report |
| DRC and LVS | clean | 0 DRC violations (density left to the die); LVS clean (SRAMs as the kit's black boxes) | sign-off `drc`, `lvs` |
| antenna rule on the GDS, SRAM contents included | the kit's ratio of 200 | no SRAM net over 200; 0 items over 220; two logic nets at 200.1 and 200.8, listed (releases 1.0 and 1.1: two at 200.4 and 201.1) | `scripts/antenna_strict.sh` in `make checks`; sign-off `antenna` (the flow's rule set) |
| metal-only change (release 1.3) | no cell added, removed, moved or resized; only Metal1 to Metal5 and Via1 to Via4 | 0, 0, 0, 0 cells; 41 nets routed again (plan 41); 9 layers changed, all within Metal1 to Metal5 and Via1 to Via4 | sign-off `frozen`, `goals`; `make mute-masks` |

The impulse and full-scale step responses of both filter channels (bench
runs `filter0` and `filter1`) are bit exact with the reference model on the
RTL and, through sign-off's `gatesim`, on the synthesized and the final
netlists of every release (release 1.2: runs 18, 21 and 23; release 1.3:
runs 19, 21 and 23, with the mute checks of the `directed` run).

## Status

Closed: the specification (`doc/specification.rst`), the interface
(`doc/interface.rst`), the review table (`doc/design_review.rst`), the
bit-exact reference model and its cases, the full-size RTL at `W` = 12, the
self-checking bench, mutants and line and branch coverage, the constraints of
both modes, the flow from synthesis to GDS (fixed outline, pins, macros,
grid, scan chains grouped by clock gate, clock tree, repair, the ECO stage),
the hand-off views in `views/` and the integration notes
(`doc/integration.rst`).

RTL freeze is declared at commit `99312bf`, the last change to `rtl/`
(`runs/rtl_freeze.rst`). The outline is fixed at the freeze (specification,
section 8.1).

The design is flat (the SRAMs are its only hardened blocks), so its flat
timing in the sign-off run is its sign-off timing.

Open and listed, none of them a sign-off item:

- Four mutant survivors cannot be shown from the ports; `doc/verification.rst`
  gives the reason for each.
- Weaknesses found by reasoning are listed in `doc/verification.rst`, among
  them that hold between registers of `clk` and of `hclk` is not timed in the `shift` mode,
  so a capture cycle must pulse one clock at a time.
- The flow of releases 1.0 and 1.1 times `scan_en` at the functional
  period, which sign-off does not, so its own final report gives a second
  figure with `scan_en` held low; only that one agrees with sign-off (run 10
  record). Release 1.2's flow repairs with `scan_en` held low, and its final
  figure equals sign-off's (+0.464 ns in run 23).

Nothing is pending for releases 1.2 and 1.3. Run 23, with the SRAM antenna
diodes, passed both (record `9a426db`), and the release run of both in its
tree passed with nothing pending (run 23, section 4). Run 22 passed all four
configurations with the layouts before the diodes (record `5fa41a5`).
Sign-off's `equiv` notes in every configuration that
about 140 of its some 23,170 compare points (pass control's pending
pointers among them) rest on 20,000 random cycles rather than a proof, and
the release runs note that the kit's extra DRC rules were not run on a
block of over 10,000 cells (run 21 record, section 6). The strict antenna
check runs in the project's checks, outside sign-off, and passes metal
ratios over 200 and at most 220 with their figures listed (verification
notes, section 8). Release 1.2's hpf1 loop reads +0.681 ns in run 23
against +0.888 ns in run 22: its worst path runs through a `buf_1` that
also drives a scan input about 530 um away (145 fF, 0.74 ns), which the ECO
stage's setup repair leaves alone above its 0.15 ns margin (run 23 record,
section 3).
Weaknesses listed for release 1.3: the draw of mutants holds no mutant of
the mute logic, so planted faults alone show that the mute checks catch one
(`doc/verification.rst`, section 7); lane 1's gate is a MUX2 where the other
lanes have a NOR2, since its stage-6 Q_N pin could not be reached (run 19).
Weaknesses listed for release 1.2: sinks of gated
nets that have no other leaf of their domain within 150 um stay on their
leaf unless their slow-corner clock slew passes 0.2 ns; power recovery is off (run 14); the spare clusters along the
long SRAM edges can be 280 um from a cell (design review L3).

## Release 1.0

Release 1.0 is commit `0d7fb24`. It holds the frozen RTL, the constraints of
both modes, the flow to GDS with its ECO stage, the hand-off views in
`views/` (LEF with the L outline, timing models of both modes at the slow and
fast corners, and function at the typical corner) and the integration notes.
The release run, `make signoff RECORD=--release` in run 10's clean tree,
gave `SIGNOFF PASS` with 32 checks passed: setup +0.226 ns (slow), hold
+0.091 ns (fast), 8,383 cycles an image, 54.3 mW, 0.095% drop, DRC and LVS
clean, and the views rebuilt equal to the committed ones. Both filter loops
are free of exceptions (+1.653 and +1.180 ns), and the impulse and step
responses pass bit exact on the final netlist in sign-off's `gatesim`.

## Release 1.1

Release 1.1 adds SAT0 and SAT1, sticky W1C flags that tell the die when a
channel's filter output clamps (interface, section 6; specification,
section 11). The 1.0 RTL, bench and flow stay as released. The RTL, model,
case and bench changes are one patch (`eco/sat.patch`), applied to a copy
in `build/sat/src` and synthesized with the 1.0 settings. The ECO
(`make sat-eco`) adds 12 logic cells and one antenna diode to release 1.0's
final database with every 1.0 cell locked, routes the 28 changed nets with
every other 1.0 wire held, and joins the two flags to scan chain 1, which
grows to 2,376 flops. Its views are in `views_sat/`, and
`signoff/rxbf_slice_sat.toml` judges it under the same locked limits, with
a `[frozen]` table on release 1.0's final database.

Run 13 (commit `9efca72`, clean checkout) gave `SIGNOFF PASS` for
`rxbf_slice-sat`, 31 checks passed: setup +0.226 ns (slow), hold +0.091 ns
(fast), shift setup +21.71 ns, 54.3 mW, 0.095% drop, DRC and LVS clean, no
1.0 cell removed, moved or resized, 28 nets rerouted, and the impulse and
step runs bit exact on the ECO's netlist. Both filter loops stay at +1.653
and +1.180 ns with no exception.

## Release 1.2

Release 1.2 has exactly the function of release 1.1 and draws less power
(specification, section 12). It is a new implementation in `build/lp` from
its own patched copy of the release 1.0 sources (`eco/sat.patch`), on release
1.0's floorplan, pins and grid. Its clock tree is built from `buf_4` and
`buf_8` with `buf_4` roots and leaves, the SRAM clock pins run up to 0.45 ns
ahead of their leaves, the flow repairs with `scan_en` held low and then the
shift mode's hold, and 39 spare clusters stand on clock leaves of at most six
sinks. `signoff/rxbf_slice_lp.toml` judges it under the same locked limits,
with its two power goals and a `[frozen]` table on release 1.1's pins, and
its views are in `views_lp/`.

Run 15 (working tree, commits `3fe8a10` and `12dc0e7`) gave 40.92 mW on the
workload (goal 47.0) with 8.88 mW of clock power (goal 15.0), setup
+0.514 ns, hold +0.095 ns, both loops with no exception, DRC and LVS clean,
and every project check passed. Sign-off failed `clocks` on seven clock pins
over 150 ps, `faults` on a missing netlist in its copy, and `record`. Run 16
(a clone of `00a2fe2`) moved the far clock sinks: 40.89 mW (clock 8.83 mW),
setup +0.463 ns, hold +0.100 ns, loops +1.300 and +0.952 ns, 31 checks
passed, `faults` among them, and `clocks` failed on one port register
0.507 ns from the mean arrival (0.5 ns allowed). Commits `4bfb6e6` and
`4178b83` bound the moves by arrival and give far sinks a buffer fed from
their leaf's input net (run 17). Run 18, the closing run (one `make signoff
RECORD=--record` in a clean clone of `02bff41`, record `57c90a2`), gave
`SIGNOFF PASS` for `rxbf_slice-lp` with 32 checks passed: 40.91 mW (goal
47.0), clock 8.91 mW (goal 15.0), setup +0.480 ns, hold +0.105 ns, shift
setup +22.52 ns, port registers within 0.161 ns of the mean arrival, clock
slew 107 ps, loops +1.091 and +0.989 ns with no exception, 0.083% drop, DRC
and LVS clean, frozen pins and outline against release 1.1, impulse and
step bit exact on the final netlist; the same run passed `rxbf_slice` and
`rxbf_slice-sat` again, and the project's checks passed on all three
databases. The release run of the three configurations in that tree, at
`de769c6` with no flow input changed, gave `SIGNOFF PASS` for
`rxbf_slice` (32 passed), `rxbf_slice-sat` (32 passed) and
`rxbf_slice-lp` (33 passed), nothing pending.

Release 1.2's flow now puts an antenna diode beside each of the 1,264 SRAM
inputs, in the first rows past the SRAM's halo, and beside each of the 192
cell inputs that SRAM outputs drive, before the first global route
(`lp/diodes.tcl`; specification, section 12.8); the ECO stage gives a new
one to any such pin that a repair moved onto a new net. Run 23 built it
from the same tree-stage database as before and gave `SIGNOFF PASS` for
`rxbf_slice-lp` with 32 checks passed: setup +0.464 ns, hold +0.102 ns,
40.906 mW (clock 8.906 mW), cell area +0.7%, DRC and LVS clean; the strict
antenna check finds no SRAM net over 200 (`runs/23_sram_antenna_diodes.rst`).

## Release 1.3

Release 1.3 adds MUTE0 and MUTE1 (ELEM bits 7 and 23): while a bit is set,
every apodization product of that channel is zero, so a probe element that
has died or turned noisy adds nothing to the image (interface, section 5.5;
specification, section 13). The 1.0 sources stay as released. The RTL,
model, case and bench changes are a second patch (`eco/mute.patch`) on top
of release 1.1's, applied to a copy in `build/mute/src` and synthesized with
the 1.0 settings as the equivalence reference. The ECO (`make mute-eco`)
joins 13 spare cells of release 1.2 by metal alone (`eco/mute_connect.tcl`):
the two mute registers of cluster 13 on the two leaves of the ELEM
register's gated clock, one gate per lane on the D input of its stage-7
accept register, two `buf_4` repeaters, the read-back into ELEM and the
scan hop's delay cell. It routes the 41 changed nets with every other
release 1.2 wire held (`eco/mute_route.tcl`). Its views are in
`views_mute/`, and `signoff/rxbf_slice_mute.toml` judges it under the same
locked limits, with a `[frozen]` table that keeps release 1.2's base
layers, pins and outline, and goals of 0 cells added, removed, moved or
resized and at most 41 nets routed again.

Run 19 (a tree holding run 18's release 1.2 build, sources of `d3ede06`)
routed the change in one round with no violation and no antenna fault, and
its sign-off passed 32 checks: setup +0.479 ns, hold +0.106 ns, shift setup
+22.52 ns, 40.917 mW (clock 8.912 mW), 0.083% drop, DRC and LVS clean,
`frozen` base layers, 41 nets routed again, equivalence with the mute
copy's synthesis, and the mute, impulse and step runs bit exact on the final
netlist. Only `record` failed, for want of a recorded row. The loops stay at
+1.091 and +0.989 ns, chain 1 grows from 2,374 to 2,376 flops, and the GDS
differs from release 1.2's only in Metal1 to Metal5 and Via1 to Via4.

Run 21, the closing run (one `make signoff RECORD=--record` in a clean
clone of `2a68326`, 3 h 22 min, record `50beac7`), rebuilt releases 1.0 to
1.3 with every view equal to the committed one, repeated the ECO's route (41
nets, one round, no violation), and gave `SIGNOFF PASS` for
`rxbf_slice-mute` with 32 checks passed and every goal met, with the same
figures as run 19: setup +0.479 ns, hold +0.106 ns, shift setup +22.515 ns,
40.917 mW (clock 8.912 mW), 0.082% drop on VDD, port registers within
0.163 ns of the mean arrival, 0 cells added, removed, moved or resized, 41
nets routed again. Releases 1.0, 1.1 and 1.2 passed again with their
recorded figures, and the project's checks passed on all four databases.
The by-layer XOR of that run's 1.2 and 1.3 GDS gave the same nine layers.
The release run of the four configurations in that tree, at `50beac7` with
no flow input changed, gave `SIGNOFF PASS` for `rxbf_slice` (32 passed),
`rxbf_slice-sat` (32 passed), `rxbf_slice-lp` (33 passed) and
`rxbf_slice-mute` (33 passed), nothing pending.

Run 23 repeated the ECO on release 1.2 with the SRAM antenna diodes, which
release 1.3 keeps in its base layers: 41 nets routed in one round with no
violation, `SIGNOFF PASS` for `rxbf_slice-mute` with 32 checks passed and
every goal met (setup +0.462 ns, hold +0.102 ns, 40.909 mW, clock
8.907 mW, 0 cells added, removed, moved or resized, 41 nets routed again),
and the same nine layers in the by-layer XOR against release 1.2.

## Tools

The project needs the installed tools of the build machine: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with
OpenROAD and Yosys (with `read_slang`), Verilator 5, Icarus Verilog, KLayout
with its Python module (`$PYTHON_EXE`), Python 3, and the IHP SG13G2 kit in
`$PDK_ROOT`. Nothing else is fetched.

## Use

The test command, which CI runs through `.ci/run`:

    make -j2 ci

It runs the reference model's unit tests, the tests of the project's wire
reader on good and bad DEFs, the bench, the mutants and coverage through
`signoff run --only lock,design,bench,mutants,coverage`, the benches of
release 1.1's and release 1.3's patched copies (and the 1.3 model's unit
tests), release 1.2's flow through
global placement, `signoff run --early` on its placed database, and the
floorplan check. Other targets:

| target | what it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | bench runs on the RTL through the sign-off command |
| `make mutants` | mutants and coverage |
| `make place` | flow through global placement and scan stitching |
| `make route` | flow through detailed routing (`make grt` stops after global routing) |
| `make eco` | ECO stage on the routed database (`flow/eco.tcl`, flow variant `eco`) |
| `make finish` | the ECO stage, then the final database and GDS |
| `make signoff` | `make flows`, then the whole `signoff run` of the four configurations (`rxbf_slice`, `rxbf_slice-sat`, `rxbf_slice-lp`, `rxbf_slice-mute`) in two waves of two at four jobs each (releases 1.2 and 1.3 first) and the project's checks on each final database (`RECORD=--record` writes `runs/signoff.csv`); 3 h 59 min for the four from a clean clone in run 22 (flows 1 h 44 min, waves of 69 and 66 min, at most 31,581 MiB in use; 3 h 22 min in run 21); in run 20 four runs side by side at three jobs ran out of memory; `SIGNOFF_WAVES=lp,mute` runs the wave of releases 1.2 and 1.3 alone (52 min with the views written again in run 23) |
| `make checks` | the project's checks on the final database: floorplan, filter loops, scan shift, four-state reset, clock report, the read-back of the hand-off views, and the strict antenna check of the final GDS (`scripts/antenna_strict.sh`, about 12 minutes at two threads) |
| `make loop-check` | worst slack of each filter loop in both modes, from the w[n-1] and the w[n-2] registers into w[n-1], with every exception of the mode listed |
| `make views` | hand-off views into `build/views`: GDS, LEF with the L outline, Liberty per mode and corner, SPEF per corner, netlists, SDC, chain pin order (`make write-views` from the final database alone) |
| `make read-views` | reads the views back in OpenROAD against the specification's port budgets |
| `make update-views` | copies the LEF, the Liberty views and the chain pin order into `views/` and `doc/` |
| `make picture` | unit map of the placed slice into `runs/placed.png` |
| `make sat-src sat-synth` | release 1.1: `eco/sat.patch` applied to a copy of the sources in `build/sat/src`, synthesized with the 1.0 settings |
| `make sat-bench`, `make sat-function` | bench runs, and bench runs with mutants and coverage, of that copy (`signoff/rxbf_slice_sat.toml`) |
| `make sat-eco` | release 1.1 ECO on release 1.0's final database, in `build/sat/flow` (flow variant `sat`): flag cells (`eco/sat_cells.tcl`), route of the changed nets with every other wire held (`eco/sat_route.tcl`), final report and GDS |
| `make sat-views`, `make sat-update-views` | release 1.1 hand-off views into `build/views_sat`, and the LEF, Liberty views and chain pin order into `views_sat/` |
| `make lp-src` | release 1.2: its own patched copy in `build/lp/src`, made again only when the patch or a source changes |
| `make lp-place`, `lp-cts`, `lp-grt`, `lp-route`, `lp-eco`, `lp-finish` | release 1.2 flow in `build/lp/flow` (`lp/config.mk`): power clock tree, SRAM clock advance, spare clusters, repair in both modes |
| `make lp-early`, `make lp-floorplan-check` | `signoff run --early` and the floorplan check on release 1.2's placed database (CI) |
| `make lp-views`, `make lp-update-views` | release 1.2 hand-off views into `build/views_lp`, and the LEF, Liberty views, chain pin order and spare cluster table into `views_lp/` |
| `make lp-picture` | clock cells by size and spare clusters of release 1.2 into `runs/lp_clock.png` |
| `make lp-diodes-picture` | the antenna diodes along the lower edge of SRAM `g_lane[1]` in release 1.2 into `runs/lp_diodes.png` |
| `make flows` | the flows of releases 1.0 (with the 1.1 ECO) and 1.2 (with the 1.3 ECO) side by side, release 1.0 at the eight threads it was released at (a flow repeats bit for bit only at a fixed count) and releases 1.2 and 1.3 at seven, with their views |
| `make mute-src mute-synth` | release 1.3: `eco/mute.patch` on top of `eco/sat.patch` in a copy in `build/mute/src`, made again only when a patch or a source changes, synthesized with the 1.0 settings |
| `make mute-bench`, `make mute-function` | bench runs, and bench runs with mutants and coverage, of that copy (`signoff/rxbf_slice_mute.toml`) |
| `make mute-eco` | release 1.3 metal-only ECO on release 1.2's final database, in `build/mute/flow` (flow variant `mute`): spare cells joined (`eco/mute_connect.tcl`), the changed nets routed with every other wire held (`eco/mute_route.tcl`), final report and GDS |
| `make mute-views`, `make mute-update-views` | release 1.3 hand-off views into `build/views_mute`, and the LEF, Liberty views, chain pin order and spare table with the cells in use into `views_mute/` |
| `make mute-masks`, `make mute-picture` | the GDS layers that differ from release 1.2, and the picture of the spare cells in use and the changed wires (`runs/mute_eco.png`) |

Build products go to `build/`, which is not part of the repository.
