# rxbf_slice

`rxbf_slice` is the plane-wave delay-and-sum receive beamformer slice of a
32-channel ultrasound receiver die, built as a hard macro in IHP SG13G2 at
100 MHz. Each slice high-pass filters two 12-bit ADC channels, keeps each
channel's echo record in two copies of a two-port 1024 x 32 SRAM, and adds one
row of eight delayed and apodized pixels per cycle onto a 28-bit partial-sum
chain that runs west to east through the sixteen slices of a die. It is
configured over an AHB-Lite slave on a 50 MHz fabric clock.

<img src="runs/placed.png" width="480" alt="Placed slice, coloured by unit">

The picture shows the placed slice of run 08 (`W` = 12): the four SRAMs in
two rows facing the logic band, the filters (red and pink), the lanes (blue
and green) at their SRAMs, and the notch at the northeast corner.
`runs/routed.png` shows the routed slice of the same run.

The slice is **not signed off**: the whole sign-off run of run 08, a clean
checkout through `make signoff`, ends `SIGNOFF OPEN` with 29 checks passed
and only the `sdc` check open, on the two port-budget items of
`signoff/pending` (the specification's limits give `rst_n` and the scan
ports no budget in function). Timing, DRC, LVS, routing, antennas, IR drop,
power, electrical limits, clocks, equivalence and gate-level simulation pass,
and so do the project's own checks.

## Targets and results

The following table gives each target of the specification against the
latest measurement, with the run that made it (records in `runs/`). Run 08
is a whole `make signoff` from a clean checkout.

| target | specification | measured | source |
|---|---|---|---|
| compute clock `clk` | 100 MHz at 1.08 V, 125 C | +0.213 ns setup slack at the slow corner, extracted (capacitance x1.12), 5% derate | run 08, sign-off `slack` |
| fabric clock `hclk` | 50 MHz | met within the setup figure above | run 08, sign-off `slack` |
| hold, both corners | no violation | +0.090 ns (fast corner, capacitance x0.88) | run 08, sign-off `slack` |
| scan shift at 25 MHz | no violation | met (shift mode, both corners) | run 08, sign-off `slack` |
| image of 128 x 512 pixels | at most 8,400 cycles | 8,383 cycles | bench `test=workload` (`bench_image_cycles`) |
| partial sum in to out | at most 4 cycles | 3 cycles, every row | bench assertion, all runs |
| filter loops | one cycle, no exception | +1.871 / +1.829 ns after routing | run 08, `scripts/loop_slack.tcl` |
| outline | 1.6:1, notch 1/4 x 1/3 at NE | 2,503.68 x 1,564.92 um, notch from (1,877.28, 1,043.28) | run 08, `scripts/check_floorplan.tcl` |
| starting utilization | 52% | 52.0% at synthesis; 63.4% routed, after the tree, hold and electrical repair | run 08, `scripts/check_floorplan.tcl` |
| size | about 32,000 cells | 37,242 cells (Yosys trial, W = 12); 59,788 in the flow | runs 01 and 08 |
| static IR drop | 1.5% per rail for the slice | 0.097% (1.17 mV), feeds at assumed TopMetal2 crossings | run 08, sign-off `ir` |
| power on the workload | none given | 53.7 mW (clock 21.5 mW, SRAMs 5.6 mW) | run 08, sign-off `power` |
| DRC and LVS | clean | 0 DRC violations (density not checked); LVS clean (SRAMs as the kit's black boxes) | run 08, sign-off `drc`, `lvs` |

## Status

Closed: the specification (`doc/specification.rst`), the interface
(`doc/interface.rst`), the review table (`doc/design_review.rst`), the
bit-exact reference model and its cases, the full-size RTL at `W` = 12, the
self-checking bench (eleven runs, all passing), mutants and line and branch
coverage (sign-off bars met), the constraints of both modes, and the flow
from synthesis to GDS with the floorplan, pins, macros, grid, scan chains,
clock tree, repair and the ECO stage after routing.

RTL freeze is declared at commit `99312bf`, the last change to `rtl/`
(`runs/rtl_freeze.rst`). From it on, CI runs coverage with the bench and the
mutants, and an RTL change needs a reason from a report, a review finding or
a failing test, named in its commit.

The design is flat (the SRAMs are its only hardened blocks), so its flat
timing in the sign-off run is its sign-off timing.

Open, each also in `signoff/pending` where the sign-off command judges it:

- The specification's limits give `rst_n`, `scan_in` and `scan_out` no port
  budget in function. The SDC budgets them on purpose (review case S2 for
  `rst_n`; half a period for the scan ports, so that the flow repairs shift
  hold with function), so the `sdc` check stays open on those two items.
  This is a limit that misstates the requirements, not a miss of the design.
- Four mutant survivors cannot be shown from the ports; `doc/verification.rst`
  gives the reason for each (one is the underrun restart of review finding R11).
- Weaknesses found by reasoning are listed in `doc/verification.rst` (among
  them: no sign-off mode times a change of `scan_en`).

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
`signoff run --only lock,design,bench,mutants,coverage`, the flow through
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
| `make signoff` | flow to GDS, hand-off views, the whole `signoff run` and the project's checks (`RECORD=--record` writes `runs/signoff.csv`) |
| `make checks` | the project's checks on the final database: floorplan, filter loops, scan shift, four-state reset, clock report, and the read-back of the hand-off views |
| `make views` | hand-off views into `build/views`: GDS, LEF with the L outline, Liberty per mode and corner, SPEF per corner, netlists, SDC, chain pin order (`make write-views` from the final database alone) |
| `make read-views` | reads the views back in OpenROAD against the specification's port budgets |
| `make update-views` | copies the LEF, the Liberty views and the chain pin order into `views/` and `doc/` |
| `make picture` | unit map of the placed slice into `runs/placed.png` |

Build products go to `build/`, which is not part of the repository.
