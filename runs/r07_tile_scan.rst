Run 7: tile with scan, routed views and new read-back budget
============================================================

The tile was rebuilt from its floorplan with scan. Every flop became
``sg13g2_sdfrbpq_1`` before the power grid, and after global placement the
572 flops were stitched into one chain from ``scan_in`` east through the
lower half of the band and back west through the upper half to
``scan_out``. The flow frees ``scan_en`` from the functional mode's case
analysis, so that hold repair sees the shift paths. The views are now
written from the routed tile with its extracted parasitics, one corner a
session.

The first build kept the 2.5 ns output budget on every output. Sign-off read
-0.197 ns on ``cfg_rvalid_reg`` to ``cfg_rdata[15]``: the register drives
sixteen AND gates through two ``sg13g2_buf_1`` fanout buffers, and the gate
drives 158 fF to the pin. The read-back bus and its flags now have 4.0 ns,
which leaves the chip 5.7 ns for the OR of six tiles and the spine. The
registered crossing results keep 2.5 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 7, 2.5 ns
     - Run 7, 4.0 ns read-back
   * - Flow, slow setup WNS (extracted)
     - -0.044 ns
     - -0.095 ns
     - +0.549 ns
   * - Flow, hold at slow and fast
     - 0.087, 0.033 ns
     - 0.183, 0.083 ns
     - 0.169, 0.081 ns
   * - Sign-off slack check
     - not run
     - FAIL, -0.197 ns
     - PASS, setup +0.386 ns, hold +0.078 ns
   * - Router DRC markers
     - 0
     - 0
     - 0

The flush simulation shifts 512 cycles of pattern through the tile's final
netlist and finds the chain 572 flops long with no bit wrong
(``make scan-flush-ecu``). Its bad case moves one link five flops up the
chain, and the flush fails on a chain of 567 (``make scan-flush-bad``).

The whole sign-off of the tile (``signoff run signoff/ecu.toml``) passed
every check but record, which wants the figures in ``runs/signoff.csv``,
and gatesim, which failed from one random start: the bench checked the
outputs 1 ns after ``rst_n`` fell, and a reset derived inside the chip that
starts low gives its flops no falling edge in simulation. The bench now
checks after the first clock edge, and gatesim passes 22 of 22.

Mutant survivors at the tile are those listed in run 4 (``sram_sp.v:24``,
``ecu.v:236`` pipe enable terms, and the missing resets of
``read_capture``, ``operand_valid`` and ``pending``); both bars pass.
