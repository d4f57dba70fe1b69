GSC interface specification
===========================

GSC receives event and configuration packets from the digitizer on a 16-bit
input bus, writes event results and read-back data on a 16-bit result bus,
and drives the deflection amplifier from its charge outputs. This document
gives what you see at the pins and in the registers, fully enough to build a
host or a testbench from it. The GSC specification gives the internal
structure, the clocking and the floorplan.

All numbers are decimal unless written with a ``0x`` prefix. A cycle is one
period of the core clock ``clk`` (10 ns) unless the input clock ``ev_clk`` is
named.

Pins
----

Pins are numbered counter-clockwise from pin 1 at the north end of the west
side, so ``clk`` is pin 21 at the south-west corner. Inputs use the kit's
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Number
     - Clock
     - Function
   * - ``clk``
     - in
     - 21
     - 
     - Core clock, 100 MHz. In scan shift it carries the 25 MHz shift clock.
   * - ``rst_n``
     - in
     - 24
     - async
     - Chip reset, asserted low. Asserts at once and releases through a
       two-flop synchroniser in each clock domain.
   * - ``test_mode``
     - in
     - 25
     - static
     - 0 for normal operation. 1 selects scan.
   * - ``scan_en``
     - in
     - 26
     - ``clk``
     - Scan shift enable. Must be 0 when ``test_mode`` is 0.
   * - ``drop_sync``
     - in
     - 30
     - async
     - One rising edge per drop at the break-off point, high for at least
       30 ns.
   * - ``stream_rdy``
     - in
     - 31
     - async
     - Level from the fluidics controller. No drop is charged while it is low.
   * - ``fault``
     - out
     - 34
     - ``clk``
     - Sticky error flag (see `Errors and the fault pin`_).
   * - ``ev_clk``
     - in
     - 10
     - 
     - Forwarded digitizer clock, 100 MHz, asynchronous to ``clk``.
   * - ``ev_d[15:0]``
     - in
     - 1-8, 13-20
     - ``ev_clk``
     - Input word. In scan, ``ev_d[3:0]`` are the four scan inputs.
   * - ``ev_valid``
     - in
     - 12
     - ``ev_clk``
     - Qualifies ``ev_d`` in each cycle.
   * - ``ev_frame``
     - in
     - 9
     - ``ev_clk``
     - High through a packet.
   * - ``res_clk``
     - out
     - 69
     - 
     - Forwarded result clock. The board samples the result bus on its
       rising edge.
   * - ``res_d[15:0]``
     - out
     - 61-68, 73-80
     - ``res_clk``
     - Result word. In scan, ``res_d[3:0]`` are the four scan outputs.
   * - ``res_valid``
     - out
     - 72
     - ``res_clk``
     - Qualifies ``res_d``.
   * - ``chg_clk``
     - out
     - 55
     - 
     - Forwarded charge clock. The amplifier samples the charge outputs on
       its rising edge.
   * - ``chg_code[7:0]``
     - out
     - 51-54, 57-60
     - ``chg_clk``
     - Charge amplitude code of the current drop.
   * - ``chg_dir[1:0]``
     - out
     - 49-50
     - ``chg_clk``
     - Deflection direction of the current drop.
   * - ``chg_strobe``
     - out
     - 56
     - ``chg_clk``
     - One-cycle pulse that marks a new charge code.
   * - ``VDD``
     - supply
     - 11, 23, 32, 37, 39, 42, 44, 46
     - 
     - Core supply, 1.2 V.
   * - ``VSS``
     - supply
     - 22, 29, 33, 38, 40, 41, 43, 45
     - 
     - Core ground.
   * - ``IOVDD``
     - supply
     - 28, 36, 48, 70
     - 
     - Pad ring supply, 3.3 V.
   * - ``IOVSS``
     - supply
     - 27, 35, 47, 71
     - 
     - Pad ring ground.

Input timing is 1.0 ns to 5.0 ns after the rising edge of ``ev_clk`` at its
pin. The result and charge outputs give the board 3.5 ns of setup and 1.0 ns
of hold against the rising edge of their forwarded clock, into 10 pF. The
forwarded clocks run at the frequency of ``clk`` and each rising edge falls
near the middle of the data eye, so each output word is sampled once.

Input packets
-------------

