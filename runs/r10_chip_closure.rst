Run 10: both modes in repair, the test clock tap, arrival balancing, and a clean ``make signoff``
=================================================================================================

Run 9 left the chip with hold misses in the shift mode (-1.655 ns on the
``ev_d`` scan inputs, -0.927 ns of removal on ``rst_n``), a flop skew of
1.296 ns, 42 registers that sign-off's rtl check could not pair with the
RTL, and 12 fill markers at the die corners. Run 10 first tried the fixes
on the fixed die, from the placement of commit ``1e561ab`` (tree stage and a
global-route probe at eight threads, three trials), and then rebuilt both
levels from a clean clone with ``make signoff THREADS=8``.

Trials at the tree stage
------------------------

The tree stage's repair timed only the functional mode, with ``scan_en``
freed. OpenSTA in this OpenROAD (26Q2) holds several modes as scenes:
``read_sdc -mode``, ``define_scene`` for each mode and corner, and
``sta::set_cmd_scene`` to direct constraint commands to a mode (``set_mode``
does not). ``flow/gsc/timing.tcl`` now sets up the four scenes for the tree,
route and ECO stages. The forwarded outputs still read several ns wrong in
such a session (required time 4.39 ns against 10.72 ns in a one-corner
session, same database), so they stay out of repair and are judged one
corner at a time.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - After the tree (slow, placement estimate)
     - Cause found
   * - 1
     - four scenes; hold repair in both modes
     - shift hold -3.202 ns before repair, -1.116 ns after (RSZ-0064)
     - the input domain's clock mux hung on a leaf of the register tree:
       in shift its flops were clocked 4.4 ns after the pin, against 1.4
       ns for ``ev_clk`` in the functional mode, and the delay cells that
       hold needed ate the functional setup of the event inputs (0.545 ns
       left)
   * - 2
     - the mux takes ``clk`` from the nearest trunk buffer, after the tree
       is built (taken before, it gave the trunk net a tree of its own);
       arrival balancing of clock gates and leaf buffers
     - shift hold +0.013 ns; global-route estimate: setup -1.154 ns, hold
       -0.143 ns
     - a ``buf_2`` repeater (0.435 ns) in the launch branch of the worst
       path, and the balancing counted flops twice where it had hung one
       leaf under another
   * - 3
     - clock-wire repeaters ``buf_8`` or stronger; each unit's flops
       counted once; a third balancing round after the repeaters
     - setup -0.059 ns, hold -0.072 ns fast; global-route estimate: setup
       -1.071 ns, hold -0.103 ns; repair at global route to -0.725 ns
     - the worst path, ``u_comp`` to ``u_xform.input_value``, has 9.6 ns of
       logic at slow, so 0.53 ns of skew between two gated branches breaks
       it

