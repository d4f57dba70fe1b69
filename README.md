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

The picture is the routed chip of run 10 (`make picture`, drawn from run 10's
final database).

## Status

The design is not signed off. The tile is signed off (SIGNOFF PASS, runs 7
and 10). The chip was rebuilt from a clean clone by `make signoff` in run 10,
on the fixed die, and `signoff run` judged it SIGNOFF FAIL: 23 checks pass,
and what remains is one setup endpoint (-0.256 ns), the shift mode's port
skew (1.603 ns against 1.2 ns), SRAM pin and clock fanout limits, a `tool:`
item and the record, each in `signoff/pending`. Four failing checks (rtl,
drc, slack, clocks) also name pending rows of run 9 that nothing fails under
any more; those rows are removed. A re-run of slack, clocks, electrical and
record on run 10's layout with the new list (`--only`, so SIGNOFF PARTIAL)
reads each of the four OPEN, with every miss under its row. An ECO that
mended the clock tree on run
10's routed database (run 11) did not finish its global route and was
stopped; the committed flow rebuilds run 10.

| Item | State |
| --- | --- |
| Specification, interface specification with pin numbers, review record | written (`doc/`) |
| RTL, 12 units and the tile, `N_ECU` = 6 | frozen at `1b2cbec` (see below) |
| Testbench and reference model, 11 runs | all pass at both levels, also at gate level |
| Tile: scan, tree, routing, fill, GDS, views per corner | SIGNOFF PASS (run 7, and again from the clean build of run 10) |
| Chip: scan (4 chains of 1,828 to 1,829 flops), trunk, tree with arrival balancing | done (run 10) |
| Chip: routing, ECO, fill cells, seal ring, metal and active fill, GDS | done, 0 router markers, no global-route overflow (run 10) |
| Chip `signoff run`, both modes | SIGNOFF FAIL on run 10: 23 checks pass (lvs, equiv, gatesim, mutants, bench, coverage, crossings, antenna, ir at 0.52%, power 66.2 mW among them); drc (0 markers) and rtl pass every item of their own and failed only on run 9's pending rows, now removed; open: setup -0.256 ns on one endpoint, shift port skew 1.603 ns, electrical (SRAM pin slew and capacitance, one clock buffer's fanout of 16), routing top_layer (a `tool:` item) and record |
| Chip ECO with clock mending (test clock tap, fanout split, repair_design) | run 11: stopped after 70 minutes of incremental global route; taken out of the flow |
| `make signoff`, end to end from a clean clone | run 10: 2 h 40 min of build, sign-off and measurements at 8 threads, in two parts (see `runs/r10_chip_closure.rst`) |
| Own measurements | see the table below; each fails on its bad case in `make test` |


## Targets and measured figures

