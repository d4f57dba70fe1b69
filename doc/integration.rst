GSC integration notes
=====================

GSC is delivered as a complete padded die for an 80-pin QFP. You bond it to
the package in the pin order of the GSC interface specification, with pin 1 at
the north end of the west side and the pins numbered counter-clockwise. The
edge-crossing tile ``ecu`` is a hardened block inside it, delivered with its
own views so that the chip can be timed and checked with it as a macro.

What is signed off
------------------

Release 1.5 is signed off on run 25, one ``make signoff`` from an empty
folder: ``signoff run`` judged SIGNOFF PASS at the tile and at the chip, and
then with ``--release`` at both on the same build. The chip is built from
the frozen sources patched in order by ``eco/single_cell_mode.patch``
(single-cell sort mode, release 1.3), ``eco/release14_repairs.patch`` (the
repairs of release 1.4) and ``eco/release15_late_cell.patch`` (late cells,
release 1.5), and laid out in one run. The checks cover
function, equivalence with the RTL, timing in the functional and scan shift
modes at three corners, electrical limits, clocks, power and drop, layout
rules, LVS and antennas, the tiles' input pins included. The project's own
measurements cover what sign-off does not judge, and all of them pass.
Nothing has been built in silicon. The figures of this guide that name an
earlier run were not measured again.

Views
-----

The flow builds each view from the committed sources. Nothing below is
committed, because every file comes from ``make``.

.. list-table::
   :header-rows: 1

   * - View
     - Tile (``ecu``)
     - Chip (``gsc``)
     - State
   * - Netlist
     - ``build/ecu/6_final.v``
     - ``build/gsc/final.v``
     - from the routed and filled layout, with scan and the clock tree
   * - Constraints
     - ``constraints/ecu_func.sdc``, ``ecu_shift.sdc``
     - ``constraints/gsc_func.sdc``, ``gsc_shift.sdc``
     - committed
   * - LEF
     - ``build/ecu/views/ecu.lef``
     - 
     - from the routed tile
   * - Liberty, one file a corner
     - ``build/ecu/views/ecu_CORNER.lib``
     - 
     - from the routed tile, each corner written in its own session
   * - GDS
     - ``build/ecu/6_final.gds``
     - ``build/gsc/final.gds``
     - the chip with seal ring and fill
   * - SPEF
     - ``build/ecu/6_route.spef``
     - ``build/gsc/8_eco.spef``, with ``8_eco_slow.spef`` and
       ``8_eco_fast.spef`` from a second ECO round that repairs (when it
       passes the chip on, as in run 14, the last copies are
       ``8_eco_1_slow.spef`` and ``8_eco_1_fast.spef``)
     - the flow's extraction, one model for all corners in the tile and one
       file a corner in the chip

The tile's timing views are written from a session that holds one corner, so
the fast view carries the fast clock-to-output. The flow's SPEF serves its own
repair. The chip's flow times its slow and fast corners on copies of it that
carry sign-off's capacitance scale, 1.12 at slow and 0.88 at fast against 1.0
at typical, so its repair sees the wire load that sign-off times. The hand-off
views carry sign-off's own SPEF of each corner instead (GSC hand-off views,
Parasitics).

Package and pad ring
--------------------

The die is 2,427 um square. Its ring holds 20 pad cells on each side, 80 in
all, each 80 um wide and 180 um deep, at a pitch of 88 um with the kit's pad
fillers in the gaps. An ``sg13g2_Corner`` cell, 180 um square, fills each
corner. The corners and fillers carry ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS``
around the ring by abutment, so each of the four rails is closed and each pad
cell is served by all the supply pads. From the die edge inwards, the
outer 70 um is kept for the kit's seal ring, the bond pads take the next
70 um, and the pad cells the 180 um after that.

