Run 21: release 1.3
===================

Run 21 is one ``make signoff THREADS=8 RECORD_ECO=1`` from an empty folder
in a clean clone of commit ``02235a0``, on a machine that held no earlier
build. It rebuilt the tile, the release 1.2 chip and the ECO chip
(single-cell sort mode, ``eco/single_cell_mode.patch``) from committed
files, signed off all three, and ran the own measurements on the ECO chip.
``signoff run --release`` then ran for ``ecu``, ``gsc`` and ``gsc_eco1`` on
the same build, each into its own folder, and ``make handoff`` built the
views of the ECO chip. The commit differs from run 20's trial (``runs/r18_release13.rst``)
in the timing round's setup margin, which is now at least the ECO's setup
goal plus 20 ps (design review record, DR-47).

Steps
-----

.. code-block:: text

   build_ecu              pass     239 s
   build_gsc              pass    1320 s
   signoff_ecu            pass     161 s  SIGNOFF PASS
   build_gsc_eco1         pass    1485 s  (beside signoff_gsc)
   signoff_gsc            pass    1316 s  SIGNOFF PASS
   eco1_place_bad_case    FAIL     721 s
   signoff_gsc_eco1       pass    1048 s  SIGNOFF PASS
   measure-flat-timing    pass      42 s
   measure-clock          pass      37 s
   measure-hold-area      pass       2 s
   measure-utilization    pass       2 s
   measure-ir             pass       1 s
   measure-current        pass       8 s
   measure-pinout         pass       2 s
   scan-flush-ecu         pass       3 s
   scan-flush-gsc         pass      69 s
   xcheck                 pass       2 s
   real 85m42s

``make signoff`` exits 1 because of ``eco1_place_bad_case``, the ECO
stage's bad case, which must fail and does not: the stage placed the cones
within a micron (the listed miss ``eco1_place_bad`` in ``signoff/pending``).
Every sign-off and every own measurement passed.

``signoff run --release -j 4``: ``ecu`` SIGNOFF PASS (28 checks, 4 min 22
s), ``gsc`` SIGNOFF PASS (30 checks, 14 min 32 s), ``gsc_eco1`` SIGNOFF
PASS (31 checks, 12 min 49 s at ``-j 8``, the second run; see below). The
lock check is not applicable in the clone, which has no locked copy beside
it; ``signoff lock`` in the working checkout passed 36 of 36 locked files.
``make handoff`` at 4 threads wrote 22 of 22 views in 53 s and read them
back.

The ECO stages
--------------

From the stages' logs (``build/logs_signoff_all/build_gsc_eco1.log``):

.. code-block:: text

   cones     1,021 cells copied, 5 flops added, 369 endpoints reconnected
   function  1,026 cells made (5 flops), 923 release cells swept,
             1,623 loads on database nets, 402 moved to a nearer net
             of the same tree; farthest new cell 285.1 um from its place;
             202 cells added by repair (functional and shift modes),
             8 resized release cells moved to fit, 2,311 nets routed
   round 1   func_slow setup WNS -0.590 ns to +0.126 ns, hold fast +0.019 ns
             12 cells resized, 5 release cells moved, 113 nets routed again
   round 2   +0.126 ns, repaired against a 0.148 ns margin
             1 cell resized, 1 release cell moved, 3 nets routed again
   frozen    5 flops, 918 swept cells and 14 moved cells listed
   scan      chains of 1,829, 1,830, 1,833 and 1,828 flops (0.27% apart)

The new flops join the chains ahead of their nearest flops:
``u_core.u_dropt.single_cell_reg`` in the chain from ``ev_d[1]`` and bit 2
of each ordered-write entry (``u_core.u_cfg.g_order[0..3].target[2]_reg``)
in the chain from ``ev_d[2]``.

Sign-off of the ECO chip
------------------------

``gsc_eco1`` passed 30 checks in ``make signoff`` (the record was written,
23 figures, not compared) and 31 with ``--release`` (record 25 of 25). Among
them: frozen 7 of 7 (ports, pins, pin order, outline, placement and clock
tree with 0 changes outside the 932 listed placement exceptions and 5 clock
tree exceptions, and no listed name without a change); equivalence with the
patched netlist 6 of 6; rtl 7 of 7; bench 16 of 16; gate simulation 24 of
24; coverage, lines 1,097 of 1,098 and branches 566 of 567; mutants 28 of 30
(all draw) and 19 of 20 (control draw); electrical 19 of 19, where run 18
failed; DRC 3 of 3; LVS 25 of 25; goals 11 of 11.

The ECO's goals (``signoff/gsc_eco1.toml``, each derived there):

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - Run 21
   * - Cells added
     - at most 3,660
     - 1,232
   * - Cells removed
     - at most 3,683
     - 918
   * - Nets routed again
     - at most 19,847
     - 3,996
   * - Setup slack
     - at least +0.128 ns
     - +0.154 ns
   * - Hold slack
     - at least +0.015 ns
     - +0.019 ns

