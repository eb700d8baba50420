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

