GSC hand-off views
==================

``make handoff`` collects the views of the chip ``gsc`` and of its hardened
tile ``ecu`` in one folder, ``build/handoff``, with a manifest, and then reads
each view back into a tool. It works from what ``make signoff`` left and never
builds a stage of the flow. The figures in this document come from a
development run on run 10's databases (see `Figures of run 10`_), and will be
refreshed after the final run.

Building the folder
-------------------

.. code-block:: sh

   make signoff                 # builds and signs off both levels
   make handoff                 # writes build/handoff, then reads it back
   make handoff-check           # reads build/handoff back as it stands
   make handoff-check-bad       # the read-back must fail on an empty view
   make handoff-compare         # the chip's timing model against the flat chip

``make handoff BUILD_ROOT=DIR`` hands off another build. Each input is a make
variable with a default under ``$(BUILD_ROOT)``, which you can also set on its
own:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - What it is
   * - ``HANDOFF_GSC_ODB``
     - ``build/gsc/final.odb``
     - the chip's final database
   * - ``HANDOFF_GSC_GDS``
     - ``build/gsc/final.gds``
     - the chip's layout, with seal ring and fill
   * - ``HANDOFF_ECU_ODB``, ``HANDOFF_ECU_GDS``
     - ``build/ecu/6_final.odb``, ``build/ecu/6_final.gds``
     - the tile's final database and layout
   * - ``HANDOFF_ECU_VIEWS``
     - ``build/ecu/views``
     - the tile's LEF and Liberty from the tile flow
   * - ``HANDOFF_GSC_PARASITICS``, ``HANDOFF_ECU_PARASITICS``
     - ``build/signoff/gsc/parasitics``, ``build/signoff/ecu/parasitics``
     - sign-off's own extraction, ``CORNER.spef``
   * - ``HANDOFF``, ``HANDOFF_WORK``
     - ``build/handoff``, ``build/handoff_work``
     - the folder, and the logs and files in between

Before any view is written, every input is checked. A missing or empty input
stops the hand-off with its name (``handoff: ... is missing``), and so does a
view that comes out empty, when the manifest is written. The views do not
depend on the flow's stage keys or stage files. Each view has a key of its
own, a hash of its input files and settings (``scripts/handoff_key.sh``), so
make never follows an input into the stage rules that made it, and a view is
written again only when an input's content changes. ``make -n handoff`` lists
hand-off steps alone.

The views
---------

.. list-table::
   :header-rows: 1

   * - File
     - What it is
     - Made from
   * - ``gsc.gds``
     - the chip's layout: top cell ``gsc``, with the kit's seal ring and the
       metal and active fill
     - a copy of ``build/gsc/final.gds``
   * - ``ecu.gds``
     - the tile's layout, top cell ``ecu``, without fill: the chip's fill
       covers it
     - a copy of ``build/ecu/6_final.gds``
   * - ``gsc.lef``
     - the chip's abstract: the die, the 56 signal pins and the four
       supplies on the bond pads (TopMetal2), every layer obstructed
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database
   * - ``ecu.lef``
     - the tile's abstract
     - a copy of the tile flow's view
   * - ``gsc.v``
     - the chip's netlist with the tile as a cell, followed in the same file
       by the module ``ecu``, which is ``ecu.v``
     - ``write_verilog`` on the final databases
   * - ``ecu.v``
     - the tile's netlist
     - ``write_verilog`` on the final database
   * - ``gsc_CORNER.lib``
     - the chip's timing model at each corner, functional mode
     - ``write_timing_model``, one corner a session (below)
   * - ``ecu_CORNER.lib``
     - the tile's timing model at each corner, functional mode
     - a copy of the tile flow's view
   * - ``gsc_CORNER.spef``, ``ecu_CORNER.spef``
     - parasitics of each level, on which timing was closed
     - a copy of sign-off's extraction
   * - ``gsc_MODE.sdc``, ``ecu_MODE.sdc``
     - constraints of the modes ``func`` and ``shift``
     - a copy of ``constraints/``
   * - ``MANIFEST.tsv``
     - the list of the views
     - ``scripts/handoff_manifest.py``

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``: the standard cells' names, also used for the pads and
SRAMs of the same corner.

Netlists
   The netlists leave out the cells that have no signal pin: fill, pad
   spacers and corners, and the supply pads. Sign-off's own export does the
   same, so the names are those of its parasitics. For run 10, the chip
   netlist is byte for byte sign-off's. The bond pads stay in, with no timing
   and no Liberty. The four supply bond pads connect to ``VDD``, ``VSS``,
   ``IOVDD`` and ``IOVSS``. These nets are not declared in a netlist without
   supplies, so Verilog makes them implicit wires (Yosys warns). No netlist
   with supplies is handed off.