A packet is a run of words with ``ev_frame`` high. A word is taken in each
``ev_clk`` cycle in which ``ev_valid`` and ``ev_frame`` are both high. Cycles
with ``ev_valid`` low inside a packet are gaps and carry no word. The packet
ends at the first cycle in which ``ev_frame`` is sampled low, so consecutive
packets need at least one cycle of ``ev_frame`` low between them. A frame with
no word is ignored.

Word 0 of each packet is the header.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:12
     - Packet type (table below)
   * - 11:8
     - Reserved, 0
   * - 7:0
     - Count of words that follow the header, 0 to 9

.. list-table::
   :header-rows: 1

   * - Type
     - Packet
     - Count
     - Words after the header
   * - 1
     - Event
     - 9
     - Time stamp, then parameters P0 to P7 (unsigned 16-bit)
   * - 2
     - Write
     - 2 to 9
     - Start address, then 1 to 8 data words to consecutive addresses
   * - 3
     - Read
     - 2
     - Start address, then the number of words to read (1 to 8)
   * - 4
     - Commit
     - 0
     - None

A packet is accepted only at its last word and only when the number of words
after the header equals the header's count. Any other packet is discarded and
counted once in ``PACKET_ERRORS``: a wrong count, an unknown type, a count
above 9, a write or read count outside its range, or a packet cut short or
lost whole by an overflow.
A discarded packet has no effect.

Packets take effect in arrival order at every stage of the pipeline, with the
exceptions stated under `Ordering`_.

The time stamp counts drops at the laser in 64ths of a drop. Bits 15:6 are the
drop number modulo 1024 and bits 5:0 the phase.

Input rate
~~~~~~~~~~

Events issue into the pipeline at most once every 32 cycles. The digitizer
must keep every packet within 21 cycles of its issue slot. Formally, with
``a(k)`` the cycle at which the last word of packet ``k`` (an event or a
configuration packet) is at the pins and the issue slot
``s(k) = max(a(k), s(k-1) + 32)``, the contract is ``s(k) - a(k) <= 21``. An
event that waits longer at the parser than 24 cycles (the 21 cycles plus 3
cycles of clock-crossing uncertainty) is still processed and is counted in
``RATE_ERRORS``. For an event that arrives while four earlier packets still
wait in the FIFO, only its wait after the parser takes it counts. At 3.1
million events per second, which is below the issue rate, a digitizer that
sends its events evenly spaced keeps to the contract, and so does one that
queues two events back to back at most and then sends one every 32
``ev_clk`` cycles. The contract and the latency limit assume that
``ev_frame`` falls in the cycle after an event's last word. Each further
cycle with ``ev_frame`` high delays the event by one cycle.

Configuration packets share the input bus. Each configuration packet takes
an issue slot, as an event does. The parser executes a configuration packet
after its last word, in up to 9 cycles for a write of registers, gate
program, class or charge words and up to 17 cycles for a write of matrix or
segment words, so the FIFO keeps up as long as packets of any kind start at
most once every 32 ``ev_clk`` cycles on average. Up to four writes to
``DROP_DELAY``, ``MAX_DELAY``, ``PHASE_WINDOW``, ``DROP_COUNTER`` and
``SORT_MODE``, and up to eight segment words, can wait for their place in
the event order without holding the parser. Reads, writes to a shadow that
is not free and vertex-bank reads hold the parser, as their sections say.

The input FIFO holds 32 words. A packet that arrives while the FIFO is full
loses its remaining words until ``ev_frame`` falls, and is then discarded as
above.

Result records
--------------

Every record on the result bus starts with a header word, and the words of a
record are contiguous on the bus with ``res_valid`` high. Records may follow
each other in consecutive cycles. ``res_d`` is 0 in every cycle in which
``res_valid`` is low, except in scan.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:12
     - Record type: 1 event result, 2 abort, 3 read-back
   * - 11:8
     - Reserved, 0
   * - 7:0
     - Count of words that follow the header

Event result record (header ``0x1004``):

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 1
     - 15:0
     - Time stamp of the event, as received
   * - 2
     - 15:12
     - Class from the gate tree, whatever the status
   * - 2
     - 11:10
     - Status (table below)
   * - 2
     - 9:0
     - Drop slot ``t[15:6]`` (see `Drop timeline`_)
   * - 3
     - 15:0
     - Gate results, gates 15 to 0
   * - 4
     - 15:0
     - Gate results, gates 31 to 16

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - Filed. With a class other than 0, the sort is pending until its drop
       is charged.
   * - 1
     - Filed, but the slot was aborted at or before this filing. The event is
       not sorted.
   * - 2
     - Late. Not filed and not sorted.
   * - 3
     - Not ready. The drop counter has not been loaded or the ring is being
       cleared. Not filed and not sorted.

