GSC design review record
========================

The plan was reviewed twice by reading, against the requirements, before the
RTL. Each entry gives the failing case, its severity, the fix now in the GSC
specification or the GSC interface specification, and the test or run that
covers it. Severity is high for a wrong sort or a missed limit, medium for a
lost event or a wrong figure, and low for a gap that a careful host avoids.
The coverage column names a testbench run (``+test=NAME``) or a flow run, and
says "owed" where that run does not yet pass or exist.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Six stages with 32-cycle slots that hand on at their end take at least
       164 cycles from the last word to the record, above the 136-cycle abort
       window
     - high
     - 32 cycles is the issue interval only. Stages stream parameter by
       parameter, with a budget of 114 cycles and 21 cycles of queueing
     - ``workload`` (``FIGURE latency_cycles``, limit 136)
   * - DR-2
     - Event A (drop 500, phase 20, class 3) is filed and reported, event B
       (drop 500, phase 28, class 0) arrives later, and the drop is charged
       with two particles
     - high
     - Slot state with abort, class, set and phase range. Filing aborts the own
       and adjacent slots, and an abort record withdraws the reported sort
     - ``drops``
   * - DR-3
     - A whole-drop delay misfiles events by a drop, a cleared slot reads as
       1,023 drops ahead, the ring powers up with random classes, and an
       unaligned counter files 730 drops ahead
     - high
     - Delay in 64ths, filing time from time stamp plus delay, late window on
       the slot distance, counter loaded by configuration with no sort before,
       ring cleared after every reset and every load
     - ``drops``, ``resets``
   * - DR-4
     - The square (0,0)-(100,100) judged the point (50,50) outside, and a
       vertex at py counted twice
     - high
     - Crossing needs the half-open y span and C nonzero with the sign of dy
     - ``gates``
   * - DR-5
     - With the FIFO kept full only by overload, 69% of events drop and the
       interval figure still reads 32
     - medium
     - Input rate contract, workload at exactly one event per 32 cycles with
       interval, latency and dropped events printed
     - ``workload``
   * - DR-6
     - Gate-program writes took effect mid-evaluation and before the commit
     - high
     - Gate program, class and charge tables double-buffered and switched by
       the commit. Segment-table and control writes travel in order
     - ``config``, ``random``
   * - DR-7
     - A freed half was rewritten while older events still read it
     - high
     - Per-set count of events in flight, shadow-free status bit, parser hold
       on a write to a busy shadow
     - ``config``
   * - DR-8
     - A single-port bank had no cycle for writes at full rate
     - medium
     - One-entry request buffer in each tile, served outside edge passes
     - ``config``
   * - DR-9
     - Six back-to-back events overflowed and event 7's P6 was parsed as a
       write header
     - high
     - First and last flags in the FIFO, drop until ``ev_frame`` falls,
       accept only a last word with a matching count, capture from a rising
       ``ev_frame`` after reset
     - ``errors``, ``resets``
   * - DR-10
     - A write to an absent unit was lost silently, and scan capture was timed
       by no mode
     - medium
     - ``REQUEST_ERRORS`` and the ``N_ECU`` register. ``scan_en`` is timed in
       the ``shift`` mode, so capture is timed at 40 ns
     - ``errors``; shift mode timed by sign-off in runs 9 and 10: run 9's
       hold misses on the scan inputs are met in run 10 (+0.022 ns fast,
       +0.052 ns slow), and its port skew (1.603 ns) is listed as open
   * - DR-11
     - A 175 um tile gives a logic band of 86,795 um2 for 62,160 um2 of cells,
       78-86% after scan and hold buffers
     - medium
     - Tile re-derived from the first tile synthesis, 207.9 um tall
     - run 2: band at 61.8% after the tree
   * - DR-12
     - ``u_cmat`` covered the pin edge of ``u_seg``, so 206 nets escaped
       sideways
     - medium
     - ``u_seg`` in MX on the south edge, a logic band of at least 200 um,
       ``u_cmat`` in R0 above it
     - run 3: read slack 1.821 ns and 2.719 ns, every read pin reached
   * - DR-13
     - The outline closed only at ``N_ECU`` = 8 with no halo, and the spine
       was short of tracks
     - medium
     - Width and height sums for 6 to 9 tiles, one shared ``cfg_rdata``
     - run 3: 211 spine nets on 172 tracks, at most 123 across one cut;
       global-route overflow 0 in runs 5 and 9
   * - DR-14
     - A tile drop of 3% plus a chip drop of 3% gives 6% at a far tile
     - high
     - 1% in the tile and 2% at the chip level, summed by a project script
     - both levels' IR-drop checks and the summed drop, 0.45% at worst in
       run 9 and 0.47% in run 10

