GSC board timing sheet
======================

GSC takes the digitizer's event bus on ``ev_clk`` and runs its core on
``clk``. Both run at 100 MHz and are unrelated to each other. The chip returns
its results and charge codes on outputs that the board samples with the
forwarded clocks ``res_clk`` and ``chg_clk``, which the core derives from
``clk``. This sheet gives the timing at the pins that you need to lay out the
board and to program the tester. The pins, their numbers and the protocols
are given in the GSC interface specification, and the clocking behind them in
the GSC specification (Clocks, resets and modes).

How the figures are made
------------------------

Every figure in the tables at the end of this sheet names the run that made
it. Sign-off's netlists of the chip and the tile and sign-off's extracted
parasitics of each corner are timed flat across both levels, in the same way
as the project's flat timing measurement, with one OpenSTA session per corner
that reads the functional constraints and then the scan shift constraints.
The tiles are timed from their netlists, not from an abstract. The corners are
slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C). The kit
has a view of each SRAM at every corner (its fast view is characterised at
-55 C), so no figure rests on a typical-only SRAM model. A figure that did
would be marked (est.) by the table script.

A time at a pin counts from the clock edge at the clock's own pin, as the
constraints define that edge. The constraints drive every input from a model
of the board's driver, load every output with the board load given in the
tables, and apply the on-chip variation and clock uncertainty of the GSC
specification (Clocks, resets and modes). Early and late figures are the two
sides of that variation at one corner.

A change window is taken with late data against the early clock edge, and
early data against the late edge, with no credit for the clock path that data
and clock share. The slacks take that credit as sign-off does, so a window
can look up to a few tenths of a nanosecond tighter than its slack.

To make the tables again, run ``make board-timing``. It reads the sign-off
run folders and the scan chain report of the build folder (``BUILD_ROOT``, or
``MEASURE_GSC_RUN``, ``MEASURE_ECU_RUN`` and ``BOARD_TIMING_CHAINS`` one by
one), and you name the run in ``BOARD_TIMING_RUN`` and the commit that
finished its chip in ``BOARD_TIMING_BUILD_COMMIT``. The target writes no table
when a session fails or a figure is missing, and ``make board-timing-bad``
shows the table script failing on a log without one figure.

Clocks
------

``clk`` and ``ev_clk`` enter through input pads. The forwarded clocks leave
the core's register tree, inverted and delayed by two delay cells, and each
drives an output pad of its own into the board load, so the rising edge of a
forwarded clock follows the falling edge of ``clk``. The table of forwarded
clocks gives the delay from each ``clk`` edge at its pin to the matching edge
of ``res_clk`` and ``chg_clk`` at theirs, and the high time of each forwarded
clock as a share of the period.

In run 16 the rising edge of a forwarded clock comes most of a core period
after the falling edge of ``clk`` at the slow corner, and less than half a
period after it at the fast corner (table of forwarded clocks). You must therefore time the result and
charge outputs against their own forwarded clock and never against ``clk``.

