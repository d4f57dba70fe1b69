Runs 22 and 23: release 1.4
===========================

Release 1.4 carries three repairs into one layout run (design review
record, DR-48 to DR-50). The chip is built from the frozen sources patched
by ``eco/single_cell_mode.patch`` and ``eco/release14_repairs.patch``
(``make src``), so the ECO stages of release 1.3 are no longer part of the
build.

Causes and fixes
----------------

A segment write held the parser because ``xform`` took one word at a time
and kept ``scfg_busy`` high until every event issued before the word had
left its multiplier. ``cfg`` waited in its take state for the next word,
and the event behind the write waited with it. ``xform`` now queues up to
eight words with their event counts. A word lands once the counted events
have read its parameter's segments, in a cycle without an event read, with
the earliest deadline first. The next event reads those segments at least
31 cycles later, so a full queue still lands in time.

A late event aborted nothing, because ``filed = ready && !late`` gated every
ring write and abort record of a filing. A late event now runs the filing's
abort tests in those of its slots whose drop has not been read: the slots
at distance 1 and 2, and slot D when the edge that counted D fell on the
filing's first clock edge. It stores no key.

The tile's sign-off held the vertex banks' read data to 0.3 pF under a
``[[timing.macro_pin]]`` entry whose reason was false. The entry is gone.
The routed tile's worst read-data load is 14.03 fF at the slow corner, well
inside the kit's 64 fF, so the tile flow needed no repair.

Run 22: trial builds
--------------------

Run 22 built the repaired sources in the working checkout at 8 threads. The
first segment queue collapsed after each landed word and picked the word
through a chain of 64 priority steps. Placement gave -2.080 ns at the slow
corner on ``u_core.u_xform.entry_data[106]``, 11.4 ns of logic from
``done_count``, and the build was stopped there. The queue was rewritten
with fixed entries, eligibility registered a cycle ahead and an age matrix
for the oldest-first pick. The second build placed at -0.105 ns before the
tree, with the transform's input from ``comp`` as the worst path again,
and routed at +0.145 ns setup and +0.034 ns hold (flow).

Its sign-off, run without the tile's sign-off beside it and with the old
bench, passed every layout and timing group but four. Three were artefacts of
that setup: ``lvs`` and ``levels`` found no run of the tile, and the goals
found no bench figures. The fourth, ``drc``, counted 6,144 markers of rule
``metal1_pin_Offgrid`` inside the kit's 64x64 SRAM of each tile, because
the tile was not yet known to be clean. Run again with the tile's own
sign-off in ``build/signoff/ecu``, ``drc``, ``lvs`` and ``levels`` passed on
the same chip.

Run 23: release build
---------------------

Run 23 is one ``make signoff THREADS=8 RECORD=1`` from an empty folder in a
clean clone of commit ``45f6ca4``. It rebuilt the tile and the chip from
committed files, signed both off, and ran every own measurement on the chip.

.. code-block:: text

   build_ecu              pass     273 s
   build_gsc              pass    1966 s
   signoff_ecu            pass     184 s  SIGNOFF PASS
   signoff_gsc            pass    1602 s  SIGNOFF PASS
   measure-flat-timing    pass      63 s
   measure-clock          pass      56 s
   measure-hold-area      pass       2 s
   measure-utilization    pass       2 s
   measure-ir             pass       1 s
   measure-current        pass      12 s
   measure-pinout         pass       1 s
   scan-flush-ecu         pass       3 s
   scan-flush-gsc         pass     100 s
   xcheck                 pass       1 s
   real 71m6s

``signoff run --release`` then ran on the same build: ``ecu``
SIGNOFF PASS (28 checks, 5 min 28 s at ``-j 4``) and ``gsc`` SIGNOFF PASS
(30 checks, 15 min 38 s at ``-j 8``).
``make handoff`` built and read back the views (22 views at 4 threads, read back with 23 items passed and none failed; the manifest marks the commit dirty, because the clone held the renewed ``runs/signoff.csv``). The lock
check is not applicable in the clone, which has no locked copy beside it;
``signoff lock`` in the working checkout passed 36 of 36 locked files.

