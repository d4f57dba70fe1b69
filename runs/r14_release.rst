Run 14: the test clock mux tapped by trial, and the release build
=================================================================

Run 13 signed off both levels, and one of the project's own measurements
still missed: the flops' clock skew in the scan shift mode at slow, 1.053 ns
against 0.6 ns (flat). Run 13 was also built in three parts. Run 14 takes a
second attempt at the skew and builds the release with one ``make signoff``
from an empty folder.

Cause
-----

In shift, ``test_mode`` selects ``clk`` for the ``ev_clk`` domain through the
clock mux ``u_core.u_clkrst.u_input_clock.u_mux``, so that domain's 642
flops join the register tree's 3,241 in one skew. The tree stage hung the
mux's ``A1`` on a tree net chosen against a wanted arrival of the target less
a fixed 1.1 ns for the mux and the domain's own tree. On run 13's routed chip
(sign-off's parasitics, shift, slow) those took 1.45 ns: ``A1`` at 1.804 ns,
the mux's output at 2.170 ns, the domain's flops at 2.808 to 3.253 ns, against
2.199 to 2.653 ns for the rest. The tap was 0.45 ns late by the flow's own
estimate as well, since no tree net with room lay near the wanted arrival
within the 800 um clock wire limit.

The domain's flops spread 0.445 ns on their own, with most of them late
(mean 3.158 ns, 0.35 ns above the earliest). By the tree builder's log, 576
of them sit behind the FIFO's 32 clock gates and 66 are free-running. Both
sets fit in 0.6 ns only when the domain's earliest flop lands between 2.05
and 2.35 ns, a window of 0.3 ns.

Fix
---

``flow/gsc/cts.tcl`` now taps the mux by trial. Each tree or trunk net with
room within 1,600 um is a candidate, directly when it lies within the clock
wire limit, and through a ``sg13g2_buf_16`` of the mux's own halfway. The six
nearest by estimate are each connected and timed with the placement
estimate, and the one with the least skew over both sets of flops is kept.
The input domain's flops count ``ev_route_lead`` (0.16 ns) earlier in that
sum: on run 13, the two means lay 0.890 ns apart by the placement estimate
and 0.730 ns apart in sign-off's flat timing. The clock budget report gains
the input domain in shift.

Trial D1 balanced the domain's own tree by arrival first, with the register
tree's balancing step, on run 13's placement. Its flops spread 0.769 ns
afterwards, against 0.453 ns as the tree builder left them, so that step was
taken out again.

Trial D2, on run 13's placement (the same database that run 14 built again),
timed these candidates:

.. list-table::
   :header-rows: 1

   * - Tap
     - Input domain, less 0.16 ns
     - Rest
     - Skew
   * - ``clock_trunk_4`` through a buffer
     - 2.871 to 3.324 ns
     - 2.872 to 3.292 ns
     - 0.453 ns
   * - ``clock_trunk_3`` through a buffer
     - 2.393 to 2.846 ns
     - 2.852 to 3.273 ns
     - 0.880 ns
   * - ``clkbuf_0_clock_trunk_4_net_regs`` through a buffer
     - 3.431 to 3.884 ns
     - 2.822 to 3.327 ns
     - 1.062 ns
   * - ``clock_trunk_2`` through a buffer
     - 2.000 to 2.453 ns
     - 2.862 to 3.283 ns
     - 1.283 ns
   * - ``clock_trunk_2``
     - 1.961 to 2.414 ns
     - 2.887 to 3.308 ns
     - 1.347 ns
   * - ``clock_trunk_1`` through a buffer
     - 1.780 to 2.233 ns
     - 2.853 to 3.273 ns
     - 1.493 ns

Run 13's own tree gives 1.053 ns by the same measure. Run 14's tree stage
timed six candidates of the same kind (its ranking started from fresh
parasitics) and kept the same tap, ``clock_trunk_4`` through
``clock_test_mux``, at 0.453 ns. Its budget report reads, at slow: all flops
2.666 to 3.097 ns, the input domain in shift 2.833 to 3.286 ns, all flops in
shift 0.620 ns apart before the lead is taken off.

Run 14, clean build
-------------------

A fresh clone of commit ``ee3f679`` ran ``make signoff THREADS=8 RECORD=1``
from an empty build folder, in one go.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - tile, synthesis to views
     - 458 s
     - as run 13
   * - chip, synthesis to stream
     - 4,086 s
     - route setup +0.534 ns, hold -0.020 ns (func slow); ECO round 1 on
       21 nets: setup +0.525 ns, hold +0.029 ns fast; round 2 passed the
       chip on; 0 router markers
   * - tile sign-off, ``--record``
     - 330 s
     - SIGNOFF PASS, figures as recorded before
   * - chip sign-off, ``--record``
     - 2,848 s
     - SIGNOFF PASS, 29 checks; setup +0.525 ns, hold +0.029 ns, 67.44 mW,
       493,651 um2 of cells
   * - measurements
     - about 7 minutes
     - all pass except the shift mode's clock skew at slow

The own clock report (flat, sign-off's parasitics) read the flops in shift at
slow from 2.231 to 2.843 ns: 0.612 ns of skew against 0.6 ns, down from
1.053 ns. The input domain lay 0.291 ns after the rest by the means (flow
extraction: 2.395 to 2.843 ns against 2.231 to 2.693 ns), where the
placement estimate had put it 0.295 ns after. For this tap, through a buffer
of its own and two 450 um wires, routing brought the domain no nearer: the
0.16 ns lead came from run 13's single 766 um wire, which the placement
estimate overstates. The placement estimate cannot place the domain within
the 0.3 ns window, and the candidates lie about 0.25 ns apart.
Every other figure passes: func skew 0.461 ns slow and 0.234 ns fast, shift
0.291 ns fast, SRAM pins 0.192 and 0.077 ns, flat timing 42 of 42 in each
mode and corner, hold cells 0.65% (chip, 198) and 3.33% (tile), current
density, pinout, scan flush of all four chains, the four-state check.

Fix, third attempt: re-tap on the routed chip
---------------------------------------------

The first ECO round now measures both sets of flops on the extracted
parasitics (``flow/gsc/eco_clock.tcl``). Above 0.55 ns it predicts each
trunk or tree net with room within 1,600 um from its timed output arrival,
the mux buffer's timed delay (0.149 ns) and the present wires' delay per um
(0.00004 ns), moves ``clock_test_mux`` onto the best, halfway to the mux,
and routes its old and new nets again with the round's hold repair.

Trial D3 on run 14's routed chip (``8_eco.odb``, one such round at 4
threads, 1,914 s):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - D3
   * - Tap
     - ``clock_trunk_4`` (hub)
     - ``clock_trunk_3``, 1,202 um from the mux
   * - Mux input, slow (flow extraction)
     - 1.427 ns
     - 1.293 ns (1.174 ns predicted)
   * - Input domain, slow
     - 2.395 to 2.843 ns
     - 2.267 to 2.715 ns
   * - Rest of the chip's flops, slow
     - 2.231 to 2.693 ns
     - 2.282 to 2.735 ns
   * - Skew over both (chip flops, flow extraction)
     - 0.612 ns
     - 0.468 ns (0.550 ns predicted)
   * - Setup, hold (flow, all scenes)
     - +0.525 ns, +0.029 ns
     - +0.520 ns, +0.031 ns; 10 hold buffers, 101 nets routed again,
       0 router markers

The prediction missed in both directions: the mux input moved by 0.134 ns
where 0.253 ns was predicted, and the rest came 0.05 ns later, which fits
the load added on ``clock_trunk_3``, whose net also feeds the hub and the
tiles' branches (not traced further). The result
still lands inside the window. D3 was measured with the flow's extraction
only and the tile flops left out; the run below measures it at sign-off.

Run 15, the release build
-------------------------

A fresh clone of commit ``2c7d585`` (the re-tap in the first ECO round, and
run 14's recorded figures in ``runs/signoff.csv``) ran ``make signoff
THREADS=8`` from an empty build folder, in one go. Placement, the tree and
routing came out as in run 14. The first ECO round read 0.625 ns (tiles by
their pins and trees), moved ``clock_test_mux`` to ``clock_trunk_3``
(0.548 ns predicted), buffered two SRAM inputs near their slew limit,
repaired hold and routed 99 nets again; the second round passed the chip on.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - tile, synthesis to views
     - 479 s
     - as run 14
   * - chip, synthesis to stream
     - 4,797 s
     - route 2,512 s, setup +0.534 ns, hold -0.020 ns (func slow); ECO
       round 1 1,295 s: setup +0.517 ns, hold +0.021 ns fast, 0 router
       markers; round 2 passed the chip on
   * - tile sign-off
     - 386 s
     - SIGNOFF PASS, 28 checks
   * - chip sign-off
     - 3,138 s
     - SIGNOFF PASS, 30 checks, record 20 of 20 within 2% of run 14's
       figures; setup +0.517 ns, hold +0.021 ns, 67.45 mW, 493,793 um2 of
       cells, drc 0, electrical 19 of 19, shift port skew 0.248 ns
   * - measurements
     - 433 s
     - all pass: flat timing 42 of 42 in each mode and corner, the clock
       report in both modes at both corners, hold cells 0.67% (chip, 204)
       and 3.33% (tile), utilization, summed IR, current density 44 of 44,
       pinout 222 items, scan flush of all four chains and the tile's, the
       four-state check

.. list-table:: Shift mode at slow, flat (sign-off's parasitics)
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 14
     - Run 15
   * - Flops, all levels
     - 2.199 to 3.253 ns
     - 2.231 to 2.843 ns
     - 2.262 to 2.734 ns
   * - Skew (own clock report, at most 0.6 ns)
     - 1.053 ns
     - 0.612 ns
     - 0.472 ns
   * - Test clock mux's tap
     - ``clkbuf_2_1_0`` of the register tree, by estimate
     - ``clock_trunk_4`` through ``clock_test_mux``, by trial at placement
     - ``clock_trunk_3`` through ``clock_test_mux``, re-tapped in the ECO

``signoff run --release`` then ran at both levels on run 15's build in the
same clone: SIGNOFF PASS, 28 checks at the tile (record 19 of 19) and 30 at the chip (record 20 of 20, within 2% of the recorded figures).

Not done or not checked
-----------------------

- The re-tap predicts its effect only roughly: in run 15 it predicted
  0.548 ns and the flat report read 0.472 ns, and in D3 the mux input moved
  by about half the predicted amount. It acts only on the mux's own buffer,
  with candidates about 0.25 ns apart, so a layout whose window is narrower
  than that could still miss.
- Balancing the input domain's own tree (D1) made it worse and was dropped;
  its 0.448 ns of internal spread at slow (func) is left as the tree builder
  made it.
- ``ev_route_lead`` (0.16 ns, from run 13) misjudged run 14 by the whole
  amount; the tree stage's trial keeps it, and the ECO's re-tap corrects
  the result.
- The tile still reads its one SPEF into both corners (+0.386 ns of setup at
  sign-off).
- The SRAM pin buffers also sit on the tie nets of the mask inputs
  (``A_BM``), where they do nothing useful.
