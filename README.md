# GSC sort controller

GSC is a standalone sort controller for benchtop flow cytometers. It takes
event packets from the digitizer on a 16-bit bus, compensates the eight
detector parameters with an 8x8 spillover matrix, maps them to a 12-bit
display scale, tests them against up to 32 polygon, ellipse and quadrant
gates in six edge-crossing tiles, reduces the gate results to a 4-bit sort
class, and files each decision in a drop timeline that drives the deflection
charge outputs. It is built in IHP SG13G2 at 100 MHz, with nine SRAMs in an
80-pin QFP pad ring, from Verilog to a filled and sealed GDS by the team's own
Yosys and OpenROAD Tcl flow.

<img src="doc/images/gsc_routed.png" alt="Routed chip of run 15: pad ring, six tiles in the east column, u_seg, u_cmat and u_ring in the west column" width="320">

The picture is the routed chip of run 15 (`scripts/layout_picture.tcl`, as
`make picture` runs it, drawn from run 15's final database).

## Status

Both levels are signed off, and every one of the project's own
measurements passes. Run 15 built both levels from an empty folder with one
`make signoff THREADS=8` in a clean clone of commit `2c7d585`: SIGNOFF PASS at
the tile (28 checks) and at the chip (30 checks, its record
held against run 14's figures), then `signoff run --release` passed at both
levels on the same build. The shift mode's flop skew at slow, the last
miss, took three attempts (runs 13, 14 and 15; `runs/r14_release.rst`) and
is 0.472 ns against 0.6 ns in run 15.

| Item | State |
| --- | --- |
| Specification, interface specification, pad list, board timing sheet, integration notes, review record | written (`doc/`) |
| RTL, 12 units and the tile, `N_ECU` = 6 | frozen at `1b2cbec` |
| Testbench and reference model, 11 runs | all pass at both levels, also at gate level |
| Tile: scan, tree, routing, fill, GDS, views per corner (one session a corner) | SIGNOFF PASS (run 15) |
| Chip: scan (4 chains of 1,828 to 1,829 flops), budgeted clock tree, routing, two-round ECO with the test clock re-tap, fill, seal ring, GDS | SIGNOFF PASS (run 15), 0 router markers, no overflow |
| Hand-off views with manifest (`make handoff`) | 22 views, 23 read-back lines pass (run 15); the hand-off guide's own figures are from run 13 |
| Own measurements | all pass on run 15 (table below) |
| CI (`.ci/run` in a clean clone, empty HOME) | 24 passed, 0 failed in 22 min 23 s at commit `2c7d585` (15 min 36 s at `ee3f679`, beside run 14's build) |

Open: nothing in `signoff/pending` (the release commit still lists the
shift skew row, which the commit that records run 15 removes). Known
weaknesses: the tile reads one
SPEF into both corners (it passes with +0.386 ns), the SRAM pin buffers also
sit on the mask inputs' tie nets, the test clock's re-tap predicts its
effect only roughly (0.134 ns moved where 0.253 ns was predicted in trial
D3), and the duplicates listing still shows the two stream scripts sharing
their LEF/DEF reading and the pad list generator sharing its ring reading
with the pinout check, which is kept apart on purpose so that the check
stays independent.

## Release 1.1

Release 1.1 is the commit tagged `v1.1` (`2c7d585`), which built run 15.
Later commits change documents, records, generated tables and the pending
list only. It holds
the RTL, the flow that builds both levels to a filled, sealed GDS, the
constraints of both modes, the sign-off configurations, the tests, and the
documents: specification, interface specification, pad list, board timing
sheet, integration notes and hand-off guide. `make signoff` followed by
`make handoff` builds every view.

It was signed off with `signoff` 1.6d on run 15, one `make signoff
THREADS=8` from an empty folder in a clean clone of the release commit:
SIGNOFF PASS at both levels, the record check within 2% of run 14's
figures. `signoff run --release` then passed at both levels on the same
build: SIGNOFF PASS, 28 checks at the tile (record 19 of 19) and 30 at the chip (record 20 of 20, within 2% of the recorded figures) (`runs/excerpts/release_run15.txt`). No silicon exists;
every figure is from sign-off and the project's own scripts.

Release 1.0 (tag `v1.0`, run 13) is superseded: it missed the shift mode's
flop skew (1.053 ns) and was built in three parts.

## Targets and measured figures

Figures come from run 15 (one `make signoff THREADS=8` in a clean clone of
commit `2c7d585`; tile and chip signed off with `signoff` 1.6d). Timing is sign-off's, from extracted
parasitics, with 5% OCV and 0.3 ns setup uncertainty, unless marked as the
flat own measurement.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Event interval | 32 cycles | 32 | 13, bench `workload` |
| Latency, last word to record | 136 cycles | 128 | 13, bench `workload` |
| Events dropped in the workload | 0 | 0 | 13, bench `workload` |
| Cells, all levels | about 31,000 | 33,482 (chip 16,485 at synthesis) | 15 |
| SRAM macros | 11 in the plan | 9: the plan's 11 assume 8 tiles; the cell count set `N_ECU` to 6 (33,518 cells with 6 tiles, 39,279 with 8), so 6 tile SRAMs and 3 chip SRAMs | 15 |
| Chip setup, slow (sign-off) | 0 | +0.517 ns func; +4.513 ns shift | 15 |
| Chip hold, all corners and modes (sign-off) | 0 | func +0.021 ns fast, +0.126 ns slow; shift +0.021 ns fast, +0.133 ns slow | 15 |
| Tile setup and hold (sign-off) | 0 | +0.386 ns, +0.078 ns | 15 |
| Flat timing across both levels (own) | 0 | 42 of 42 items pass in each mode and corner | 15 |
| Forwarded outputs | 3.5 ns setup, 1.0 ns hold at the board | pass at every corner | 15 |
| Port skew, shift (sign-off) | 1.2 ns | 0.248 ns slow | 15 |
| Insertion delay, flops (own, flat) | 3.5 ns | func 2.282 to 2.734 ns slow, 0.939 to 1.206 ns fast; shift 2.262 to 2.734 ns slow | 15 |
| Insertion delay, SRAM clock pins | 3.5 ns | 2.407 to 2.629 ns slow, 1.035 to 1.161 ns fast | 15 |
| Skew, flops, func | 0.6 ns | 0.452 ns slow, 0.267 ns fast | 15 |
| Skew, flops, shift | 0.6 ns | 0.472 ns slow, 0.267 ns fast (run 13: 1.053 ns slow; run 14: 0.612 ns) | 15 |
| Skew, SRAM clock pins | 0.6 ns | 0.222 ns slow, 0.126 ns fast | 15 |
| Electrical (sign-off: slew, capacitance, fanout) | Liberty and SDC | 19 of 19 items pass | 15 |
| Static IR drop, tile plus chip at its pins (own) | 3% | tiles 0.48% at worst (VSS, 5.75 mV summed); chip's own worst 0.56% (VSS, 6.7 mV), as sign-off reads it | 15 |
| DC current density (own) | DCCURRENTDENSITY | 44 of 44 layers and nets within their limits | 15 |
| Hold cell area (own, from each stage's record) | 8% of cell area | chip 0.67% (204 cells), tile 3.33% (152) | 15 |
| Utilization (own) | 53% | 61.0% with the tiles by outline | 15 |
| Pinout and pad list against the interface specification (own) | 80 pins | 222 items pass | 15 |
| Scan chains | 4, within 5% | 1,829, 1,829, 1,829, 1,828 (0.05%) | 15 |
| Scan flush (own) | every chain | tile 572 of 572; chip 4 of 4 chains | 15 |
| Router DRC markers, sign-off DRC | 0 | tile 0, chip 0 | 15 |
| Die and wires on TopMetal1 and TopMetal2 (sign-off goals) | 2,427 um square, 0 um | 5,890,329 um2, 0 um, 0 um | 15 |
| Global-route overflow | 0 | 0 | 15 |
| Power (workload, typical) | | 67.4 mW (pads 28.2 mW, SRAMs and tiles 25.3 mW) | 15 |

`make signoff` took, in run 15, 479 s for the tile from synthesis to its
views, 4,797 s for the chip from synthesis to GDS, 386 s for the tile's
sign-off, 3,138 s for the chip's and 433 s for the measurements, at 8 threads:
2 h 34 min in all. `signoff run --release` took about 36 minutes more for the
chip at 7 threads.

## RTL freeze and die

The RTL is frozen at commit `1b2cbec` (two delay cells in each forwarded
clock, from run 8's one-corner check of the output eye). Any later RTL change
needs a reason from a report, a review or a failing test, named in its
commit. No RTL has changed since.

The die is fixed at 2,427 um square (5.89 mm2) with a core of 1,751.5 x
1,746.4 um (3.06 mm2). At RTL freeze the routed chip of run 9 had 483,224
um2 of chip cells, 394,109 um2 of SRAM and six tiles of 125,027 um2 (cells
and bank), which need a 1,752 um core at 53%, above the pad ring's 1,565 um
and the macro row's 1,649 um.

## Using the repository

You need the installed `signoff` command, which is the project's sign-off and
the only source of a SIGNOFF PASS, Yosys with `read_slang`, OpenROAD, KLayout
with its Python module (`$PYTHON_EXE`), Verilator, Icarus Verilog and the IHP
SG13G2 kit under `$PDK_ROOT`. The flow reads the kit's platform views from
`$FLOW_HOME/platforms/ihp-sg13g2` in place.

The test command is `make test`. It runs, at both levels, the sign-off on the
sources (`signoff run CONFIG --only lock,design,bench,mutants`, in the
background beside the flow), the four-state reset check in Icarus (`make
xcheck`) with its bad case, the tile flow to its routed views with the flow
checks and their bad cases, the scan flush of the routed tile with its
broken-chain case, the tile's timing and drop sign-off for the measurements,
every own measurement on an input that it must refuse, `signoff run --early`
on the placed tile and the synthesized chip, the floorplan check of the
placed chip with its bad case, and the pinout and pad list of the placed
chip, and ends with a count of passed and failed tests. CI runs it through
`.ci/run`. A trial of `.ci/run` in a clean clone of commit `2c7d585`, with an
empty HOME and beside run 15's sign-off, gave 24 passed and 0 failed in 22
minutes 23 seconds (15 minutes 36 seconds at `ee3f679` beside run 14's build);
the later commits change documents, records and generated tables.

`make signoff` rebuilds both levels from the sources to GDS, runs `signoff
run` on the tile and then on the chip, and runs the own measurements; it
writes a summary with each step's time and verdict to `build/signoff_all.txt`.
`make signoff RECORD=1` passes `--record` to both sign-off runs, after a
change that moves their figures; commit `runs/signoff.csv` afterwards.
`make handoff` then builds the hand-off views with their manifest.

| Target | Result |
| --- | --- |
| `make synth-ecu` ... `make finish-ecu views-ecu` | tile netlist, databases `build/ecu/N_stage.odb`, `6_final.gds`, LEF and Liberty per corner from the routed tile |
| `make synth-gsc` ... `make finish-gsc` | chip netlist and databases `build/gsc/N_stage.odb`, `final.odb` |
| `make stream-gsc` | chip GDS with seal ring and fill, `build/gsc/final.gds` |
| `make check-gsc` | floorplan and scan targets of both placed levels |
| `make scan-flush-ecu scan-flush-gsc` | scan shift simulation of every chain |
| `make measure-flat-timing measure-clock` | flat timing and clock report across both levels, one STA session per mode and corner |
| `make measure-hold-area measure-utilization measure-ir measure-current measure-pinout` | hold cell area from each stage's record, utilization, summed IR drop, DC current density, pinout and pad list |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels with a manifest, each read back (`doc/handoff.rst`) |
| `make pad-list board-timing` | the generated tables of the pad list and the board timing sheet |
| `make picture` | the layout picture above |

A stage runs again only when the content of its inputs changes.

## Documents

- `doc/spec.rst`: the GSC specification, with the pipeline, partition,
  memories, clocks and the clock budget, size, floorplan and power.
- `doc/interface.rst`: the GSC interface specification, with the pins and
  their numbers, packets, records, address map, registers and ordering rules.
- `doc/pads.rst`: the pad list, each pin's pad cell, domain and bond pad.
- `doc/board_timing.rst`: the board timing sheet for the board and the tester.
- `doc/integration.rst`: integration notes, power, package, load order and
  ECO procedure.
- `doc/handoff.rst`: the hand-off views and how they are read back.
- `doc/design_review.rst`: the review record of the plan and of the closure
  runs.
- `runs/`: the table of runs, a record of each run that decided something,
  short report excerpts (`runs/excerpts/`) and sign-off's recorded figures
  (`runs/signoff.csv`).