Flop clock arrivals at slow (placement estimate, own probe on the tree
stage's database):

.. list-table::
   :header-rows: 1

   * - Trial
     - Flops behind clock gates (2,853)
     - Other flops on the register tree
   * - 1
     - 2.775 to 5.821 ns, median 4.004, 90% below 4.892
     - 4.598 to 5.018 ns (272 free-running)
   * - 3
     - median 4.001, 90% below 4.333, at most 5.482; the earliest tenth
       (2.61 to 2.65 ns) is the input domain
     - 3.796 to 4.461 ns (971)

The balancing (``flow/gsc/clock_balance.tcl``) measures each clock gate's
and each leaf buffer's flops, and moves its clock input to the register
tree's net whose arrival, plus a wire delay calibrated from the present
inputs, brings the flops' mean arrival nearest the median of all flops,
within 250 um and the fanout limit of 8. Buffers left without loads are
removed.

Synthesis
---------

- Sign-off's rtl check failed 42 registers in run 9. The two flops of the
  final netlist without a partner, ``_24179_`` and ``_24180_``, were state
  bits that Yosys's FSM recoding added to ``u_dropt.out_kind``; every
  register that failed lies downstream of them. Synthesis now keeps the
  RTL's state encoding (``-nofsm``). The tile has no state machine that
  Yosys extracts, and its netlist is unchanged (compared line by line).
- At the chip, adders take a Sklansky prefix carry (Yosys's
  ``+/choices/sklansky.v``). With no wires at slow, the worst path into
  ``u_xform.input_value`` fell from 8.06 to 7.12 ns, for 0.2% more cell
  area (334,309 to 334,937 um2). Han-Carlson gave 335,332 um2 and was not
  timed.

Other fixes
-----------

- Fill keeps clear of the corner pads, whose 45-degree TopMetal2 edges
  broke TM2Fil.c beside the fill's square corners (12 markers in run 9).
- The ECO stage legalizes again within the flow's limit when a hold
  buffer finds no row within 100 um (DPL-0036 on run 9's database).
- The current density check gave 1,084 of run 9's VDD segments no width:
  they lie in the core ring's via stacks, where the metal is only the vias'
  landing. Such segments now take the vias' outline; on run 9 every layer
  is then within its limit (worst Metal3 42.0% of 2 mA/um, VSS).

Clean build
-----------

``make signoff THREADS=8`` ran in a fresh clone of commit ``9ee8fd8``, with
an empty build folder. It rebuilt the tile (518 s) and took the chip from
synthesis through routing in 69 minutes, 43 of them in the route stage. The
run was stopped as the ECO stage began, since the ECO of that commit could
not mend the hold misses that repair had left at global route (RSZ-0064);
the clone was moved to commit ``71e2ae2`` (the ECO stage with delay cells,
the current density check's via stacks; the tree stage reverted to that of
``9ee8fd8``, so that no earlier stage ran again) and ``make signoff
THREADS=8`` was started again, which ran the ECO, finish and stream stages
and the whole sign-off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (slow unless named)
   * - synthesis
     - 16,429 cells, 334,937 um2 (15,492 logic cells, 3,883 flops, 935
       buffers)
   * - placement
     - core WNS -0.064 ns, TNS -0.113 ns (ideal clocks); utilization 58.7%
       with the tiles by outline; 4 chains of 1,829, 1,829, 1,829 and 1,828
   * - tree
     - func setup -0.261 ns, hold -0.118 ns fast; shift hold -0.055 ns slow;
       balancing: flops on the register tree 3.351 to 4.804 ns before the
       first round, 3.344 to 4.994 ns after the repeaters (target 4.144 ns)
   * - global route
     - no overflow; before repair setup -1.066 ns, hold -0.426 ns; after
       repair setup -0.217 ns, hold -0.428 ns (RSZ-0064 on
       ``core_chg_code[4]_reg/SCD``)
   * - detailed route
     - 0 router markers; extracted: func setup +0.247 ns slow, hold +0.011
       ns slow and -0.042 ns fast; shift hold -0.142 ns slow (``ev_d[3]`` to
       ``u_comp.odd_wide[25]_reg``), -0.042 ns fast; forwarded outputs left
       out

ECO, finish and sign-off
------------------------

The ECO stage of commit ``09b7662`` (after one of commit ``71e2ae2`` whose
dlygate4sd3_1 did not fit the last miss, stopped before its stream) read the
routed database and its extraction: setup sizing found nothing; hold repair
inserted 2 buffers and again stopped with RSZ-0064; the mending put a
dlygate4sd3_1 in front of ``core_chg_code[4]_reg/SCD`` and a buf_1 in front
of ``u_comp.odd_wide[25]_reg/SCD`` (functional setup room 0.71 ns). The
hold buffers found no row within 100 um (DPL-0036) and were legalized within
the flow's limit; 774 nets were routed again, 0 router markers, 25 minutes.
Extracted by the flow: func setup +0.377 ns, hold +0.031 ns fast; shift hold
+0.046 ns.

``signoff run`` (``-j 8``, 2,909 s): SIGNOFF FAIL, 23 checks pass, among them
lvs, drc (0 markers; the corner-pad keep-out of the fill holds), rtl's own
items (the state encoding holds), equiv, gatesim, mutants, bench, coverage,
crossings, antenna, ir (0.52%), power (66.2 mW). What fails:

- setup -0.256 ns on one endpoint (``u_cfg.order_head[1]`` to
  ``dcfg_rdata[2]``), which the flow's extraction read at +0.377 ns: sign-off
  extracts each corner, and its slow corner has 307.9 pF of wire against
  241.9 pF at fast; on this path its loads were 9 to 11% above the flow's
  (118.2 fF against 106.1 fF on the launching flop), 0.69 ns in all. The
  flow extracts with the platform's one model, so its ECO needs a setup
  margin of that size on long paths.
- port skew in the shift mode: 1.603 ns against 1.2 ns. Tapped off the
  trunk's first buffer, the input domain's 642 flops are clocked at 1.93 ns,
  and sign-off holds every flop that a port reaches (in shift, through the
  chains, all 3,883) within 1.2 ns of their mean (3.53 ns). The tap that
  mended the event inputs' hold broke this.
- electrical: two SRAM input pins over their own 0.595 ns slew limit, 12
  ``A_DOUT`` pins of ``u_cmat`` over their 64 fF load limit (up to 79.2 fF),
  and the root of ``u_comp``'s product_clk tree driving 16 loads.
- routing top_layer, a ``tool:`` item, the same 56 port pins on the pads'
  TopMetal2 with signoff 1.6d.
- rtl, drc and slack also name pending rows of run 9 (hold, removal,
  output setup, the fill markers, the rtl registers) that nothing fails
  under any more.

Own measurements (``make signoff``): scan flush 4 of 4 chains, IR 0.47% at
worst, current density 44 of 44, pinout 141 of 141, utilization 61.0% (tiles
by outline), four-state check pass; clock report and flat timing miss (below);
the hold-area check refuses the chip's count (888 hold-named cells, 422 in
the repair logs' RSZ-0032 lines; this OpenROAD's hold repair reports fewer
buffers than it names), and a direct count gives 890 cells, 2.97%.

Clock report (flat, slow): flops 2.942 to 4.823 ns, 1.882 ns of skew; SRAM
pins 2.617 to 4.560 ns. The balancing narrowed the chip's own register tree,
but the flat figure spans the tiles' flops (early: each tile pin is driven
ahead of the chip's flops by about the tile's own insertion delay, and the
tile adds less), the late clock gates that found no earlier net within 250
um, and ``u_ring``'s SRAM on the root net.

