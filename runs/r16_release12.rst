Run 16: release 1.2
===================

Release 1.1 (run 15) was signed off at both levels, and reading it as chip
integration would left six gaps: the tiles' pins had no antenna values, the
tile timed one nominal SPEF at every corner, SRAM pin buffers sat on tie
nets, a mutant survived on a wrong reason, the utilization check judged
nothing, and the hand-off guide quoted run 13. Each is closed at its cause
(design review record, DR-29 to DR-35), and run 16 builds release 1.2 with
one ``make signoff THREADS=8`` from an empty folder in a clean clone of
commit ``645f388``. Run 17 builds the release commit ``88fdb85``, which adds
run 16's recorded chip slack, the same way. The RTL is still the one frozen at ``1b2cbec``.

Antenna values of the tile
--------------------------

``write_abstract_lef`` writes no antenna values, so sign-off's antenna check
of the chip noted the inputs of ``ecu`` as not checked, and the chip's
``check_antennas`` and ``repair_antennas`` saw no gate behind the 276 tile
inputs. The view stage now adds the areas to the abstract
(``flow/ecu/antenna.py``, run in an OpenROAD Python session because the odb
Tcl commands cannot return them). For each pin it sums the gate area of every
input that the pin's net reaches inside the tile and the diffusion of the
pin diode or the output driver, from the cell LEF's ``ANTENNAGATEAREA`` and
``ANTENNADIFFAREA``, and writes them on the pin's Metal3 layer. It refuses a
pin whose areas are unknown, and ``make ci-views-bad`` shows it refusing an
input that reaches no gate.

Two pins worked from the tile netlist (``build/ecu/6_final.v``) and the cell
LEF:

.. list-table::
   :header-rows: 1

   * - Pin
     - Instance and pin
     - Cell
     - LEF value (um2)
   * - ``clk`` (input)
     - ``clkbuf_0_clk/A``
     - ``sg13g2_buf_8``
     - gate 0.7254
   * - 
     - ``delaybuf_14_clk/A``
     - ``sg13g2_buf_8``
     - gate 0.7254
   * - 
     - ``antenna_clk/A``
     - ``sg13g2_antennanp``
     - diffusion 2.0154
   * - 
     - Sum
     - 
     - gate 1.4508, diffusion 2.0154
   * - ``cfg_busy`` (output)
     - ``output46/X``
     - ``sg13g2_buf_2``
     - diffusion 0.7068

The generator wrote the same figures (``ANTENNAGATEAREA 1.4508 LAYER Metal3``
and ``ANTENNADIFFAREA 2.0154 LAYER Metal3`` on ``clk``, ``ANTENNADIFFAREA
0.7068 LAYER Metal3`` on ``cfg_busy``), on 72 pins in all (46 inputs). No
tile input reaches the bank directly, since every input passes a buffer.

To decide on the pin diodes, run 15's chip DEF was read with the new
abstract and OpenROAD's ``check_antennas`` was run on it twice:

.. list-table::
   :header-rows: 1

   * - Tile abstract
     - Tile inputs counted
     - Nets over a limit
   * - Run 15, no antenna values
     - 0 of 276
     - 0 (tile pins not checked)
   * - With the pin diodes' diffusion
     - 276 of 276
     - 0
   * - Without it, as if the tile had no pin diodes
     - 276 of 276
     - 9 (Metal4 cumulative ratio 200.1 to 1,167.7)

The worst was ``g_unit[3]``'s ``scan_in`` at 1,167.7, whose only gate is a
hold delay cell of 0.1092 um2. The diode raises the allowed ratio to about
40,000, of which the worst net uses 2.9%, so the pin diodes stay (46 a tile,
about 250 um2). OpenROAD's checker takes the largest entry whatever its
layer, so the ``LAYER`` keyword changed none of these counts.

Tile parasitics per corner
--------------------------