The first review also noted, without a full failing case, that every result
record needs a header word because the result bus has no frame pin, that the
compensation needs a mixed-sign 17 x 16 multiplier because the parameters are
unsigned, that the forwarded-output setup margin is thin with a plain
inverted clock, and that the event-input hold margin is about 0.9 ns before
the ``ev_clk`` tree. Each is in the plan now.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-15
     - A sort filed under set A was charged from the charge table of set B
       after a commit, and the old set was reported free while filed sorts
       still needed it
     - high
     - The slot state holds the set with the class. The shadow is free only
       when no waiting slot holds a sort of that set
     - ``drops``
   * - DR-16
     - An aborted or uncharged slot was never cleared and aborted a clean sort
       1,024 drops later
     - high
     - Every slot is cleared when its drop passes, and the whole ring when
       the counter is loaded
     - ``ring``
   * - DR-17
     - A commit or a second record overtook a vertex write waiting in its
       tile, and a read had no valid strobe
     - high
     - Busy and read-valid tile pins, a pending bit in ``STATUS``, and a
       rejected, counted request or commit while it is set
     - ``config``
   * - DR-18
     - An input-domain reset with both pointers at 13 made the reader see 51
       old words and replay old packets
     - high
     - The reset also clears the read side and the parser, which stay in
       reset until the write side's release is seen
     - ``resets``
   * - DR-19
     - Three back-to-back events at the average rate gave latencies of 111,
       132 and 153 cycles
     - high
     - Arrival contract of at most 21 cycles ahead of the issue slot, with
       violations counted in ``RATE_ERRORS``
     - ``errors``
   * - DR-20
     - The segment index was undefined, and equal segments gave 80 in place of
       1,280 at input 32 on a log scale
     - high
     - Index from sign, leading-one position and two mantissa bits, fraction
       from the rest
     - ``transform``

Found by placement
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-21
     - With ``u_cmat`` above a 242 um band and ``evin``, ``cfg`` and the gate
       tree north of it, about 250 nets crossed a macro that blocks vertical
       routing, and global routing overflowed by 1,935
     - high
     - ``u_cmat`` on the north edge of the west column facing the band,
       ``u_ring`` below its east end
     - run 5: overflow 0, core WNS -0.040 ns

Found by the chip's closure runs
--------------------------------

