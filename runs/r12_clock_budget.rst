Run 12: a budgeted clock tree, per-corner parasitics and a two-round ECO
========================================================================

Run 10 left the chip at SIGNOFF FAIL with its flops at 2.94 to 4.82 ns of
insertion delay (1.88 ns of skew), one setup miss of -0.256 ns that the
flow had read at +0.377 ns, SRAM pins over their slew and capacitance
limits and a clock root over the fanout limit. Run 12 first tried the
fixes stage by stage on run 10's databases (tree trials T1 to T5, a
placement trial P1, ECO trials E1 and E2 and a stopped route trial R1), and then
rebuilt both levels from a clean clone with ``make signoff THREADS=8``.

Clock tree
----------

Run 10's failing path showed where the insertion delay went: the pad
(0.47 ns), two wire repeaters before the trunk (0.27 ns), a trunk of seven
``buf_16`` to the spine's centre ending at 1.56 ns, four wire repeaters
(0.55 ns) to the tree's root, which the builder had placed at the loads'
centre 800 um away, and seven tree levels, several of them pairs of
buffers with a fanout of one or two that the builder adds every 200 um.

The tree is now designed to the budget in the GSC specification (Clocks,
resets and modes). The trunk starts at the core's edge above pin 21 and ends
at a hub on the spine, level with the register tree's loads, with four
``buf_16`` 700 um apart, since a clock wire's RC is small against a
buffer's own delay. The builder starts from the hub with ``buf_16`` and
``buf_8`` and 500 um between its branch buffers. Nets over the fanout
limit are split, the register tree is balanced by arrival in four rounds
(the last after the clock wire repair), and only then are the SRAM clock
pins, the tiles' clock buffers and the test clock mux hung on the tree net
whose arrival suits each of them. The tree stage writes ``cts_budget.rpt``
with each part at slow and fast.

.. list-table:: Tree trials, slow corner, placement estimate (``cts_budget.rpt``)
   :header-rows: 1

   * - Trial
     - Change
     - Hub
     - Flops (tiles estimated)
     - Result
   * - T1
     - trunk nets set dont_touch
     - 
     - 
     - stopped: the builder may not disconnect a dont_touch net
       (ODB-0372), and the clock wire repair errs on one (RSZ-3006); the
       wire limit was raised to 800 um instead
   * - T2
     - hub, 700 um trunk, three balancing rounds, taps by arrival
     - 1.592 ns
     - 2.629 to 3.519 ns, spread 0.891 ns
     - the balancing target moved from 2.707 to 2.977 ns after the taps,
       because the clock wire repair ran again behind them
   * - T3
     - fanout split, ``buf_1`` out of repair
     - 1.592 ns
     - 2.668 to 3.499 ns, spread 0.832 ns
     - setup -0.007 ns, hold +0.030 ns after the tree stage's repair
   * - T4
     - last balancing round after the wire repair, taps after it, reach
       600 um
     - 1.545 ns
     - 2.662 to 3.154 ns, spread 0.491 ns
     - setup -0.017 ns, hold +0.017 ns
   * - T5
     - T4 on placement P1
     - 1.567 ns
     - 2.631 to 3.060 ns, spread 0.430 ns (fast: 1.146 to 1.581 ns)
     - first stopped on DPL-0036 (a leaf buffer moved onto a macro found
       no row within 300 um); the tree is now legalized again within the
       flow's limit. Setup -0.003 ns, hold +0.030 ns

In T5 the test clock mux found no net near its wanted arrival (1.613 ns)
with room within 800 um and was hung at 2.068 ns, so the input domain runs
about 0.3 ns after the chip's flops in shift.

Parasitics
----------

Sign-off extracts each level once with the kit's rules and writes each
corner's SPEF with a capacitance unit of 1.12 pF (slow), 1 pF (typical) and
0.88 pF (fast); the resistances are the same in all three. The flow's own
extraction equals sign-off's typical SPEF net for net (23,305 nets, median
ratio 1.000 for capacitance and resistance on run 10's final chip), so the
whole difference was the corner scale. Route and ECO now write a copy of
the SPEF per corner with that unit and read it into each scene.

