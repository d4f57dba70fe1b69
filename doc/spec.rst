GSC specification
=================

GSC is a standalone sort controller for benchtop flow cytometers. It takes
event packets from the digitizer, compensates and transforms the eight
detector parameters, tests them against up to 32 gates, reduces the gate
results to a 4-bit sort class, and files each decision in a drop timeline that
drives the deflection charge outputs. The chip is built in IHP SG13G2 at
100 MHz, in an 80-pin QFP pad ring, with ``N_ECU`` + 3 single-port SRAMs.
``N_ECU`` is 6, set from the first synthesis (see `Hierarchy and size`_), so
the chip has 9 SRAMs.

What you see at the pins and in the registers is given in the GSC interface
specification. This document gives the structure behind it: units, pipeline,
memories, clocks, modes, hierarchy, floorplan and power, with the sizes and
margins derived. Figures marked (est.) are estimates that the runs replace.

Units and pipeline
------------------

An event moves through the units below. Each unit streams its results on as
soon as they are ready, so that the issue interval of 32 cycles does not add
up along the pipeline.

.. list-table::
   :header-rows: 1

   * - Unit
     - Work
     - Cycles (budget)
   * - ``evin``
     - Capture on ``ev_clk``, 32 x 18 asynchronous FIFO with first and last
       flags and Gray pointers, packet parser and issue
     - 7
   * - ``comp``
     - 64 multiply-accumulates with two 17 x 16 signed multipliers, one
       compensated parameter every 4 cycles
     - 34
   * - ``xform``
     - Segment lookup and ``V + S f``, one parameter every 4 cycles behind
       ``comp``
     - 5
   * - spine
     - Two register stages from ``xform`` to the tiles
     - 2
   * - ``ecu`` x ``N_ECU``
     - Edge pass of 32 records at one per cycle, with 6 cycles from the pass
       start to the first result at the tile edge
     - 38
   * - ``gfold``
     - Fold of every unit's crossing result into the 32 per-gate registers
     - 1
   * - ``gtree``
     - 32 nodes at two per cycle
     - 16
   * - ``dropt``
     - Read three slots, decide, and present the record header, with 2 cycles
       for a drop service already waiting
     - 7
   * - ``resout``
     - Record header to the pins
     - 3
   * - Total
     - 
     - 113

The latency limit is 136 cycles from an event's last word at the pins to the
header of its result record. An event that keeps to the input rate contract
waits at most 21 cycles for its issue slot, and the clock crossing adds up to
1 cycle of phase, so the pipeline itself may take at most 114 cycles. The
budget therefore splits into 48 cycles from the last word at the pins to the
pass start at the tile pins, 62 cycles from the pass start to the record
header at the output of ``dropt``, and 3 cycles in ``resout``, with 1 cycle
kept in reserve.

Control and in-order writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cfg`` executes the configuration packets that the parser accepts. Writes to
shadow sets go straight to their units. Writes to the segment table and to
``DROP_DELAY``, ``MAX_DELAY``, ``PHASE_WINDOW``, ``DROP_COUNTER`` and, from
release 1.3, ``SORT_MODE`` carry the count of events issued before them.
``dropt`` applies a register write when it has filed or rejected that many
events (``event_done``).

``xform`` holds up to eight segment words in a queue and writes each one, in
a cycle in which no event reads the table, once the events counted in it have
read the segments of its parameter. The next event reads those segments at
least 31 cycles later. The queue writes the word with the earliest deadline
first: words behind fewer events, then by parameter, then the oldest, which
keeps two writes to one word in order. With at most eight words waiting,
every word lands in time. A ninth word holds the parser until an entry is
free, and a read of segment words waits until the queue is empty.

``cfg`` holds up to four ordered writes in a queue, each with its event
count, and releases the head in the cycle after the matching ``event_done``,
one write a cycle. Each entry holds the register as the low three bits of its
address (two bits before release 1.3, which had no ``SORT_MODE``). Events
issue at most once every 32 cycles, so the next
filing starts at least 27 cycles after an ``event_done`` and sees every write
released by it. A fifth ordered write holds the parser until an entry is free.