Run 10 left the chip at SIGNOFF FAIL with 23 checks passing. Reading its
reports gave the findings below. Each names its cause as found in the
reports, the fix now in the flow or the constraints, and the run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-22
     - Flops at 2.94 to 4.82 ns and SRAM pins at 2.62 to 4.56 ns at slow,
       1.88 ns of skew. The trunk ended at the spine's centre at 1.56 ns, four
       wire repeaters (0.55 ns) reached the tree's root, the tree had seven
       levels, and ``u_ring``'s SRAM hung on the root net
     - high
     - A budgeted tree: trunk of four ``buf_16`` to a hub level with the
       register tree's loads, the tree built from the hub, balanced by arrival
       in four rounds, and SRAM, tile and test-mux pins hung by arrival. The
       tree stage reports each part (``cts_budget.rpt``)
     - run 12: flops 2.200 to 2.629 ns slow and 0.939 to 1.135 ns fast, SRAM pins within 0.214 ns (flat); the shift mode's skew is still 1.038 ns (DR-23)
   * - DR-23
     - Shift port skew 1.603 ns against 1.2 ns. The test clock mux was tapped
       off the trunk's first buffer, so 642 flops ran 1.6 ns ahead of the
       mean, only to meet a 1 ns tester hold on the event inputs
     - medium
     - The tester drives inputs 5 to 10 ns after the ``clk`` edge in the
       40 ns shift cycle, and the mux is hung on the balanced tree by timed
       trial at the tree stage and re-tapped on the routed chip's extracted
       parasitics in the first ECO round
     - run 12: sign-off port skew 0.672 ns, clocks pass in both modes; the own report's shift skew misses (the mux found no net near its arrival). Run 14: the mux tapped by timed trial at placement, 0.612 ns. Run 15: the first ECO round re-taps the mux on the extracted parasitics, 0.472 ns (flat, slow)
   * - DR-24
     - The flow's one-model extraction read run 10's routed chip at
       +0.247 ns where the same wires at sign-off's slow corner read
       -0.407 ns, so repair passed a path that sign-off failed by 0.256 ns
     - high
     - Route and ECO read the extracted SPEF into each corner with sign-off's
       capacitance scale (1.12 slow, 0.88 fast)
     - run 12: the flow read +0.201 ns after routing and sign-off +0.203 ns
   * - DR-25
     - Four ``buf_1`` in series, 0.42 to 0.57 ns each on fanouts of 6 to 8,
       on the failing path. The kit's fanout limit of 8 made the placer's
       repair split 1,003 nets into chains of its smallest buffer
     - medium
     - ``buf_1`` is kept out of repair at every stage. Placement reads core
       WNS 0.000 ns in place of -0.064 ns for 1.2% more cell area
     - run 12: no ``buf_1`` in repair; setup met at every stage after the tree
   * - DR-26
     - Twelve ``u_cmat`` read pins drove up to 79 fF against 64 fF, and
       ``A_WEN`` of ``u_ring`` and ``A_DIN[26]`` of ``u_seg`` saw 0.635 and
       0.602 ns of slew against 0.595 ns. The flow's estimate put them within
       their limits
     - medium
     - A ``buf_4`` at the macro edge on every SRAM pin net that reaches more
       than 100 um, and repair at global route with a 10% slew and
       capacitance margin
     - run 12: three u_cmat pins still over, their buffers pushed out of the halo; run 13 with 4 um halos and the ECO's SRAM input buffers: electrical 19 of 19
   * - DR-27
     - The root of ``u_comp``'s ``product_clk`` tree drove 16 loads against
       the kit's limit of 8
     - medium
     - Tree nets over the fanout limit are split by place after the tree is
       built
     - run 12: electrical has no fanout item (four nets split)
   * - DR-28
     - The hold-area check could not tie the chip's 888 hold-named cells to
       the 422 that the repair logs reported, so it refused the figure. The
       resizer sets its count of inserted hold buffers back to zero each
       time it undoes one, so RSZ-0032 counts only those after the last undo
       (run 10's tree stage: 779 kept, 419 reported)
     - low
     - Each stage records the cells that its hold repair adds, and the check
       counts the recorded cells still in the database
     - run 12: chip 264 cells (0.87%), tile 152 (3.33%), all recorded; bad case ``measure-hold-area-bad``

Found in reading release 1.1
----------------------------

Release 1.1 (run 15) was read as chip integration would read it, from the
README, the run records, the sign-off excerpts, the tile's route stage, the
mutant record, the utilization script and the hand-off guide. Each finding
below was closed at its cause in release 1.2, which run 16 built from one
``make signoff`` of a clean clone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-29
     - Sign-off's antenna check of the chip left the tiles' inputs out, for
       want of ``ANTENNAGATEAREA`` in the tile's abstract. The chip's nets
       into the six tiles, the longest on the die, were neither checked nor
       repaired at the chip, and the diode beside each tile input was a
       guard that no check weighed
     - high
     - The tile's view stage adds to the abstract, for each pin, the gate
       area that its net reaches inside the tile and the diffusion tied to
       it (``flow/ecu/antenna.py``), and refuses a pin whose areas are
       unknown. The pin diodes stay, because without their diffusion 9 of
       run 15's chip nets broke the Metal4 cumulative ratio of 200 (up to
       1,168 on ``g_unit[3]``'s ``scan_in``)
     - run 16: sign-off antenna PASS, its note names only the kit's
       ``sg13g2_IOPadOut16mA`` and ``bondpad_70x70``; ``make ci-views-bad``
       (an input that reaches no gate)
   * - DR-30
     - The tile's route, finish and view sessions read one nominal SPEF
       into both corners, while sign-off and the chip scale the wire
       capacitance per corner (1.12 slow, 0.88 fast). The tile's route
       report read +0.549 ns at slow where sign-off read +0.386 ns, and the
       tile's Liberty views carried nominal wires at every corner
     - medium
     - Both levels write each corner's copy of the extracted SPEF with
       sign-off's scale (``flow/parasitics.tcl``), and each view session
       reads its own corner's copy
     - run 16: the tile's route report reads +0.386 ns setup and +0.178 ns
       hold at slow, as sign-off does, on an unchanged layout; the chip's
       flat timing passes 42 of 42 items in each mode and corner
   * - DR-31
     - 86 of run 15's 319 SRAM pin buffers sat on tie cells' nets
       (``A_BM``, ``A_BIST_DIN``, ``A_BIST_BM``), which carry no edge
     - low
     - The route stage and the ECO's slew buffering leave a pin whose net a
       tie cell drives unbuffered. The tile has no SRAM pin buffering, so
       nothing is removed there
     - run 16: 0 buffers on tie nets (400 tied pins left out), 239 on
       signal nets, 0 in the ECO
   * - DR-32
     - Mutant ``gsc.v:53`` (``ev_clk`` inverted at its pad) survived, with a
       wrong reason: every input word was taken to be stable at both edges.
       The interface specification lets a word change from 1.0 to 5.0 ns
       after the rising edge, so the falling edge of a 50% clock has no
       setup room. The bench drove every word 2.5 ns after the edge, held
       stable
     - medium
     - Outside test mode the bench makes the event inputs unknown from
       1.0 ns after each rising edge of ``ev_clk`` and settles them on its
       falling edge, 5.0 ns after it (the complement of the word stands in
       for X in a two-state simulator). The ``gates`` run ends with an
       ellipse in each unit's last two rows. Every other survivor has a
       test or a reason below
     - ``signoff run --only lock,design,bench,mutants``: ``gsc.v:53``
       caught by every functional run, ``ecu.v:236`` (``result_valid``)
       caught by ``gates``; run 16: chip 28 of 30 and 18 of 20, tile 28 of
       30 and 17 of 20
   * - DR-33
     - The utilization check passed any figure above 0% and at most 100%,
       so its PASS in the README said nothing
     - low
     - The check judges the chip's die by the sizing rule: the die is the
       2,427 um square fixed at RTL freeze, and the freeze figure (1,627,495
       um2) fills 53% of the core within 0.5 points while 53% binds over the
       pad ring. Level figures are reported without a verdict, and only a
       core that its cells overfill fails
     - run 15: die PASS, core PASS at 53.21%; ``make
       measure-utilization-bad`` (a die and core grown by 100 um: 47.61%)
   * - DR-34
     - The hand-off guide's sizes, times and model-against-flat table, and
       some prose of the board timing sheet, came from run 13
     - low
     - ``make handoff`` records each step's time, ``make handoff-compare``
       times slow and fast with and without derates, and ``make
       handoff-tables`` writes the guide's tables from those records
       (``make handoff-tables-bad`` refuses a missing record)
     - run 16: the guide's tables generated from its hand-off (23 of 23
       read-back lines), the board timing tables and pad list regenerated
   * - DR-35
     - Release 1.1 carried the gaps DR-29 to DR-34
     - medium
     - Release 1.2: one ``make signoff`` of a clean clone of the release
       commit, ``signoff run --release`` at both levels, ``make handoff``
     - run 16: ``make signoff`` at ``645f388``, tile SIGNOFF PASS, chip 29
       checks and its record renewed at ``88fdb85`` for the new setup
       slack, then ``--release`` at both levels (28 and 30 checks); run 17, a clean ``make signoff`` of
       ``88fdb85``: SIGNOFF PASS at both levels (record 20 of 20), every own
       measurement passing