Parasitics
   Sign-off extracts each level once, with OpenRCX, and gives each corner its
   own file. The files differ only in ``*C_UNIT``: 1.12 pF at slow, 1 pF at
   typ and 0.88 pF at fast. Read the chip's file at the top and the tile's
   under each of the six copies (``read_spef -path u_core.g_unit[N].u_ecu``),
   as ``scripts/flat_session.tcl`` does.

Constraints
   The SDC files are copies of ``constraints/`` as the work tree holds them
   at hand-off time. In a release, run ``make signoff`` and ``make handoff``
   from one clean commit, so that the constraints are those that timing was
   closed on. The tile's files source sign-off's ``/opt/signoff/sdc.tcl`` for
   ``at_mean_arrival``, which is not in the folder: a user without that file
   must set the tile's port budgets by hand.

Tile views
   The tile's LEF and Liberty come from the tile flow (``make views-ecu``) as
   they are. Its Liberty was written from the tile flow's own extraction of
   the routed tile, not from sign-off's. It lists ``VDD`` and ``VSS`` as plain
   input pins without timing, which the netlists do not have.

The chip's timing model
-----------------------

Each corner is written in an OpenSTA session of its own
(``scripts/handoff_liberty.tcl``), because with several corners loaded a
written fast view gets the slow delays. A session reads:

- the corner's Liberty of cells, pads and SRAMs, and the tile's Liberty of
  the same corner, so that each copy of the tile is a cell;
- the chip netlist;
- sign-off's chip parasitics of the corner, checked as the flat session
  checks them;
- the chip's functional constraints, with propagated clocks.

It then runs ``write_timing_model -library_name gsc_CORNER -cell_name gsc``.
The constraints are changed in two ways, in the copy that the session reads
(``build/handoff_work/gsc_func_model_CORNER.sdc``, with each line it leaves
out kept as a comment):

- ``set_driving_cell`` is left out. ``write_timing_model`` counts a port's
  driving cell into every arc from that port, and the clock port's driver
  into every clocked arc. The tile's views are written without drivers for
  the same reason. The user's own drivers then come on top.
- The generated clocks ``res_clk`` and ``chg_clk`` are left out, and so are
  the output delays that name them. These clocks sit on output ports, and
  the model then turns each port's arcs into arcs from the port to itself,
  with negative delays. Without them, the two ports get ``rising_edge`` and
  ``falling_edge`` arcs from ``clk``, the clock they forward. The model sets
  every port delay aside in any case. In run 10 at slow, every other pin of
  the model came out the same either way.

For an arc from a clock edge to an output, ``write_timing_model`` writes both
output transitions. For a transition that no path makes, it fills in a value
that it never set, and that value changes from run to run. The forwarded
clocks leave the core inverted, so clk's rising edge makes only a falling
``res_clk``. After writing, the session therefore takes out the tables of
each transition that it finds no path for: 8 tables, all on ``res_clk`` and
``chg_clk``. The log lists them. The model also writes a pin's arcs in an
order that changes from run to run, so the session sorts each pin's timing
groups. The same timing then gives the same file and the same checksum.

What the model carries, and what it does not:

- setup and hold checks of the inputs against ``clk`` and ``ev_clk``, and
  arcs from those clocks to the outputs, each with its clock's insertion
  delay inside;
- no on-chip variation: ``write_timing_model`` sets the SDC's 5% derates
  aside, so apply your own;
- functional mode only, with ``test_mode`` and ``scan_en`` held at 0;
- no path exceptions. Where the SDC bounds a port with
  ``set_max_delay -ignore_clock_latency`` (``rst_n``, ``drop_sync``,
  ``stream_rdy``, ``fault``, and the ``ev_clk``-to-``clk`` crossing), the
  model still counts the insertion delay. It is then optimistic by up to
  about 4 ns on those inputs and pessimistic on ``fault``. Use the flat views
  (netlists, SPEF, SDC) for those ports.

``make handoff-compare`` times the hand-off's func SDC once on the flat chip
and once on a wrapper that holds the model, and prints each port's worst
slack both ways. Set ``HANDOFF_COMPARE_CORNER`` (slow, typ or fast) to choose
the corner.

The manifest
------------

``MANIFEST.tsv`` is tab-separated, with header lines starting with ``#``: the
commit (``git rev-parse HEAD``), the state of the work tree (``clean``, or
``dirty`` with the number of changed paths and the first few), the time
written and ``BUILD_ROOT``. Then comes one row for each view, with these
columns:

