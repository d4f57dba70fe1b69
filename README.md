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

<img src="doc/images/gsc_routed.png" alt="Routed ECO chip of run 21: pad ring, six tiles in the east column, u_seg, u_cmat and u_ring in the west column" width="320">

The picture is the routed ECO chip of run 21 (`scripts/layout_picture.tcl`,
as `make picture` runs it, drawn from run 21's `build/gsc_eco1/final.odb`).

## Status

Release 1.3 (`v1.3`) is signed off. It adds single-cell sort mode
(`SORT_MODE`, interface specification, Registers and Drop timeline) as the
chip's first functional ECO. The release's RTL, scripts and database are
those of release 1.2; `eco/single_cell_mode.patch` changes a copy of the
RTL, model and bench, and the ECO stages carry its synthesis into release
1.2's final database. The chip that ships is the ECO chip,
`build/gsc_eco1/final.gds`, signed off with `signoff/gsc_eco1.toml`.

Run 21 was one `make signoff THREADS=8 RECORD_ECO=1` from an empty folder
in a clean clone of commit `02235a0` (`runs/r21_release13.rst`): SIGNOFF
PASS at `ecu` (28 checks), `gsc` (the release 1.2 chip rebuilt unchanged,
30 checks) and `gsc_eco1` (30 checks, the frozen layout on its listed
exceptions only, goals 11 of 11), and every own measurement passed on the
ECO chip. `signoff run --release` then gave SIGNOFF PASS for all three on
the same build, and `make handoff` built and read back the ECO chip's 22
views. `make signoff` itself exits 1, because the ECO stage's bad case
`eco1-place-bad` does not fail as it must: a listed miss (`signoff/pending`).
Release 1.3 is the commit tagged `v1.3`, which holds run 21's records; its
flow and design files are those of `02235a0`.

| Item | State |
| --- | --- |
| Specification, interface specification, pad list, board timing sheet, integration notes, hand-off guide, review record | written (`doc/`); `SORT_MODE` specified before the patch, review DR-36 to DR-47; pad list, board timing sheet and hand-off tables generated from run 21 |
| RTL, 12 units and the tile, `N_ECU` = 6 | frozen at `1b2cbec`; the ECO's change is the patch in `eco/` |
| Testbench and reference model, 11 runs, and `+test=single_cell` on the patched copy | all pass (release bench 16 of 16 items, patched bench 16 of 16, run 21) |
| Tile | SIGNOFF PASS with `--release` (run 21) |
| Release chip (release 1.2, rebuilt unchanged) | SIGNOFF PASS with `--release` (run 21), figures equal to run 16's |
| ECO chip: 1,021 cells copied, 5 flops added, 202 cells by repair, frozen layout with listed exceptions | SIGNOFF PASS with `--release` (run 21); own measurements all pass |
| ECO stage's bad case (`eco1-place-bad`) | open: the stage places the cones where it must refuse them (pending row `eco1_place_bad`) |
| CI (`.ci/run` in a clean clone, empty HOME) | 32 passed, 0 failed in 8 min 38 s at commit `f8d45e9` (and in 8 min 11 s at `02235a0`); later commits change documents only |

## Release 1.3

What the ECO changed, both chips at sign-off in run 21
(`runs/r21_release13.rst`):

| Figure | Release 1.2 chip | ECO chip |
| --- | --- | --- |
| Setup, func, slow | +0.138 ns | +0.154 ns (goal at least +0.128 ns) |
| Hold, func, fast | +0.025 ns | +0.019 ns (goal at least +0.015 ns) |
| Setup, shift, slow | +4.548 ns | +4.314 ns |
| Power (workload, typical) | 67.81 mW | 67.92 mW |
| Cell area | 491,940 um2 | 496,516 um2 |
| Cells added, removed, resized, moved | | 1,232, 918, 21, 14 (goals at most 3,660 added and 3,683 removed) |
| Nets routed again | | 3,996 (goal at most 19,847) |
| Flops' clock skew at slow, func / shift (own, flat) | 0.487 / 0.494 ns | 0.501 / 0.525 ns |
| Insertion delay, flops (own, flat) | at most 2.751 ns | at most 2.786 ns |
| Hold cell area (own) | 0.62% | 0.60% |
| Scan chains | 1,829, 1,829, 1,829, 1,828 | 1,829, 1,830, 1,833, 1,828 |

Release note. New: register `SORT_MODE` at `0x15` (bit 0, single-cell
mode: a filing event conflicts with any non-empty slot); with bit 0 clear
the chip behaves as release 1.2, cycle for cycle. Event interval 32 cycles
and latency 128 cycles in both modes (bench `workload` and
`+test=single_cell`). Known open items: the ECO stage's place bad case (above); three
mutants survive on both benches, within the bars (`runs/r21_release13.rst`).
The review rows of the change are DR-36 to DR-47 in the design review record.

## Release 1.2

Release 1.2, superseded by release 1.3, is the commit tagged `v1.2` (`88fdb85`): the commit `645f388`
that built run 16, with run 16's chip slack figures recorded, which run 17
built and signed off again from an empty folder. It holds the RTL, the flow that
builds both levels to a filled, sealed GDS, the constraints of both modes,
the sign-off configurations, the tests, and the documents: specification,
interface specification, pad list, board timing sheet, integration notes
and hand-off guide. `make signoff` followed by `make handoff` builds every
view. No silicon exists; every figure is from sign-off and the project's own
scripts.

What changed since release 1.1 (run 15), each closed at its cause (design
review record, DR-29 to DR-35; `runs/r16_release12.rst`):

| Change | Release 1.1 (run 15) | Release 1.2 (run 16) |
| --- | --- | --- |
| Tile inputs in the chip's antenna check | not checked (no `ANTENNAGATEAREA`) | all 276 counted, 0 violations; the pin diodes kept (9 nets fail without them) |
| Tile route report against sign-off, slow setup | +0.549 ns against +0.386 ns | +0.386 ns, equal |
| SRAM pin buffers on tie nets | 86 | 0 |
| Mutant `gsc.v:53` (`ev_clk` inverted) | survived, wrong reason | caught by every functional run |
| Mutant `ecu.v:236`, `result_valid` inverted (tile, control) | survived | caught by `gates` |
| Mutants caught, chip / tile (all draw) | 27 / 28 of 30 | 28 / 28 of 30 |
| Utilization check | passed any figure up to 100% | judges the die: 2,427 um square, freeze figure at 53.21% of the core |
| Hand-off guide's figures | run 13, by hand | generated from the hand-off build |
| Chip setup, slow (sign-off) | +0.517 ns | +0.138 ns |
| Chip hold, fast (sign-off) | +0.021 ns | +0.025 ns |
| Chip power (workload, typical) | 67.45 mW | 67.81 mW |
| Chip cell area | 493,793 um2 | 491,940 um2 |
| Flops' clock skew at slow, func / shift (own, flat) | 0.452 / 0.472 ns | 0.487 / 0.494 ns |
| Hold cell area, chip (own) | 0.67% (204 cells) | 0.62% (186 cells) |

Release 1.1 (tag `v1.1`, run 15) and release 1.0 (tag `v1.0`, run 13) are
superseded.

## Targets and measured figures

Figures come from run 21 (one `make signoff THREADS=8 RECORD_ECO=1` in a
clean clone of commit `02235a0`; tile, release chip and ECO chip signed off
with `signoff`), and are the ECO chip's, which ships, unless marked. Timing
is sign-off's, from extracted parasitics, with 5% OCV and 0.3 ns setup
uncertainty, unless marked as the flat own measurement.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Event interval | 32 cycles | 32, purity and single-cell mode | 21, bench `workload`, `+test=single_cell` |
| Latency, last word to record | 136 cycles | 128, both modes | 21, same runs |
| Events dropped in the workload | 0 | 0 | 21 |
| Cells, all levels | about 31,000 | 33,485 (chip 16,489 at synthesis of the patched RTL) | 21 |
| SRAM macros | 11 in the plan | 9: the plan's 11 assume 8 tiles; the cell count set `N_ECU` to 6 (33,518 cells with 6 tiles, 39,279 with 8), so 6 tile SRAMs and 3 chip SRAMs | 21 |
| Chip setup, slow (sign-off) | 0 | +0.154 ns func; +4.314 ns shift | 21 |
| Chip hold, all corners and modes (sign-off) | 0 | func +0.019 ns fast, +0.048 ns slow; shift +0.019 ns fast, +0.108 ns slow | 21 |
| Tile setup and hold (sign-off) | 0 | +0.386 ns, +0.078 ns | 21 |
| Flat timing across both levels (own) | 0 | 42 of 42 items pass in each mode and corner | 21 |
| Forwarded outputs | 3.5 ns setup, 1.0 ns hold at the board | pass at every corner (board timing sheet) | 21 |
| Port skew, shift (sign-off) | 1.2 ns | 0.261 ns slow | 21 |
| Insertion delay, flops (own, flat) | 3.5 ns | func 2.285 to 2.786 ns slow, 0.947 to 1.291 ns fast; shift 2.261 to 2.786 ns slow | 21 |
| Insertion delay, SRAM clock pins | 3.5 ns | 2.386 to 2.600 ns slow, 1.044 to 1.141 ns fast | 21 |
| Skew, flops, func | 0.6 ns | 0.501 ns slow, 0.344 ns fast | 21 |
| Skew, flops, shift | 0.6 ns | 0.525 ns slow, 0.344 ns fast | 21 |
| Skew, SRAM clock pins | 0.6 ns | 0.214 ns slow, 0.097 ns fast | 21 |
| Electrical (sign-off: slew, capacitance, fanout) | Liberty and SDC | 19 of 19 items pass | 21 |
| Antenna (sign-off), tile inputs included | 0 nets | 0 nets; the note lists only the kit's `sg13g2_IOPadOut16mA` and `bondpad_70x70` | 21 |
| Static IR drop, tile plus chip at its pins (own) | 3% | tiles 0.481% at worst (VSS, 5.775 mV summed); chip's own worst 0.556% (VSS, 6.674 mV), as sign-off reads it | 21 |
| DC current density (own) | DCCURRENTDENSITY | 44 of 44 layers and nets within their limits | 21 |
| Hold cell area (own, from each stage's record) | 8% of cell area | chip 0.60% (184 cells), tile 3.33% (152) | 21 |
| Die sizing (own utilization check) | 53% of the freeze figure or the pad ring, die fixed at freeze | die 2,427 um square; freeze figure 53.21% of the core (53% binds); routed chip 61.1% with the tiles by outline, 53.6% by contents (figures without a verdict) | 21 |
| Pinout and pad list against the interface specification (own) | 80 pins | 222 items pass | 21 |
| Scan chains | 4, within 5% | 1,829, 1,830, 1,833, 1,828 (0.27%) | 21 |
| Scan flush (own) | every chain | tile 572 of 572; chip 4 of 4 chains | 21 |
| Router DRC markers, sign-off DRC | 0 | tile 0, chip 0 | 21 |
| Die and wires on TopMetal1 and TopMetal2 (sign-off goals) | 2,427 um square, 0 um | 5,890,329 um2, 0 um, 0 um | 21 |
| Global-route overflow | 0 | 0 (release chip's full route; the ECO routes incrementally) | 21 |
| Power (workload, typical) | | 67.9 mW (pads 28.5 mW, SRAMs and tiles 25.3 mW) | 21 |

`make signoff` took, in run 21, 239 s for the tile from synthesis to its
views, 1,320 s for the release chip, 161 s for the tile's sign-off, 1,485
s for the ECO stages beside the release chip's sign-off (1,316 s), 721 s
for the ECO's bad case, 1,048 s for the ECO chip's sign-off and 168 s for
the measurements, at 8 threads: 1 h 26 min in all. `signoff run --release`
then took 4 min 22 s for the tile, 14 min 32 s for the release chip
(both at `-j 4`, side by side) and 12 min 49 s for the ECO chip (`-j 8`).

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
checks and their bad cases, the tile's antenna generator on an input that
reaches no gate (`make ci-views-bad`), the scan flush of the routed tile
with its broken-chain case, the tile's timing and drop sign-off for the
measurements, every own measurement on an input that it must refuse, the
utilization check of the placed chip, `signoff run --early` on the placed
tile and the synthesized chip, the floorplan check of the placed chip with
its bad case, and the pinout and pad list of the placed chip, and ends with
a count of passed and failed tests. It also copies and patches the ECO's
sources, refuses a stale patch, synthesizes the patched copy, runs the
cone step's bad case, the four-state check on the patched copy, and the
ECO configuration's sign-off on the sources. CI runs it through `.ci/run`.
A trial of `.ci/run` in a clean clone of commit `416107e`, with an empty
HOME, gave 32 passed and 0 failed in 18 minutes 9 seconds.

`make signoff` rebuilds the tile, the release chip and the ECO chip from the
sources to GDS, runs `signoff run` on the tile, on the release chip beside
the ECO's build and then on the ECO chip, and runs the own measurements on
the ECO chip; it writes a summary with each step's time and verdict to
`build/signoff_all.txt`. `RECORD_ECO=1` passes `--record` to the ECO chip's
sign-off alone.
`make signoff RECORD=1` passes `--record` to both sign-off runs, after a
change that moves their figures; commit `runs/signoff.csv` afterwards.
`make handoff` then builds the hand-off views with their manifest.

| Target | Result |
| --- | --- |
| `make synth-ecu` ... `make finish-ecu views-ecu` | tile netlist, databases `build/ecu/N_stage.odb`, `6_final.gds`, LEF and Liberty per corner from the routed tile |
| `make synth-gsc` ... `make finish-gsc` | chip netlist and databases `build/gsc/N_stage.odb`, `final.odb` |
| `make stream-gsc` | release chip GDS with seal ring and fill, `build/gsc/final.gds` |
| `make eco1-src synth-gsc-eco1` | the sources patched by `eco/single_cell_mode.patch` under `build/gsc_eco1/src`, and their netlist |
| `make function-gsc-eco1 timing-gsc-eco1 stream-gsc-eco1` | ECO 1 on the release's final database: `build/gsc_eco1/eco_route.odb`, `final.odb`, `final.gds` and the frozen table |
| `make eco1-patch-bad eco1-cones-bad eco1-place-bad` | the ECO's bad cases: a stale patch, a patch that removes flops, cones without room to place |
| `make check-gsc` | floorplan and scan targets of both placed levels |
| `make scan-flush-ecu scan-flush-gsc` | scan shift simulation of every chain |
| `make measure-flat-timing measure-clock` | flat timing and clock report across both levels, one STA session per mode and corner |
| `make measure-hold-area measure-utilization measure-ir measure-current measure-pinout` | hold cell area from each stage's record, the die against its sizing rule, summed IR drop, DC current density, pinout and pad list |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels with a manifest, each read back (`doc/handoff.rst`) |
| `make handoff-compare handoff-tables RUN=... COMMIT=...` | the chip's timing model against the flat chip, and the hand-off guide's generated tables |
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
