# GSC sort controller

GSC is a standalone sort controller for benchtop flow cytometers. It takes
event packets from the digitizer on a 16-bit bus, compensates the eight
detector parameters with an 8x8 spillover matrix, maps them to a 12-bit
display scale, tests them against up to 32 polygon, ellipse and quadrant
gates in six edge-crossing tiles, reduces the gate results to a 4-bit sort
class, and files each decision in a drop timeline that drives the deflection
charge outputs. It is built in IHP SG13G2 at 100 MHz, with nine SRAMs in an
80-pin QFP pad ring, from Verilog to layout by the team's own Yosys and
OpenROAD Tcl flow.

![Routed chip: pad ring, six tiles in the east column, u_seg, u_cmat and u_ring in the west column](doc/images/gsc_routed.png)

The picture is the routed chip of run 9 (`make picture`).

## Status

The design is not signed off. The tile is signed off (SIGNOFF PASS, run 7).
The chip has been taken once through scan, its clock tree, routing, fill and
a GDS with its seal ring (run 9), and `signoff run` has judged it. The
remaining misses are listed in `signoff/pending`, with their figures, and in
the table below.

| Item | State |
| --- | --- |
| Specification, interface specification with pin numbers, review record | written (`doc/`) |
| RTL, 12 units and the tile, `N_ECU` = 6 | frozen (see below) |
| Testbench and reference model, 11 runs | all pass at both levels, also at gate level |
| Tile: scan, tree, routing, fill, GDS, views per corner | done, SIGNOFF PASS (run 7) |
| Chip: scan (4 chains of 1,829 to 1,831 flops), trunk and tree | done (run 8) |
| Chip: routing, fill cells, seal ring, metal and active fill, GDS | done, 0 router markers (run 9) |
| Chip `signoff run`, both modes | SIGNOFF FAIL on run 9: 24 checks pass (lvs, gatesim, mutants, bench, coverage, crossings, ir at 0.58%, power 66.4 mW among them); slack, electrical, drc (12 fill markers), rtl, routing (a `tool:` item) and record are open, and equiv passes with the committed configuration |
| Chip ECO stage | written; run 9 was finished without it (see `runs/r09_chip_route.rst`) |
| Own measurements | see the table below; each fails on its bad case in `make test` |
| `make signoff`, end to end from a clean checkout | written, not yet run end to end |


## Targets and measured figures

