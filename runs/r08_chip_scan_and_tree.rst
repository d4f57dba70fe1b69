Run 8: chip scan and clock tree
===============================

The chip was rebuilt from synthesis with the test muxes as kit cells, the
forwarded clocks' delay cells and the routed tile's views, and taken through
``make cts-gsc`` at eight threads. Clock figures below are late arrivals at
slow_1p08V_125C in one-corner sessions on the tree's placement estimate.

Scan
----

The 3,890 flops of the chip level became scan flops at the floorplan. After
global placement they were split into four bands, south to north, and each
band was stitched with its share of the tiles (2, 1, 1 and 2) from its
``ev_d`` pin, east through the lower half of the band, through its tiles,
and west through the upper half to its ``res_d`` test mux. The chains hold
1,831, 1,831, 1,831 and 1,829 flops (0.11% apart). The flush simulation of
the placed chip passed on all four chains in about three minutes.

Clock tree
----------

A trunk of six ``sg13g2_buf_16`` runs 1.4 mm from the clock pad through the
west gutter and the logic band to the spine's centre, where it arrives at
1.43 ns. The stock tree below it was far from the targets, and each step
below was judged on the tree before repair.

.. list-table::
   :header-rows: 1

   * - Tree
     - Free-running flops
     - Gated flops
     - Tile clock pins
   * - Stock tree, tiles and SRAMs on its macro tree (early views)
     - 2.70 to 4.87 ns (all flops)
     - 
     - 3.17 to 3.62 ns
   * - Tiles on a branch of their own from the trunk's end
     - 3.08 to 4.12 ns
     - 3.26 to 5.37 ns
     - 1.78 to 1.87 ns
   * - Leaf clusters of 50 um, buffers every 100 um
     - 3.50 to 4.57 ns
     - 3.58 to 5.57 ns
     - 
   * - Tree buffers moved to their loads' centres
     - 2.99 to 3.35 ns
     - 2.82 to 3.89 ns
     - 1.78 to 1.87 ns
   * - Kept (run 8, after the rebuffer fix)
     - 2.93 to 3.18 ns
     - 2.88 to 3.88 ns
     - 1.77 to 1.86 ns

The tree builder's branch points fell on the tiles and SRAMs, and legalizing
packed whole levels of the tree into one free stretch of the spine, with
loads up to 2 mm away. Smaller clusters changed nothing, so each tree buffer
is now moved to the centre of its loads, from the leaves up, before it is
legalized. The tiles' own trees take 1.2 to 1.35 ns at the slow corner, so
their flops land at about 3.0 to 3.2 ns with the chip's. The SRAMs hang on
the register tree at a leaf's depth (2.89 to 3.16 ns).

The late end is the gated trees of ``u_cfg.request_clk`` and
``u_comp.event_clk``, whose gates sit on the macro tree and drive two or
three levels of their own. The spread of 1.0 ns and the latest arrival of
3.88 ns miss the 0.6 ns and 3.5 ns targets of the specification.

Forwarded clocks
----------------

With one corner loaded, a plain inverted ``res_clk`` left the result outputs
0.22 ns of setup and ``chg_clk`` left the charge outputs -0.17 ns at the
slow corner, against about 2.8 ns of hold. Two ``sg13g2_dlygate4sd3_1``
cells in each forwarded clock centre the eye:

.. list-table::
   :header-rows: 1

   * - Outputs
     - Slow setup, hold
     - Fast setup, hold
   * - Result bus
     - 1.73 ns, 1.41 ns
     - 1.43 ns, 2.63 ns
   * - Charge outputs
     - 1.01 ns, 1.55 ns
     - 1.21 ns, 2.70 ns

With both corners loaded, the flow's session mixes the generated clocks'
latencies and reads these outputs about 4 ns wrong both ways, so they are
left out of the flow's repair.

Setup repair
------------

After the tree the slow setup WNS was -0.73 ns on the compensation
multiplier (``u_comp.coef`` to ``odd_wide``), through a chain of about 45
``sg13g2_buf_1`` that setup repair had strung on one path. Chains of three
or more rebuffers are now removed after each setup repair and a second pass
repairs without buffering.

.. list-table::
   :header-rows: 1

   * - Slow setup WNS on core paths
     - Before
     - After the rebuffer fix
   * - Placement
     - -1.041 ns
     - -0.173 ns
   * - After the tree
     - -0.731 ns
     - -0.286 ns

Hold after the tree is +0.044 ns at slow and +0.030 ns at fast on core paths.
The worst setup path is still ``u_comp.coef[34]`` to ``even_wide[31]``,
8.8 ns of logic launched from a gated register at 3.69 ns.
