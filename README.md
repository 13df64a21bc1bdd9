# rxbf_slice

`rxbf_slice` is the plane-wave delay-and-sum receive beamformer slice of a
32-channel ultrasound receiver die, built as a hard macro in IHP SG13G2 at
100 MHz. Each slice high-pass filters two 12-bit ADC channels, keeps each
channel's echo record in two copies of a two-port 1024 x 32 SRAM, and adds one
row of eight delayed and apodized pixels per cycle onto a 28-bit partial-sum
chain that runs west to east through the sixteen slices of a die. It is
configured over an AHB-Lite slave on a 50 MHz fabric clock.

<img src="runs/placed.png" width="480" alt="Placed slice, coloured by unit">

The picture shows the placed slice of run 10, the closing run (`W` = 12): the
four SRAMs in two rows facing the logic band, the filters (red and pink), the
lanes (blue, cyan and the greens) at their SRAMs, and the notch at the
northeast corner. `runs/routed.png` shows the routed slice of the same run.

Release 1.1 adds the saturation flags SAT0 and SAT1 (STATUS bits 10 and 11)
as an ECO on release 1.0's final database. Its closing run, run 13 (a clean
checkout, 8 threads), gave `SIGNOFF PASS` for `rxbf_slice-sat`, and every
project check passed on both final databases (`runs/13_release_1_1.rst`).
In the same run release 1.0's configuration failed only `faults`, because
its fault copies lacked the placed database once the build passed 3 GB;
the faults now name it. `signoff run --release` then passed for both
configurations in that tree at commit `3da5f4e`, with nothing pending:
release 1.1 is **signed off**. Release 1.0 (commit `0d7fb24`)
passed `signoff run --release` with nothing pending (`runs/11_release.rst`).

## Targets and results

The following table gives each target of the specification against the
measurement of release 1.1 in run 13 (records in `runs/`). Release 1.0's
figures in run 10 are the same except where the release sections below say
otherwise.

| target | specification | measured in run 13 | source |
|---|---|---|---|
| compute clock `clk` | 100 MHz at 1.08 V, 125 C | +0.226 ns setup slack at the slow corner, extracted (capacitance x1.12), 5% derate | sign-off `slack` |
| fabric clock `hclk` | 50 MHz | met within the setup figure above | sign-off `slack` |
| hold, both corners | no violation | +0.091 ns (fast corner, capacitance x0.88) | sign-off `slack` |
| scan shift and capture at 25 MHz | no violation | +21.71 ns setup, +0.091 ns hold, `scan_en` free | sign-off `slack`, mode `shift` |
| image of 128 x 512 pixels | at most 8,400 cycles | 8,383 cycles | bench `test=workload` (`bench_image_cycles`) |
| partial sum in to out | at most 4 cycles | 3 cycles, every row | bench assertion, all runs |
| filter loops | one cycle, no exception | +1.653 / +1.180 ns at the slow corner, no exception reaches them | `make loop-check` |
| outline | 1.6:1, notch 1/4 x 1/3 at NE, at most 3,920,000 um2 | 2,503.68 x 1,564.92 um (3,918,059 um2), notch from (1,877.28, 1,043.28) | sign-off `goals`, `scripts/check_floorplan.tcl` |
| starting utilization | 52% | 51.8% of the fixed L core; 57.2% placed and routed | `scripts/check_floorplan.tcl`, sign-off `placement` |
| size | about 32,000 cells | 37,242 cells (Yosys trial, W = 12); 59,788 in the flow, 59,864 for the patched copy | runs 01, 10 and 13 |
| static IR drop | 1.5% per rail for the slice | 0.095%, feeds at assumed TopMetal2 crossings | sign-off `ir` |
| power on the workload | none given | 54.3 mW (clock 22.3 mW) | sign-off `power` |
| ECO of release 1.1 | at most 25 cells added and 40 nets rerouted, no 1.0 cell removed or moved | 12 cells and 1 diode added, 28 nets rerouted, none removed or moved | sign-off `frozen`, `goals` |
| clock tree | none given | `clk` insertion 2.605 to 2.953 ns slow (0.347 spread), 1,706 hold buffers | `scripts/clock_report.tcl`, run 10 record |
| DRC and LVS | clean | 0 DRC violations (density left to the die); LVS clean (SRAMs as the kit's black boxes) | sign-off `drc`, `lvs` |

The impulse and full-scale step responses of both filter channels (bench
runs `filter0` and `filter1`) are bit exact with the reference model on the
RTL and, through sign-off's `gatesim`, on the synthesized and the final
netlists.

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
  them that hold between `clk` and `hclk` is not timed in the `shift` mode,
  so a capture cycle must pulse one clock at a time.
- The flow times `scan_en` at the functional period, which sign-off does not,
  so its own final report gives a second figure with `scan_en` held low; only
  that one agrees with sign-off (run 10 record).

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
`signoff run --only lock,design,bench,mutants,coverage`, the bench of
release 1.1's patched copy, the flow through
global placement, `signoff run --early` on the placed database, and the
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
| `make signoff` | release 1.0 to GDS and its ECO, release 1.1, with the hand-off views of both, the whole `signoff run` of both configurations and the project's checks on both final databases (`RECORD=--record` writes `runs/signoff.csv`) |
| `make checks` | the project's checks on the final database: floorplan, filter loops, scan shift, four-state reset, clock report, and the read-back of the hand-off views |
| `make loop-check` | worst slack of each filter loop in both modes, with every exception of the mode listed |
| `make views` | hand-off views into `build/views`: GDS, LEF with the L outline, Liberty per mode and corner, SPEF per corner, netlists, SDC, chain pin order (`make write-views` from the final database alone) |
| `make read-views` | reads the views back in OpenROAD against the specification's port budgets |
| `make update-views` | copies the LEF, the Liberty views and the chain pin order into `views/` and `doc/` |
| `make picture` | unit map of the placed slice into `runs/placed.png` |
| `make sat-src sat-synth` | release 1.1: `eco/sat.patch` applied to a copy of the sources in `build/sat/src`, synthesized with the 1.0 settings |
| `make sat-bench`, `make sat-function` | bench runs, and bench runs with mutants and coverage, of that copy (`signoff/rxbf_slice_sat.toml`) |
| `make sat-eco` | release 1.1 ECO on release 1.0's final database, in `build/sat/flow` (flow variant `sat`): flag cells (`eco/sat_cells.tcl`), route of the changed nets with every other wire held (`eco/sat_route.tcl`), final report and GDS |
| `make sat-views`, `make sat-update-views` | release 1.1 hand-off views into `build/views_sat`, and the LEF, Liberty views and chain pin order into `views_sat/` |

Build products go to `build/`, which is not part of the repository.