Tile figures come from run 7 (the full `signoff run signoff/ecu.toml` at
commit `5dd01a5`). Chip figures come from run 9: the chip placed by the
flow of commit `5dd01a5`, given its tree and routed by that of commit
`7cee9f5`, with fill cells and the stream from commit `3acdaf7`, judged by
`signoff run` and the own measurements on its final layout (see
`runs/r09_chip_route.rst` for what differs from the flow of the latest
commit). Timing is sign-off's, from extracted parasitics, with 5% OCV and
0.3 ns setup uncertainty, unless marked as the flat own measurement.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Event interval | 32 cycles | 32 | bench `workload` |
| Latency, last word to record | 136 cycles | 128 | bench `workload` |
| Events dropped in the workload | 0 | 0 | bench `workload` |
| Cells, all levels | about 31,000 | 33,518 at synthesis (15,524 + 6 x 2,999) | run 1, run 5 |
| Tile setup and hold (sign-off) | 0 | +0.386 ns, +0.078 ns | run 7 |
| Tile power (workload) | | 3.65 mW a tile | run 7 |
| Chip setup, slow (sign-off) | 0 | -2.190 ns on the enable of `u_comp.u_beat_gate`, 22 of 8,520 endpoints | run 9 |
| Chip hold, all corners and modes (sign-off) | 0 | func -0.014 ns slow, -0.123 ns typical, -0.139 ns fast; shift -1.655 ns slow, -0.716 ns typical, -0.174 ns fast on the `ev_d` scan inputs; shift removal -0.927 ns slow on `rst_n` | run 9 |
| Flat timing across both levels (own) | 0 | setup -2.190 ns (the same gate enable), hold -0.139 ns func fast, -1.655 ns shift slow (`ev_d` scan inputs); every path into, inside and out of the tiles passes | run 9 |
| Forwarded outputs | 3.5 ns setup, 1.0 ns hold at the board | results pass; charge outputs -1.295 ns setup at slow | run 9 |
| Insertion delay, flops (own, flat) | 3.5 ns | 2.637 to 3.933 ns slow, 1.122 to 1.829 ns fast | run 9 |
| Insertion delay, SRAM clock pins | 3.5 ns | 2.644 to 3.441 ns slow | run 9 |
| Skew, flops | 0.6 ns | 1.296 ns slow, 0.707 ns fast | run 9 |
| Skew, SRAM clock pins | 0.6 ns | 0.797 ns slow, 0.427 ns fast | run 9 |
| Static IR drop, tile plus chip at its pins (own) | 3% | 0.45% at worst | run 9 |
| DC current density (own) | DCCURRENTDENSITY | tile within limits (Metal1 9.7%); chip: the supply wires within limits, but 1,084 of the solver's segments match no wire, so the check misses | run 7, run 9 |
| Hold-buffer area (own) | 8% of cell area | tile 3.33%; chip not measured (run 9's repair logs were overwritten) | run 7 |
| Utilization (own) | 53% | 59.8% with tiles by cells and bank, 68.2% by outline, on the first-pass core | run 9 |
| Pinout against the interface specification (own) | 80 pins | 141 items pass | run 9 |
| Scan chains | 4, within 5% | 1,831, 1,831, 1,831, 1,829 (0.11%) | run 8 |
| Scan flush (own) | every chain | tile 572 of 572; chip 4 of 4 chains on the routed netlist (261 s) | run 7, run 9 |
| Router DRC markers | 0 | tile 0, chip 0 | run 7, run 9 |
| Global-route overflow | 0 | 0 | run 9 |


## RTL freeze and die

The RTL is frozen at commit `1b2cbec` (two delay cells in each forwarded
clock, from run 8's one-corner check of the output eye). Any later RTL change
needs a reason from a report, a review or a failing test, named in its
commit.

The die is fixed at 2,427 um square (5.89 mm2) with a core of 1,751.5 x
1,746.4 um (3.06 mm2). At RTL freeze the routed chip of run 9 has 483,224
um2 of chip cells, 394,109 um2 of SRAM and six tiles of 125,027 um2 (cells
and bank), which need a 1,752 um core at 53%, above the pad ring's 1,565 um
and the macro row's 1,649 um. The first pass (runs 8 and 9) was drawn on the
earlier 1,651.2 x 1,648.1 um core in a 2,327 um die, at 59.8%. The fixed die
was placed once (global route without overflow, core WNS -0.150 ns at
placement) and passes the floorplan check; it is not yet routed.


## Using the repository

You need the installed `signoff` command, which is the project's sign-off and
the only source of a SIGNOFF PASS, Yosys with `read_slang`, OpenROAD, KLayout
with its Python module (`$PYTHON_EXE`), Verilator, Icarus Verilog and the IHP
SG13G2 kit under `$PDK_ROOT`. The flow reads the kit's platform views from
`$FLOW_HOME/platforms/ihp-sg13g2` in place.

The test command is `make test`. It runs, at both levels, the sign-off on the
sources (`signoff run CONFIG --only lock,design,bench,mutants`), the
four-state reset check in Icarus (`make xcheck`) with its bad case, the tile
flow to its routed views with the flow checks and their bad cases, the scan
flush of the routed tile with its broken-chain case, the tile's timing and
drop sign-off for the measurements, every own measurement on an input that it
must refuse, `signoff run --early` on the placed tile and the synthesized
chip, the floorplan check of the placed chip with its bad case and the
pinout of the placed chip, and ends with a count of passed and failed tests.
CI runs it through `.ci/run`. A trial of `.ci/run` in a clean clone of commit
`df06576`, with an empty HOME, gave 23 passed and 0 failed in about 31
minutes.

`make signoff` rebuilds both levels from the sources to GDS, runs `signoff
run` on the tile and then on the chip, and runs the own measurements; it
writes a summary with each step's time and verdict to `build/signoff_all.txt`.

| Target | Result |
| --- | --- |
| `make synth-ecu` ... `make finish-ecu views-ecu` | tile netlist, databases `build/ecu/N_stage.odb`, `6_final.gds`, LEF and Liberty per corner from the routed tile |
| `make synth-gsc` ... `make finish-gsc` | chip netlist and databases `build/gsc/N_stage.odb`, `final.odb` |
| `make stream-gsc` | chip GDS with seal ring and fill, `build/gsc/final.gds` |
| `make check-gsc` | floorplan and scan targets of both placed levels |
| `make scan-flush-ecu scan-flush-gsc` | scan shift simulation of every chain |
| `make measure-flat-timing measure-clock` | flat timing and clock report across both levels, one STA session per mode and corner |
| `make measure-hold-area measure-utilization measure-ir measure-current measure-pinout` | hold-buffer area, utilization, summed IR drop, DC current density, pinout |
| `make picture` | the layout picture above |

A stage runs again only when the content of its inputs changes.

## Documents

- `doc/spec.rst`: the GSC specification, with the pipeline, partition,
  memories, clocks, size, floorplan and power.
- `doc/interface.rst`: the GSC interface specification, with the pins and
  their numbers, packets, records, address map, registers and ordering rules.
- `doc/design_review.rst`: the review record of the plan.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs, a record of each run that decided something,
  short report excerpts (`runs/excerpts/`) and sign-off's recorded figures
  (`runs/signoff.csv`).