.. list-table::
   :header-rows: 1

   * - Pad cell
     - Pins
     - Use
   * - ``sg13g2_IOPadIn``
     - 25
     - all inputs
   * - ``sg13g2_IOPadOut16mA``
     - 31
     - all outputs, including the forwarded clocks
   * - ``sg13g2_IOPadVdd``
     - 8
     - core supply ``VDD``
   * - ``sg13g2_IOPadVss``
     - 8
     - core ground ``VSS``
   * - ``sg13g2_IOPadIOVdd``
     - 4
     - pad ring supply ``IOVDD``
   * - ``sg13g2_IOPadIOVss``
     - 4
     - pad ring ground ``IOVSS``

Each side holds these pins.

.. list-table::
   :header-rows: 1

   * - Side
     - Pins
     - Inputs
     - Outputs
     - ``VDD``
     - ``VSS``
     - ``IOVDD``
     - ``IOVSS``
   * - West
     - 1-20
     - 19
     - 0
     - 1
     - 0
     - 0
     - 0
   * - South
     - 21-40
     - 6
     - 1
     - 4
     - 5
     - 2
     - 2
   * - East
     - 41-60
     - 0
     - 12
     - 3
     - 3
     - 1
     - 1
   * - North
     - 61-80
     - 0
     - 18
     - 0
     - 0
     - 1
     - 1

The west side has no pad ring supply pad, and the north side's 18 outputs
(``res_d``, ``res_valid`` and ``res_clk``), which switch on the same clock
edge, share one ``IOVDD``/``IOVSS`` pair. Both sides therefore draw pad ring
current along the ring from their neighbours. No simultaneous switching
analysis of the outputs has been run.

Each pad carries a 70 um square bond pad (the platform's ``bondpad_70x70``,
metal from Metal2 to TopMetal2 with a passivation opening of about 65.7 um),
centred on its pad cell between the cell and the seal ring. The bond pad
centres are therefore 105 um from the die edge and 88 um apart, with 18 um
between neighbouring pads. The GSC pad list gives each pin's pad cell, supply
domain and bond pad centre from run 16's final database.

ESD protection is the kit's, inside the pad cells. Each signal pad has
diodes from the pin to ``IOVDD`` and ``IOVSS``, inputs add a series resistor
and a second diode stage, and the output drivers are sized as clamps. Each
``VDD`` and ``IOVDD`` pad holds an RC-triggered clamp to ``IOVSS``, each
``VSS`` pad holds diodes from ``VSS`` to ``IOVSS`` and ``IOVDD``, and each
``IOVSS`` pad a diode to ``IOVDD``. The project adds no protection and has run
no ESD check, so the part has no ESD rating.

The board must provide the following:

* 1.2 V on the eight ``VDD`` pins and 3.3 V on the four ``IOVDD`` pins, with
  the ``VSS`` and ``IOVSS`` pins grounded. ``VSS`` and ``IOVSS`` are separate
  nets on the die, so the board must join them. Each supply pin must be
  bonded and connected.
* Input levels between 0 V and ``IOVDD``. The diodes clamp any pin driven
  above ``IOVDD`` or below ``IOVSS``, including while the supplies ramp. The
  input stage runs on ``VDD`` behind the protection, so its threshold follows
  the core supply, and the project has not characterised it.
* At most 10 pF on each output. Outputs swing between ``IOVSS`` and
  ``IOVDD``, and the output timing and the power figure below assume 10 pF.

The project has not determined a power-up order for the two supplies.

Power and decoupling
--------------------

The core runs from ``VDD``/``VSS`` at 1.2 V, fed by eight pairs of core
supply pads, and the pad ring from ``IOVDD``/``IOVSS`` at 3.3 V through four
pairs. The 16 core supply pads feed a core ring, and a TopMetal1 and
TopMetal2 mesh carries the supply over the core. The tile's supply pins are on
TopMetal1, and the chip grid joins them from TopMetal2. The static IR drop
limit of 3% per rail is shared: 1% inside each tile and 2% at the chip level.

The power figure of run 16 is 67.8 mW (67.81 mW; run 15 read 67.45 mW) under the bench's workload at the
typical corner, of which 28.5 mW is in the pads. The currents below follow
from it. Most of the pads' share charges the board's 10 pF loads from
``IOVDD``, because the two forwarded clocks alone take 10.9 mW each (10 pF at
3.3 V and 100 MHz), so the table counts the whole 28.5 mW on ``IOVDD`` and the
rest on ``VDD``. The pad cells' small share on ``VDD`` is not separated.