Surviving mutants
~~~~~~~~~~~~~~~~~

Sign-off's mutants check passes at both levels in release 1.2. No input
that the specifications allow shows the survivors below, for the reason
given, and none has a killing test yet.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Level
     - Survivor
     - Reason
   * - ``gsc``
     - ``gfold.v:44``, ``pass_go`` stuck at 1 (``next_set`` and ``next_ts``
       loaded every cycle)
     - ``gfold`` uses these values 7 cycles after ``pass_go``. They come
       from ``xform``'s event registers, which load on the next event's
       eighth beat, and events issue at most once every 32 cycles, so the
       values change at least 28 cycles after ``pass_go`` (GSC
       specification, Units and pipeline; interface specification, Input
       rate)
   * - ``gsc``
     - ``dropt.v:176``, ``tree_valid`` stuck at 1 (event registers loaded
       every cycle)
     - ``dropt`` is done with the event registers within 7 cycles of
       ``tree_valid``, and the gate tree's outputs hold until the next
       event's fold, at least 16 cycles later (GSC specification, Units and
       pipeline; interface specification, Drop timeline and Input rate)
   * - ``gsc``
     - ``resout.v:28``, ``take_rec`` stuck at 1 in ``take_rec & rec_last``
       (control)
     - Equivalent. ``rec_last`` is high only on a word after a header has
       been taken, and from the header to its last word ``resout`` holds
       ``rec_ready`` high, so ``take_rec`` is high whenever ``rec_last`` is
       (GSC specification, Front to back). Sign-off's prover proved it in
       run 15 and left it undecided in the bench's trial runs
   * - ``gsc``
     - ``ecu.v:396``, ``x_valid`` never reset in ``g_unit[2]`` (control)
     - ``gfold`` folds a tile result only with ``x_valid`` and ``x_hit``
       both high, and ``x_hit`` keeps its reset. ``x_valid`` falls at the
       first clock edge in reset, which the reset synchroniser holds for at
       least two edges (interface specification, Resets)
   * - ``ecu``
     - ``sram_sp.v:24``, ``we`` stuck at 0 in ``~we`` (read enable high
       during writes)
     - The tile uses bank data only in the cycle after a read, and a write
       is served only in a cycle with no pass read and starts no read
       capture, so the written word is never used (GSC specification, Tile
       interface and Memories)
   * - ``ecu``
     - ``ecu.v:236``, ``pipe_enable`` stuck at 1
     - Every valid bit is in the enable, so the stages change only while
       they hold no valid data. The offsets products that the ellipse test
       carries from the record before it pass while the pass keeps the
       clock running, as the test in the last two rows shows (interface
       specification, Gates)
   * - ``ecu``
     - ``ecu.v:193``, ``read_capture`` and ``pending`` never reset;
       ``ecu.v:320``, ``operand_valid`` never reset (control)
     - Each takes its next value from flops held in reset, so it clears at
       the first edge, and the core reset covers at least two edges. In
       test mode the synchroniser is bypassed, and a pulse between two
       edges could leave one set for up to 3 cycles. No request is then
       outstanding and no event reaches the tiles that soon (interface
       specification, Resets and Scan)

