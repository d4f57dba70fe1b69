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

<img src="doc/images/gsc_routed.png" alt="Routed chip of run 13: pad ring, six tiles in the east column, u_seg, u_cmat and u_ring in the west column" width="320">

The picture is the routed chip of run 13 (`make picture`, drawn from run 13's
final database).

## Status

Both levels are signed off. Run 13 rebuilt the chip from its floorplan to
GDS with `make signoff THREADS=8` in a clean clone that started from run 12's
build folder (run 12 had built both levels from an empty folder), and `signoff
run` judged SIGNOFF PASS at the chip (29 checks, with `--record`) and at the
tile (28 checks). One of the
project's own measurements still misses: the flops' clock skew in the
scan shift mode at the slow corner, 1.053 ns against 0.6 ns, listed in
`signoff/pending` with its cause. Run 13 was built in three parts rather
than by one uninterrupted `make signoff` (see `runs/r12_clock_budget.rst`).

| Item | State |
| --- | --- |
| Specification, interface specification, pad list, board timing sheet, integration notes, review record | written (`doc/`) |
| RTL, 12 units and the tile, `N_ECU` = 6 | frozen at `1b2cbec` |
| Testbench and reference model, 11 runs | all pass at both levels, also at gate level |
| Tile: scan, tree, routing, fill, GDS, views per corner | SIGNOFF PASS (run 13) |
| Chip: scan (4 chains of 1,828 to 1,829 flops), budgeted clock tree, routing, two-round ECO, fill, seal ring, GDS | SIGNOFF PASS (run 13), 0 router markers, no overflow |
| Hand-off views with manifest (`make handoff`) | 22 views, 23 read-back lines pass (run 13) |
| Own measurements | all pass on run 13 except the shift-mode skew at slow (table below) |
| CI (`.ci/run` in a clean clone, empty HOME) | 24 passed, 0 failed in 19 min 11 s at commit `29803e9` |

Open, in `signoff/pending`: `clock_skew`, the shift mode's flop skew at
slow (1.053 ns), caused by the input domain's test clock mux, which found no
tree net with room near its wanted arrival and runs about 0.45 ns late.
Known weaknesses: the tile reads one SPEF into both corners (it passes with
+0.386 ns), the SRAM pin buffers also sit on the mask inputs' tie nets, and
the duplicates listing still shows the two stream scripts sharing their
LEF/DEF reading and the pad list generator sharing its ring reading with the
pinout check, which is kept apart on purpose so that the check stays
independent.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its flow files are
those that built run 13 (commit `29803e9`); later commits change documents
and records only. It holds the RTL, the flow that builds both levels to a
filled, sealed GDS, the constraints of both modes, the sign-off
configurations, the tests, and the documents: specification, interface
specification, pad list, board timing sheet, integration notes and hand-off
guide. `make signoff` followed by `make handoff` builds every view.

It was signed off with `signoff` 1.6d on run 13: SIGNOFF PASS at both
levels, chip figures recorded in `runs/signoff.csv`. `signoff run --release`
then passed at both levels on the same build: SIGNOFF PASS, 28 checks at the
tile and 30 at the chip, record 20 of 20 within 2% of the recorded figures
(`runs/excerpts/release_run13.txt`).

What stays open: the shift mode's flop skew at slow, 1.053 ns against
0.6 ns (own clock report; sign-off's clock checks pass), caused by the test
clock mux's late tap. Run 13 ran in three parts (routing at `1dbc53e`, the
second ECO round on at `29803e9`, the chip's sign-off by hand with
`--record`), so no single uninterrupted `make signoff` from an empty folder
has produced the release. No silicon exists; every figure is from sign-off
and the project's own scripts.

## Targets and measured figures

