Runs
====

One row a run that reached a stage. Timing is at slow_1p08V_125C with 5% OCV
and 0.3 ns setup uncertainty, with ideal clocks before the tree. Hold is the
worst hold slack at that stage. A dash means the stage did not produce the
figure. The records beside this table give cause and fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 1
     - ``ecu``, ``gsc``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 56,176 / 328,613
   * - 2
     - ``ecu``
     - clock tree (207.9 um tile)
     - -0.117
     - -0.151
     - 0.127 slow, 0.030 fast
     - not run
     - 
     - 65,966
   * - 3
     - ``gsc``
     - placement
     - -0.345
     - -5.448
     - -0.520 (ideal clocks)
     - 1,935
     - 
     - 364,649
   * - 4
     - ``gsc``
     - bench on RTL
     - 
     - 
     - 
     - 
     - 
     - 

   * - 5
     - ``gsc``
     - placement, global route
     - -0.040
     - -0.040
     - -0.629 (ideal clocks)
     - 0
     - 
     - 362,806

   * - 6
     - ``ecu``
     - detailed route, fill, GDS
     - -0.044 (extracted)
     - -0.133
     - 0.087 slow, 0.033 fast
     - 0
     - 0 (router)
     - 

   * - 7
     - ``ecu``
     - scan, routing, views, full sign-off
     - 0.386 (sign-off)
     - 0.000
     - 0.078 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 74,537
   * - 8
     - ``gsc``
     - scan, clock tree
     - -0.286 (core paths)
     - 
     - 0.044 slow, 0.030 fast
     - 
     - 
     - 

   * - 9
     - ``gsc``
     - detailed route, fill, seal ring, GDS, full sign-off
     - -2.190 (sign-off)
     - -7.607 (flat)
     - -0.139 fast, -1.655 shift
     - 0
     - 12 (sign-off drc), 0 (router)
     - 483,224

   * - 10
     - ``ecu``, ``gsc``
     - clean ``make signoff``: both levels rebuilt, ECO, fill, GDS, full
       sign-off of both
     - -0.256 (sign-off)
     - -0.256
     - 0.022 fast (sign-off)
     - 0
     - 0 (sign-off drc), 0 (router)
     - 492,858

   * - 11
     - ``gsc``
     - ECO with clock mending on run 10's routed database: stopped in its
       incremental global route after 70 minutes
     - 
     - 
     - -0.505 (before routing)
     - 
     - 
     - 

   * - 12
     - ``ecu``, ``gsc``
     - tree trials, placement, ECO and route trials on run 10's databases;
       clean ``make signoff`` with the budgeted tree, per-corner parasitics
       and the two-round ECO, full sign-off of both
     - +0.203 (sign-off)
     - 0.000
     - 0.035 fast (sign-off)
     - 0
     - 0 (sign-off drc), 0 (router)
     - 494,638

   * - 13
     - ``gsc``
     - route, ECO and sign-off again from run 12's tree, with SRAM pin
       buffers outside the narrowed halos
     - +0.343 (sign-off)
     - 0.000
     - 0.035 fast (sign-off)
     - 0
     - 0 (sign-off drc), 0 (router)
     - 494,317

   * - 14
     - ``ecu``, ``gsc``
     - clean ``make signoff`` with the test clock mux tapped by trial, full
       sign-off of both with ``--record``; trial D3, the mux re-tapped on
       its routed chip
     - +0.525 (sign-off)
     - 0.000
     - 0.029 fast (sign-off)
     - 0
     - 0 (sign-off drc), 0 (router)
     - 493,651

   * - 15
     - ``ecu``, ``gsc``
     - clean ``make signoff`` of the release commit with the test clock
       re-tapped in the first ECO round, full sign-off of both, then
       ``--release`` at both levels
     - +0.517 (sign-off)
     - 0.000
     - 0.021 fast (sign-off)
     - 0
     - 0 (sign-off drc), 0 (router)
     - 493,793

   * - 16
     - ``ecu``, ``gsc``
     - clean ``make signoff`` of release 1.2 (tile abstract with antenna
       areas, per-corner tile parasitics, tied SRAM inputs unbuffered);
       chip record renewed, then ``--release`` at both levels
     - +0.138 (sign-off)
     - 0.000
     - 0.025 fast (sign-off)
     - 0
     - 0 (sign-off drc), 0 (router)
     - 491,940

   * - 17
     - ``ecu``, ``gsc``
     - clean ``make signoff`` of the release 1.2 commit with run 16's
       recorded slack, full sign-off of both
     - +0.138 (sign-off)
     - 0.000
     - 0.025 fast (sign-off)
     - 0
     - 0 (sign-off drc), 0 (router)
     - 491,940

   * - 18
     - ``ecu``, ``gsc``, ``gsc_eco1``
     - clean ``make signoff`` of release 1.3 (ECO 1, single-cell sort
       mode): tile and release chip PASS with ``--release``; ECO chip 29
       checks pass, fanout fails on two scan-enable nets in shift
     - +0.134 (ECO chip, sign-off)
     - 0.000
     - 0.020 fast (ECO chip, sign-off)
     - 0
     - 0 (sign-off drc), 0 (router)
     - 496,500

   * - 19
     - ``gsc_eco1``
     - run 18's build, ECO timing rounds with shift-mode repair after setup
       repair: electrical 19 of 19, setup fails
     - -0.168 (ECO chip, sign-off)
     - -0.683
     - 0.020 fast (flow)
     - 0
     - 0 (router)
     - 

   * - 20
     - ``gsc_eco1``
     - run 18's build, ECO from the function stage with its shift-mode
       repair: setup +0.126 at the flow's end, 2 ps under the goal;
       sign-off cut off by the machine's stop
     - +0.126 (ECO chip, flow)
     - 0.000
     - 0.019 fast (flow)
     - 0
     - 0 (router)
     - 
   * - 21
     - ``ecu``, ``gsc``, ``gsc_eco1``
     - clean ``make signoff`` of ``02235a0``, release 1.3: SIGNOFF PASS at
       all three, and with ``--release``; own measurements pass on the ECO
       chip
     - +0.154 (ECO chip, sign-off)
     - 0.000
     - 0.019 fast (ECO chip, sign-off)
     - 0
     - 0 (sign-off drc), 0 (router)
     - 496,516

   * - 22
     - ``ecu``, ``gsc``
     - trial builds of the release 1.4 sources in the working checkout: the
       first segment queue placed at -2.080 ns and was stopped; the second
       routed, and sign-off passed every layout and timing group but drc
       (kit SRAM pins inside the tiles, with no tile run beside it), lvs and
       levels (no tile run) and the bench goals (old bench)
     - +0.145 (flow and sign-off)
     - 0.000
     - 0.034 fast (sign-off)
     - 0
     - 0 (router)
     - 533,010
   * - 23
     - ``ecu``, ``gsc``
     - clean ``make signoff`` of ``45f6ca4``, release 1.4: SIGNOFF PASS at
       both levels, and with ``--release``; own measurements pass
     - +0.416 (sign-off)
     - 0.000
     - 0.033 fast (sign-off)
     - 0
     - 0 (sign-off drc), 0 (router)
     - 531,175
   * - 24
     - ``ecu``, ``gsc``
     - trial build of the release 1.5 RTL in a clean clone of ``4916ebd``:
       sign-off passed every group but ``record``; the own clock report
       missed (0.857 ns of flop skew at slow against 0.6 ns)
     - +0.418 (flow)
     - 0.000
     - 0.024 fast (flow)
     - 0
     - 0 (router)
     - 
   * - 25
     - ``ecu``, ``gsc``
     - clean ``make signoff`` of ``9b64819``, release 1.5: SIGNOFF PASS at
       both levels, and with ``--release``; own measurements pass, flop
       skew 0.511 ns func and 0.529 ns shift at slow after the ECO rounds'
       clock rebalance
     - +0.445 (sign-off)
     - 0.000
     - 0.034 slow, 0.045 fast (sign-off)
     - 0
     - 0 (sign-off drc), 0 (router)
     - 533,490

Records: ``r01_first_synthesis.rst``, ``r02_tile_height.rst``,
``r03_chip_placement.rst``, ``r04_bench_latency.rst``,
``r05_chip_congestion.rst``, ``r06_tile_route.rst``, ``r07_tile_scan.rst``,
``r08_chip_scan_and_tree.rst``, ``r09_chip_route.rst``,
``r10_chip_closure.rst`` (runs 10 and 11), ``r12_clock_budget.rst`` (runs
12 and 13 with their trials), ``r14_release.rst`` (runs 14 and 15 with
their trials), ``r16_release12.rst`` (runs 16 and 17, release 1.2), ``r18_release13.rst``
(runs 18 to 20, the ECO's trials), ``r21_release13.rst`` (run 21,
release 1.3), ``r23_release14.rst`` (runs 22 and 23, release 1.4), ``r25_release15.rst``
(runs 24 and 25, release 1.5). Short excerpts of the sign-off
reports are in ``excerpts/``.
