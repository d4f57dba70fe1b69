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