The tile's route, finish and view sessions read the nominal SPEF into both
corners, where sign-off reads the wire capacitance at 1.12 times nominal at
slow and 0.88 at fast. ``flow/parasitics.tcl`` now writes each corner's copy
for both levels, as the chip's flow already did, and each view session reads
its own corner's copy. The tile's layout is the same as run 15's (same cell
counts and area, 0 markers), so sign-off's own figures of the tile do not
move, and the tile's route report now reads them:

.. list-table::
   :header-rows: 1

   * - Tile, worst slack (ns)
     - Route report, run 15
     - Route report, run 16
     - Sign-off, runs 15 and 16
   * - Setup, slow
     - +0.549
     - +0.386
     - +0.386
   * - Hold, slow
     - +0.169
     - +0.178
     - +0.178
   * - Setup, fast
     - +1.621
     - +1.661
     - +1.667
   * - Hold, fast
     - +0.081
     - +0.078
     - +0.078

The views moved with it. Over the tables of every arc, the largest value
rose by 0.016 ns at the median and by up to 0.205 ns (``cfg_rdata[14]``) in
the slow view, and fell by 0.006 ns at the median and by up to 0.080 ns in
the fast view. The chip placed and repaired against these views, and its
flat timing (sign-off's parasitics of both levels, one session a mode and
corner) reads:

.. list-table::
   :header-rows: 1

   * - Chip, flat worst slack (ns)
     - Run 15
     - Run 16
   * - func, slow: setup / hold
     - +0.386 / +0.126
     - +0.138 / +0.053
   * - func, fast: setup / hold
     - +1.321 / +0.021
     - +1.379 / +0.025
   * - shift, slow: setup / hold
     - +4.513 / +0.133
     - +4.548 / +0.120
   * - shift, fast: setup / hold
     - +7.622 / +0.021
     - +7.655 / +0.025
   * - Into the tiles, slow: setup / hold
     - +4.985 / +0.969
     - +5.102 / +0.897
   * - Out of the tiles, slow: setup / hold
     - +2.772 / +1.254
     - +2.962 / +1.143
   * - Into the tiles, fast: setup / hold
     - +7.906 / +0.335
     - +7.986 / +0.324
   * - Out of the tiles, fast: setup / hold
     - +7.272 / +0.332
     - +7.340 / +0.297

Run 15's worst func path at slow lay inside a tile (+0.386 ns, as the tile's
own sign-off reads it). Run 16's lies inside the chip, from
``u_comp.coef[52]`` to ``u_comp.odd_wide[31]`` at +0.138 ns, where the first
ECO round left it (+0.055 ns after routing). The chip's placement and repair
took other paths once the tile views changed, and the ECO repairs to zero
slack, not to a margin.

SRAM inputs on tie nets
-----------------------

Run 15's route stage buffered 319 SRAM pins at the macro edge, 86 of them on
tie cells' nets (``A_BM``, ``A_BIST_DIN``, ``A_BIST_BM``). The route stage
and the ECO's slew buffering now leave a pin whose net a tie cell drives
alone. The tile inserts no SRAM pin buffers, so nothing is removed there.

.. list-table::
   :header-rows: 1

   * - SRAM pin buffers
     - Run 15
     - Run 16
   * - Route stage, on signal nets
     - 233
     - 239
   * - Route stage, on tie nets
     - 86
     - 0 (400 tied pins left out)
   * - ECO slew buffers
     - 2
     - 0
   * - Tile
     - 0
     - 0

The count of tied pins covers every tied SRAM input, near or far. Run 16's
placement differs a little from run 15's, so the signal-net count moved too.

Input timing in the testbench
-----------------------------

Outside test mode the bench makes the event inputs unknown from 1.0 ns after
each rising edge of ``ev_clk`` to its falling edge, 5.0 ns after it, where a
nonblocking assignment settles them. Verilator has no X, so the complement of
the word stands in. ``gsc.v:53`` (``ev_clk`` inverted at its pad) is now
caught in every functional run, and a closing test in the ``gates`` run
catches ``ecu.v:236`` with ``result_valid`` inverted.

Run 16
------