``cfg`` also keeps, for each set, the number of events issued and not yet
done. The shadow is free when that count is 0 for the shadow set and
``dropt`` has no sort of that set waiting for its drop.

Core partition
--------------

``gsc`` holds the pads and ``gsc_core``. ``gsc_core`` holds the units listed
above, the tiles ``g_unit[0].u_ecu`` to ``g_unit[5].u_ecu`` and the spine
registers. The
interfaces between the front of the pipeline (``evin``, ``cfg``, ``comp``,
``xform``, ``resout``), the tiles, and the back of the pipeline (``gfold``,
``gtree``, ``dropt``) are fixed here.

Tile interface
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Function
   * - ``clk``, ``rst_n``
     - in
     - Core clock and the core's synchronised reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - Scan segment of the tile, stitched at the chip level
   * - ``p_data[11:0]``, ``p_load``
     - in
     - Parameter beat. Beat k after a pass start carries the display value
       of parameter k (0 to 7), into the back half of a double buffer
   * - ``evt_go``, ``evt_set``
     - in
     - Pass start for the event whose eight beats were loaded last, and its
       set (bank rows 0-31 for set A, 32-63 for set B)
   * - ``cfg_sel``, ``cfg_we``, ``cfg_re``
     - in
     - Request strobes, one cycle. ``cfg_sel`` is the tile's own select
   * - ``cfg_addr[7:0]``
     - in
     - Set (bit 7), record (bits 6:2), word (bits 1:0)
   * - ``cfg_wdata[15:0]``
     - in
     - Write data
   * - ``cfg_rdata[15:0]``
     - out
     - Read data, 0 except in the cycle in which ``cfg_rvalid`` is high
   * - ``cfg_busy``
     - out
     - Request buffer full
   * - ``cfg_rvalid``
     - out
     - Read data valid, one cycle
   * - ``x_gate[4:0]``, ``x_hit``, ``x_valid``
     - out
     - Crossing result of one record, registered at the tile edge

``evt_go`` comes at most once every 32 cycles, at least one cycle after the
eighth beat. The first beat of the next event comes no earlier than the cycle
after ``evt_go``. If the tile samples ``evt_go`` high at clock edge E, the
result of record r (0 to 31) is on ``x_*`` in the cycle after edge E + 6 + r.
``x_valid`` is 0 for ellipse offset records, for rows after the last flag and
in every cycle outside a pass. The tile ignores a request while ``cfg_busy``
is high, and ``cfg`` rejects such a request before it reaches the tile.

A write of word 0, 1 or 2 goes into the tile's staging register. A write of
word 3 moves the staged record and word 3 into the request buffer and sets
``cfg_busy``. A read sets ``cfg_busy`` until ``cfg_rvalid``. The buffer is
served in the first cycle in which no edge pass reads the bank. For a write,
``cfg_busy`` falls in the cycle after the bank access. For a read, the word is
registered first, so ``cfg_rvalid`` and ``cfg_rdata`` come two cycles after
the bank access, together with the fall of ``cfg_busy``. A request while
``cfg_busy`` is high is ignored, words 0 to 2 included, and a request with
both strobes high is taken as a write.

