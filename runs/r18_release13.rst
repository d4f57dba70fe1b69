Run 18: release 1.3, ECO 1 (single-cell sort mode)
===================================================

Release 1.3 adds ``SORT_MODE`` at ``0x15`` (interface specification,
Registers, Drop timeline and Ordering). With bit 0 set, a slot conflicts
with a filing event whenever it is not empty, so a charged drop holds one
filed event. The change is the chip's first functional ECO: the release's
RTL and scripts are those of release 1.2, ``make`` still builds the release
chip, and the patch in ``eco/`` is carried into the release's final
database by the ECO stages. Run 18 is one ``make signoff THREADS=8
RECORD_ECO=1`` from an empty folder in a clean clone of commit ``9d8ba4d``.
While it built the tile and the release chip, the trials below changed the
ECO stages, and the clone's ECO files (``flow/``, ``signoff/``,
``scripts/eco_frozen.py``) were moved to commit ``bec3b52`` before its ECO
step began. The release stages' files are the same in both commits, and
the running ``scripts/signoff_all.sh`` stayed at ``9d8ba4d``.

The patch
---------

``dropt`` gains the flop ``single_cell``, written by an ordered write to
``0x15``, reset with the other drop timeline registers and read back on
bit 0. Each conflict term of the filing decision takes ``single_cell`` as an
alternative to a key mismatch. ``cfg`` decodes ``0x15`` as an ordered
register, and each of the four ordered-queue entries keeps three address bits
instead of two, so the ECO adds five flops.

The bench gains ``+test=single_cell``: pairs of the same key in a slot and
within the phase window on either side, class 0 pairs, the same stimulus in
purity mode, mode writes between events of one slot, a mode write against a
filing and a drop edge (24 trials), ``rst_n`` in single-cell traffic with a
read in the first packet that the chip can take after it, read-back of the
unlisted bits, and the sustained workload in single-cell mode (interval 32
cycles, latency 128 cycles). The errors test's unused-address probe moves
from ``0x15`` to ``0x18``. On the patched copy, sign-off's bench passed 16 of
16 items, coverage 3 of 3 and mutants 2 of 2, with the release's three
survivors (``gfold.v:44``, ``dropt.v:181``, which is release 1.2's
``dropt.v:176``, and ``ecu.v:396``).

The ECO stages
--------------

The cone step compares generic netlists of both RTLs (Yosys up to flop
naming, before ABC) by a structural hash of each endpoint's cone. 369
endpoints differ: the queue's decode and the entries' enables, the drop
timeline's register writes, ring inputs and filing decision, the read-back
path and the error counters. A flat ABC run after any RTL change restructures
logic far from it (a structural match on the mapped netlists alone flagged
1,453 endpoints), so the mapped netlists only drop endpoints whose mapped
cones are equal too.

The cones of the 369 endpoints hold 2,647 cells in the patched netlist. The
copy reuses a release net where the cones are structurally equal (226 nets)
or where 65,536 random patterns give equal values and ABC's ``cec`` proves
the pair equal (197 nets). ABC disproved 84 pairs that random values could
not tell apart, such as decodes of ``0x15`` under the parser's state. 1,021
cells are copied and five flops added.

``flow/gsc/eco_function.tcl`` then works on the release's final database.

* Endpoints are reconnected, and the release logic that drives nothing is
  swept (1,298 cells in trial E1).
* New cells are placed at the centre of their neighbours, and each new load
  hangs on the nearest net of its driver's buffer tree. A clock load takes
  a leaf, so each queue entry's new bit hangs on its own gated leaf and
  ``single_cell`` on a free-running leaf.
* Each new flop goes into the chain of the nearest flop, ahead of it.
* ``repair_design`` and ``repair_timing`` (0.1 ns setup margin, on
  placement estimates) buffer and size the nets that the ECO touched, with
  every other net held. A start cell resized to another width is given back
  its master.
* The new cells are legalized with every start cell locked. The stage stops
  if a start cell moves.
