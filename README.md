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

<img src="doc/images/gsc_routed.png" alt="Routed chip of run 25: pad ring, six tiles in the east column, u_seg, u_cmat and u_ring in the west column" width="320">

The picture is the routed chip of run 25 (`scripts/layout_picture.tcl`, as
`make picture` runs it, drawn from run 25's `build/gsc/final.odb`).

## Status

Release 1.5 is signed off. A late event now leaves its cell in its slot
where the slot's drop has not been read, so a sort filed after it in the
next drop is aborted when the late cell breaks its purity, as a filed cell
would. The timing ECO rounds now also rebalance the clock trees on the
routed chip. The chip is built from the frozen sources patched by
`eco/single_cell_mode.patch`, `eco/release14_repairs.patch` and
`eco/release15_late_cell.patch` (`make src`) and signed off with
`signoff/gsc.toml`.

Run 25 was one `make signoff THREADS=8 RECORD=1` from an empty folder in a
clean clone of commit `9b64819` (`runs/r25_release15.rst`): SIGNOFF PASS at
`ecu` (27 checks) and `gsc` (29 checks), and every own measurement passed.
`signoff run --release` then gave SIGNOFF PASS for both on the same build,
and `make handoff` built and read back the chip's 22 views. Release 1.5 is
the commit that holds run 25's records; its flow and design files are those
of `9b64819`.

| Item | State |
| --- | --- |
| Specification, interface specification, pad list, board timing sheet, integration notes, hand-off guide, review record | written (`doc/`); the late-cell rule in the interface specification (Drop timeline), review DR-49 and DR-51; pad list, board timing sheet and hand-off tables generated from run 25 |
| RTL, 12 units and the tile, `N_ECU` = 6 | frozen sources at `1b2cbec`, changed by the three patches in `eco/` |
| Testbench and reference model, 12 runs | all pass on the patched sources (16 of 16 items, run 25); the new tests of release 1.5 fail on release 1.4's RTL |
| Tile | SIGNOFF PASS with `--release` (run 25) |
| Chip | SIGNOFF PASS with `--release` (run 25); own measurements all pass |
| CI (`.ci/run` in a clean clone, empty HOME) | 28 passed, 0 failed in 6 min 39 s at commit `be54607`; later commits change documents only |

## Release 1.5

What changed against release 1.4 (run 23) in run 25
(`runs/r25_release15.rst`):

| Figure | Release 1.4 (run 23) | Release 1.5 (run 25) |
| --- | --- | --- |
| Sort filed in the drop after a late cell of another class, inside the phase window | status 0, drop charged | status 1, drop uncharged |
| Setup, func, slow | +0.416 ns | +0.445 ns |
| Hold, worst | +0.033 ns (func, fast) | +0.034 ns (func, slow, an event input) |
| Chip cells, buffers and ties aside | 16,759 | 16,832 |
| Cell area | 531,175 um2 | 533,490 um2 |
| Power (workload, typical) | 68.56 mW | 68.54 mW |
| Flops' clock skew at slow, func / shift (own, flat) | 0.575 / 0.575 ns | 0.511 / 0.529 ns |
| Insertion delay, flops (own, flat) | at most 2.809 ns | at most 2.783 ns |
| Hold cell area (own) | 0.71% (232 cells) | 1.28% (419 cells) |
| Event inputs' hold slack at slow (board timing sheet) | 0.112 ns | 0.034 ns |
| Scan chains | 1,915, 1,915, 1,915, 1,916 | 1,915, 1,915, 1,915, 1,916 |

Run 24, the trial build of the repaired RTL, routed and signed off but
missed the own clock report (0.857 ns of skew against 0.6 ns), since the
tree stage balances by the placement estimate. Each ECO round now measures
the flops on the extracted parasitics and moves the clock gates and tree
buffers whose flops lie outside a 0.52 ns window (GSC specification,
Clocks, resets and modes; review DR-51). The hold cells grew with those
moves. The event inputs' hold at slow came to 0.034 ns, the least margin of
the release.

Release note. Fixed: a late event leaves its cell in its own slot where
that slot's drop has not been read (interface specification, Drop
timeline). The slot's phase range takes in the late event's phase in every
case, and an empty slot takes a late cell of the event's key, which later
filings test as a sort of that key and which is never charged. A sort
filed in the next drop within the phase window of a late cell of another
class is now reported with status 1, and its drop passes uncharged. Known open items: three mutants survive
the bench, within the bars, and a review draw with another seed found more
(`runs/r25_release15.rst`). The review rows are DR-49 and DR-51.

## Release 1.4

Release 1.4, superseded by release 1.5, repaired segment writes, late
events in slots whose drop had not been read, and the tile's read-data
capacitance limit in one layout run, signed off on run 23 at commit
`45f6ca4` (`runs/r23_release14.rst`; records at `8047fc7`). In the case of
a write between two events 33 cycles apart, the second event's record comes
112 cycles after its last word (135.7 before), with no `RATE_ERRORS` count.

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