The interface specification states no duty cycle for ``ev_clk``, so the
bench keeps 50%. The kill of ``gsc.v:53`` comes from the bench's watchdog,
because no read-back latency is specified that a check could time. The test
mode run still drives inputs 2.5 ns after ``clk``, held stable.

Single-cell sort mode (release 1.3)
-----------------------------------

Release 1.3 adds ``SORT_MODE`` (interface specification, Registers and Drop
timeline) as the chip's first functional ECO. The change, the interface text
and the ECO plan were read against the requirements before the layout runs,
by working concrete cases through the patched RTL, the release bench and a
replay of the cone step's edits on run 17's final database. Each fault found
is below with its fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-36
     - The cone step reused a release net wherever 65,536 random patterns
       gave it the same values as the patched net. Driven with a write and a
       read of ``0x15`` while the parser executes, 54 of its 169 reused nets
       were wrong, feeding 178 changed endpoints, among them
       ``REQUEST_ERRORS``, the fault flop and two parser state bits. The
       edited chip would still have counted a ``SORT_MODE`` write as an
       error
     - high
     - A pair with equal values is reused only when ABC's combinational
       check proves it equal, and a near-constant net is never reused. The
       check dropped 84 of 508 candidates; 1,021 cells are copied where the
       structural match alone copied 1,833
     - ``eco_cones.log`` of each ECO build (pairs proved and disproved);
       sign-off equiv of ``gsc_eco1``
   * - DR-37
     - After the edits 62 signal nets were over the kit's fanout limit of 8,
       up to 42 loads on a release ``nor2_1``, because ABC's netlist is
       unbuffered and new loads were hung on their driver's own net
     - high
     - The function stage hangs a new load on a net of its driver's buffer
       tree with room first, then buffers and sizes the touched nets with
       ``repair_design`` and ``repair_timing`` on placement estimates, every
       other net held. A start cell that repair resizes is legalized with
       the new cells, and the frozen table lists it when it moved
     - sign-off electrical of ``gsc_eco1``
   * - DR-38
     - Without repair the copied cones came to +0.29 ns on
       ``g_set[1].count[9]`` and +0.54 ns on the ring SRAM's ``A_MEN`` at
       placement, against estimates that read 0.5 to 0.65 ns better than
       sign-off
     - medium
     - The function stage legalizes the new cells first and then repairs
       setup on their legal places with the route stage's 0.1 ns margin
       (repaired at the wanted places, trial E6 routed to -0.797 ns after
       legalization moved cells up to 296 um). A timing stage repairs setup
       and hold on the extracted parasitics of the routed ECO chip, twice
       as the release's ECO does (trial E8 on E6's chip: -0.797 ns to
       +0.133 ns, 18 cells resized, 7 of the release's moved a few sites)
     - sign-off slack of ``gsc_eco1``; its goals of +0.128 ns setup and
       +0.015 ns hold
   * - DR-39
     - With bit 0 clear a read-back record that covers ``0x15`` came two
       cycles later than in release 1.2 (``+test=registers``: 78,445 ns
       against 78,465 ns), because the drop timeline now answers it
     - medium
     - The interface specification (Registers) states the read timing of
       ``0x15`` and the write that release 1.2 rejected as the only
       differences with bit 0 clear. Read-back timing against event records
       is free
     - the release bench's pin traces on both RTLs, equal apart from those
       reads (8 runs identical)
   * - DR-40
     - ``SORT_MODE`` was missing from the interface specification's Input
       rate paragraph and from the GSC specification's ordered writes and
       dcfg map
     - low
     - Named in all three places
     - reading
   * - DR-41
     - "A charged drop holds exactly one event" fails for a late event in
       the same drop, which is not filed
     - low
     - The text says exactly one filed event. From release 1.4 a late event
       aborts the sorts that its filing would abort in every slot whose drop
       has not been read (DR-49), so a charged drop can still hold a late
       event only when that drop was read before the event's filing
     - reading; ``+test=single_cell`` from release 1.4
   * - DR-42
     - No test set ``SORT_MODE`` before a mid-traffic ``rst_n``
     - low
     - ``+test=single_cell`` asserts ``rst_n`` inside a result record in
       single-cell traffic and reads ``SORT_MODE`` as 0 from a packet whose
       frame rises at the third ``ev_clk`` edge after the release. A write
       still queued at the reset is not arranged
     - ``+test=single_cell``
   * - DR-43
     - The plan put the fill back before antenna repair and the timing
       round, whose diodes and buffers then had no free sites
     - low
     - Both ECO stages route and repair antennas with the fill out, and put
       it back last
     - the ECO build's placement check; sign-off placement of ``gsc_eco1``
   * - DR-44
     - Nothing flushed the ECO chip's chains, and the flush defaults read the
       release's
     - low
     - ``make signoff`` flushes the ECO chip's final netlist with the chain
       lengths that the function stage writes
     - ``scan-flush-gsc`` of the ECO chip in ``make signoff``
   * - DR-45
     - ``+test=single_cell`` stopped at its sweep of a mode write against a
       filing and a drop edge (11 of 14 trials filed the first event)
     - low
     - The sweep has 24 trials from 3 cycles before the filing to 10 after,
       in both mode directions, and at least half must file (20 do)
     - ``+test=single_cell``