Abort record (header ``0x2001``). Word 1 holds the class in bits 15:12 and the
slot in bits 9:0. It is sent when a slot that holds a sort already reported
with status 0 is aborted by a later filing, or when such a slot's drop
passes uncharged because ``stream_rdy`` is low. It withdraws every sort
reported in that slot.

Read-back record (header ``0x3000`` plus the word count). Words 1 to n hold
the data of the n addresses read, in address order.

Latency is counted from the cycle in which the last word of an event is at
the pins to the cycle in which the header of its result record is at the
pins. It is at most 136 cycles for every event that keeps to the input rate
contract. A read-back record on the bus can delay an event record by its own
length (at most 9 cycles), and a configuration packet that holds the parser
delays the events behind it, so the limit applies while neither happens.

Event result records appear in event order. Abort records caused by the
filing of an event follow that event's own record immediately. Read-back records appear in
the order of their read packets. The order of read-back records relative to
event and abort records is free.

Address map
-----------

Configuration addresses are 16-bit word addresses. Consecutive addresses
wrap from ``0xFFFF`` to ``0x0000``. Writes and reads of the
matrix, the gate program, the class table, the charge table and the vertex
banks go to the shadow set (see `Shadow sets and commit`_).

.. list-table::
   :header-rows: 1

   * - Address
     - Content
     - Set
   * - ``0x0000``-``0x00FF``
     - Registers
     - 
   * - ``0x0100``-``0x013F``
     - Compensation matrix, coefficient (i, j) at ``0x0100 + 8i + j``
     - shadow
   * - ``0x0200``-``0x021F``
     - Gate program, node n at ``0x0200 + n``
     - shadow
   * - ``0x0220``-``0x023F``
     - Class table, node n at ``0x0220 + n``
     - shadow
   * - ``0x0240``-``0x024F``
     - Charge table, class c at ``0x0240 + c``
     - shadow
   * - ``0x0800``-``0x0FFF``
     - Segment table, segment r at ``0x0800 + 2r`` (value) and
       ``0x0801 + 2r`` (slope)
     - single
   * - ``0x1000``-``0x1FFF``
     - Vertex banks, unit u, record r, word w at
       ``0x1000 + 256u + 4r + w`` (r from 0 to 31, w from 0 to 3).
       Offsets ``0x80`` to ``0xFF`` of a unit are outside the map.
     - shadow

A write to an address outside these ranges, to a read-only register, or to a
unit at or above ``N_ECU`` is rejected and counted in ``REQUEST_ERRORS``.
A read of such an address returns 0.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - ``0x00``
     - ``N_ECU``
     - R
     - 6
     - Number of edge-crossing units
   * - ``0x01``
     - ``STATUS``
     - R
     - 
     - Bit 0 shadow free, bit 1 vertex request pending, bit 2 drop counter
       loaded, bit 3 ring clear running, bit 4 fault, bit 5 active set,
       bit 6 input reset running
   * - ``0x02``
     - ``FAULT_CLEAR``
     - W
     - 
     - Any write clears the fault pin and the five error counters
   * - ``0x03``
     - ``PACKET_ERRORS``
     - R
     - 0
     - Discarded packets, saturating at 255
   * - ``0x04``
     - ``REQUEST_ERRORS``
     - R
     - 0
     - Rejected configuration requests, saturating at 255
   * - ``0x05``
     - ``RATE_ERRORS``
     - R
     - 0
     - Events that waited more than 24 cycles at the parser, including those
       behind a packet that holds it, saturating at 255
   * - ``0x06``
     - ``LATE_COUNT``
     - R
     - 0
     - Late events, saturating at 65535
   * - ``0x07``
     - ``ABORT_COUNT``
     - R
     - 0
     - Abort records sent, saturating at 65535
   * - ``0x10``
     - ``DROP_DELAY``
     - RW, ordered
     - 0
     - Delay from the laser to break-off, in 64ths of a drop (16 bits)
   * - ``0x11``
     - ``MAX_DELAY``
     - RW, ordered
     - 1023
     - Largest accepted distance from the current drop to a slot, in drops
       (bits 9:0)
   * - ``0x12``
     - ``PHASE_WINDOW``
     - RW, ordered
     - 0
     - Width of the phase window at each drop edge, in 32nds (bits 4:0)
   * - ``0x13``
     - ``DROP_COUNTER``
     - RW, ordered
     - 0
     - Write loads the drop counter (bits 9:0). Read gives its value.
   * - ``0x14``
     - ``CHARGE_DELAY``
     - RW
     - 8
     - Cycles from the synchronised drop sync edge to the charge strobe
       (bits 11:0, at least 8)
   * - ``0x15``
     - ``SORT_MODE``
     - RW, ordered
     - 0
     - Bit 0 selects single-cell mode (1) or purity mode (0), see `Drop
       timeline`_. Release 1.3 and later.
   * - ``0x20``
     - ``INPUT_RESET``
     - W
     - 
     - Any write resets the input domain (see `Resets`_)