Tile figures come from run 10's clean build, whose tile is the same as run
7's (same netlist; sign-off's figures equal). Chip figures come from run 10:
a clean clone of commit `9ee8fd8` built the chip through routing, and the
ECO, finish and stream stages of commit `09b7662` (whose earlier stages are
unchanged) finished it; `signoff run` and the own measurements judged that
final layout. Timing is sign-off's, from extracted parasitics, with 5% OCV
and 0.3 ns setup uncertainty, unless marked as the flat own measurement.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Event interval | 32 cycles | 32 | bench `workload` |
| Latency, last word to record | 136 cycles | 128 | bench `workload` |
| Events dropped in the workload | 0 | 0 | bench `workload` |
| Cells, all levels | about 31,000 | 33,482 (sign-off's count over both levels; the chip 16,485 at synthesis) | run 10 |
| Tile setup and hold (sign-off) | 0 | +0.386 ns, +0.078 ns | run 10 |
| Tile power (workload) | | 3.65 mW a tile | run 10 |
| Chip setup, slow (sign-off) | 0 | -0.256 ns, 1 of 8,514 endpoints (`u_cfg.order_head[1]` to `dcfg_rdata[2]`); shift +3.805 ns | run 10 |
| Chip hold, all corners and modes (sign-off) | 0 | func +0.022 ns fast, +0.158 ns slow; shift +0.022 ns fast, +0.052 ns slow | run 10 |
| Flat timing across both levels (own) | 0 | setup -0.256 ns (the same endpoint); every path into, inside and out of the tiles passes | run 10 |
| Forwarded outputs | 3.5 ns setup, 1.0 ns hold at the board | pass at every corner | run 10 |
| Port skew, shift (sign-off) | 1.2 ns | 1.603 ns: the input domain's flops at 1.929 ns against a mean of 3.532 ns | run 10 |
| Insertion delay, flops (own, flat) | 3.5 ns | 2.942 to 4.823 ns slow, 1.245 to 2.011 ns fast | run 10 |
| Insertion delay, SRAM clock pins | 3.5 ns | 2.617 to 4.560 ns slow, 1.109 to 1.877 ns fast | run 10 |
| Skew, flops | 0.6 ns | 1.882 ns slow, 0.765 ns fast | run 10 |
| Skew, SRAM clock pins | 0.6 ns | 1.943 ns slow, 0.768 ns fast | run 10 |
| Static IR drop, tile plus chip at its pins (own) | 3% | 0.47% at worst (VSS, 5.6 mV) | run 10 |
| DC current density (own) | DCCURRENTDENSITY | 44 of 44 layers and nets within their limits, both levels | run 10 |
| Hold-buffer area (own) | 8% of cell area | tile 3.33%; chip: the check refuses its count (888 hold-named cells against 422 that the repair logs report); counted directly, 890 cells and 14,617 um2, 2.97% | run 10 |
| Utilization (own) | 53% | 61.0% with the tiles by outline, 53.5% with each tile by its cells and bank | run 10 |
| Pinout against the interface specification (own) | 80 pins | 141 items pass | run 10 |
| Scan chains | 4, within 5% | 1,829, 1,829, 1,829, 1,828 (0.05%) | run 10 |
| Scan flush (own) | every chain | tile 572 of 572; chip 4 of 4 chains on the routed netlist (191 s) | run 10 |
| Router DRC markers, sign-off DRC | 0 | tile 0, chip 0 | run 10 |
| Global-route overflow | 0 | 0 | run 10 |
| Power (workload, typical) | | 66.2 mW (pads 28.2 mW, SRAMs 25.3 mW) | run 10 |


## RTL freeze and die

The RTL is frozen at commit `1b2cbec` (two delay cells in each forwarded
clock, from run 8's one-corner check of the output eye). Any later RTL change
needs a reason from a report, a review or a failing test, named in its
commit. Run 10 changed synthesis, not the RTL: state machines keep the RTL's
encoding, and the chip's adders take a prefix carry.

The die is fixed at 2,427 um square (5.89 mm2) with a core of 1,751.5 x
1,746.4 um (3.06 mm2). At RTL freeze the routed chip of run 9 had 483,224
um2 of chip cells, 394,109 um2 of SRAM and six tiles of 125,027 um2 (cells
and bank), which need a 1,752 um core at 53%, above the pad ring's 1,565 um
and the macro row's 1,649 um. Run 10 is the first chip routed on the fixed
die: 492,858 um2 of chip cells, 61.0% with the tiles by outline and 53.5%
with each tile by its cells and bank.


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
`05312a3`, with an empty HOME, gave 23 passed and 0 failed in 29 minutes;
the later commits change documents only.

`make signoff` rebuilds both levels from the sources to GDS, runs `signoff
run` on the tile and then on the chip, and runs the own measurements; it
writes a summary with each step's time and verdict to `build/signoff_all.txt`.
In run 10 it took 4,160 s from an empty build folder through the chip's
routing and 5,412 s for the ECO, finish, stream, both sign-offs and the
measurements, at 8 threads (`runs/r10_chip_closure.rst`).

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