Front to back
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Function
   * - ``pass_go``, ``pass_set``, ``pass_ts[15:0]``
     - spine
     - ``gfold``
     - Pass start in the same cycle as ``evt_go`` at the tiles, with the
       event's set and time stamp
   * - ``x_gate[5N-1:0]``, ``x_hit[N-1:0]``, ``x_valid[N-1:0]``
     - tiles
     - ``gfold``
     - Crossing results of all tiles, tile u in bits ``5u+4:5u`` and bit u
   * - ``gcfg_wr``, ``gcfg_rd``, ``gcfg_addr[5:0]``, ``gcfg_wdata[15:0]``,
       ``gcfg_set``
     - ``cfg``
     - ``gtree``
     - Gate program (addresses 0-31) and class table (32-63) of set
       ``gcfg_set``
   * - ``gcfg_rdata[15:0]``
     - ``gtree``
     - ``cfg``
     - Read data, in the cycle after ``gcfg_rd``
   * - ``dcfg_wr``, ``dcfg_rd``, ``dcfg_addr[7:0]``, ``dcfg_wdata[15:0]``,
       ``dcfg_set``
     - ``cfg``
     - ``dropt``
     - Charge table (addresses 0-15, set ``dcfg_set``) and registers
       ``0x10``-``0x14``, ``0x15`` (``SORT_MODE``, release 1.3), ``0x16``
       (``LATE_COUNT``) and ``0x17`` (``ABORT_COUNT``)
   * - ``dcfg_rdata[15:0]``
     - ``dropt``
     - ``cfg``
     - Read data, in the cycle after ``dcfg_rd``
   * - ``dcfg_clear``
     - ``cfg``
     - ``dropt``
     - Clears ``LATE_COUNT`` and ``ABORT_COUNT`` (write to ``FAULT_CLEAR``)
   * - ``event_done``, ``event_done_set``
     - ``dropt``
     - ``cfg``
     - One pulse per event once its filing or rejection is decided
   * - ``set_waiting[1:0]``
     - ``dropt``
     - ``cfg``
     - Bit k is high while a slot holds a sort of set k that is not aborted
       and not yet charged. It reflects a filing no later than the cycle of
       that event's ``event_done``
   * - ``counter_loaded``, ``ring_clearing``
     - ``dropt``
     - ``cfg``
     - Status bits 2 and 3
   * - ``rec_valid``, ``rec_data[15:0]``, ``rec_last``
     - ``dropt``
     - ``resout``
     - Event and abort records, one word per cycle
   * - ``rec_ready``
     - ``resout``
     - ``dropt``
     - Word taken when ``rec_valid`` and ``rec_ready`` are both high

``dropt`` applies a control write in the cycle after ``dcfg_wr``, and starts
the filing of an event no earlier than two cycles after the ``event_done`` of
the event before it, so that an in-order write released by that
``event_done`` is seen. Once ``dropt`` presents a record header, it presents
each further word of that record in the cycle after the word before it is
taken, and ``resout`` keeps ``rec_ready`` high from a header to its last
word, so every record stays contiguous on the result bus. ``dropt`` holds its
own synchronisers for ``drop_sync`` and ``stream_rdy`` and drives
``chg_code``, ``chg_dir`` and ``chg_strobe`` from flops.

Memories
--------

All macros are the kit's single-port SRAMs behind the ``sram_sp`` wrapper,
with ``A_DLY`` tied high and the BIST port held off. Read data goes straight
into a flop placed at the macro's pins, so every read takes two cycles from
address to registered data.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Content
     - Reads per 32 cycles at full rate
   * - ``u_vbank`` in each ``ecu``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - Rows 0-31 set A, rows 32-63 set B, one edge record a row
     - 32
   * - ``u_cmat`` in ``comp``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - Rows 0-15 matrix A, rows 16-31 matrix B, four coefficients a row
       (row ``16k + 2i + j/4``, lane ``j mod 4``)
     - 16
   * - ``u_seg`` in ``xform``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - Row r holds segment r, value in bits 15:0 and slope in bits 31:16
     - 8
   * - ``u_ring`` in ``dropt``
     - RM_IHPSG13_1P_1024x16_c2_bm_bist
     - Row n holds drop slot n
     - up to 8

A drop slot is 16 bits: a 6-bit state in bits 15:10, the earliest phase in
bits 9:5 and the latest phase in bits 4:0. The state is 0 for empty, 16 for
unsorted and 32 for aborted. For class c from 1 to 15 of set k, ``16k + c``
holds a late event's cell and ``32 + 16k + c`` a sort, so a slot is charged
only when bit 15 is set and the class bits are not 0. The set is part of the
state so that a sort is charged from the charge table of its own event's
set, even after a commit.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Reaches
   * - ``clk``
     - 10 ns in ``func``, 40 ns in ``shift``
     - pin 21
     - Every flop, SRAM and tile
   * - ``ev_clk``
     - 10 ns, asynchronous to ``clk``
     - pin 10
     - Capture flops and the FIFO write side only
   * - ``res_clk``, ``chg_clk``
     - 10 ns, forwarded from ``clk``
     - output pads 69 and 55
     - The board