Unused register addresses read 0 and reject writes, and register bits that
the table does not list read 0. ``FAULT_CLEAR`` and ``INPUT_RESET`` read 0. Register reads return the
value at the time the read is executed at the parser.

Releases before 1.3 have no ``SORT_MODE``. There a write to ``0x15`` is
rejected and counted in ``REQUEST_ERRORS``, and a read of it returns 0 at
once. From release 1.3 the drop timeline answers a read of ``0x15`` as it
answers ``0x10`` to ``0x17``, so a read-back record that covers ``0x15`` comes
two cycles later than in release 1.2. With ``SORT_MODE`` bit 0 clear, the
chip otherwise behaves as release 1.2, cycle for cycle.

Compensation
------------

Each event's parameters P0 to P7 (unsigned 16-bit) are multiplied by the 8x8
spillover matrix M of the event's set, whose coefficients are signed 16-bit in
Q2.14 format (the value is the integer divided by 16384). The compensated
parameter i is

``C(i) = sat17(floor((M(i,0) P0 + ... + M(i,7) P7) / 16384))``

where ``sat17`` limits the result to the signed 17-bit range -65536 to 65535.

Transform
---------

Each compensated parameter ``C(i)`` is mapped to a 12-bit display value
through the segment table. Parameter i owns segments ``128i`` to
``128i + 127``. With ``v = C(i)``:

1. Take the sign ``s = 1`` when ``v < 0``, else 0, and the magnitude
   ``m = min(|v|, 65535)``.
2. When ``m < 4``, take ``e = 0``, the mantissa ``q = m`` and the fraction
   ``f = 0``.
3. Otherwise let k be the position of the leading one of m (2 to 15). Take
   ``e = k - 1``, the mantissa ``q = m[k-1:k-2]`` (the two bits below the
   leading one) and the fraction f as the k-2 remaining bits scaled to 12
   bits: ``f = (m mod 2^(k-2)) * 2^12 / 2^(k-2)``, which is a left shift by
   14-k for k up to 14 and a right shift by 1 (dropping the lowest bit) for
   k = 15.
4. The segment is ``r = 128i + 64s + 4e + q``.
5. The segment holds an unsigned 16-bit value V and a signed 16-bit slope S,
   both in units of 1/16 of a display step. The result is
   ``y = V + floor(S * f / 4096)`` and the display value is
   ``clamp(floor(y / 16), 0, 4095)``.

A segment therefore spans a quarter of an octave of the input above 4, and a
single input value below 4. To load a curve g from input to display, write
``V = round(16 g(b))`` and ``S = round(16 (g(b + w) - g(b)))`` for each
segment with base b and width w. Segments with ``e = 15`` are never selected.

Gates
-----

Each edge-crossing unit holds up to 32 records in each set of its vertex bank
and evaluates its records in row order once per event. A record is 64 bits,
written as four words (word w holds bits ``16w+15`` to ``16w``).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:61
     - Parameter index of x (0 to 7)
   * - 60:58
     - Parameter index of y (0 to 7)
   * - 57:56
     - Kind: 0 polygon edge, 1 ellipse offsets, 2 ellipse test, 3 quadrant
   * - 55:51
     - Gate number (0 to 31)
   * - 50
     - Last record of the unit. Later rows are not evaluated.
   * - 49:0
     - Kind fields (table below)