Figures come from run 13 (chip finished by commit `29803e9`; tile and chip
signed off with `signoff` 1.6d). Timing is sign-off's, from extracted
parasitics, with 5% OCV and 0.3 ns setup uncertainty, unless marked as the
flat own measurement.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Event interval | 32 cycles | 32 | 13, bench `workload` |
| Latency, last word to record | 136 cycles | 128 | 13, bench `workload` |
| Events dropped in the workload | 0 | 0 | 13, bench `workload` |
| Cells, all levels | about 31,000 | 33,482 (chip 16,485 at synthesis) | 13 |
| SRAM macros | 11 in the plan | 9: the plan's 11 assume 8 tiles; the cell count set `N_ECU` to 6 (33,518 cells with 6 tiles, 39,279 with 8), so 6 tile SRAMs and 3 chip SRAMs | 13 |
| Chip setup, slow (sign-off) | 0 | +0.343 ns func; +4.562 ns shift | 13 |
| Chip hold, all corners and modes (sign-off) | 0 | func +0.035 ns fast, +0.128 ns slow; shift +0.035 ns fast, +0.180 ns slow | 13 |
| Tile setup and hold (sign-off) | 0 | +0.386 ns, +0.078 ns | 13 |
| Flat timing across both levels (own) | 0 | 42 of 42 items pass in each mode and corner | 13 |
| Forwarded outputs | 3.5 ns setup, 1.0 ns hold at the board | pass at every corner | 13 |
| Port skew, shift (sign-off) | 1.2 ns | 0.67 ns | 13 |
| Insertion delay, flops (own, flat) | 3.5 ns | 2.199 to 2.653 ns slow, 0.942 to 1.148 ns fast | 13 |
| Insertion delay, SRAM clock pins | 3.5 ns | 2.324 to 2.556 ns slow, 1.028 to 1.110 ns fast | 13 |
| Skew, flops, func | 0.6 ns | 0.453 ns slow, 0.206 ns fast | 13 |
| Skew, flops, shift | 0.6 ns | 1.053 ns slow (miss), 0.478 ns fast | 13 |
| Skew, SRAM clock pins | 0.6 ns | 0.231 ns slow, 0.082 ns fast | 13 |
| Electrical (sign-off: slew, capacitance, fanout) | Liberty and SDC | 19 of 19 items pass | 13 |
| Static IR drop, tile plus chip at its pins (own) | 3% | 0.56% at worst (VSS, 6.7 mV); sign-off 0.56% | 13 |
| DC current density (own) | DCCURRENTDENSITY | 44 of 44 layers and nets within their limits | 13 |
| Hold cell area (own, from each stage's record) | 8% of cell area | chip 0.80% (244 cells), tile 3.33% (152) | 13 |
| Utilization (own) | 53% | 61.0% with the tiles by outline | 13 |
| Pinout and pad list against the interface specification (own) | 80 pins | 222 items pass | 13 |
| Scan chains | 4, within 5% | 1,829, 1,829, 1,829, 1,828 (0.05%) | 13 |
| Scan flush (own) | every chain | tile 572 of 572; chip 4 of 4 chains | 13 |
| Router DRC markers, sign-off DRC | 0 | tile 0, chip 0 | 13 |
| Die and wires on TopMetal1 and TopMetal2 (sign-off goals) | 2,427 um square, 0 um | 5,890,329 um2, 0 um, 0 um | 13 |
| Global-route overflow | 0 | 0 | 13 |
| Power (workload, typical) | | 67.4 mW (pads 28.2 mW, SRAMs and tiles 25.3 mW) | 13 |

`make signoff` took, in run 13, 4,304 s for the chip from floorplan to GDS,
338 s for the tile's sign-off, 2,857 s for the chip's and about 8 minutes for
the measurements, at 8 threads (the tile reused from run 12, where it took
621 s).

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
`.ci/run`. A trial of `.ci/run` in a clean clone of commit `29803e9`, with an empty HOME, gave 24 passed and 0 failed in 19 minutes 11 seconds; the later commits change documents, records and the pending list.

`make signoff` rebuilds both levels from the sources to GDS, runs `signoff
run` on the tile and then on the chip, and runs the own measurements; it
writes a summary with each step's time and verdict to `build/signoff_all.txt`.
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