Time of ``make signoff`` at 8 threads: 4,160 s from an empty build folder
through routing, then 5,412 s for the ECO (1,500 s), finish and stream
(189 s), the tile's sign-off (396 s), the chip's (2,909 s) and the
measurements (about 400 s). A middle part (1,674 s, the ECO of ``71e2ae2``
and part of its stream) was stopped and its results discarded.

Run 11: clock mending in the ECO, stopped
------------------------------------------

Commit ``58a058a`` gave the ECO stage a clock step: move the test clock's
tap to the trunk net that puts the input domain 0.5 ns before the other
flops (it chose ``clock_trunk_7_net``, predicted 3.318 ns against 3.912
ns), split clock nets over the fanout limit (``product_clk``'s root, 16
loads, into two ``buf_16``), buffer the new long clock wire, and run
repair_design before the timing repair. On a copy of run 10's routed
database, at 6 threads: hold repair inserted 110 buffers for the input
domain, now clocked later in shift (-0.883 ns before repair, -0.505 ns
after, RSZ-0064), and the mending three buf_1; 13 of the new repeaters and
hold buffers found no row within 100 um (DPL-0036) and were legalized within
the flow's limit; 1,848 nets were to be routed again. The incremental
global route then ran for 70 minutes on one thread, disabling the
non-default rules of clock nets for congestion (GRT-0273), without
finishing, and the run was stopped. Commit ``14cb0d1`` takes the step out
again, so that the committed ECO stage is run 10's.

Open after runs 10 and 11
-------------------------

- A setup margin in the ECO for the extraction difference (about 10% of
  wire capacitance at slow). In the flow's own timing of run 10's ECO
  database (own probe, func slow), 1 endpoint lies within 0.4 ns, 11 within
  0.7 ns and 66 within 1.0 ns, so a margin of 0.7 ns would size about a
  dozen paths.
- The test clock's tap and the product_clk fanout belong at the tree stage,
  where the tree and routing are built around them; run 11 shows that an ECO
  on the routed chip does not converge with them. SRAM pins over their own
  limits need repair_design with the SRAMs' limits before routing.
- SRAM clock pins by arrival: a trial on the fixed die's placement (commit
  ``9c00631``, reverted so that the committed tree stage is run 10's) put
  the three SRAM pins at 3.824, 3.876 and 4.194 ns against a target of
  3.838 ns.
- The hold-area script's cross-check against RSZ-0032 does not hold for this
  OpenROAD's hold repair; it needs another way to tie cells to the repair.