.. list-table::
   :header-rows: 1

   * - Kind
     - Bits 49:38
     - Bits 37:26
     - Bits 25:13
     - Bits 12:0
   * - 0 polygon edge
     - x0 (unsigned)
     - y0 (unsigned)
     - dx (signed 13-bit)
     - dy (signed 13-bit)
   * - 1 ellipse offsets
     - cx (unsigned)
     - cy (unsigned)
     - sx in bits 24:13 (unsigned, Q0.12), bit 25 is 0
     - sy in bits 11:0 (unsigned, Q0.12), bit 12 is 0
   * - 2 ellipse test
     - threshold T in bits 49:24 (unsigned 26-bit)
     - 
     - 
     - bits 23:0 are 0
   * - 3 quadrant
     - qx (unsigned)
     - qy (unsigned)
     - 0
     - mask in bits 3:0

With px and py the display values of the record's x and y parameters:

* A polygon edge with ``C = dx (py - y0) - dy (px - x0)`` is crossed when
  ``(y0 <= py)`` differs from ``(y0 + dy <= py)`` and C is nonzero with the
  sign of dy. A crossing toggles the gate's result. The gate's edges can be
  spread over several units, and a point is inside the polygon when an odd
  number of its edges is crossed.
* An ellipse offsets record computes ``ox = floor((px - cx) sx / 4096)`` and
  ``oy = floor((py - cy) sy / 4096)`` and gives no result. The ellipse test
  record that must follow it in the same unit toggles its gate when
  ``ox^2 + oy^2 <= T``. Its parameter indices are ignored.
* A quadrant toggles its gate when bit ``2 (py >= qy) + (px >= qx)`` of its
  mask is 1.

Every gate result starts at 0 for each event. A gate that is used by one
ellipse test or one quadrant is therefore 1 exactly when the point is inside.
A unit that has no records must hold a quadrant with mask 0 and the last flag
in row 0.

Gate tree and classes
---------------------

The gate tree has 32 nodes, evaluated in order. Node n reads two operands and
applies its operation.

.. list-table::
   :header-rows: 1

   * - Bits
     - Gate program word of node n
   * - 15:14
     - Operation: 0 a AND b, 1 a OR b, 2 NOT a, 3 off (result 0)
   * - 13:12
     - Reserved, 0
   * - 11:6
     - Operand a select
   * - 5:0
     - Operand b select

An operand select below 32 reads that gate's result. A select of 32 + k reads
the result of node k, which must be below n. A select of a node at or above n
reads 0.

The class table word of node n holds the node's class in bits 3:0, with 0 for
a node that is not terminal. The event's class is the class of the
lowest-numbered terminal node whose result is 1, or 0 when there is none.

The charge table word of class c holds the direction in bits 9:8 and the
amplitude code in bits 7:0. Class 0 is never charged.

Reads return the reserved and unused bits of gate program, class table and
charge table words as 0.

After reset, every gate program, class table and charge table word of both
sets is 0, so every event has class 0.

Shadow sets and commit
----------------------

The matrix, the vertex banks, the gate program, the class table and the charge
table each hold two sets. One is active and the other is the shadow. Every
event takes the active set at the parser, and carries that set through every
stage to its charge. Configuration writes and reads address the shadow set.
A commit packet swaps the two, so that events after the commit use the newly
written set and events before it keep the old one.

The old active set becomes the shadow, but events in flight and sorts filed
but not yet charged may still use it. The shadow is free when no event of
that set is in the pipeline and no slot holding a sort of that set is waiting
for its drop. ``STATUS`` bit 0 reports it. A sort waits for its drop until
that drop's strobe point. A write to a shadow that is not
free holds the parser until it is free, and a hold at full event rate fills
the input FIFO, so you must wait for ``STATUS`` bit 0 after a commit before
writing the new shadow. With a drop delay of D drops the shadow is free about
D drops after the last event of the old set.

After reset set A (0) is active and set B (1) is the shadow.

Vertex-bank requests
~~~~~~~~~~~~~~~~~~~~

Each unit's vertex bank is read in every cycle of an edge pass, and the edge
pass always has priority. A write or read of a bank waits in the unit for a
cycle outside an edge pass. With an event every 32 cycles, no bank cycle is
free, and the request waits for a gap in the events. Writes of words 0 to 2 of a record are collected
in the unit. The write of word 3 moves the whole record into a one-entry
request buffer, and a read takes the same buffer. ``STATUS`` bit 1 is set
while any unit's buffer is full.