* Touched nets are routed incrementally, antennas repaired, the swept cells
  taken out, and the fill put back: each release filler that no new cell
  covers under its own name, the freed spans with new fillers.

``flow/gsc/eco_timing.tcl`` repairs setup and hold on the extracted
parasitics when the chip misses the ECO's slack goals, with the release's
nets held, and the release's stream steps make the GDS.

Trials
------

The stages were tried on the final databases of runs 16 and 17, which hold
the same release chip. What failed there shaped the stages.

.. list-table::
   :header-rows: 1

   * - Trial
     - What was tried
     - What happened
     - Change
   * - E1
     - Structural reuse only, nets of swept cells destroyed during the
       incremental route
     - 1,833 cells copied. ``global_route -end_incremental`` crashed in
       ``updateDirtyRoutes`` (signal 11)
     - Swept nets are destroyed after the incremental route
   * - E2
     - Reuse by equal random values
     - 54 of 169 reused nets wrong under a write of ``0x15`` (DR-36)
     - Each pair proved by ABC before reuse
   * - E3
     - ``repair_design`` with the start cells set ``dont_touch``
     - ``RSZ-3006``: no buffer before a load pin of a held cell
     - Nets held instead of cells, width-changing resizes given back
   * - E4
     - ``repair_timing`` with nets held
     - ``ODB-0373``: a pin swap connected to a held net
     - Pin swaps and clones left out
   * - E5
     - Antenna repair after the ECO's detailed route (0 router markers after
       5 iterations, 2,307 nets)
     - 12 antenna violations, then ``repair_antennas`` crashed in
       ``setDiodeLoc`` (signal 11) on cells destroyed inside the session
     - Swept cells stay in place, unconnected, until routing ends
   * - E6
     - Repair at the cells' wanted places, then legalization, routing and
       antenna repair (run 16's chip)
     - Legalization moved cells up to 296 um, and the routed chip read
       -0.797 ns at slow (``order_head[0]`` to ``dcfg_rdata[1]``, through a
       release ``a22oi_1`` that drove 0.091 pF to a moved copy)
     - Legalize first, repair on the legal places, legalize again
   * - E7
     - Timing round on E6's chip, width-changing resizes of release cells
       kept where the grown cell overlaps nothing
     - ``DPL-0004``: DPL takes a cell grown in place as out of its row
     - A resized start cell is legalized with the new cells and listed as
       moved
   * - E8
     - Timing round on E6's chip with that rule
     - -0.797 ns to +0.133 ns at slow, hold +0.020 ns at fast, 18 cells
       resized, 7 release cells moved a few sites, 102 nets routed again,
       0 markers. Sign-off's frozen check passed 7 of 7 items on it, with
       925 listed changes, and its placement check 3 of 3
     - none

Run 18
------

The tile and the release chip rebuilt unchanged: ``7_route.odb``,
``8_eco.odb`` and ``final.odb`` have the sizes of run 17's, and the chip's
sign-off figures equal run 16's recorded ones (record 20 of 20).

.. code-block:: text

   build_ecu              pass     458 s
   build_gsc              pass    3909 s
   signoff_ecu            pass     346 s  SIGNOFF PASS
   signoff_gsc            pass    3277 s  SIGNOFF PASS
   build_gsc_eco1         pass    4309 s
   eco1_place_bad_case    FAIL      52 s
   signoff_gsc_eco1       FAIL    2499 s  SIGNOFF FAIL
   measure-flat-timing    pass      86 s
   measure-clock          pass     108 s
   measure-hold-area      pass       5 s
   measure-utilization    pass       5 s
   measure-ir             pass       3 s
   measure-current        pass      28 s
   measure-pinout         pass       5 s
   scan-flush-ecu         pass       9 s
   scan-flush-gsc         pass     196 s
   xcheck                 pass       3 s

The whole run took 3 h 20 min, beside a CI trial and the ECO trials. The own
measurements ran on the ECO chip. ``signoff run --release`` then passed on
the same build for the tile (28 checks, 17 min) and the release chip (30
checks, 31 min).

The ECO stages on the release's final database:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Cone step
     - 369 changed endpoints; their cones hold 2,647 cells patched and
       2,667 in the release; 226 nets reused by structure, 197 by proved
       signature (84 pairs disproved); 1,021 cells copied, 5 flops added
   * - Function stage
     - 923 release cells swept; 1,623 new loads, 402 of them moved to a
       nearer net of their tree; 200 cells added by repair, 8 resized
       release cells moved to fit; new cells at most 285 um from their
       wanted places; 2,309 nets routed, three antenna rounds, 0 router
       markers; -0.504 ns at slow (flow's extraction); 2,357 s
   * - Timing round 1
     - -0.504 ns to +0.134 ns at slow, hold +0.020 ns fast; 2 cells added,
       11 resized, 7 release cells moved; 143 nets routed again; 1,026 s
   * - Timing round 2
     - no change of cells, 2 nets routed again
   * - Scan
     - chains of 1,829, 1,830, 1,833 and 1,828 flops (0.27% apart)

Sign-off of ``gsc_eco1`` passed 29 checks and failed electrical: in the
shift mode ``place8701/X`` and ``place8770/X``, two buffers of the
scan-enable tree, drive 10 loads against the kit's 8. Each took the
scan-enable pin of new flops that the function stage stitched ahead of
their nearest flop. The functional mode holds ``scan_en`` constant, and
the stages' repair ran in that mode, so it never saw these nets. The frozen
check passed 7 of 7 items with its listed exceptions, the goals 11 of 11,
equivalence with the patched netlist 6 of 6, rtl 7 of 7, gate simulation 24
of 24, DRC 3 of 3 and LVS 25 of 25. The record was written (23 figures),
not compared.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.2 chip (run 18)
     - ECO chip (run 18)
   * - Setup, func, slow
     - +0.138 ns
     - +0.134 ns
   * - Setup, shift, slow
     - +4.548 ns
     - +4.390 ns
   * - Hold, func, fast
     - +0.025 ns
     - +0.020 ns
   * - Hold, func, slow
     - +0.053 ns
     - +0.047 ns
   * - Hold, shift, slow
     - +0.120 ns
     - +0.109 ns
   * - Power (workload, typical)
     - 67.81 mW
     - 67.92 mW
   * - Cell area
     - 491,940 um2
     - 496,500 um2
   * - Placed cells
     - 22,763
     - 23,092
   * - Wire length
     - 1,739,427 um
     - 1,900,674 um
   * - Clock skew (sign-off)
     - 0.472 ns
     - 0.499 ns
   * - Static IR drop
     - 0.555%
     - 0.556%
   * - Cells added, removed, resized, moved
     - 
     - 1,230, 918, 20, 15
   * - Nets routed again
     - 
     - 3,984

The own measurements on the ECO chip all passed: flat timing 42 of 42 in
each mode and corner; flops' clock skew at slow 0.502 ns func and 0.522 ns
shift (release 1.2: 0.487 and 0.494 ns), insertion at most 2.784 ns; SRAM
skew 0.220 ns; hold cells 0.60% (184 cells; 10 in the release's ECO round 1
records and none in the ECO's own rounds); the die against its sizing rule;
IR drop 0.48% in the tiles; current density 44 of 44; pinout 222 items;
scan flush 4 of 4 chains at the new lengths; and the four-state check on
the patched sources.

The goals bound cells added by 3,660, cells removed by 3,683 and nets
routed again by 19,847 (derived in ``signoff/gsc_eco1.toml`` from the
cones' sizes), and hold the slack within 10 ps of release 1.2's: setup
+0.134 ns against +0.128 ns, hold +0.020 ns against +0.015 ns.

The place bad case did not fail as it must: the stage ran on with a reach
of 0.5 um, which ``detailed_placement`` refuses as not an integer
(``STA-0574``), and run at 1 um afterwards DPL used its default reach of 500
sites and 100 rows and placed every cell. The case is a listed miss until it
denies the cones room in another way.

Run 19: the shift-mode fanout
-----------------------------

Run 19 is run 18's build copied to another folder, with the timing round of
commit ``cb5dc0d``: ``repair_design`` in the shift mode after setup and hold
repair, on placement estimates. ``make stream-gsc-eco1`` rebuilt only the
two timing rounds and the GDS from run 18's ``eco_route.odb``.

.. code-block:: text

   round 1  before: func_slow setup WNS -0.504 ns   after: -0.378 ns
            4 cells added, 12 resized, 7 release cells moved, 163 nets
   round 2  before: -0.378 ns                       after: -0.168 ns
            3 cells added, 3 resized, 1 release cell moved, 18 nets

Sign-off's electrical check now passed 19 of 19 items, but setup failed at
slow: -0.168 ns from ``u_core.active_set_reg`` to ``u_core.u_cfg.index[3]``,
6 of 8,515 endpoints. The shift-mode buffers went in after setup repair,
on nets that the setup repair had just sized, and cost 0.512 ns on that
path. Trial E9 moved that repair ahead of setup repair in the timing round, on
placement estimates and then the routed parasitics read again, on another
copy of run 18's build: round 1 went from -0.504 ns to -0.291 ns, against
+0.134 ns without the shift repair in run 18. The shift-mode repair
therefore now sits in the function stage, next to its functional-mode
``repair_design`` and ahead of its setup repair, where the scan-enable nets
are made, and the timing round is run 18's again. That change has had no
run yet.

Run 20: the shift-mode repair in the function stage
---------------------------------------------------

Run 20 is a trial on a copy of run 18's build, with commit ``5a49605``'s ECO
stages: the function stage runs ``repair_design`` in the shift mode ahead of
its setup repair. ``make stream-gsc-eco1 eco1-src THREADS=8`` rebuilt the ECO
from the function stage on (68 minutes). From the stages' logs:

.. code-block:: text

   function stage  1,026 cells copied (5 flops), 923 release cells swept
                   repair_design 200 buffers; shift-mode repair_design
                   2 buffers on 2 nets (the scan-enable nets of run 18)
                   setup repair on placement estimates to +0.115 ns
   round 1  before: func_slow setup WNS -0.590 ns   after: +0.125 ns
            11 cells resized, 5 release cells moved, 107 nets
   round 2  before: +0.125 ns, under the goal's +0.128 ns
            repair_timing at the 0.1 ns margin: "No setup violations"
   end      func_slow setup +0.126 ns, hold fast +0.019 ns (flow)

The shift-mode buffers went in where run 18's fanout failed and cost no
setup past the first timing round, but the second round repaired against the
routing stage's 0.1 ns margin, saw no path under it, and left the chip 2 ps
under the setup goal on the flow's extraction. The timing round now repairs
to at least 20 ps over the goal (``flow/gsc/eco_timing.tcl``, commit
``02235a0``; design review record, DR-47). Run 20's sign-off was started and
had not ended when the machine that held the run stopped; no sign-off figure
of run 20 exists, and its build is gone.

In the same session the place bad case was tried with a placement blockage
over the whole core, so that no free site is left for the cones. Detailed
placement ran for 30 minutes with no output and was stopped by the time-out;
the case stays a listed miss.

What was not done
-----------------

* No ``make signoff`` of one commit has given SIGNOFF PASS at ``gsc_eco1``,
  so release 1.3 is not made, the ECO configuration's ``--release`` run was
  not made, and ``make handoff`` was not run on the ECO chip. The hand-off
  guide, the board timing sheet, the pad list and the picture still show
  release 1.2 (run 16).
* Run 18's clone changed its ECO files between the start and the ECO step,
  and run 19 is a second part on a copy of its build. Neither is the one
  clean run that a release needs.
* ``eco1-place-bad`` does not fail as it must (a listed miss).