``file``, ``bytes``, ``sha256``, ``level``, ``view`` (gds, lef, netlist,
liberty, spef, sdc), ``corner``, ``mode``, ``commit``, ``source``

A dash stands for no corner or no mode. In the ``commit`` column, ``-dirty``
follows a commit whose work tree had changes. ``source`` names the files that
a view comes from. The manifest is written again on each ``make handoff``,
for the commit in hand. Writing it fails if a view is missing or empty, or if
the folder holds a file that is not a view.

Read-back
---------

``make handoff-check`` (the last step of ``make handoff``) prints one line for
each view, ``PASS file: ...`` or ``FAIL file: ...``, and then ``N passed, M
failed``. It exits 1 if any view fails. A view that is missing or empty fails
without a tool being run. Logs are in ``build/handoff_work/check``.

.. list-table::
   :header-rows: 1

   * - View
     - Read back by
     - Checked
     - Not checked
   * - ``MANIFEST.tsv``
     - ``scripts/handoff_manifest.py``
     - every view listed; each file present, not empty, of its listed size
       and sha256; no unlisted file; one commit
     - that the commit built the databases
   * - ``gsc.gds``, ``ecu.gds``
     - KLayout (``$PYTHON_EXE``, ``klayout.db``)
     - one top cell named for the level; for the chip, the seal ring
       (EdgeSeal) inside the die and around every cell, fill (datatype 22)
       in the top cell, and six copies of ``ecu``
     - DRC, LVS and density, which sign-off runs
   * - ``gsc.lef``, ``ecu.lef``
     - OpenROAD ``read_lef``, after the technology LEF
     - one macro named for the level; its signal pins are the netlist's
       ports; its size
     - pin shapes against the GDS
   * - ``gsc.v``, ``ecu.v``
     - Yosys ``read_verilog``, with the kit's cells black boxes from their
       Liberty and the bond pad from its LEF, then ``hierarchy -check -top``
     - every cell known; for the chip, six copies of ``ecu``, whose module
       the file defines
     - function: sign-off's equivalence check covers it
   * - ``gsc_CORNER.lib``
     - OpenSTA ``read_liberty``, and a wrapper netlist with one copy timed
       with ``gsc_func.sdc``
     - the cell, its pins against the netlist's ports, constrained paths
       through it
     - accuracy, which ``make handoff-compare`` reports without a verdict
   * - ``ecu_CORNER.lib``
     - OpenSTA ``read_liberty``, and a wrapper timed with a 10 ns clock and
       zero port budgets
     - the cell, its pins (plus ``VDD`` and ``VSS``), constrained paths
     - the tile's own SDC, whose budgets measure the tile's registers
   * - ``gsc_CORNER.spef``
     - OpenSTA ``read_spef`` on ``gsc.v``, with ``ecu_CORNER.spef`` under
       each copy of the tile
     - the design name; every driver with loads annotated, as in the flat
       session
     - the RC values themselves
   * - ``ecu_CORNER.spef``
     - OpenSTA ``read_spef`` on ``ecu.v``
     - as for the chip
     - the RC values themselves
   * - ``gsc_MODE.sdc``, ``ecu_MODE.sdc``
     - OpenSTA ``read_sdc`` on the level's netlist with its slow parasitics
     - no warnings; clocks defined; constrained paths (the worst slacks are
       printed)
     - the typ and fast corners

``make handoff-check-bad`` copies the folder as links, with ``ecu.lef``
replaced by an empty file. It passes only when the read-back fails with
``FAIL ecu.lef: empty`` and no other line fails except the manifest's (after
the project's ``bad_case`` pattern, log in
``build/measure/logs/handoff_check_bad.log``).

Figures of run 10
-----------------

Development run: ``make handoff THREADS=4`` on run 10's databases, linked
into ``/var/cache/gsc-handoff-dev/build``, from commit ``4120d42`` with other
work in progress in the tree (so the manifest reads ``4120d42...-dirty``).

.. list-table::
   :header-rows: 1

   * - Step (run 10, 4 threads)
     - Time
   * - ``make handoff``, from an empty folder
     - 1 min 37 s to 1 min 39 s: about 1 min of views (each chip Liberty
       corner 12 to 16 s, the chip LEF 7 s) and 40 s of read-back
   * - ``make handoff`` again, nothing changed
     - 47 to 50 s: hashing the inputs, the manifest and the read-back
   * - ``make handoff-check-bad``
     - 46 to 50 s
   * - ``make handoff-compare`` (slow)
     - 22 to 32 s

The machine was shared with other sessions' runs, hence the ranges.