Uncertainty is 0.30 ns for setup and 0.05 ns for hold. Setup is signed off at
slow_1p08V_125C and hold at slow_1p08V_125C and fast_1p32V_m40C, with 5% OCV.

The clock pin is at the south-west corner, farthest from most sinks. The
insertion delay to every flop and SRAM clock pin, tile flops included, must
stay within 3.5 ns, and the skew within 0.6 ns, at the slow and at the fast
corner. The tree is designed to the budget below, at the slow corner. The
flow's clock tree stage reports each part after every tree run
(``cts_budget.rpt``), and the flat clock report measures the routed chip.

.. list-table::
   :header-rows: 1

   * - Part
     - From and to
     - Budget
   * - Input pad
     - ``clk`` at pin 21 to the pad's core pin
     - 0.5 ns
   * - Trunk
     - pad to the hub, four ``sg13g2_buf_16``
     - 1.1 ns
   * - Distribution
     - hub to the leaf buffers and clock gates of the register tree
     - 0.9 ns
   * - Leaves
     - clock gate or leaf buffer to the flop and SRAM clock pins
     - 0.4 ns
   * - Tile branch and tile tree
     - trunk to a tile's pin (1.3 to 1.6 ns), then the tile's own tree
       (1.1 to 1.45 ns)
     - same arrival as the chip's flops
   * - Margin
     - routing and on-chip variation
     - 0.6 ns
   * - Total
     -
     - 3.5 ns

The hub is a point on the spine level with the centre of the register tree's
loads, because the flops and clock gates lie in the west column and above the
tiles. The trunk runs north through the west gutter, east through the logic
band and north along the spine to the hub. Its buffers stand 700 um apart,
since a clock wire's delay is small against a buffer's own. The register tree
is built from the hub with leaves of at most eight sinks. Its buffers and
clock gates are then placed at the centre of their loads, because the tree
builder's branch points fall on the macros, and any net over the fanout limit
is split. The builder balances levels, not arrivals, and each clock gate adds
its own delay and small tree, so the flow then moves the clock input of each
clock gate and leaf buffer to the tree net that brings its flops nearest the
median arrival, in four rounds.