``make signoff THREADS=8`` ran from an empty folder in a clean clone of
``645f388``, with a CI trial of the same commit beside it for its first half
hour.

.. list-table::
   :header-rows: 1

   * - Step
     - Run 15
     - Run 16
   * - Tile, synthesis to views
     - 479 s
     - 656 s
   * - Chip, synthesis to GDS
     - 4,797 s
     - 4,238 s
   * - Tile sign-off
     - 386 s, SIGNOFF PASS
     - 401 s, SIGNOFF PASS
   * - Chip sign-off
     - 3,138 s, SIGNOFF PASS
     - 2,835 s, SIGNOFF FAIL (record only)
   * - Own measurements
     - 433 s, all pass
     - 399 s, all pass

The chip passed 29 checks, antenna among them with a note that names only
the kit's output pad and bond pad. Its record failed on one figure::

    FAIL  record       19 of 20 items passed, 0 s
            fail setup_slack_ns: 0.13765, recorded as 0.52463 (within 0.2)

The ECO rounds repair setup to zero slack, so the figure lands wherever the
last repaired path ends, and run 16's placement repaired other paths than
run 15's. ``signoff run signoff/gsc.toml --only slack,record --record`` on
run 16's build renewed the chip's setup and hold figures (0.137652 and
0.025201 ns); every other figure was within 2% of run 14's. Commit
``88fdb85`` holds them.

Other figures of the chip against run 15: hold +0.025 ns at fast (+0.021),
power 67.81 mW (67.45), cell area 491,940 um2 (493,793), 186 hold cells or
0.62% (204, 0.67%), shift port skew 0.240 ns (0.248), flops' clock skew at
slow 0.487 ns in func and 0.494 ns in shift (0.452 and 0.472), the test
clock re-tap predicting 0.568 ns where 0.494 ns was measured flat. The
utilization check passed the die (2,427 um square) and the core (freeze
figure at 53.21%).

Release and hand-off
--------------------

On run 16's build, with the renewed record, ``signoff run --release`` gave
SIGNOFF PASS at both levels: 28 checks at the tile (record 19 of 19, 10
minutes at 4 threads) and 30 at the chip (record 20 of 20, 36 minutes at 4
threads, beside the hand-off and run 17's build). The lock check reads N/A
in a clone that has no locked folder beside it; ``signoff lock`` in the
working checkout passed. ``make handoff`` wrote the 22 views from an empty
folder and read all 23 lines back, ``make handoff-check-bad`` and ``make
handoff-tables-bad`` failed as they must, ``make handoff-compare`` timed the
model against the flat chip at slow and fast, and ``make handoff-tables``
wrote the guide's tables. The board timing tables, the pad list and the
layout pictures were generated from the same build; the tile's picture came
out unchanged.

Run 17
------

Run 17 was one ``make signoff THREADS=8`` from an empty folder in a clean
clone of ``88fdb85``, the release commit, started while run 16's release
runs and hand-off were still going. It gave SIGNOFF PASS at the tile (28
checks, 327 s) and at the chip (30 checks, record 20 of 20, 2,658 s), and
every own measurement passed. Sign-off's figures and the own measurements'
PASS lines are the same as run 16's, so the documents keep run 16's
figures. The whole run took 7,820 s (tile build 632 s, chip build 3,805 s,
measurements 398 s).

Not done
--------

- A chip route without the 372 diodes beside the gates that tiles drive was
  not tried, so they stay.
- The abstract gives no ``ANTENNAPARTIALMETALAREA`` for the tile's own wire
  from pin to gate. OpenROAD's checker does not read it, and the pin diodes
  cover it.
- The interface specification states no duty cycle for ``ev_clk``, so the
  bench keeps 50%. ``gsc.v:53`` is killed by the bench's watchdog, not by a
  named check, and the Verilator runs see the complement of a word, not X.
- Sign-off's prover left ``resout.v:28`` undecided in runs 16 and 17, where
  it proved it equivalent in run 15.
- ``signoff run --release`` ran on run 16's build, not on run 17's.