Run 18's sign-off of the ECO chip found one more fault.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-46
     - The function stage hung each new flop's scan enable on the net of
       its nearest flop, and two scan-enable buffers (``place8701``,
       ``place8770``) came to 10 loads against the kit's 8. Every repair of
       the ECO ran in the functional mode, whose case analysis holds
       ``scan_en`` constant, so no repair saw them. Sign-off's electrical
       check failed in the shift mode at all three corners
     - medium
     - The function stage runs ``repair_design`` in the shift mode too,
       ahead of its setup repair. Put in by the timing round after setup
       repair (run 19), the buffers fixed the fanout and cost 0.512 ns of
       setup; put in there ahead of setup repair (trial E9) they still
       left -0.291 ns after one round
     - run 19: sign-off electrical 19 of 19, setup -0.168 ns; the function
       stage's shift repair is owed a run

Run 20's trial build of the ECO chip found one more.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-47
     - The ECO's timing round repaired setup against the routing stage's
       0.1 ns margin, under the ECO's own goal of +0.128 ns. Run 20's second
       round began at +0.125 ns, found no path under the margin and passed
       the chip on at +0.126 ns (flow), 2 ps under the goal
     - medium
     - ``repair_timing -setup`` in the timing round uses a margin of at
       least the setup goal plus 20 ps
     - run 21's sign-off of ``gsc_eco1``, goals