.. list-table:: Run 10's routed chip (``7_route``), worst slack
   :header-rows: 1

   * - Scene
     - One model (run 10's flow)
     - Per corner (now)
   * - func, slow, setup
     - +0.247 ns
     - -0.407 ns
   * - func, fast, setup
     - +3.244 ns
     - +3.275 ns
   * - func, fast, hold
     - -0.042 ns
     - -0.061 ns
   * - shift, slow, setup
     - +5.860 ns
     - +5.011 ns

Run 10's ECO, on the one model, finished at +0.377 ns where sign-off read
-0.256 ns on the same layout, a difference of 0.633 ns. The per-corner read
of the routed chip differs from the one model by 0.654 ns at the same
endpoint, so the flow now sees what sign-off sees.

Buffer chains
-------------

The four ``buf_1`` on run 10's failing path (0.42 to 0.57 ns each, fanouts
of 6 to 8) came from placement: the kit's fanout limit of 8 made the
placer's repair find 1,003 fanout violations and insert 2,621 buffers in
1,062 nets, as chains of the smallest buffer, and the later repairs never
saw the path fail. Run 10's final netlist held 2,908 ``buf_1`` named
``place*``. ``buf_1`` is now kept out of repair at every stage (it stays
available to the ECO's delay-cell mending by name).

.. list-table:: Placement P1 against run 10's placement (ideal clocks, slow)
   :header-rows: 1

   * - Placement
     - Core WNS
     - Core TNS
     - Hold before the tree
     - Cell area
   * - run 10
     - -0.064 ns
     - -0.113 ns
     - -0.546 ns
     - 423,153 um2
   * - P1 (no ``buf_1``)
     - 0.000 ns
     - 0.000 ns
     - -0.484 ns
     - 428,269 um2

ECO
---

E1 ran the ECO stage on run 10's routed chip with the per-corner
parasitics. Sizing took the failing endpoint from -0.407 ns to +0.160 ns
on the global routes, hold repair and one delay cell left +0.016 ns, and
740 nets were routed again in 57 minutes at four threads. Extracted, the
result read -0.190 ns at the same endpoint, now from ``order_head[0]``,
whose output net came out at 152 fF after rerouting. The ECO stage now runs
twice, the second round repairing on the first round's extraction. E2, that
second round on E1's result, sized the cells of 7 nets and read +0.132 ns
once routed and extracted (hold +0.031 ns fast, 0 router markers, 34
minutes at four threads).

SRAM pins and fanout
--------------------

The route stage puts a ``buf_4`` at the macro edge on every SRAM pin net
whose far end lies more than 100 um away (322 pins on T5's tree), and
repairs at global route with a 10% slew and capacitance margin. Tree nets
over the fanout limit are split by place: four of them in T5, among them
``product_clk``'s root. A route trial of T5's tree (R1) was stopped in
detailed routing once the clean build, whose tree stage gave the same
figures to the last digit, had routed its own.

Run 12, clean build
-------------------

``make signoff THREADS=8`` ran in a fresh clone of commit ``43c7e69`` with an
empty build folder. The tile took 621 s and the chip 50 minutes from
synthesis through routing, 41 of them in the route stage. The clone was
then moved to commit ``2c7a15e`` (the ECO stage in two rounds; no earlier
stage changed) and ``make signoff THREADS=8`` was started again, which ran
the ECO, finish and stream stages in 1,365 s, the tile's sign-off (395 s,
SIGNOFF PASS), the chip's sign-off (2,634 s) and the measurements.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (slow unless named)
   * - placement
     - core WNS 0.000 ns (ideal clocks), 428,269 um2 of cells
   * - tree
     - hub 1.567 ns, flops 2.631 to 3.060 ns (estimate); setup -0.003 ns,
       hold +0.030 ns fast
   * - global route
     - no overflow; setup -1.122 ns before repair, -0.202 ns after
   * - route
     - 0 router markers; setup +0.201 ns, hold -0.009 ns on the extracted
       routes read per corner; 322 SRAM pins buffered
   * - ECO
     - round 1: 2 nets routed again, hold +0.124 ns slow, +0.035 ns fast;
       round 2 passed the chip on unchanged
   * - sign-off
     - setup +0.203 ns, hold +0.035 ns (func and shift, fast), power
       67.4 mW, 494,638 um2 of cells, drc 0, lvs, equiv, rtl, goals (die
       area, no wire on TopMetal1 or TopMetal2) pass

Sign-off judged 25 checks passing. Three failed only on the pending list
and the configuration: slack and clocks found nothing under their run-10
rows (gsc:slack:setup/*, gsc:clocks:port_skew/*, now removed), and sdc
failed ``input_delay/shift`` because the configuration still asked for a
tester hold of 1 ns where the shift SDC now drives inputs 5 ns after the
edge (the configuration now asks for 5 to 10 ns). Electrical stayed open on
u_cmat alone: ``A_DIN[42]`` at 1.202 ns and ``A_DIN[40]`` at 0.677 ns of
slew against 0.595 ns, and ``A_DOUT[57]`` at 68.5 fF against 64 fF. Their
pin buffers had been placed inside the SRAM halo, a placement blockage, and
the legalizer moved them 258 to 443 um east.

.. list-table:: Own measurements, run 12 (flat across both levels)
   :header-rows: 1

   * - Measurement
     - Slow
     - Fast
   * - Flops, func: insertion, skew
     - 2.200 to 2.629 ns, 0.429 ns
     - 0.939 to 1.135 ns, 0.196 ns
   * - SRAM clock pins, func
     - 2.319 to 2.533 ns, 0.214 ns
     - 1.028 to 1.099 ns, 0.071 ns
   * - Flops, shift
     - 2.200 to 3.238 ns, 1.038 ns (miss)
     - 0.939 to 1.414 ns, 0.475 ns
   * - Flat timing
     - setup +0.203 ns (func), hold +0.178 ns (shift)
     - hold +0.035 ns (func)

The shift mode's skew miss is the input domain: its test clock mux found no
tree net with room near its wanted arrival within 800 um and was hung on one
about 0.45 ns late (estimated), so its 642 flops reach 3.238 ns in shift.
Sign-off's own clock checks, port skew among them (0.672 ns), pass in both
modes. Hold cells: 264 in the chip (0.87% of the cell area) and 152 in the
tile (3.33%), every one in a stage's record. Summed IR 0.48% at worst,
current density 44 of 44, pinout and pad list 222 of 222, scan flush 4 of 4
chains, utilization 61.1% with the tiles by outline.

Run 13, SRAM pins outside the halos
-----------------------------------

A fresh clone of commit ``1dbc53e`` took run 12's build folder and ran
``make signoff THREADS=8``. The new route setting (the narrowed halos) is
in the chip's settings file, which every chip stage reads, so the chip was
built again from its floorplan; placement and the tree came out as in run
12 to the last digit. The route stage buffered 322 SRAM pins with the
halos narrowed to 4 um (the largest legalizing move was 33 um, against
443 um in run 12). The routed chip still read ``A_DIN[43]`` of ``u_cmat``
at 0.613 ns (a hold delay cell from the tree stage drives it and a 196 um
wire), so the ECO stage now buffers every SRAM input over 90% of its limit.
The clone was moved to commit ``29803e9`` during the first ECO round, so
the second round, finish, stream and sign-off ran with that commit's
scripts. The second round buffered ``A_DIN[37]`` and ``A_DIN[43]`` and
routed 22 nets again. The tile's sign-off ran from ``make signoff``; the
chip's was started by hand with ``--record`` in place of the one that
``make signoff`` would have run, and the measurements after it.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - chip, floorplan to stream
     - 4,304 s
     - route setup +0.358 ns; ECO setup +0.343 ns, hold +0.128 ns slow,
       +0.035 ns fast; 0 router markers
   * - tile sign-off
     - 338 s
     - SIGNOFF PASS
   * - chip sign-off, ``--record``
     - 2,857 s
     - SIGNOFF PASS, 29 checks; setup +0.343 ns, hold +0.035 ns, power
       67.4 mW, 494,317 um2 of cells, drc 0, electrical 19 of 19
   * - measurements
     - about 8 minutes
     - all pass except the shift mode's clock skew at slow

.. list-table:: Run 10 against run 13
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 13
   * - Sign-off
     - FAIL, 23 checks pass
     - PASS, 29 checks pass
   * - Setup, hold (sign-off)
     - -0.256 ns, +0.022 ns
     - +0.343 ns, +0.035 ns
   * - Flop insertion, slow (flat)
     - 2.942 to 4.823 ns
     - 2.199 to 2.653 ns
   * - Flop skew, slow and fast (func, flat)
     - 1.882 ns, 0.765 ns
     - 0.453 ns, 0.206 ns
   * - SRAM pin skew, slow and fast
     - 1.943 ns, 0.768 ns
     - 0.231 ns, 0.082 ns
   * - Port skew, shift (sign-off)
     - 1.603 ns
     - 0.67 ns (pass)
   * - SRAM pins over their limits
     - 14
     - 0
   * - Hold cells (own, by record)
     - not judged
     - chip 0.80%, tile 3.33%
   * - Cell area
     - 492,858 um2
     - 494,317 um2

``signoff run --release`` then ran on the same build at both levels: SIGNOFF
PASS, 28 checks at the tile and 30 at the chip, whose record item compared
20 figures with ``runs/signoff.csv`` within 2%.

Not done or not checked
-----------------------

- The own clock report misses in the shift mode at slow: 1.053 ns of flop
  skew, because the input domain's test clock mux found no tree net with
  room near its wanted arrival within 800 um. Sign-off's clock checks pass
  in both modes. A dedicated branch from the hub to the mux is the next
  step, and it has not been tried.
- Run 13 is a clean build in three parts: to routing at commit ``1dbc53e``
  (the tile reused from run 12's build of the same tile flow), the second
  ECO round on at commit ``29803e9``, and the chip's sign-off started by
  hand with ``--record``. No single ``make signoff`` ran from an empty folder
  to the end at one commit.
- The tile still reads its one SPEF into both corners. Its sign-off passes
  with +0.386 ns of setup, so the per-corner reading was not carried over.
- The route trial R1 was stopped, and T1 never built a tree.
- The SRAM pin buffers also sit on the tie nets of the mask inputs
  (``A_BM``), where they do nothing useful.