The folder held 22 views, 210.6 MB in all. The chip layout is 105.3 MB, and
each chip SPEF is 27.9 MB and each tile SPEF 3.8 MB. The chip netlist is
3.9 MB, of which the tile's module is 0.4 MB. Each chip Liberty is about
45 kB and each tile Liberty 54 kB. All 23 lines passed in run 10. Among them:

.. code-block:: text

   PASS gsc.gds: KLayout read: top cell gsc, 2427.000 x 2427.000 um, 284 cells, seal ring of 24 shapes
        around every cell, 410624 fill shapes on 9 layers, 6 copies of ecu
   PASS gsc.lef: OpenROAD read_lef: macro gsc 2427.000 x 2427.000 um, 56 signal pins as in gsc.v,
        supplies IOVDD, IOVSS, VDD, VSS
   PASS gsc.v: Yosys read_verilog, cells as black boxes, hierarchy -check -top gsc: 23642 cells in gsc,
        among them 6 copies of ecu, whose module holds 3886 cells
   PASS gsc_slow_1p08V_125C.lib: OpenSTA read_liberty: cell gsc, 56 pins as in gsc.v, 81 timing groups;
        gsc_func.sdc on a wrapper: setup WNS -0.068 ns, hold WNS 0.960 ns
   PASS gsc_slow_1p08V_125C.spef: OpenSTA read_spef on gsc.v at slow_1p08V_125C: 23305 nets, with
        ecu_slow_1p08V_125C.spef under its 6 copies of ecu, every loaded driver annotated
   PASS gsc_func.sdc: OpenSTA read_sdc on gsc.v with its parasitics at slow_1p08V_125C: no warnings,
        clocks clk, ev_clk, res_clk, chg_clk; setup WNS -0.256 ns, hold WNS 0.158 ns
   handoff-check: build/handoff: 23 passed, 0 failed

The read-back of the SDC on the hand-off views gives sign-off's slacks at
slow (run 10): chip func -0.256 and 0.158 ns, tile func 0.386 and 0.178 ns,
tile shift 0.431 and 0.178 ns, chip shift setup 3.805 ns. The chip's shift
hold read 0.158 ns against sign-off's 0.052 ns, because the tree held an
uncommitted change to ``constraints/gsc_shift.sdc`` (minimum tester input
delay 1.0 to 5.0 ns). This is the case that the manifest's ``dirty`` note
exists for.

The chip's model against the flat chip at slow (``make handoff-compare``, run
10, worst slack in ns; a positive difference means the model is
optimistic):

.. list-table::
   :header-rows: 1

   * - Ports
     - Check
     - Flat
     - Model
     - Model - flat
   * - ``ev_d``, ``ev_valid``, ``ev_frame`` (against ``ev_clk``)
     - setup
     - 0.387
     - 2.487
     - +0.29 to +0.32; +2.10 and +2.56 on ``ev_d[0]`` and ``ev_d[3]``,
       whose worst paths are scan data into ``clk`` flops under the
       ``-ignore_clock_latency`` bound
   * -
     - hold
     - 0.871
     - 1.014
     - +0.14 to +0.21
   * - ``res_d``, ``res_valid`` (against ``res_clk``)
     - setup
     - 1.584
     - 1.290
     - -0.29 to -0.46
   * -
     - hold
     - 1.169
     - 1.033
     - -0.13 to -0.30
   * - ``chg_code``, ``chg_dir``, ``chg_strobe`` (against ``chg_clk``)
     - setup
     - 2.092
     - 1.625
     - -0.41 to -0.47
   * -
     - hold
     - 1.247
     - 0.960
     - -0.26 to -0.31
   * - ``rst_n``, ``drop_sync``, ``stream_rdy`` (max delay)
     - setup
     - 6.277
     - 8.472
     - +2.20 to +3.96
   * - ``fault`` (max delay)
     - setup
     - 3.805
     - -0.068
     - -3.87

At typ and fast the differences are smaller: at fast, -0.15 to -0.22 ns on
``res_d`` setup, +0.15 ns and up on ``ev_d`` setup, and -1.64 ns on ``fault``.
Where the ports are timed against a clock, the model is within half a
nanosecond of the flat chip, and the derates make most of the gap. The
model's input checks carry none, so it is optimistic there. On the outputs,
the wrapper derates each whole arc, clock insertion included, with no credit
for the clock path that launch and capture share inside the chip, so it is
pessimistic there. With the derate lines taken out of the SDC on both sides
(run 10, slow), the model is within 0.05 ns of the flat chip on output setup
and 0.11 ns on output hold, and +0.16 ns on input setup and +0.05 ns on input
hold. The max-delay ports stay 2 to 4 ns off.
