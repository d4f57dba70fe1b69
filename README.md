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

<img src="doc/images/gsc_routed.png" alt="Routed chip of run 23: pad ring, six tiles in the east column, u_seg, u_cmat and u_ring in the west column" width="320">

The picture is the routed chip of run 23 (`scripts/layout_picture.tcl`, as
`make picture` runs it, drawn from run 23's `build/gsc/final.odb`).

## Status

Release 1.4 is signed off. It carries three repairs in one layout run: a
segment write no longer holds the parser behind the events before it, a late
event aborts the sorts that its filing would abort where their drop has not
been read, and the tile's sign-off holds the vertex banks' read data to the
kit's 0.064 pF. The chip is built from the frozen sources patched by
`eco/single_cell_mode.patch` and `eco/release14_repairs.patch` (`make src`),
with single-cell sort mode as in release 1.3, and signed off with
`signoff/gsc.toml`.

Run 23 was one `make signoff THREADS=8 RECORD=1` from an empty folder in a
clean clone of commit `45f6ca4` (`runs/r23_release14.rst`): SIGNOFF PASS at
`ecu` (27 checks) and `gsc` (29 checks), and every own measurement passed.
`signoff run --release` then gave SIGNOFF PASS for both on the same build,
and `make handoff` built and read back the chip's 22 views. Release 1.4 is
the commit that holds run 23's records; its flow and design files are those
of `45f6ca4`.

| Item | State |
| --- | --- |
| Specification, interface specification, pad list, board timing sheet, integration notes, hand-off guide, review record | written (`doc/`); release 1.4's rules in the interface specification (Input rate, Drop timeline), review DR-48 to DR-50; pad list, board timing sheet and hand-off tables generated from run 23 |
| RTL, 12 units and the tile, `N_ECU` = 6 | frozen sources at `1b2cbec`, changed by the two patches in `eco/` |
| Testbench and reference model, 12 runs | all pass on the patched sources (16 of 16 items, run 23); the new tests of release 1.4 fail on release 1.3's RTL |
| Tile | SIGNOFF PASS with `--release` (run 23), read data held to 0.064 pF |
| Chip | SIGNOFF PASS with `--release` (run 23); own measurements all pass |
| CI (`.ci/run` in a clean clone, empty HOME) | 28 passed, 0 failed in 9 min 16 s at commit `45f6ca4` and in 9 min 17 s at `8047fc7`; later commits change documents only |

## Release 1.4

What changed against the release 1.3 chip (run 21, the ECO chip) in run 23
(`runs/r23_release14.rst`):

| Figure | Release 1.3, ECO chip (run 21) | Release 1.4 (run 23) |
| --- | --- | --- |
| Event 33 cycles behind an eight-word segment write | 135.7 cycles, `RATE_ERRORS` counted | 112 cycles, no error |
| Drop of a sort with a late event of another class in it | charged | aborted, abort record sent |
| Tile read-data capacitance limit at sign-off | 0.3 pF (listed exception) | 0.064 pF, worst 14.03 fF |
| Setup, func, slow | +0.154 ns | +0.416 ns |
| Hold, func, fast | +0.019 ns | +0.033 ns |
| Chip cells, buffers and ties aside | 16,489 at synthesis | 16,759 |
| Cell area | 496,516 um2 | 531,175 um2 |
| Power (workload, typical) | 67.92 mW | 68.56 mW |
| Flops' clock skew at slow, func / shift (own, flat) | 0.501 / 0.525 ns | 0.575 / 0.575 ns |
| Insertion delay, flops (own, flat) | at most 2.786 ns | at most 2.809 ns |
| Hold cell area (own) | 0.60% (184 cells) | 0.71% (232 cells) |
| Scan chains | 1,829, 1,830, 1,833, 1,828 | 1,915, 1,915, 1,915, 1,916 |

The cell area grew by the segment queue's flops and their logic (the scan
chains hold 341 flops more). The flops' skew, 0.575 ns against 0.6 ns,
has the least margin of the own measurements.

Release note. Fixed: a write of segment words executes in up to 17 cycles
after its last word and no longer holds the parser behind earlier events;
up to eight segment words wait for their place in the event order
(interface specification, Input rate). In the case of a write between two
events 33 cycles apart, the second event's record now comes 112 cycles
after its last word (135.7 before) with no `RATE_ERRORS` count; the five
cycles over an undisturbed event are the write's own execution. Fixed: a
late event aborts the sorts that its filing would abort in slots whose drop
has not been read (interface specification, Drop timeline), so such a drop
is no longer charged with a cell of another class in it. The tile's
sign-off now holds the bank read data to 0.064 pF (worst routed load 14 fF).
Known open items: three mutants survive the bench, within the bars
(`runs/r23_release14.rst`). The review rows are DR-48 to DR-50.

## Release 1.3