The high time assumes a ``clk`` with equal high and low times at its pin, and
a duty cycle error of ``clk`` adds to it. It is below half the period at every
corner, mostly because the ``clk`` input pad passes a falling edge about
0.6 ns later than a rising one at the slow corner (0.771 against 0.181 ns in
run 16's sign-off path reports).

Event inputs
------------

``ev_d``, ``ev_valid`` and ``ev_frame`` are sampled on the rising edge of
``ev_clk`` by capture flops at the west pads. The GSC interface specification
(Pins) lets the digitizer change them in a window after each rising edge of
``ev_clk`` at its pin, and the table of event inputs gives that window as the
constraints hold it, with the setup and hold budgets that follow from it.

The chip needs less than the budgets. It samples correctly every event input
that changes no earlier than the hold needed after an edge of ``ev_clk`` and
no later than the setup needed before the next edge. Each of these figures is
the budget less the worst slack of the run over all event inputs, and the
table names the pin that sets it.

Result and charge outputs
-------------------------

``res_d`` and ``res_valid`` change after each rising edge of ``res_clk``, and
``chg_code``, ``chg_dir`` and ``chg_strobe`` after each rising edge of
``chg_clk``. The tables of result and charge outputs give, for each corner,
the earliest and the latest change of the group after that edge at the pins.
Each output is stable from its latest change to the next edge and for the
earliest change after it, which is the setup and hold that the chip offers
the board.

The setup and hold that the board asks for are those of the GSC interface
specification (Pins), as the constraints give them, and the slacks in the
tables are taken against them.

Asynchronous inputs
-------------------

``drop_sync``, ``stream_rdy`` and ``rst_n`` carry no clock. Each enters a
two-flop synchroniser on ``clk`` (``rst_n`` also one on ``ev_clk`` for the
input domain). The rules below come from the GSC interface specification
(Pins, Drop timeline, Resets) and from the RTL.

.. list-table::
   :header-rows: 1

   * - Input
     - Rule at the pin
     - After the synchroniser
   * - ``drop_sync``
     - High for at least 30 ns per drop. Rising edges at least
       ``CHARGE_DELAY`` + 8 core cycles apart.
     - The drop counter increments at the second ``clk`` edge after the edge
       that first samples the pin high.
   * - ``stream_rdy``
     - A level, with no minimum pulse in the interface specification.
     - A drop is charged only when the level that the first stage sampled
       two ``clk`` edges before the edge that sets ``chg_strobe`` is high.
   * - ``rst_n``
     - Asserted low, with no minimum pulse in the interface specification.
     - Asserts at once in both domains. Each domain leaves reset at the
       edge of its own clock that follows the edge that first samples the pin
       high.

The table of asynchronous inputs gives the delay from each pin to its first
synchroniser stage, that stage's setup and hold, and the arrival of ``clk``
at it. A pin edge is sampled by a ``clk`` edge when it reaches the pin at
least the sampling offset before that ``clk`` edge reaches its own pin, and a
negative offset lets the pin edge come that much after it. The core acts on
``drop_sync`` and ``stream_rdy`` at the second ``clk`` edge after the sampling
edge, so the latency from a pin edge to the edge at which the core acts on it
lies between two and three core cycles plus the sampling offset.

The shortest pulses in the table are those that a ``clk`` edge is certain to
sample. They cover one core period and the first stage's setup and hold, and
are corrected for the pad's different rise and fall delays. They take the
clock period as exact and use the late delays for both edges. The high time
that the interface specification asks of ``drop_sync`` is well above them,
and a level of ``stream_rdy`` that is held for less than its shortest pulse
may be missed.

``rst_n`` clears the synchronisers without a clock, so a low pulse acts once
it is longer than the shortest low pulse in the table, which is the reset
pins' own minimum pulse corrected for the pad. In run 16 that is under
1.4 ns at every corner, so a glitch on ``rst_n`` can reset the chip, and you must
keep the line free of glitches.

The constraints bound the path from each of these pins to its first stage,
and the path from the core to ``fault``, by one core period. The bound slacks
in the table are taken against that. ``fault`` is a level that the host reads
at its own pace, and this sheet gives no window for it.

Reset and power-up
------------------

The GSC specification sets no order in which ``VDD`` and ``IOVDD`` come up.
The flops hold no known value until a reset has acted, and a reset never
clears the SRAMs. Bring the chip up in these steps:

1. Hold ``rst_n`` low while the supplies rise, and drive ``test_mode`` and
   ``scan_en`` low. The reset asserts without a clock, so the result bus, the
   charge outputs and ``fault`` are 0 while ``rst_n`` is low.
2. Start ``clk`` and ``ev_clk``. The forwarded clocks follow ``clk`` whenever
   it runs, in reset or not. The release in step 3 needs both clocks, since
   each domain leaves reset on its own clock.
3. Release ``rst_n``. The core and the input domain leave reset as the
   rules for ``rst_n`` above give, and a packet whose ``ev_frame`` rises at
   or after the third rising edge of ``ev_clk`` after ``rst_n`` rises is
   captured.
4. Write the configuration. The compensation matrix, the segment table and
   the vertex banks must be written after every reset, because they are held
   in the SRAMs. The ring clear that follows every reset keeps the charge
   outputs at 0 (GSC interface specification, Drop timeline), and events are
   reported as not ready until ``DROP_COUNTER`` is loaded and its own ring
   clear has run.

Scan shift
----------

With ``test_mode`` high the chip has four scan chains, shifted on ``clk`` with
``scan_en`` high (GSC interface specification, Scan). The tester uses these
pins:

.. list-table::
   :header-rows: 1

   * - Pin
     - Use in test
   * - ``test_mode``
     - 1 for the whole test. It is held constant by the shift constraints
       and is not timed, so set it before the first ``clk`` edge.
   * - ``clk``
     - Shift and capture clock, at the period of the shift constraints.
   * - ``scan_en``
     - 1 to shift and 0 for a capture cycle. It is timed like the scan inputs.
   * - ``ev_d[3:0]``
     - Scan inputs of chains 0 to 3.
   * - ``res_d[3:0]``
     - Scan outputs of chains 0 to 3.
   * - ``rst_n``
     - Hold it high. In test it reaches the flops' resets directly, without
       the synchronisers.
   * - Other inputs and outputs
     - Driven and strobed like the scan pins, for the capture cycle.
   * - ``drop_sync``, ``stream_rdy``
     - Asynchronous in test as in function.

The tester drives every input once per cycle, inside the drive window after
the rising edge of ``clk`` at its pin, and strobes every output at the strobe
point before the next rising edge, with the hold after that edge that the
shift constraints give. The tables of tester inputs and outputs give these
times as read from the shift constraints, the setup and hold that the chip
needs at its inputs, and the window in which each output changes.

The last flop of each chain drives its scan output through the test
multiplexer, so the first bit of an unload is at ``res_d`` before the first
shift edge, and each rising edge of ``clk`` moves the next bit out. A full
load takes as many shift cycles as the longest chain in the table of scan
chains has flops. Pad each shorter chain at the start of its load with as
many bits as it is shorter. Those bits pass through the chain and leave it
before the load ends.

Limits of this sheet
--------------------

The tables are static timing figures of run 25's layout (the chip of
release 1.5) at the pins, and the figures in the text above name the run and the table or report that they
come from. They leave out the board, so you must add the trace delays and the skew between
``ev_clk`` and its data, and between each forwarded clock and its outputs, on
your own board. No part has been measured. The pulse figures of the
asynchronous inputs leave out clock jitter.

Figures of run 25
-----------------

.. include:: board_timing_tables.rst