Figures come from run 25 (one `make signoff THREADS=8 RECORD=1` in a clean
clone of commit `9b64819`; tile and chip signed off with `signoff`). Timing
is sign-off's, from extracted parasitics, with 5% OCV and 0.3 ns setup
uncertainty, unless marked as the flat own measurement.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Event interval | 32 cycles | 32, purity and single-cell mode | 25, bench `workload`, `+test=single_cell` |
| Latency, last word to record | 136 cycles | 128, both modes; 112 behind an eight-word segment write (`+test=config`) | 25, same runs |
| Events dropped in the workload | 0 | 0 | 25 |
| Cells, all levels | about 31,000 | 34,826 (chip 16,832, buffers and ties aside) | 25 |
| SRAM macros | 11 in the plan | 9: the plan's 11 assume 8 tiles; the cell count set `N_ECU` to 6, so 6 tile SRAMs and 3 chip SRAMs | 25 |
| Chip setup, slow (sign-off) | 0 | +0.445 ns func; +4.480 ns shift (output) | 25 |
| Chip hold, all corners and modes (sign-off) | 0 | func +0.045 ns fast, +0.034 ns slow; shift +0.043 ns fast, +0.196 ns slow | 25 |
| Tile setup and hold (sign-off) | 0 | +0.386 ns, +0.078 ns | 25 |
| Tile read data, capacitance (sign-off) | 0.064 pF (Liberty) | 14.03 fF at worst | 25 |
| Flat timing across both levels (own) | 0 | 42 of 42 items pass in each mode and corner | 25 |
| Forwarded outputs | 3.5 ns setup, 1.0 ns hold at the board | pass at every corner (board timing sheet; 5.378 ns setup and 2.150 ns hold offered at slow on the result bus) | 25 |
| Port skew, shift (sign-off) | 1.2 ns | 0.313 ns slow | 25 |
| Insertion delay, flops (own, flat) | 3.5 ns | func 2.254 to 2.765 ns slow, 0.942 to 1.198 ns fast; shift 2.254 to 2.783 ns slow, the same fast | 25 |
| Insertion delay, SRAM clock pins | 3.5 ns | 2.449 to 2.730 ns slow, 1.034 to 1.170 ns fast | 25 |
| Skew, flops, func | 0.6 ns | 0.511 ns slow, 0.256 ns fast | 25 |
| Skew, flops, shift | 0.6 ns | 0.529 ns slow, 0.256 ns fast | 25 |
| Skew, SRAM clock pins | 0.6 ns | 0.281 ns slow, 0.136 ns fast | 25 |
| Electrical (sign-off: slew, capacitance, fanout) | Liberty and SDC | 19 of 19 items pass at each level | 25 |
| Antenna (sign-off), tile inputs included | 0 nets | 0 nets | 25 |
| Static IR drop, tile plus chip at its pins (own) | 3% | tiles 0.485% at worst (VSS); chip's own worst 0.563% (VSS, 6.75 mV), as sign-off reads it | 25 |
| DC current density (own) | DCCURRENTDENSITY | 44 of 44 layers and nets within their limits | 25 |
| Hold cell area (own, from each stage's record) | 8% of cell area | chip 1.28% (419 cells), tile 3.33% (152) | 25 |
| Die sizing (own utilization check) | 53% of the freeze figure or the pad ring, die fixed at freeze | die 2,427 um square; freeze figure 53.21% of the core (53% binds); routed chip 62.3% with the tiles by outline, 54.9% by contents (figures without a verdict) | 25 |
| Pinout and pad list against the interface specification (own) | 80 pins | 222 items pass | 25 |
| Scan chains | 4, within 5% | 1,915, 1,915, 1,915, 1,916 | 25 |
| Scan flush (own) | every chain | tile 572 of 572; chip 4 of 4 chains | 25 |
| Router DRC markers, sign-off DRC | 0 | tile 0, chip 0 | 25 |
| Die and wires on TopMetal1 and TopMetal2 (sign-off goals) | 2,427 um square, 0 um | 5,890,329 um2, 0 um, 0 um | 25 |
| Global-route overflow | 0 | 0 | 25 |
| Power (workload, typical) | | 68.5 mW (pads 28.5 mW, SRAMs and tiles 25.3 mW) | 25 |

`make signoff` took, in run 25, 311 s for the tile from synthesis to its
views, 2,554 s for the chip, 196 s for the tile's sign-off, 1,421 s for the
chip's sign-off and 193 s for the measurements, at 8 threads: 78 min in
all. `signoff run --release` then took 4 min 22 s for the tile (`-j 4`)
and 13 min 14 s for the chip (`-j 8`), beside each other.

## RTL freeze and die

`rtl/`, `model/` and `tb/` hold the sources frozen at release 1.2 (commit
`1b2cbec` for the RTL). Every later change is a patch in `eco/`, applied in
order by `make src` to a copy under `build/src`, from which the chip is
built, simulated and signed off: `eco/single_cell_mode.patch` (release 1.3),
`eco/release14_repairs.patch` (release 1.4) and
`eco/release15_late_cell.patch` (release 1.5). The tile's RTL has not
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
A trial of `.ci/run` in a clean clone of commit `be54607`, with an empty
HOME, gave 28 passed and 0 failed in 6 minutes 39 seconds.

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

The ECO stages of release 1.3 (`flow/gsc/eco1.mk`, `flow/gsc/eco_{function,generic,place,timing}.tcl`,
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