The plan counted one new flop. The ordered-write queue must carry ``0x15``
as well as ``0x10`` to ``0x13``, so each of its four entries gains a third
address bit, and the ECO adds five flops: ``u_dropt.single_cell`` and bit 2 of
each entry's register field. Each entry's new bit hangs on its own gated leaf
and ``single_cell`` on a free-running leaf, each of which stays within the
fanout limit.

Repairs of release 1.4
----------------------

Release 1.4 carries three repairs in one layout run, built from the frozen
sources patched in order by ``eco/single_cell_mode.patch`` and
``eco/release14_repairs.patch``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-48
     - A segment write held the parser until every event issued before it
       had left the transform's multiplier, because ``xform`` took one word
       at a time. An event 33 cycles behind a write of eight segment words
       came out 135.7 cycles after its last word, 29 cycles late, and was
       counted in ``RATE_ERRORS``
     - high
     - ``xform`` queues up to eight segment words with their event count.
       A word lands once the counted events have read its parameter's
       segments, earliest deadline first, and the parser goes on after 2
       cycles a word. A ninth waiting word holds the parser, as the interface
       specification (Input rate) states
     - ``+test=config`` (segment writes behind events, both cases of the
       issue, read after write); run 23
   * - DR-49
     - A late event aborted nothing and left no trace in its slot, so a drop
       was charged with the late event's cell of another class in it or in
       the drop before it
     - high
     - A late event acts as a filing would in those of its slots whose drop
       has not been read: the slots at distance 1 and 2, and slot D when the
       edge that counted D fell on the filing's first clock edge. It aborts
       what a filing would abort and widens its own slot's phase range in
       every case. An empty own slot that it does not abort takes a late
       cell of its key, which later filings test as a sort of that key and
       which is never charged
     - ``+test=drops`` (late events in sorted, empty and neighbouring slots,
       an edge swept over the filing start) and ``+test=single_cell``;
       run 25
   * - DR-50
     - The tile's sign-off held the vertex banks' read data to the SDC's
       0.3 pF under a ``[[timing.macro_pin]]`` entry whose reason, a unit
       slip in the Liberty that sign-off reads, was false
     - medium
     - The entry is gone, so sign-off holds the pins to the kit's 0.064 pF.
       The routed tile's worst read-data load is 14.03 fF at the slow
       corner, so its flow needed no repair
     - sign-off electrical of ``ecu``, run 23

The first queue of DR-48 collapsed after each landed word and chose the
word through a chain of 64 priority steps. Placed in run 22, a trial build
of the chip, it came to -2.080 ns on ``entry_data`` at the slow corner. The
queue that ships keeps each word in a fixed entry, judges the entries a
cycle ahead and picks among them with an age matrix. Run 22's second build
with it placed at -0.105 ns before the tree, with the transform's input as
the worst path, and routed at +0.145 ns.

Repairs of release 1.5
----------------------

Release 1.5 finishes DR-49 in one layout run, built with
``eco/release15_late_cell.patch`` applied after the two patches above. A
late event that aborted nothing had left its own slot as it was, so a sort
filed after it in the next slot could not see the late cell and was charged
beside it. DR-49 above gives the rule as it now stands. The trial build of
that run found one fault in the flow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-51
     - The tree stage balances the register tree by the placement estimate
       alone. Run 24's routed chip put the flops at 2.018 to 2.874 ns at
       slow, 0.857 ns of skew against the 0.6 ns target: three flops on an
       early tree buffer, and leaves three buffers deep
     - high
     - Each ECO round measures the flops on the extracted parasitics and,
       above 0.55 ns of skew, moves each clock gate or tree buffer whose
       flops lie outside a 0.52 ns window to a net of its own tree predicted
       to bring them in, or else its flops one by one
     - own clock report (``measure-clock``); run 25