Release 1.3, superseded by release 1.4, added single-cell sort mode as a
functional ECO on release 1.2's routed database, signed off on run 21 at
commit `02235a0` (`runs/r21_release13.rst`; records at `7bffa7b`). The ECO
stage's bad case `eco1-place-bad` did not fail as it must; it is not
run since.

## Release 1.2

Release 1.2, superseded, is commit `88fdb85`: the commit `645f388`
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

Release 1.1 (run 15) and release 1.0 (run 13) are
superseded.

## Targets and measured figures

Figures come from run 23 (one `make signoff THREADS=8 RECORD=1` in a clean
clone of commit `45f6ca4`; tile and chip signed off with `signoff`). Timing
is sign-off's, from extracted parasitics, with 5% OCV and 0.3 ns setup
uncertainty, unless marked as the flat own measurement.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Event interval | 32 cycles | 32, purity and single-cell mode | 23, bench `workload`, `+test=single_cell` |
| Latency, last word to record | 136 cycles | 128, both modes; 112 behind an eight-word segment write (`+test=config`) | 23, same runs |
| Events dropped in the workload | 0 | 0 | 23 |
| Cells, all levels | about 31,000 | 34,753 (chip 16,759, buffers and ties aside) | 23 |
| SRAM macros | 11 in the plan | 9: the plan's 11 assume 8 tiles; the cell count set `N_ECU` to 6, so 6 tile SRAMs and 3 chip SRAMs | 23 |
| Chip setup, slow (sign-off) | 0 | +0.416 ns func; +4.492 ns shift (output) | 23 |
| Chip hold, all corners and modes (sign-off) | 0 | func +0.033 ns fast, +0.112 ns slow; shift +0.033 ns fast, +0.135 ns slow | 23 |
| Tile setup and hold (sign-off) | 0 | +0.386 ns, +0.078 ns | 23 |
| Tile read data, capacitance (sign-off) | 0.064 pF (Liberty) | 14.03 fF at worst | 23 |
| Flat timing across both levels (own) | 0 | 42 of 42 items pass in each mode and corner | 23 |
| Forwarded outputs | 3.5 ns setup, 1.0 ns hold at the board | pass at every corner (board timing sheet; 5.037 ns setup and 2.380 ns hold offered at slow on the result bus) | 23 |
| Port skew, shift (sign-off) | 1.2 ns | 0.297 ns slow | 23 |
| Insertion delay, flops (own, flat) | 3.5 ns | func 2.234 to 2.809 ns slow, 0.960 to 1.240 ns fast; shift the same | 23 |
| Insertion delay, SRAM clock pins | 3.5 ns | 2.395 to 2.762 ns slow, 1.057 to 1.226 ns fast | 23 |
| Skew, flops, func | 0.6 ns | 0.575 ns slow, 0.280 ns fast | 23 |
| Skew, flops, shift | 0.6 ns | 0.575 ns slow, 0.280 ns fast | 23 |
| Skew, SRAM clock pins | 0.6 ns | 0.366 ns slow, 0.169 ns fast | 23 |
| Electrical (sign-off: slew, capacitance, fanout) | Liberty and SDC | 19 of 19 items pass at each level | 23 |
| Antenna (sign-off), tile inputs included | 0 nets | 0 nets | 23 |
| Static IR drop, tile plus chip at its pins (own) | 3% | tiles 0.486% at worst (VSS); chip's own worst 0.627% (VSS, 7.53 mV), as sign-off reads it | 23 |
| DC current density (own) | DCCURRENTDENSITY | 44 of 44 layers and nets within their limits | 23 |
| Hold cell area (own, from each stage's record) | 8% of cell area | chip 0.71% (232 cells), tile 3.33% (152) | 23 |
| Die sizing (own utilization check) | 53% of the freeze figure or the pad ring, die fixed at freeze | die 2,427 um square; freeze figure 53.21% of the core (53% binds); routed chip 62.3% with the tiles by outline, 54.8% by contents (figures without a verdict) | 23 |
| Pinout and pad list against the interface specification (own) | 80 pins | 222 items pass | 23 |
| Scan chains | 4, within 5% | 1,915, 1,915, 1,915, 1,916 | 23 |
| Scan flush (own) | every chain | tile 572 of 572; chip 4 of 4 chains | 23 |
| Router DRC markers, sign-off DRC | 0 | tile 0, chip 0 | 23 |
| Die and wires on TopMetal1 and TopMetal2 (sign-off goals) | 2,427 um square, 0 um | 5,890,329 um2, 0 um, 0 um | 23 |
| Global-route overflow | 0 | 0 | 23 |
| Power (workload, typical) | | 68.6 mW (pads 28.5 mW, SRAMs and tiles 25.3 mW) | 23 |

`make signoff` took, in run 23, 273 s for the tile from synthesis to its
views, 1,966 s for the chip, 184 s for the tile's sign-off, 1,602 s for the
chip's sign-off and 241 s for the measurements, at 8 threads: 71 min in
all. `signoff run --release` then took 5 min 28 s for the tile (`-j 4`,
beside the measurements) and 15 min 38 s for the chip (`-j 8`).

## RTL freeze and die

`rtl/`, `model/` and `tb/` hold the sources frozen at release 1.2 (commit
`1b2cbec` for the RTL). Every later change is a patch in `eco/`, applied in
order by `make src` to a copy under `build/src`, from which the chip is
built, simulated and signed off: `eco/single_cell_mode.patch` (release 1.3)
and `eco/release14_repairs.patch` (release 1.4). The tile's RTL has not
changed and is read in place.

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

The test command is `make test`. It copies and patches the chip's sources
(`make src`) and refuses a stale patch, then runs, at both levels, the
sign-off on the sources (`signoff run CONFIG --only lock,design,bench,mutants`,
in the background beside the flow), the four-state reset check in Icarus
(`make xcheck`) with its bad case, the tile flow to its routed views with
the flow checks and their bad cases, the tile's antenna generator on an
input that reaches no gate (`make ci-views-bad`), the scan flush of the
routed tile with its broken-chain case, the tile's timing and drop sign-off
for the measurements, every own measurement on an input that it must
refuse, the utilization check of the placed chip, `signoff run --early` on
the placed tile and the synthesized chip, the floorplan check of the placed
chip with its bad case, and the pinout and pad list of the placed chip, and
ends with a count of passed and failed tests. CI runs it through `.ci/run`.
A trial of `.ci/run` in a clean clone of commit `45f6ca4`, with an empty
HOME, gave 28 passed and 0 failed in 9 minutes 16 seconds.

`make signoff` rebuilds the tile and the chip from the sources to GDS, runs
`signoff run` on each, and runs the own measurements on the chip; it writes
a summary with each step's time and verdict to `build/signoff_all.txt`.
`make signoff RECORD=1` passes `--record` to both sign-off runs, after a
change that moves their figures; commit `runs/signoff.csv` afterwards.
`make handoff` then builds the hand-off views with their manifest.

| Target | Result |
| --- | --- |
| `make src` | the sources patched by `eco/` under `build/src` |
| `make src-patch-bad` | the copy step's bad case, a stale patch that it must refuse |
| `make synth-ecu` ... `make finish-ecu views-ecu` | tile netlist, databases `build/ecu/N_stage.odb`, `6_final.gds`, LEF and Liberty per corner from the routed tile |
| `make synth-gsc` ... `make finish-gsc` | chip netlist from `build/src` and databases `build/gsc/N_stage.odb`, `final.odb` |
| `make stream-gsc` | chip GDS with seal ring and fill, `build/gsc/final.gds` |
| `make check-gsc` | floorplan and scan targets of both placed levels |
| `make scan-flush-ecu scan-flush-gsc` | scan shift simulation of every chain |
| `make measure-flat-timing measure-clock` | flat timing and clock report across both levels, one STA session per mode and corner |
| `make measure-hold-area measure-utilization measure-ir measure-current measure-pinout` | hold cell area from each stage's record, the die against its sizing rule, summed IR drop, DC current density, pinout and pad list |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels with a manifest, each read back (`doc/handoff.rst`) |
| `make handoff-compare handoff-tables RUN=... COMMIT=...` | the chip's timing model against the flat chip, and the hand-off guide's generated tables |
| `make pad-list board-timing` | the generated tables of the pad list and the board timing sheet |
| `make picture` | the layout picture above |

The ECO stages of release 1.3 (`flow/gsc/eco1.mk`, `flow/gsc/eco_*.tcl`,
`flow/gsc/eco_cones.py`, `scripts/eco_frozen.py`) and their configuration
`signoff/gsc_eco1.toml` stay in the tree, outside the build and CI. They run
at commit `02235a0` (`make stream-gsc-eco1` there).

A stage runs again only when the content of its inputs changes.

## Documents

- `doc/spec.rst`: the GSC specification, with the pipeline, partition,
  memories, clocks and the clock budget, size, floorplan and power.
- `doc/interface.rst`: the GSC interface specification, with the pins and
  their numbers, packets, records, address map, registers and ordering rules.
- `doc/pads.rst`: the pad list, each pin's pad cell, domain and bond pad.
- `doc/board_timing.rst`: the board timing sheet for the board and the tester.
- `doc/integration.rst`: integration notes, power, package, load order and
  changes after a release.
- `doc/handoff.rst`: the hand-off views and how they are read back.
- `doc/design_review.rst`: the review record of the plan and of the closure
  runs.
- `runs/`: the table of runs, a record of each run that decided something,
  short report excerpts (`runs/excerpts/`) and sign-off's recorded figures
  (`runs/signoff.csv`).