Any write or read to a unit whose buffer is full, words 0 to 2 included, is
rejected and counted in ``REQUEST_ERRORS``, and so is a commit while any
buffer is full. A rejected read word returns 0 in the read-back record and
counts once.
You must therefore write each record as one packet of four words in order
and wait for ``STATUS`` bit 1 to clear before the next record of the same
unit and before a commit. A read of a vertex bank holds the parser until the
unit returns its word, so events behind it wait. At 3.1 million events per
second a free bank cycle comes about every four events, so a full reload of
32 records takes about 128 events for each unit and all units load in
parallel.

Drop timeline
-------------

The drop counter D counts synchronised rising edges of ``drop_sync`` modulo
1024. A write to ``DROP_COUNTER`` loads it, clears the whole ring of 1,024
slots (1,024 cycles), and then enables filing. Until the first load, and
while a ring clear runs, events are reported with status 3. No drop is
charged while a ring clear runs.

For each event, the filing time is ``t = time stamp + DROP_DELAY`` modulo
2^16, the slot is ``s = t[15:6]`` and the break-off phase is ``p = t[5:1]``
in 32nds. The event is late when its distance ``(s - D) mod 1024`` is below
2 or above ``MAX_DELAY``, where D is the counter value when its filing starts.
A filing starts at the clock edge five cycles before the one that launches its
record header, when no other record delays the header. A drop sync edge at
that clock edge counts in D, and its drop's slot is read after the filing. A
late event is counted in ``LATE_COUNT`` and is not filed.

An event whose drop passed k drops ago has distance 1024 - k, so set
``MAX_DELAY`` to the drop delay in whole drops plus a small margin. At 1023 an
event one drop late is filed one revolution later.

A slot holds one of: empty, unsorted (class 0 events only), aborted, a sort
of class c from set k, or the cell of a late event of class c from set k,
together with the earliest and latest phase of the events filed in it or
left in it late. The sort key of an event is 0 for class 0 and ``(k, c)``
otherwise. Unsorted holds key 0, and a sort or a late cell of class c from
set k holds ``(k, c)``. Slot n conflicts with the event when it is not empty
and is either aborted or holds a different key. In single-cell mode
(``SORT_MODE`` bit 0 set), slot n conflicts with the event whenever it is not
empty, whatever it holds, so that a charged drop holds exactly one filed
event. The mode that counts is the one in force when the event's filing starts. With W the
phase window, filing the event into slot s does the following:

* Abort slot s when slot s conflicts, or slot s-1 conflicts and its latest
  phase is at least 32 - W, or slot s+1 conflicts and its earliest phase is
  below W.
* Abort slot s-1 when it conflicts and ``p < W``.
* Abort slot s+1 when it conflicts and ``p >= 32 - W``.
* Store the event's key in slot s if it was empty and is not aborted by this
  filing, and widen the slot's phase range to include p in every case (an
  empty slot starts from p).

An aborted slot stays aborted until it is cleared. An abort of a slot that
held a sort reported with status 0 sends an abort record and counts in
``ABORT_COUNT``. The abort records of one filing come in the order s-1, s,
s+1. A ring clear after a counter load sends no abort record. The event's own record has status 1 when slot s is aborted
after its filing, else status 0.

A late event is not filed and is never charged, but it acts as a filing
would in those of its three slots whose drop has not been read. For an event
at distance 0 or 1 these are the slots at distance 1 and 2. For any late
event slot D counts as well when the drop sync edge that counted D fell on
the filing's first clock edge, because D's slot is then read after the
filing. In those slots it aborts what a filing would abort. When its own
slot s is among them, the slot's phase range is widened to include p in
every case, and an empty slot s that it does not abort takes the event's
cell: a late cell of the event's key, or unsorted for class 0. Later filings
test a late cell as they test a sort of the same key, but a late cell is
never charged and sends no abort record. An abort of a sort sends an abort
record and counts in ``ABORT_COUNT`` as it does for a filing, and the
event's own record has status 2. This holds in both modes.

At each synchronised drop sync edge, D is incremented and slot D is read and
cleared, whatever it holds. The synchronised edge is the clock edge at which
D increments, two edges after ``drop_sync`` is first sampled high. When the
slot holds a sort that is not aborted, and ``stream_rdy`` (synchronised) is
high at the strobe point, the drop is charged:
``CHARGE_DELAY`` cycles after the edge, ``chg_code`` and ``chg_dir`` take the
entry of the sort's class in the charge table of the sort's own set and
``chg_strobe`` is high for one cycle. Otherwise ``chg_code``, ``chg_dir`` and
``chg_strobe`` are 0 at that point. The code and direction then hold until the
next drop's strobe point. A slot holding a sort that passes uncharged because
``stream_rdy`` is low sends an abort record.

