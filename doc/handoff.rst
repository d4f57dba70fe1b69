GSC hand-off views
==================

The hand-off is one folder, ``build/handoff``, that holds the views of the
chip ``gsc`` and of its hardened tile ``ecu``: the layouts, the abstracts, the
netlists, a timing model of each level at each corner, the parasitics on
which timing was closed and the constraints of both modes. A manifest lists
every view with its size and checksum. ``make handoff`` writes the folder
from what ``make signoff`` left, and then reads each view back into a tool.
It never builds a stage of the flow. The figures in this guide come from the
hand-off of |handoff run| (see `Figures of the hand-off`_), unless they name
another run.

The views
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made from
   * - ``gsc.gds``
     - The layout of the chip, with top cell ``gsc``, the seal ring of the
       kit and the metal and active fill.
     - A copy of ``build/gsc/final.gds``
   * - ``ecu.gds``
     - The layout of the tile, with top cell ``ecu``. It has no fill of its
       own, because the fill of the chip covers it.
     - A copy of ``build/ecu/6_final.gds``
   * - ``gsc.lef``
     - The abstract of the chip, with the die, the 56 signal pins and the
       four supplies on the bond pads (TopMetal2). Every layer is
       obstructed.
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database
   * - ``ecu.lef``
     - The abstract of the tile, with each pin's antenna areas.
     - A copy of the view from the tile flow
   * - ``gsc.v``
     - The netlist of the chip with the tile as a cell, followed in the same
       file by the module ``ecu`` (the contents of ``ecu.v``).
     - ``write_verilog`` on the final databases
   * - ``ecu.v``
     - The netlist of the tile.
     - ``write_verilog`` on the final database
   * - ``gsc_CORNER.lib``
     - The timing model of the chip in functional mode, one for each corner.
     - ``write_timing_model``, one corner a session
   * - ``ecu_CORNER.lib``
     - The timing model of the tile in functional mode, one for each corner.
     - A copy of the view from the tile flow
   * - ``gsc_CORNER.spef``, ``ecu_CORNER.spef``
     - The parasitics of each level, on which timing was closed.
     - A copy of the extraction made by sign-off
   * - ``gsc_MODE.sdc``, ``ecu_MODE.sdc``
     - The constraints of the modes ``func`` and ``shift``.
     - A copy of ``constraints/``
   * - ``MANIFEST.tsv``
     - The list of the views.
     - ``scripts/handoff_manifest.py``

CORNER stands for ``slow_1p08V_125C``, ``typ_1p20V_25C`` or
``fast_1p32V_m40C``. These are the names of the standard-cell corners, and
the pads and SRAMs of the same corner are read with them.

Netlists
~~~~~~~~

The netlists leave out the cells that have no signal pin, which are the
fill, the pad spacers and corners, and the supply pads. Sign-off's own
export does the same, so the names in the netlists match its parasitics.
|netlists against sign-off| The bond pads stay in, with no timing and no
Liberty.

The four supply bond pads connect to ``VDD``, ``VSS``, ``IOVDD`` and
``IOVSS``. A netlist without supplies does not declare these nets, so Verilog
makes them implicit wires and Yosys warns about them. No netlist with
supplies is handed off.

Parasitics
~~~~~~~~~~

Sign-off extracts each level once with OpenRCX and writes one file for each
corner. The files differ only in ``*C_UNIT``, which in |handoff run| is
|spef unit slow| at slow, |spef unit typ| at typ and |spef unit fast| at
fast. You read the file of the chip at the top and the
file of the tile under each of the six copies
(``read_spef -path u_core.g_unit[N].u_ecu``), as ``scripts/flat_session.tcl``
does.

Constraints
~~~~~~~~~~~

The SDC files are copies of ``constraints/`` as the work tree holds them when
you run the hand-off. For a release, run ``make signoff`` and ``make
handoff`` from one clean commit, so that the constraints are the ones that
timing was closed on. The files of the tile source sign-off's own SDC
procedures for ``at_mean_arrival``, which are not in the folder. Without
them you must set the port budgets of the tile by hand.

Tile views
~~~~~~~~~~

