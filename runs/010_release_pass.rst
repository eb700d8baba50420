Run 010: release pass of the RTL after its one change
=====================================================

Run 010 is ``make signoff`` in a clean clone at commit 27051b7, flow
variant ``base``: the RTL of 7fba2bf (the odd last addresses stored without
their constant bit 0), the floorplan of run 009, and the configuration with
the related clocks, the reset crossings and the allowed AXI4-Lite bits.
Before its sign-off step began, the clone was brought forward to commit
2d673f9, which changes no flow, constraint or RTL file (only the ECO
script, the sign-off step's ``--record`` and documents), so that the
sign-off run records its figures.

.. image:: 010_routing.png
   :width: 600

Flow
----

Synthesis gave 68,708 logic cells (8,664 flops, 994,906 um2) in the
freeze outline. After the tree and its repair, setup stood at -0.07 ns and
hold at 0.05 ns on placement parasitics, with two clock nets split for the
fanout limit. Global routing had no overflow (34.1% of resources, 180 s);
the repair on its parasitics left -0.79 ns and -0.21 ns. Detailed routing
went from 16,242 violations through 3,787 and 2,991 to 0; antenna repair
after it found 189, 20 and 1 violations (298, 42 and 1 diodes), and each
round routed to 0. Cell area without SRAMs and fill: 1,302,851 um2.

.. image:: 010_congestion.png
   :width: 600

Sign-off
--------

Groups finished when this record was written:

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - design, size, structure, placement, antenna, bench, crossings, grid, equiv, macros, coverage, parasitics, corners, mutants, constrained, exceptions, gatesim, routing, power, ir, rtl, lvs
     - pass (gatesim 24 of 24 runs on both netlists, from three random starts and all ones; rtl 7 of 7 with the RTL change)
   * - electrical
     - fail: 21 pins over slew at slow (worst 3.192 ns, ``u_corr.sym_wdata[36]``
       D), 26 over capacitance (worst 401.9 fF on ``u_sym.rdata[20]``, and
       SRAM data outputs up to 68.6 fF against 64 fF)
   * - slack
     - fail: setup -1.174 ns at slow, 85 endpoints, -20.35 ns, met at
       typical and fast; hold -0.225 ns at slow, -0.104 ns at typical,
       -0.091 ns at fast, 10 to 13 endpoints, all at SRAM data inputs
   * - clocks
     - fail: one register clock pin at 210.6 ps at typical (150 ps); port
       skew met
   * - sdc
     - open: the four port-budget items of signoff/pending

The worst setup path starts at ``u_rst_core.stage2``, the core reset
synchronizer's output, and ends at ``u_seq.solver_enable``: the
synchronized reset reaches every clk_core register's data input, and its
net's buffering, not logic depth, sets the path. The hold misses are the
SRAM data inputs' hold time of about 0.94 ns at slow.

Not finished when this record was written: the drc group (run 008's took
two hours and passed), and with it the run's verdict and its
runs/signoff.csv.

Own checks and simulations
--------------------------

Since the sign-off run was still in drc, the project's checks ran beside
it in the same clone (``make own-checks``, ``make scan-sim``,
``make four-state`` on 6_final.v), as ``make signoff-checks`` would run
them after it:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - outline
     - pass: aspect 1.5002, outline as configured, standard cells at 47.23%
       of the core outside the macros
   * - rules
     - fail on one item: 2 pin-access pieces of the clock trunks on Metal3
       (the longest 5.0 um, on clk_cfg); trunk width 0.40 um and spacing
       (nearest 0.475 um), padding on 1,645 cells (0 sides short), and
       222,125 Metal5 shapes clear of the reserved lines pass
   * - clock tree, after the tree (placement parasitics)
     - pass: insertion and skew 2.347 / 0.353 ns at slow, 1.345 / 0.271 ns at
       fast, 1.710 / 0.298 ns at typical
   * - clock tree, final database (extracted)
     - pass: 1.935 / 0.384 ns at slow, 0.988 / 0.261 ns at fast, 1.323 /
       0.291 ns at typical; SRAMs advanced 0.300 ns
   * - DC current density
     - pass: worst 0.125 mA/um on Metal1 (1 mA/um), 0.011 mA per Via1 cut
       (0.4 mA)
   * - TopMetal2
     - pass: no shape
   * - scan shift
     - pass: 8 chains (7 x 1,222 to 1,224 on clk_core, 102 on clk_cfg),
       8,664 flops, on the final netlist
   * - four-state
     - pass: 11 control outputs known in all 64 cycles after reset, final
       netlist