A filing is never interrupted. A drop sync edge during a filing increments D
at once, and the slot of the new drop is read and cleared after the filing
ends, so that the charge sees any abort set by that filing. ``CHARGE_DELAY``
must be at least 8 cycles for this reason, and consecutive drop sync edges
must be at least ``CHARGE_DELAY`` + 8 cycles apart. ``CHARGE_DELAY`` reads back
as written, and a value below 8 acts as 8. Each drop uses the ``CHARGE_DELAY``
in force at its synchronised edge.

After every reset the ring is cleared (1,024 cycles) with the charge outputs
at 0.

Ordering
--------

The outcome wherever two requests meet on one resource:

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A configuration write and events, on any register or table
     - The write takes effect between the event before it and the event after
       it in packet order. Writes to ``DROP_DELAY``, ``MAX_DELAY``,
       ``PHASE_WINDOW``, ``DROP_COUNTER``, ``SORT_MODE`` and the segment table
       travel down the pipeline to do so. Writes to shadow sets cannot meet
       events.
   * - A read of an ordered register and an earlier write to it that still
       waits for its events
     - The read returns the value before the write. A read of segment words
       returns every earlier write.
   * - A ``SORT_MODE`` write and slots filed before it
     - Slots keep what they hold. Only filings of later events use the new
       mode, so a slot filed twice in purity mode and once more in
       single-cell mode is aborted by the third filing.
   * - A commit and shadow writes
     - Writes before the commit land in the set that the commit activates.
       Writes after it go to the new shadow, held until that is free.
   * - A vertex-bank request and an edge pass
     - The edge pass always wins. The request waits in the unit and never
       adds latency to an event.
   * - A commit and a vertex write waiting in a unit
     - The commit is rejected and counted (see `Vertex-bank requests`_).
   * - A filing and the charge of a drop
     - The filing completes first, and the charge sees its aborts.
   * - Two filings in neighbouring slots
     - Filings run one at a time in event order.
   * - A read-back record and event records
     - The order is free. Each record is contiguous.

Resets
------

``rst_n`` resets the whole chip. It asserts at once in both clock domains and
is released through a two-flop synchroniser in each. Every register returns to
its reset value, every error counter to 0, the active set to A, the drop
counter to unloaded, and the ring is cleared. The SRAM contents of the matrix,
the segment table and the vertex banks are not cleared and must be written
again before use. While ``rst_n`` is low, no input word is taken, the result
bus and the charge outputs are 0, and ``fault`` is 0. A packet whose
``ev_frame`` rises at or after the third rising edge of ``ev_clk`` after
``rst_n`` rises is captured. A packet in progress when the reset ends is
ignored until ``ev_frame`` falls.

A write to ``INPUT_RESET`` resets the input domain alone: the framing state
of the capture logic, the FIFO, its pointers and synchronisers on both sides,
and the parser's partial packet. The capture flops at the pins keep sampling,
so that a packet whose ``ev_frame`` rises as the reset ends is not cut. The FIFO is empty afterwards, and words that followed
the command in the FIFO are lost. Events already issued to the pipeline,
the configuration, the counters, the drop timeline and the result bus are not
affected. ``STATUS`` bit 6 is high while the reset runs. A packet whose
``ev_frame`` rises 32 or more ``ev_clk`` cycles after the last word of the
``INPUT_RESET`` write is captured. One that starts earlier may be lost. The 32
cycles hold when no earlier packet waits in the FIFO or holds the parser at
the write's last word, and otherwise count from the moment the parser reaches
the write. A packet lost this way is not counted. Later words of the same write packet
still take effect.

Errors and the fault pin
------------------------

``fault`` is set in the cycle after any increment of ``PACKET_ERRORS``,
``REQUEST_ERRORS`` or ``RATE_ERRORS``, and stays set until a write to
``FAULT_CLEAR``. Late events and aborts are normal operation and do not set
it.

Scan
----

With ``test_mode`` high, the chip has four scan chains. Their inputs are
``ev_d[3:0]`` and their outputs ``res_d[3:0]``, shifting on ``clk`` at up to
25 MHz with ``scan_en`` high. The reset synchronisers are bypassed, and the
input domain runs on ``clk``.
