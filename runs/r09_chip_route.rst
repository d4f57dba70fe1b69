Run 9: chip routing, ECO, fill and GDS
======================================

The chip was taken from its tree through ``make finish-gsc stream-gsc`` at
eight threads: a diode beside every gate that a tile drives, global routing,
repair on the global routes, antenna repair, detailed routing, extraction, the
ECO stage, fill cells, and the stream with the kit's seal ring and an own
metal and active fill.

Five routing runs came before the kept one:

.. list-table::
   :header-rows: 1

   * - Attempt
     - What stopped it
     - Change
   * - 1, 2
     - repair after global routing stopped on stale parasitics (EST-0104)
     - estimate again after the diodes and legalization
   * - 3
     - hold -1.73 ns at global route on gated branches: a clock gate left
       behind drove its moved tree over up to 2 mm (1.36 ns on one buffer)
     - clock gates move with their trees
   * - 4 (routed, 0 router markers, 32 minutes)
     - one-corner timing on the extraction: -1.105 ns on the enable of
       ``u_comp.u_beat_gate`` (a ``nor4_1`` driving 0.40 pF, 7.8 ns), and
       -0.937 ns on the charge outputs, whose flop drove 0.66 pF of scan
       link
     - 1.0 ns slew limit and repair of the design after the tree and at
       global route
   * - 5
     - one overflowing gcell stopped global routing (GRT-0116), and global
       routing timed a repeater chain that the tree move had collapsed
       onto its loads at -5.4 ns of hold
     - global routing leaves overflow to the detailed router, and clock
       wires over 300 um are buffered after the move

Attempt 4 is the kept run: its routed database, finished by the finish stage
and streamed by the stream scripts of commit ``3acdaf7`` without the ECO
stage, is the layout that ``signoff run`` judged. The place stage was that of
commit ``5dd01a5``, and the tree and routing stages those of commit
``7cee9f5``. The later changes above were made after attempt 4 and have not
yet produced a routed chip.

Sign-off of the routed chip (``signoff run`` on a copy of the configuration
that names run 9's files, ``-j 6``):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    6 of 6 items passed, 62 s
   PASS  placement    3 of 3 items passed, 85 s
   PASS  grid         11 of 11 items passed, 135 s
   PASS  antenna      1 of 1 items passed, 157 s
   PASS  crossings    11 of 11 items passed, 168 s
   PASS  parasitics   3 of 3 items passed, 186 s
   FAIL  electrical   1 of 19 items passed, 188 s
   FAIL  slack        32 of 42 items passed, 191 s
   PASS  corners      12 of 12 items passed, 195 s
   PASS  bench        15 of 15 items passed, 197 s
   PASS  coverage     3 of 3 items passed, 215 s
   PASS  clocks       13 of 13 items passed, 282 s
   PASS  constrained  19 of 19 items passed, 282 s
   PASS  exceptions   3 of 3 items passed, 283 s
   PASS  sdc          21 of 21 items passed, 283 s
   FAIL  routing      4 of 5 items passed, 570 s
   PASS  macros       19 of 19 items passed, 585 s
   PASS  gatesim      22 of 22 items passed, 586 s
   FAIL  equiv        5 of 6 items passed, 587 s
   PASS  power        4 of 4 items passed, 787 s
   PASS  ir           2 of 2 items passed, 986 s
   PASS  lvs          23 of 23 items passed, 1566 s
   PASS  mutants      2 of 2 items passed, 1710 s
   FAIL  rtl          4 of 6 items passed, 1972 s
   FAIL  drc          3 of 4 items passed, 2870 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL gsc (not signed off): 24 passed; failed: equiv, rtl, routing, drc, slack, electrical, record; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
   * - Router DRC markers
     - 0 (32 minutes at eight threads)
   * - Global-route overflow
     - 0
   * - Slow setup WNS (sign-off)
     - -2.190 ns, gate enable of ``u_comp.u_beat_gate``; 22 of 8,520
       endpoints miss
   * - Charge output setup, slow
     - -1.295 ns (``core_chg_code[3]`` drives 0.66 pF of scan link)
   * - Hold, functional mode
     - -0.014 ns slow, -0.139 ns fast (``spine_ts_1[14]`` to a scan link)
   * - Hold, shift mode
     - -1.655 ns slow, -0.174 ns fast (``ev_d`` scan inputs)
   * - Electrical
     - 234 slew, 77 capacitance, 1 fanout pins over at slow
   * - Static IR drop, chip (sign-off) and tile plus chip (own)
     - 0.58% (6.96 mV), and 0.45% at worst at a tile
   * - Power, workload
     - 66.4 mW (pads 28.2 mW, macros 25.3 mW)
   * - DRC (kit decks, filled and sealed GDS)
     - 12 TM2Fil.c markers at the die corners; 48 minutes for the run
   * - Clock, flops (flat)
     - 2.637 to 3.933 ns slow, 1.122 to 1.829 ns fast
   * - Clock, SRAM pins (flat)
     - 2.644 to 3.441 ns slow, 1.130 to 1.557 ns fast
   * - Scan flush of the routed netlist
     - 4 of 4 chains, 261 s
   * - Utilization
     - 59.8% with tiles by cells and bank, 68.2% by outline

The gate enable and the charge outputs are the two faults that the 1.0 ns
slew limit answers. The shift-mode hold misses sit on the paths from the
``ev_d`` pins into the first flop of each chain, which the flow's repair
does not see because it times the functional mode only.

The equivalence check first failed on the six tiles' ``scan_in`` pins, which
the RTL ties low and the chains drive. With ``ecu/scan_in`` held at 0 under
``[[inserted]]`` it passes (6 of 6, ``--only equiv`` on the same layout).