The LEF and Liberty of the tile come unchanged from the tile flow (``make
views-ecu``). Each input pin of the LEF carries ``ANTENNAGATEAREA``, the gate
area that its net reaches inside the tile, and each pin ``ANTENNADIFFAREA``,
the diffusion tied to it (the pin diode of an input, the driver of an
output), so your antenna check and repair weigh the wires that you draw to
the tile. The tile's own wires from pin to gate are not in it. The Liberty
was written from the tile flow's own extraction of the routed tile, not from
sign-off's, with the wire capacitance of each corner scaled as sign-off
scales it. It lists ``VDD`` and ``VSS`` as plain input pins without timing,
and the netlists do not have these pins.

Building the folder
-------------------

.. code-block:: sh

   make signoff                 # builds and signs off both levels
   make handoff                 # writes build/handoff, then reads it back
   make handoff-check           # reads build/handoff back as it stands
   make handoff-check-bad       # the read-back must fail on an empty view
   make handoff-compare         # the chip's timing model against the flat chip
   make handoff-tables RUN='run 16' COMMIT=1a2b3c4   # the tables of this guide

To hand off another build, give ``BUILD_ROOT=DIR``. Each input is also a make
variable with a default under ``$(BUILD_ROOT)``, and you can set it on its
own.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Contents
   * - ``HANDOFF_GSC_ODB``
     - ``build/gsc/final.odb``
     - Final database of the chip
   * - ``HANDOFF_GSC_GDS``
     - ``build/gsc/final.gds``
     - Layout of the chip, with seal ring and fill
   * - ``HANDOFF_ECU_ODB``, ``HANDOFF_ECU_GDS``
     - ``build/ecu/6_final.odb``, ``build/ecu/6_final.gds``
     - Final database and layout of the tile
   * - ``HANDOFF_ECU_VIEWS``
     - ``build/ecu/views``
     - LEF and Liberty of the tile from the tile flow
   * - ``HANDOFF_GSC_PARASITICS``, ``HANDOFF_ECU_PARASITICS``
     - ``build/signoff/gsc/parasitics``, ``build/signoff/ecu/parasitics``
     - Sign-off's own extraction, in ``CORNER.spef``
   * - ``HANDOFF``, ``HANDOFF_WORK``
     - ``build/handoff``, ``build/handoff_work``
     - The folder, and the logs and intermediate files

Every input is checked before any view is written. A missing or empty input
stops the hand-off with its name (``handoff: ... is missing``). A view that
comes out empty stops it when the manifest is written.

Each timed step writes its time to ``build/handoff_work/times``, with the
thread count and the load of the machine. The read-back lines of the last
``make handoff`` or ``make handoff-check`` are kept in
``build/handoff_work/logs/readback.log``.

The views do not depend on the stage keys or stage files of the flow. Each
view has a key of its own, which is a hash of its input files and settings
(``scripts/handoff_key.sh``). Make therefore never follows an input into the
stage rules that made it, and a view is written again only when the content
of an input changes. ``make -n handoff`` lists hand-off steps alone.

Read-back
---------

``make handoff-check`` is the last step of ``make handoff``. It prints one
line for each view, either ``PASS file: ...`` or ``FAIL file: ...``, and then
the numbers of views that passed and failed. It exits 1 if any view fails. A
view that is missing or empty fails without a tool being run. The logs are
in ``build/handoff_work/check``.

