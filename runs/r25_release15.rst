Runs 24 and 25: release 1.5
===========================

Release 1.5 finishes the late-event repair of release 1.4 (design review
record, DR-49) in one layout run, and mends a fault in the flow that its
trial build found (DR-51). The chip is built from the frozen sources
patched in order by ``eco/single_cell_mode.patch``,
``eco/release14_repairs.patch`` and ``eco/release15_late_cell.patch``
(``make src``).

Causes and fixes
----------------

Release 1.4 let a late event abort the sorts in its slots whose drop had
not been read, but the event wrote its own slot only to abort it
(``write_own = step == 3'd5 && reach_own && (filed || abort_own)``). An
empty own slot stayed empty, and a slot of the event's own key kept its old
phase range. A sort filed next in the following slot tested that slot's
key and latest phase, could not see the late cell, and was charged beside
it (issue cases A and B).

``dropt`` now writes a late event's open own slot in every case and widens
its phase range. An empty own slot that the event does not abort takes a
late cell of its key, state ``16k + c``, which later filings test as a sort
of the same key. A late cell is never charged, sends no abort record and
holds no set. Unsorted moved to state 16 and aborted to 32, so that a sort
is bit 5 with a class that is not 0. The charge decision tests the
registered class, so the ring's read path is as before.

The tree stage balances the register tree by the placement estimate. In
run 24 the routed chip's flops came out at 2.018 to 2.874 ns at slow, 0.857
ns apart against the 0.6 ns target. Three flops hung on an early tree
buffer (``clkbuf_5_9_0``), and some leaves ended three buffers deep
(``u_dropt.own_slot`` at 2.874 ns). Each ECO round now measures the flops
on its extracted parasitics, the input domain's at their shift arrival and
the tiles' 1.09 to 1.27 ns after their pins. Above 0.55 ns it takes a
window of 0.52 ns that holds the tiles' flops and the most of the others,
and moves each clock gate or tree buffer whose flops lie outside it to a
net of its own tree predicted to bring them in, or failing that its flops
one by one. The hold repair of the same round follows.

Bench
-----

``late_cells()`` runs at the end of ``+test=drops`` (purity mode) and of
``+test=single_cell``, with a phase window of 23, ``MAX_DELAY`` 1022 and D
from 230. On release 1.4's RTL both tests fail at their first check, case
A:

.. code-block:: text

   fail run/test=drops: BENCH FAIL: event 38a8: status 0, expected 1 (slot 232, phase 4, class 3)
   fail run/test=single_cell: BENCH FAIL: event 3768: status 0, expected 1 (slot 232, phase 4, class 3)

The bench stops at its first failure. To see each later check on release
1.4, a scratch copy of the bench ran with Verilator's error limit raised.
The table gives what each check does on release 1.4's RTL. Every check
passes on the repaired RTL.

.. list-table::
   :header-rows: 1

   * - Check
     - Purity mode, release 1.4
     - Single-cell mode, release 1.4
   * - Case A: class 3 beside a late class 4 cell
     - fails: Y status 0, drop 232 charged (code 6f)
     - fails: the same
   * - Case B, Y at phase 22 as the issue gives it
     - fails: Y status 0, drop s+1 charged (code de)
     - passes by nature: X aborts A's slot and widens it
   * - Case B, Y at phase 23
     - fails: Y status 0, drop s+1 charged
     - passes by nature
   * - Class 4 beside a late class 4 cell
     - passes by nature: Y status 0 and charged
     - fails: Y status 0, expected 1
   * - Class 3 beside a late class 0 event
     - fails
     - fails
   * - Class 0 beside a late class 0 event
     - passes by nature
     - fails: Y status 0, expected 1
   * - ``stream_rdy`` low at the late cell's drop
     - passes by nature
     - fails through Y; the late cell's own drop sends no record on both
   * - Late cell aborted by a later late event at distance 0
     - fails: Y status 0, charged
     - not run

The checks that pass by nature were seen to fail on two scratch copies of
the RTL with a planted fault (a late event stored as a sort, and a late
cell that conflicts with its own key), except case B in single-cell mode
and class 0 beside a late class 0 event in purity mode.

In case B at phase 22, Y's own filing aborts A's slot as well (22 is below
the window of 23), so drop s passes uncharged with an abort record for A on
both releases. The issue's "drop s is charged for class 7" holds only from
phase 23, which the bench tests too.

Run 24: trial build
-------------------

Run 24 built the repaired RTL (bench and model of release 1.4) in a clean
clone of commit ``4916ebd`` with the RTL change as a fourth patch, with
``make signoff THREADS=8``. The tile and the chip routed with 0 markers,
and sign-off of the chip passed every group but ``record``, whose figures
run 25 records. The own clock report missed:

.. code-block:: text

   MISS skew/func/slow_1p08V_125C/clk/flops: 0.857 ns between late arrivals (at most 0.6)
   clock_report: clk flops of gsc: 2.018 to 2.874 ns, skew 0.857 ns, 3587 pins
   MISS skew/shift/slow_1p08V_125C/clk/flops: 0.857 ns between late arrivals (at most 0.6)

The new ECO step was then tried on run 24's routed database, round by
round. A first version centred the window on the chip's flops and moved
the tiles' buffers as well; it left tile 2 with no tap and the input
domain outside. The version that ships holds the tiles where they are.
Its first round on run 24's database gave 0.529 ns by the extracted
estimate, and a full sign-off of that trial chip passed every group but
``record``, with the own clock report at 0.511 ns (func) and 0.529 ns
(shift).

Run 25: release build
---------------------

Run 25 is one ``make signoff THREADS=8 RECORD=1`` from an empty folder in a
clean clone of commit ``9b64819``. It rebuilt the tile and the chip from
committed files, signed both off, and ran every own measurement on the
chip.

.. code-block:: text

   build_ecu              pass     311 s
   build_gsc              pass    2554 s
   signoff_ecu            pass     196 s  SIGNOFF PASS
   signoff_gsc            pass    1421 s  SIGNOFF PASS
   measure-flat-timing    pass      48 s
   measure-clock          pass      41 s
   measure-hold-area      pass       2 s
   measure-utilization    pass       1 s
   measure-ir             pass       1 s
   measure-current        pass      10 s
   measure-pinout         pass       2 s
   scan-flush-ecu         pass       1 s
   scan-flush-gsc         pass      86 s
   xcheck                 pass       1 s
   real 77m56s

``signoff run --release`` then ran on the same build: ``ecu`` SIGNOFF PASS
(28 checks, 4 min 22 s at ``-j 4``) and ``gsc`` SIGNOFF PASS (30 checks,
13 min 14 s at ``-j 8``), beside each other. ``make handoff`` built the 22
views at 4 threads and read them back with 23 items passed and none
failed. Its manifest marks the commit dirty, because the clone held the
renewed ``runs/signoff.csv``. ``handoff-check-bad``, ``handoff-compare``,
``handoff-tables``, ``board-timing`` and ``pad-list`` then ran in the clone,
and their generated tables are committed with this record.

From the chip stages (``build/gsc/*.rpt``):

.. code-block:: text

   synthesis  16,836 logic cells, 17,815 standard cells
   placement  core WNS 0.000 ns before the tree; 60.0% with the tiles by outline
   cts        func_slow setup WNS +0.066 ns, hold +0.035 ns; func_fast hold +0.029 ns
   route      func_slow setup WNS +0.413 ns; 0 router markers
   eco 1      clk at slow 0.861 ns of skew before, 0.529 ns after; 227 nets routed again
   eco 2      skew 0.529 ns, nothing moved; func_slow +0.445 ns, func_fast hold +0.045 ns
   scan       chains of 1,915, 1,915, 1,915 and 1,916 flops

Sign-off of the chip, from ``build/signoff/gsc/report.json``:

.. code-block:: text

   SIGNOFF PASS gsc: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   setup/func/slow_1p08V_125C  0.44506 ns  u_core.u_xform.queue_valid[1]_reg/Q to u_core.u_xform.u_seg.g_1024x64.u_sram/A_ADDR[1]
   hold/func/slow_1p08V_125C   0.034331 ns ev_d[8] to u_core.u_evin.u_capture.capture_data[8]_reg/D
   hold/func/fast_1p32V_m40C   0.044553 ns u_core.u_xform.older[58]_reg/Q to u_core.u_xform.older[57]_reg/SCD
   mutants all 28 of 30, control 19 of 20 (1 proved equivalent)
   goals bench_event_interval_cycles 32, bench_latency_cycles 128
   power 68.54 mW on test=workload, func, typ_1p20V_25C

The tile: ``SIGNOFF PASS ecu: 27 passed``, with setup +0.386 ns and hold
+0.078 ns, as in run 23.

Release 1.4 against release 1.5
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 23)
     - Release 1.5 (run 25)
   * - Case A: sort filed beside a late cell of another class
     - status 0, drop charged
     - status 1, drop uncharged
   * - Setup, func, slow (sign-off)
     - +0.416 ns
     - +0.445 ns
   * - Hold, worst (sign-off)
     - +0.033 ns (func, fast)
     - +0.034 ns (func, slow, an event input); +0.045 ns func fast
   * - Chip cells, buffers and ties aside (size check)
     - 16,759
     - 16,832
   * - Chip cell area (sign-off)
     - 531,175 um2
     - 533,490 um2
   * - Power (workload, typical)
     - 68.56 mW
     - 68.54 mW
   * - Flops' clock skew at slow, func / shift (own, flat)
     - 0.575 / 0.575 ns
     - 0.511 / 0.529 ns
   * - Insertion delay, flops (own, flat)
     - at most 2.809 ns
     - at most 2.783 ns
   * - Hold cell area, chip (own)
     - 0.71% (232 cells)
     - 1.28% (419 cells)
   * - Event inputs' hold slack at slow (board timing sheet)
     - 0.112 ns
     - 0.034 ns
   * - Scan chains
     - 1,915, 1,915, 1,915, 1,916
     - 1,915, 1,915, 1,915, 1,916

The hold cells grew by the clock moves of the first ECO round, whose hold
repair followed them. The event inputs' hold at slow came to 0.034 ns
(``ev_d[8]``), the least margin of the release, where run 23 had 0.112 ns.
The same round moved 26 of the input FIFO's clock gates within the input
domain's tree, which may have moved the capture flops' clock as well; that
was not traced. The hold repair takes an endpoint only below its margin of
0.03 ns.

What failed or went unchecked
-----------------------------

- Three mutants survive on the bench, within the bars, as in release 1.4:
  ``gfold.v:44``, ``dropt.v:184`` (event capture with ``tree_valid`` stuck
  at 1, which no legal event spacing is believed to reach; not proved) and
  ``ecu.v:396``. No drawn mutant on a line of the repair survived. A review
  draw with ``--seed 3`` failed the all bar (24 of 30): ``ecu.v:236``,
  ``evin_fifo.v:162``, ``clkrst.v:59``, ``xform.v:171``, ``sram_sp.v:24``
  and ``reset_sync.v:21`` survived in all, and ``dropt.v:566``,
  ``cfg.v:351``, ``dropt.v:472`` and ``ecu.v:44`` in control, none on a
  line of this repair. No test was written for them in this release.
- The bench prints ``BENCH PASS`` after ``BENCH FAIL`` when
  ``+max_failures`` is above 1 and Verilator goes on after ``$error``. The
  sign-off runs stop at the first failure, so their verdicts do not depend
  on it. It was left as it is, since the release changes nothing else.
- The ECO clock step predicts each move from one snapshot and has no third
  round. In run 25 the first round's prediction held (0.529 ns by the
  estimate, 0.529 ns in the own shift report). The tiles' flops are taken
  at 1.09 to 1.27 ns after their pins, from the tile's sign-off of run 24,
  and a change to the tile's tree must renew those figures.
- The lock check is not applicable in the clone, which has no locked copy
  beside it; ``signoff lock`` in the working checkout passed 36 of 36
  locked files.
- The tree walk of ``eco_clock::trees`` repeats that of
  ``clock_balance::run`` in the tree stage. Sharing it would change the
  tree stage's inputs after run 25, so it was left for the next layout run.
