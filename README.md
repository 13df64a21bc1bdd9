# rxbf_slice

`rxbf_slice` is the plane-wave delay-and-sum receive beamformer slice of a
32-channel ultrasound receiver die, built as a hard macro in IHP SG13G2 at
100 MHz. Each slice high-pass filters two 12-bit ADC channels, keeps each
channel's echo record in two copies of a two-port 1024 x 32 SRAM, and adds one
row of eight delayed and apodized pixels per cycle onto a 28-bit partial-sum
chain that runs west to east through the sixteen slices of a die. It is
configured over an AHB-Lite slave on a 50 MHz fabric clock.

<img src="runs/placed.png" width="480" alt="Placed slice, coloured by unit">

The picture shows the placed slice (run 05, `W` = 12): the four SRAMs in two
rows facing the logic band, the filters (red and pink), the lanes (blue and
green) at their SRAMs, and the notch at the northeast corner. `runs/routed.png`
shows the routed slice of run 06.

The slice is **not signed off**. It has been routed to GDS once (run 06), and
the sign-off command has been run on it check group by check group, not yet
as one whole run from a clean checkout. DRC, LVS, routing, IR drop, power and
functional setup pass; hold on two scan data pins, one shift-mode path,
capacitance on 17 pins, fanout on two clock buffers and the four-state reset
check miss, as `signoff/pending` lists.

## Targets and results

The following table gives each target of the specification against the
latest measurement, with the run that made it (records in `runs/`).

| target | specification | measured | source |
|---|---|---|---|
| compute clock `clk` | 100 MHz at 1.08 V, 125 C | +0.058 ns setup slack, extracted, 5% derate | run 06, sign-off `slack` |
| fabric clock `hclk` | 50 MHz | met within the functional setup figure above | run 06, sign-off `slack` |
| hold, both corners | no violation | -0.103 ns slow, -0.057 ns fast, on scan data pins | run 06, open |
| scan shift at 25 MHz | no violation | -7.58 ns on one path from `rst_n` | run 06, open |
| image of 128 x 512 pixels | at most 8,400 cycles | 8,383 cycles | bench `test=workload` (`bench_image_cycles`) |
| partial sum in to out | at most 4 cycles | 3 cycles, every row | bench assertion, all runs |
| filter loops | one cycle, no exception | +1.86 / +1.40 ns after routing | run 06, `scripts/loop_slack.tcl` |
| outline | 1.6:1, notch 1/4 x 1/3 at NE | 2,503.68 x 1,564.92 um, notch from (1,877.28, 1,043.28) | run 06 |
| starting utilization | 52% | 52.0% at synthesis, 56.6% routed | run 06, sign-off `placement` |
| size | about 32,000 cells | 37,242 cells (Yosys trial, W = 12); 54,586 in the flow | runs 01 and 02 |
| static IR drop | 1.5% per rail for the slice | 0.095% (1.1 mV), feeds at assumed TopMetal2 crossings | run 06, sign-off `ir` |
| power on the workload | none given | 52.6 mW | run 06, sign-off `power` |
| DRC and LVS | clean | clean (SRAMs as the kit's black boxes) | run 06, sign-off `drc`, `lvs` |

## Status

Closed: the specification (`doc/specification.rst`), the interface
(`doc/interface.rst`), the review table (`doc/design_review.rst`), the
bit-exact reference model and its cases, the full-size RTL at `W` = 12, the
self-checking bench (eleven runs, all passing), mutants (sign-off bar met),
line and branch coverage (sign-off bar met), the constraints of both modes,
and the flow through placement with the floorplan, pins, macros, grid and scan
chains held by `scripts/check_floorplan.tcl`.

Open, each also in `signoff/pending` where the sign-off command judges it:

- The specification's limits give `rst_n`, `scan_en`, `scan_in` and `scan_out`
  no port budget in function. The SDC budgets them on purpose (review case S2
  for `rst_n`), so the `sdc` check stays open on those two items.
- Four mutant survivors cannot be shown from the ports; `doc/verification.rst`
  gives the reason for each (one is the underrun restart of review finding R11).
- The misses of run 06 (hold, shift setup, capacitance, fanout, the reset
  check's unknown `scan_out[1]`), the whole `make signoff` from a clean
  checkout, and RTL freeze.

## Tools

The project needs the installed tools of the build machine: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with
OpenROAD and Yosys (with `read_slang`), Verilator 5, Icarus Verilog, KLayout
with its Python module (`$PYTHON_EXE`), Python 3, and the IHP SG13G2 kit in
`$PDK_ROOT`. Nothing else is fetched.

## Use

The test command, which CI runs through `.ci/run`:

    make -j2 ci

It runs the reference model's unit tests, the bench and the mutants through
`signoff run --only lock,design,bench,mutants`, the flow through global
placement, `signoff run --early` on the placed database, and the floorplan
check. Other targets:

| target | what it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | bench runs on the RTL through the sign-off command |
| `make mutants` | mutants and coverage |
| `make place` | flow through global placement and scan stitching |
| `make finish` | flow to the final database and GDS |
| `make signoff` | flow to GDS, hand-off views, the whole `signoff run` and the project's checks |
| `make views` | GDS, LEF with the L outline, Liberty and SPEF per corner, netlist, SDC, chain pin order |
| `make picture` | unit map of the placed slice into `runs/placed.png` |

Build products go to `build/`, which is not part of the repository.