Every other clock pin is hung on the tree by arrival, once the register tree
is balanced. A tree or trunk net is chosen, within 800 um and with room below
the fanout limit, whose arrival plus its wire brings the pin to the wanted
time:

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Wanted arrival
   * - SRAM clock pins
     - the flops' median
   * - Tile clock buffer (one ``sg13g2_buf_16`` beside each tile's pin)
     - the median, less the tile's own tree (1.3 ns) and the buffer
   * - Test clock mux of the ``ev_clk`` domain
     - by trial: the tap that gives the least skew over both domains' flops
       in ``shift``

In ``shift`` the ``ev_clk`` domain is clocked through that mux from the
balanced tree, with the chip's flops. The mux and that domain's own tree
took 1.45 ns in run 13, and a fixed allowance for them left the domain's
flops 0.45 ns late, so the flow now connects each of the six candidate taps
nearest by estimate in turn (a tree or trunk net within 800 um, or one within
1,600 um through a ``sg13g2_buf_16`` of the mux's own halfway), times the
skew over both sets of flops in ``shift`` at slow, and keeps the least. The
input domain's flops count 0.16 ns earlier in that sum, since routing brought
them that much nearer the rest than the placement estimate had (run 13).
Both sets fit in 0.6 ns only within a window of about 0.3 ns, which the
placement estimate cannot hit reliably (run 14: 0.453 ns estimated, 0.612 ns
routed). So the first ECO round measures the skew on the extracted
parasitics and, above 0.55 ns, moves the mux's buffer onto the trunk or tree
net predicted to give the least skew (run 15: 0.472 ns).

Where the mux stays, each ECO round then measures every flop on ``clk`` at
slow on the extracted parasitics, the input domain's through the mux and
each tile's 1.09 to 1.27 ns after its pin (the tile's own tree at sign-off).
Above 0.55 ns it picks a window of 0.52 ns that holds the tiles' flops and
the most of the others, and moves each clock gate or tree buffer whose
flops lie outside it to a net of its own tree predicted to bring them in,
or failing that its flops one by one (run 25: 0.861 ns before the first round, 0.529 ns after).

The tester drives every input between 5 ns and 10 ns after the ``clk`` edge
at the pin, so the event inputs' hold needs no early clock. The 40 ns shift
cycle leaves 30 ns for the pad and the path to the first flop.

The event inputs arrive 1.0 ns to 5.0 ns after ``ev_clk`` at its pin. With the
capture flops at the west pads and a shallow ``ev_clk`` tree, the hold margin
is about 0.9 ns before that tree, so its insertion delay must stay well below
that.

Each forwarded clock leaves through the same pad type as its data, inverted
and delayed in the core so that its rising edge falls near the middle of the
data eye at both corners. A plain inverted clock leaves the result outputs
0.22 ns of setup and the charge outputs -0.17 ns at the slow corner, against
about 2.8 ns of hold, so the delay moves the edge later by two
``sg13g2_dlygate4sd3_1`` cells in each forwarded clock. With the chip's clock
tree that gives at least 1.09 ns of setup and 1.37 ns of hold at both corners
(placement estimate, run 8).

``rst_n`` asserts asynchronously and is released through a two-flop
synchroniser in each domain. A write to ``INPUT_RESET`` resets the input
domain alone. ``cfg`` holds a reset request for the input domain, which
asserts the ``ev_clk`` domain's reset at once and releases it through that
domain's synchroniser. The FIFO read side and the parser are held in reset
from the request until the write side's release has been seen back in the
core domain, so that both pointers restart at 0 together.

Clock gates (``clock_gate``, on ``sg13g2_slgcp_1``) stop the configuration
registers, the gate program and each idle unit, with ``scan_en`` as their
test enable.

In ``func``, ``test_mode`` and ``scan_en`` are held at 0 by case analysis. In
``shift``, ``test_mode`` is held at 1, the ``ev_clk`` domain runs on ``clk``
through a clock mux, the reset synchronisers are bypassed, and ``scan_en`` is a
timed input, so the capture cycle is timed at 40 ns in the same mode. There
are four chains, balanced within 5%. Each tile holds one segment, stitched at
the chip level, and no chain ends on a synchroniser's first stage.

Hierarchy and size
------------------

The array is ``N_ECU`` copies of one unit with its bank, so it is one hardened
tile placed ``N_ECU`` times. Everything else is flat in ``gsc``.

The plan allowed 6 to 9 tiles and asked for the count that brings all levels
nearest 31,000 cells after the first synthesis. The table gives the logic
cells of that synthesis (buffers and ties left out) at 10 ns on the slow
corner, against the plan's estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Cells (est.)
     - Cells (first synthesis)
   * - ``ecu``
     - One unit, its ``u_vbank``, the parameter double buffer, the request
       buffer
     - 2,900
     - 2,999
   * - ``gsc``
     - ``evin``, ``comp``, ``xform``, ``gfold``, ``gtree``, ``dropt``,
       ``resout``, ``cfg``, ``clkrst``, pads
     - 9,400
     - 15,287

The tile matches its estimate, but the chip level is 63% above its own. The
double-buffered gate program and class table alone hold 1,152 flops, the input
FIFO 576 and the charge table 320, which the estimate did not carry. All
levels together come to 33,281 cells at 6 tiles, 36,280 at 7 and 39,279 at
8, so ``N_ECU`` is 6 and the planned size is corrected to about 33,000 cells.
Edge capacity is 32 records per unit, 192 in all.

Floorplan
---------

The die is square. Its core is set by 53% utilization (cells, taps and macros
over the core) or by the pad ring, whichever is larger, and is fixed at RTL
freeze. For this figure each tile counts by its cells and bank, as in the
plan's estimate. The sign-off's placement check reports the figure with each
tile counted by its outline.

The east column holds the tiles, stacked from the south core edge in R0. A
tile is as wide as its bank and 207.9 um tall, with the bank along its north
edge and the logic band below it. Above the tiles a strip holds the charge
output flops next to pins 49-60. The spine is a vertical channel of at least
40 um west of the tiles, over the full height. It carries the clock trunk and
tree to the tiles, the parameter, configuration and crossing buses, scan
stitching and repeaters. In the west column ``u_seg`` sits on the south edge
in MX and ``u_cmat`` on the north edge in R0, so that both face the logic band
that fills the column between them. ``u_ring`` sits below the east end of
``u_cmat``, next to the spine. ``evin`` sits near the west pads, ``comp`` and
``xform`` in the band, ``gfold`` and ``gtree`` against the spine, ``dropt``
near ``u_ring`` and ``resout`` towards the north pads.

The first placement kept ``u_cmat`` above a 242 um band, as first drawn, with
``evin``, ``cfg`` and the gate tree north of it. About 250 nets then had to
cross a macro that blocks vertical routing, through the 40 um gutter and a
spine already full of tile nets, and global routing overflowed by 1,935. With
``u_cmat`` on the north edge only 9 west-column nets cross its row and the
overflow is 0 (runs 3 and 5).

SRAMs and tiles block chip-level routing on Metal1 to Metal4, and Metal5 runs
horizontally, so no chip-level net crosses them vertically.

Sizes
~~~~~

The tile is as wide as its bank on the site grid (784.80 um). Its logic band
holds 56,200 um2 of cells from synthesis, 8,600 um2 more once the 572 flops
become scan flops, and about 15% for repair buffers and the tree. At about 70%
of the band that needs 36 rows of 3.78 um, so the tile is 207.90 um tall
(55 rows, with the bank, its halo and one row at the south edge).

The core side follows from the larger of three figures. The first placement
at ``N_ECU`` = 6 gave these:

.. list-table::
   :header-rows: 1

   * - Bound
     - Core side, first placement
     - Core side, routed chip (run 9)
   * - 53% utilization, each tile counted by its cells and bank
     - 1,607.2 um
     - 1,752.4 um
   * - Pad ring (20 pads of 80 um a side between 180 um corners)
     - 1,565 um
     - 1,565 um
   * - Macro row: tile 784.80 um, spine 41.6 um, ``u_seg`` 784.48 um, west
       gutter 40 um
     - 1,649.3 um
     - 1,649.3 um

Scan flops, the clock tree and repair buffers took the chip's cells from
334,862 um2 at synthesis to 483,224 um2 once routed, and the tiles from
106,666 um2 to 125,027 um2 each, so the 53% figure binds at RTL freeze. With
the chip SRAMs' 394,109 um2 these make the freeze figure of 1,627,495 um2,
which fills 53.2% of the fixed core. The own utilization check holds the die
to this rule, within 0.5 points for the grid. The
core is fixed at 1,752 um a side (1,751.5 x 1,746.4 um on the site grid) and
the die at 2,427 um square. The first pass (runs 8 and 9) was drawn on the
earlier 1,651.2 x 1,648.1 um core and 2,327 um die, at 59.8% with each tile
counted by its cells and bank and 68.2% by its outline. Six tiles make a
column of 1,247.4 um, and the charge output flops sit in the strip above it.

Power
-----

Metal1 carries the rails. Metal5 straps run horizontally over every SRAM to
reach its Metal4 supply pins, under a TopMetal1 (vertical) and TopMetal2
(horizontal) mesh and a core ring fed by the 16 core supply pads. Metal5
straps over the standard-cell rows run parallel to the rails, which stops the
grid generator (PDN-0179), so there the Metal1 rails join TopMetal1 directly. A tile has
Metal1 rails, Metal5 straps and supply pins on TopMetal1, which the chip grid
joins from TopMetal2. The static IR drop limit of 3% per rail is shared
between the levels, because their drops add: 1% in the tile and 2% at the chip
level. Signals use Metal1 to Metal5 at both levels. The chip has a seal ring
and fill.