.. list-table::
   :header-rows: 1

   * - View
     - Read back by
     - Checked
     - Not checked
   * - ``MANIFEST.tsv``
     - ``scripts/handoff_manifest.py``
     - Every view is listed. Each listed file is present, is not empty and
       has its listed size and sha256. No file is unlisted, and the rows
       name one commit.
     - That the commit built the databases
   * - ``gsc.gds``, ``ecu.gds``
     - KLayout (``$PYTHON_EXE``, ``klayout.db``)
     - There is one top cell, named for the level. For the chip, the seal
       ring (EdgeSeal) lies inside the die and around every cell, the top
       cell holds fill (datatype 22), and there are six copies of ``ecu``.
     - DRC, LVS and density, which sign-off runs
   * - ``gsc.lef``, ``ecu.lef``
     - OpenROAD ``read_lef``, after the technology LEF
     - There is one macro, named for the level. Its signal pins are the
       ports of the netlist, and its size is reported.
     - Pin shapes against the GDS
   * - ``gsc.v``, ``ecu.v``
     - Yosys ``read_verilog`` with the cells of the kit as black boxes from
       their Liberty and the bond pad from its LEF, then ``hierarchy -check
       -top``
     - Every cell is known. The chip holds six copies of ``ecu``, whose
       module the file defines.
     - Function, which is left to sign-off's equivalence check
   * - ``gsc_CORNER.lib``
     - OpenSTA ``read_liberty``, and a wrapper netlist with one copy timed
       with ``gsc_func.sdc``
     - The cell, its pins against the ports of the netlist, and constrained
       paths through it
     - Accuracy, which ``make handoff-compare`` reports without a verdict
   * - ``ecu_CORNER.lib``
     - OpenSTA ``read_liberty``, and a wrapper timed with a 10 ns clock and
       zero port budgets
     - The cell, its pins (plus ``VDD`` and ``VSS``) and constrained paths
     - The SDC of the tile, whose budgets measure the registers of the tile
   * - ``gsc_CORNER.spef``
     - OpenSTA ``read_spef`` on ``gsc.v``, with ``ecu_CORNER.spef`` under
       each copy of the tile
     - The design name, and that every driver with loads is annotated, as in
       the flat session
     - The RC values themselves
   * - ``ecu_CORNER.spef``
     - OpenSTA ``read_spef`` on ``ecu.v``
     - As for the chip
     - The RC values themselves
   * - ``gsc_MODE.sdc``, ``ecu_MODE.sdc``
     - OpenSTA ``read_sdc`` on the netlist of the level with its slow
       parasitics
     - There are no warnings, clocks are defined and paths are constrained.
       The worst slacks are printed.
     - The typ and fast corners

``make handoff-check-bad`` shows that the read-back fails on a bad view. It
copies the folder as links, replaces ``ecu.lef`` with an empty file and reads
the copy back. It passes only when the read-back fails with ``FAIL ecu.lef:
empty`` and no other line fails except the one of the manifest. The target
follows the project's ``bad_case`` pattern, and its log is
``build/measure/logs/handoff_check_bad.log``.

The manifest
------------

``MANIFEST.tsv`` is a tab-separated file. Its header lines start with ``#``
and give the commit (``git rev-parse HEAD``), the state of the work tree, the
time of writing and ``BUILD_ROOT``. The state is ``clean``, or ``dirty`` with
the number of changed paths and the first few of them. One row follows for
each view, with these columns.

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``file``
     - File name in the folder
   * - ``bytes``
     - Size in bytes
   * - ``sha256``
     - Checksum
   * - ``level``
     - ``gsc`` or ``ecu``
   * - ``view``
     - ``gds``, ``lef``, ``netlist``, ``liberty``, ``spef`` or ``sdc``
   * - ``corner``
     - Corner name, or a dash for none
   * - ``mode``
     - Mode name, or a dash for none
   * - ``commit``
     - The commit, followed by ``-dirty`` when the work tree had changes
   * - ``source``
     - The files that the view comes from

The manifest is written again on every ``make handoff``, for the commit in
hand. Writing it fails if a view is missing or empty, or if the folder holds
a file that is not a view.

The chip's timing model
-----------------------

Each corner is written in an OpenSTA session of its own
(``scripts/handoff_liberty.tcl``), because with several corners loaded a
written fast view gets the slow delays. A session reads the following:

- the Liberty of cells, pads and SRAMs at the corner, with the Liberty of the
  tile at the same corner, so that each copy of the tile is a cell
- the chip netlist
- sign-off's chip parasitics of the corner, checked as the flat session
  checks them
- the functional constraints of the chip, with propagated clocks

It then runs ``write_timing_model -library_name gsc_CORNER -cell_name gsc``.

The session reads a changed copy of the constraints
(``build/handoff_work/gsc_func_model_CORNER.sdc``), in which every line that
it leaves out is kept as a comment. Two kinds of lines are left out.

``set_driving_cell`` is left out, because ``write_timing_model`` counts the
driving cell of a port into every arc from that port, and the driver of the
clock port into every clocked arc. The views of the tile are written without
drivers for the same reason. Your own drivers then come on top.

The generated clocks ``res_clk`` and ``chg_clk`` are left out, together with
the output delays that name them. These clocks sit on output ports, and with
them the model turns the arcs of each port into arcs from the port to itself
with negative delays. Without them, the two ports get ``rising_edge`` and
``falling_edge`` arcs from ``clk``, the clock that they forward. The model
sets every port delay aside in any case. In run 13 at slow, every other pin
of the model came out the same either way. This has not been compared again
since.

