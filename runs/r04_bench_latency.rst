Run 4: bench latency behind ordered writes
==========================================

The first full bench run on the RTL passed nine of its ten runs. The random
mix failed on latency:

.. code-block:: text

   fail run/test=random,seed=7: BENCH FAIL: event 15ff: latency 157 cycles,
   limit 136 (91310.0 ns, cycle 9130)

The cause was the configuration unit, which held the parser on every write to
``DROP_DELAY``, ``MAX_DELAY``, ``PHASE_WINDOW`` and ``DROP_COUNTER`` until
every earlier event had been filed, about 78 to 104 cycles at full rate. The
events behind the write waited in the FIFO, missed the latency limit, and on
another seed were counted as rate errors, which set the fault pin for traffic
that kept the input contract.

The fix put the ordered writes in a four-entry queue in ``cfg``, each with
the count of events issued before it, released one a cycle after the
matching ``event_done``. A fifth write holds the parser. The same change
closed a window in which a second request to a tile could be lost in the
spine round trip.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Runs passing
     - 9 of 10
     - 10 of 10 (11 of 11 with the test-mode run)
   * - Random run, worst latency
     - 157 cycles
     - within 136
   * - Chip-level cells
     - 15,116
     - 15,474
   * - Mutants, all / control
     - 25 of 30 / 19 of 20
     - 27 of 30 / 19 of 20 (with the test-mode run)

The bench then was tightened where the interface specification had been made
exact, and a capture-mode run (``test_mode`` high) was added, which catches the
input clock mux and synchroniser mutants that no functional run reaches.

Mutant survivors
----------------

``signoff run --only lock,design,bench,mutants`` passes at both levels after
the fix and the shared request slot (run folders ``int2`` for the chip and
``int1_ecu`` for the tile). No test shows the survivors below, and for each
one no input that the interface specification allows can show it, for the
reason given. They stay listed until a test or a proof settles them.

.. list-table::
   :header-rows: 1

   * - Level
     - Survivor
     - Reason
   * - ``gsc``
     - ``gfold.v:44``, the next set and time stamp loaded every cycle
     - They are used 7 cycles after a pass start, and the spine's set and
       time stamp change no sooner than 28 cycles after it
   * - ``gsc``
     - ``dropt.v:176``, the event registers loaded every cycle
     - ``dropt`` is done with them within 8 cycles of ``tree_valid``, and the
       gate tree's outputs change no sooner than 16 cycles after it
   * - ``gsc``
     - ``gsc.v:53``, ``ev_clk`` inverted at its pad
     - With a 50% duty cycle every input word is stable at both edges, so
       capture only moves by half a cycle, like another phase of an
       asynchronous clock
   * - ``gsc``
     - ``ecu.v:396``, ``x_valid`` never reset (control)
     - It is reloaded from reset-held logic at every edge during reset
   * - ``ecu``
     - ``sram_sp.v:24``, read enable held high during writes
     - The bank then drives the written word, which the tile registers only
       in read cycles
   * - ``ecu``
     - ``clock_gate.v:10``, a test enable stuck at 0
     - Shows only in scan shift, which the RTL bench cannot run; the scan
       flush simulation is owed with the scan chains
   * - ``ecu``
     - ``ecu.v:236``, the pipeline clock enable stuck at 1, and its
       ``result_valid`` term inverted (control)
     - Power-saving terms that matter only for an ellipse offsets record
       with no test record behind it, which the specification does not allow
   * - ``ecu``
     - ``ecu.v:193`` and ``ecu.v:320``, ``read_capture``, ``pending`` and
       ``operand_valid`` never reset (control)
     - Each is reloaded from reset-held logic at the first edge in reset

Two of these reasons were wrong, and release 1.2 corrects them. The
interface specification lets an event word change anywhere from 1.0 to
5.0 ns after the rising edge of ``ev_clk``, so the falling edge of a 50%
clock has no setup room, and the bench of this run drove every word 2.5 ns
after the edge, held stable, which is kinder than the specification. With
the words unknown over that window, every functional run catches
``gsc.v:53``. The ``result_valid`` term of ``ecu.v:236`` is caught by a test
with an ellipse in each unit's last two rows. The current survivors and
their reasons are listed in the design review record (DR-32).