.. list-table::
   :header-rows: 1

   * - Supply
     - Power (run 16)
     - Mean current
     - Per supply pad
   * - ``VDD``, 1.2 V
     - 39.3 mW (core cells, SRAMs and the six tiles)
     - 32.8 mA
     - 4.1 mA
   * - ``IOVDD``, 3.3 V
     - 28.5 mW (pads and their loads)
     - 8.6 mA
     - 2.2 mA

These are means over the workload. Peak and cycle-by-cycle currents, and the
currents at the slow and fast corners, have not been computed.

.. list-table::
   :header-rows: 1

   * - Grid figure
     - Limit
     - Run 16
   * - Static IR drop, tile and chip added (own measurement)
     - 3%
     - 0.48% at worst (``VSS``, 5.76 mV)
   * - Static IR drop at the chip level (sign-off)
     - 2%
     - 0.55%
   * - DC current density (own measurement)
     - the kit's limit per layer
     - 44 of 44 layers and nets within their limits, both levels

The die holds no decoupling cells at either level, and run 16's final
databases of the chip and the tile contain none. The finish stages place plain
fill only, because the kit's decap cells can break M1.b beside the routed
wires. The only capacitance on the die is that of the grid, the wells and the
idle cells, which the project has not extracted. The clamps in the supply pads
are for ESD and do not decouple.

The board must therefore supply the switching current through the package.
Place a ceramic capacitor at each supply pin pair, as close to the package as
the board allows, and bulk capacitance on each rail. The ``VDD``/``VSS`` pairs
are pins 22 and 23, 32 and 33, 37 and 38, 39 and 40, 41 and 42, 43 and 44, and
45 and 46. Pin 11 (``VDD``, west) and pin 29 (``VSS``, south) have no partner
beside them, so give each a capacitor to the nearest plane of the other
rail. The ``IOVDD``/``IOVSS`` pairs are pins 27 and 28, 35 and 36, 47 and 48,
and 70 and 71. The project has derived no capacitor values and has not
modelled the package, the board or the dynamic drop, so you must size them
from the currents above.

Clocks and modes
----------------

``clk`` (pin 21) is the only clock for the core, at 10 ns in normal operation
and 40 ns in scan shift. ``ev_clk`` (pin 10) clocks only the input capture and
the FIFO write side. The board receives ``res_clk`` and ``chg_clk``, which
are copies of ``clk`` inverted and delayed in the core, and samples the result
and charge outputs on their rising edges. Hold ``test_mode`` and ``scan_en``
low in normal operation.

Board timing
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget at the pins
   * - ``ev_d``, ``ev_valid``, ``ev_frame``
     - valid from 1.0 ns to 5.0 ns after the rising edge of ``ev_clk``
   * - ``res_d``, ``res_valid``
     - 3.5 ns setup and 1.0 ns hold at the board against ``res_clk``,
       into 10 pF
   * - ``chg_code``, ``chg_dir``, ``chg_strobe``
     - 3.5 ns setup and 1.0 ns hold at the board against ``chg_clk``,
       into 10 pF
   * - ``drop_sync``, ``stream_rdy``, ``rst_n``
     - asynchronous, each through a two-flop synchroniser
   * - ``fault``
     - a level, read at the host's own pace

In run 16 the result and charge outputs meet these budgets at all three
corners (GSC board timing sheet, Figures of run 25, where they still pass).

Configuration load order
------------------------

After reset every register holds its reset value, set A is active and set B
is the shadow, and the gate program, class table and charge table of both
sets are 0, so every event has class 0 and no drop is charged. The SRAMs of
the matrix, the segment table and the vertex banks are not cleared, so you
must write them before use. Start the first packet at or after the third
rising edge of ``ev_clk`` after ``rst_n`` rises, and load the configuration in
this order.