From the chip stages (``build/gsc/*.rpt``):

.. code-block:: text

   synthesis  16,763 logic cells, 17,753 standard cells
   placement  core WNS 0.000 ns before the tree; 60.0% with the tiles by outline
   cts        func_slow setup WNS +0.001 ns, hold +0.065 ns; func_fast hold +0.031 ns
   route      func_slow setup WNS +0.418 ns; 0 router markers
   eco        func_slow +0.416 ns, func_fast hold +0.033 ns on extracted
              parasitics; 191 nets routed again, 0 router markers
   scan       chains of 1,915, 1,915, 1,915 and 1,916 flops

Sign-off of the chip, from ``build/signoff/gsc/report.json``:

.. code-block:: text

   SIGNOFF PASS gsc: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   setup/func/slow_1p08V_125C  0.41647 ns  u_core.u_comp.coef[21]_reg/Q to u_core.u_comp.odd_wide[31]_reg/D
   hold/func/fast_1p32V_m40C   0.0333 ns   u_core.u_gtree.node[26]_reg/Q to u_core.u_gtree.node[23]_reg/SCD
   mutants all 28 of 30, control 19 of 20 (1 proved equivalent)
   goals bench_event_interval_cycles 32, bench_latency_cycles 128
   power 68.56 mW on test=workload, func, typ_1p20V_25C

The tile: ``SIGNOFF PASS ecu: 27 passed``, with its read data held to 64 fF
(worst ``u_vbank.g_64x64.u_sram/A_DOUT[15]``, 14.03 fF slow, 11.97 fF fast).

Release 1.3 against release 1.4
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3, ECO chip (run 21)
     - Release 1.4 (run 23)
   * - Event 33 cycles behind an eight-word segment write
     - 135.7 cycles, ``RATE_ERRORS`` counted
     - 112 cycles, no error
   * - Drop of a sort with a late event of another class in it
     - charged
     - aborted, abort record sent
   * - Tile read-data capacitance limit at sign-off
     - 0.3 pF (listed exception)
     - 0.064 pF, worst 14.03 fF
   * - Setup, func, slow (sign-off)
     - +0.154 ns
     - +0.416 ns
   * - Hold, func, fast (sign-off)
     - +0.019 ns
     - +0.033 ns
   * - Chip cells, buffers and ties aside (size check)
     - 16,489 at synthesis
     - 16,759
   * - Chip cell area (sign-off)
     - 496,516 um2
     - 531,175 um2
   * - Power (workload, typical)
     - 67.92 mW
     - 68.56 mW
   * - Flops' clock skew at slow, func / shift (own, flat)
     - 0.501 / 0.525 ns
     - 0.575 / 0.575 ns
   * - Insertion delay, flops (own, flat)
     - at most 2.786 ns
     - at most 2.809 ns
   * - Hold cell area, chip (own)
     - 0.60% (184 cells)
     - 0.71% (232 cells)
   * - Scan chains
     - 1,829, 1,830, 1,833, 1,828
     - 1,915, 1,915, 1,915, 1,916

The flops' skew at the slow corner, 0.575 ns against the 0.6 ns target, has
the least margin of the own measurements.

What failed or went unchecked
-----------------------------

- The issue asked for about 107 cycles on the event behind the segment
  write. The bench measures 112: the write executes in up to 17 cycles, as
  the interface specification allows, and the parser takes the event's
  words only after it. The latency limit (136) and the contract hold.
- Three mutants survive on the bench, within the bars: ``gfold.v:44``,
  ``dropt.v:181`` (event capture, not the late aborts) and ``ecu.v:396``.
  Review draws with other seeds found two more in the new queue,
  ``xform.v:171`` (``push`` stuck at 1, which matters only with the queue
  full) and ``xform.v:211`` (one entry's level test), that no packet
  sequence tried on the bench reached. Neither is proved unreachable.
- A read of segment words right behind a queued write holds the parser
  until the write lands, about 60 cycles behind the event before it, which
  the interface specification allows for reads.