Before and after
----------------

The release 1.2 chip that run 21 rebuilt gave the same sign-off figures as
run 16. Both chips at sign-off, from extracted parasitics with 5% OCV and
0.3 ns setup uncertainty, and the own measurements:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 chip
     - ECO chip
   * - Setup, func, slow / typ / fast
     - +0.138 / +1.474 / +1.379 ns
     - +0.154 / +1.488 / +1.386 ns
   * - Setup, shift, slow / typ / fast
     - +4.548 / +6.649 / +7.655 ns
     - +4.314 / +6.517 / +7.576 ns
   * - Hold, func, slow / typ / fast
     - +0.053 / +0.066 / +0.025 ns
     - +0.048 / +0.059 / +0.019 ns
   * - Hold, shift, slow / typ / fast
     - +0.120 / +0.066 / +0.025 ns
     - +0.108 / +0.058 / +0.019 ns
   * - Timed endpoints
     - 25,915
     - 25,942
   * - Power (workload, typical)
     - 67.81 mW
     - 67.92 mW
   * - Cell area
     - 491,940 um2
     - 496,516 um2
   * - Placed cells
     - 22,763
     - 23,092
   * - Wire length, vias
     - 1,739,427 um, 183,486
     - 1,900,917 um, 192,294
   * - Cells added, removed, resized, moved
     - 
     - 1,232, 918, 21, 14
   * - Nets routed again
     - 
     - 3,996
   * - Clock skew (sign-off)
     - 0.472 ns
     - 0.501 ns
   * - Flops' clock skew at slow, func / shift (own, flat)
     - 0.487 / 0.494 ns
     - 0.501 / 0.525 ns
   * - Insertion delay, flops at slow (own, flat)
     - 2.264 to 2.751 ns
     - 2.285 to 2.786 ns func, 2.261 to 2.786 ns shift
   * - SRAM clock pins at slow (own, flat)
     - skew 0.230 ns
     - 2.386 to 2.600 ns, skew 0.214 ns
   * - Hold cell area (own)
     - 0.62% (186 cells)
     - 0.60% (184 cells; none added by the ECO's rounds)
   * - Static IR drop (sign-off, chip)
     - 0.555%
     - 0.556%
   * - Scan chains
     - 1,829, 1,829, 1,829, 1,828
     - 1,829, 1,830, 1,833, 1,828

The own measurements on the ECO chip: flat timing 42 of 42 in each mode and
corner; clock report 4 of 4 (the figures above); hold area 2 of 2; the die
against its sizing rule, 2 of 2 (freeze figure 53.21% of the core; routed
chip 61.1% with the tiles by outline, 53.6% by contents); IR drop 12 of 12,
tiles at most 0.481%; current density 44 of 44; pinout 222 of 222; scan
flush 4 of 4 chains at the new lengths and the tile's 572 of 572; the
four-state check on the patched sources, 2,990 cycles with no unknown
output.

A slip during the release runs
------------------------------

While the three ``--release`` runs read run 21's build, a ``make picture``
was started from another checkout with ``BUILD_ROOT`` pointed at that build.
Make judged its stages out of date and, from 14:17 to 14:21, rebuilt in run
21's build the tile from floorplan to views, the chip's synthesis,
floorplan, macros and power grid, and the ECO's patched copy, at 4 threads,
before it stopped at the chip's placement. The tile's LEF and three Liberty
views came out byte for byte equal to the hand-off copies taken at 14:11,
and sign-off's record of the hashes of its inputs then showed every input of
the ``ecu``, ``gsc`` and ``gsc_eco1`` sign-offs unchanged except
``build/gsc_eco1/src/design.json``, which the other checkout had rewritten
with absolute paths to the same files. The ``gsc`` and ``ecu`` ``--release``
runs hashed the same inputs as ``make signoff``; the first ``gsc_eco1``
``--release`` run (SIGNOFF PASS, 31 checks) hashed the rewritten
``design.json``, so that file was written again from the clone and the run
was made once more: SIGNOFF PASS with every input hash equal to ``make
signoff``'s. The pictures are drawn by ``scripts/layout_picture.tcl`` run
directly on run 21's final databases. Make is not pointed at another
checkout's build again.

What was not done
-----------------

* ``eco1-place-bad`` does not fail as it must (a listed miss, pending row
  ``eco1_place_bad``).
* Run 20's sign-off has no result: its machine stopped before it ended.
* Three mutants survive on the patched bench, the same three as on the
  release's (the ECO's line numbers in ``dropt.v`` are 5 lower in the
  release): ``gfold.v:44`` and ``dropt.v:181`` of the all draw (a condition
  held at 1) and ``ecu.v:396`` of the control draw (``x_valid`` never
  reset). Both draws pass their bars; no better test was written for them
  in this run.