.. list-table::
   :header-rows: 1

   * - Step
     - Content
     - Addresses
     - Packets
     - Before the next step
   * - 1
     - Segment table (single set)
     - ``0x0800``-``0x0FFF``
     - 256 writes of 8 words
     - 
   * - 2
     - Compensation matrix, shadow set
     - ``0x0100``-``0x013F``
     - 8 writes of 8 words
     - 
   * - 3
     - Gate program and class table, shadow set
     - ``0x0200``-``0x023F``
     - 8 writes of 8 words
     - 
   * - 4
     - Charge table, shadow set
     - ``0x0240``-``0x024F``
     - 2 writes of 8 words
     - 
   * - 5
     - Vertex banks, shadow set, one record of four words a packet
     - ``0x1000 + 256u + 4r``
     - up to 32 for each of the 6 units
     - ``STATUS`` bit 1 low before the next record of the same unit, and
       before the commit
   * - 6
     - Commit
     - 
     - 1
     - ``STATUS`` bit 0 high before any write to the new shadow
   * - 7
     - ``DROP_DELAY``, ``MAX_DELAY``, ``PHASE_WINDOW``, ``CHARGE_DELAY``
     - ``0x10``-``0x12``, then ``0x14``
     - 2
     - 
   * - 8
     - ``DROP_COUNTER``
     - ``0x13``
     - 1
     - ``STATUS`` bit 2 high and bit 3 low (the ring clear takes 1,024
       cycles)
   * - 9
     - Read ``STATUS`` and the error counters
     - ``0x01``-``0x05``
     - 1
     - bit 4 of ``STATUS`` and the three counters at 0

Steps 1 to 5 can come in any order, as long as all writes to the shadow set
come before the commit. Write the vertex records of the six
units in turn, so that each unit serves its request while the others are
written, and read ``STATUS`` once per round. A unit without records must still
hold a quadrant with mask 0 and the last flag in row 0. In step 7, set
``MAX_DELAY`` to ``ceil(DROP_DELAY / 64) + 2``, which is the drop delay in
whole drops plus a margin of 2 drops. ``CHARGE_DELAY`` must be at least 8.
Load ``DROP_COUNTER`` last, because the load clears the ring
and enables filing, and events before it are reported with status 3.

Start packets at most once every 32 ``ev_clk`` cycles on average, because the
input FIFO keeps up only at that rate and a packet that meets a full FIFO is
discarded. At that rate the whole load, about 500 packets with the status
reads, takes about 0.16 ms. If an error counter is not 0, a packet was lost or
rejected. Write ``FAULT_CLEAR`` and repeat the load from step 1, which then
fills the other set.

After the commit, set A is the shadow and its matrix and vertex banks still
hold whatever the SRAMs held at power-up. You must write the whole of set A
before any later commit. The GSC interface specification (Shadow sets and
commit, Vertex-bank requests, Drop timeline) gives the rules behind each wait.

Changing the chip after a release
---------------------------------

The sources in ``rtl/``, ``model/`` and ``tb/`` stay as they were frozen at
release 1.2. Every later change is a patch in ``eco/``, written against the
sources as the patches before it leave them. ``make src`` copies the three
folders under ``build/src``, applies the patches in order with no fuzz, and
stops when one does not apply. The chip's synthesis, its bench and its
sign-off configuration ``signoff/gsc.toml`` read that copy. The tile's RTL is
read in place.

A change can then be laid out again from the patched sources, as releases
1.4 and 1.5 are, or carried into the routed database of a release as an
ECO, as release 1.3 was. The ECO stages of release 1.3
(``flow/gsc/eco1.mk``, ``flow/gsc/eco_function.tcl``,
``flow/gsc/eco_generic.tcl``, ``flow/gsc/eco_place.tcl``,
``flow/gsc/eco_timing.tcl``, ``flow/gsc/eco_cones.py``,
``scripts/eco_frozen.py``) and their sign-off configuration
``signoff/gsc_eco1.toml`` stay in the tree, but the build and CI no longer
run them. They run at commit ``02235a0``, the flow of release 1.3, where
``make stream-gsc-eco1`` copies the cones of the patched netlist into
release 1.2's final database, legalizes, routes and repairs them, and
``signoff/gsc_eco1.toml`` signs the result off against a frozen table of the
release's layout.