For an arc from a clock edge to an output, ``write_timing_model`` writes both
output transitions. For a transition that no path makes, it fills in a value
that it never set, and that value changes from run to run. The forwarded
clocks leave the core inverted, so the rising edge of ``clk`` makes only a
falling ``res_clk``. After writing, the session therefore takes out the
tables of each transition that it finds no path for. In |handoff run| these
were |dropped tables|, and the log of each corner lists them. The model
also writes the arcs of a pin in an order that changes from run to run, so
the session sorts the timing groups of each pin. The same timing then gives
the same file and the same checksum.

The model carries the setup and hold checks of the inputs against ``clk`` and
``ev_clk``, and the arcs from those clocks to the outputs. Each of these
includes the insertion delay of its clock. Note these limits when you use
the model:

- It has no on-chip variation, because ``write_timing_model`` sets the 5%
  derates of the SDC aside. You must apply your own.
- It covers functional mode only, with ``test_mode`` and ``scan_en`` held
  at 0.
- It has no path exceptions. Where the SDC bounds a port with
  ``set_max_delay -ignore_clock_latency`` (``rst_n``, ``drop_sync``,
  ``stream_rdy``, ``fault``, and the crossing from ``ev_clk`` to ``clk``),
  the model still counts the insertion delay. It is then optimistic on those
  inputs and pessimistic on ``fault``, by the amounts in the max delay rows
  of the model's tables in `Figures of the hand-off`_. Use the flat views
  (netlists, SPEF and SDC) for those ports.

``make handoff-compare`` times the func SDC of the hand-off once on the flat
chip and once on a wrapper that holds the model, and prints the worst slack
of each port both ways. It does so again with the ``set_timing_derate`` lines
of the SDC left out on both sides, because the model has no derate. The
corners are slow and fast unless you set ``HANDOFF_COMPARE_CORNERS``. The
results are in ``build/handoff_work/compare/CORNER_derated.txt`` and
``CORNER_no_derates.txt``.

Figures of the hand-off
-----------------------

The tables below are written by ``make handoff-tables`` from the records
that a hand-off build leaves in ``build/handoff`` and ``build/handoff_work``,
and from the sign-off reports of the same build. Before you run it, run these
on the build, in this order and with the same ``THREADS``:

#. ``make handoff`` on an empty ``build/handoff`` and ``build/handoff_work``
#. ``make handoff`` again, with nothing changed
#. ``make handoff-check-bad``
#. ``make handoff-compare``

Give the run as the documents name it and the commit that finished the chip
(``RUN='run 16' COMMIT=1a2b3c4``). The script stops without writing the
tables when a record, a log or a line that it reads is missing or does not
parse, and it names each one (``MISS handoff/...``). ``make
handoff-tables-bad`` shows this on a copy of the records without the log of
the fast chip Liberty.

.. include:: handoff_tables.rst

The generated tables above are from run 25, the chip of release 1.5.
The paragraphs below that name run 16 or earlier runs describe those runs
and were not measured again on run 25.

In run 16 the read-back gives the slacks of sign-off at slow in every case,
and the session that writes the slow model reports 0.138 ns of setup with
the model's constraints, as sign-off does. In run 15 the chip's func setup
slack of the read-back equalled the tile's own (0.386 ns against sign-off's
0.517 ns), because the read-back times the paths inside each tile from the
tile's parasitics. In run 16 the chip's worst path lies outside the tiles.

Where the ports are timed against a clock, the model of run 16 is within
0.30 ns of the flat chip at slow, except for the setup of ``ev_d[0]`` and
``ev_d[3]``, where it is optimistic by 1.16 and 1.19 ns (per-bit slacks in
``build/handoff_work/compare``). In run 13 the same two bits stood out, and
their worst paths were scan data into ``clk`` flops under the
``-ignore_clock_latency`` bound. These paths have not been traced again
since. At fast the differences are smaller, and the same two bits are the
largest, at 0.34 and 0.36 ns.

The derates make most of the setup gap on the outputs. The input checks of the
model carry no derate, so the model is optimistic there. On the outputs, the
wrapper derates each whole arc including the clock insertion, with no credit
for the clock path that launch and capture share inside the chip, so the
model is pessimistic there. Without the derates, the model of run 16 is
optimistic by about 0.1 ns on output hold at slow, and the max delay ports
stay 1.1 to 2.2 ns off.
