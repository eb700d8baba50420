Run 009: middle strip with an east channel
==========================================

Run 009 is ``make signoff`` in a clean clone at commit 29e468b, flow
variant ``base``, with the RTL of the freeze (6b2e6d9). It differs from run
008 in the floorplan and the clock split only: the middle strip ends 100 um
short of the east edge, soft placement blockages keep the placer out of
both middle-strip channels, and the clock fanout split looks its pins up one
by one. The change was first judged at global route in trial variant
``p9`` (``make global-route``), from run 008's synthesis.

.. image:: 009_routing.png
   :width: 600

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 008
     - Run 009
   * - Setup and hold after the tree and its repair (placement parasitics)
     - -0.14 ns, 0.05 ns
     - 0.00 ns, 0.05 ns
   * - Clock nets over the fanout limit after the tree
     - 1 (a lane tree's root, 16 loads)
     - 0
   * - Global route: overflowing edges, time
     - 105, 707 s
     - 0, 161 s
   * - Setup and hold after the repair on global-route parasitics
     - -6.31 ns, -2.55 ns
     - -0.72 ns, -0.19 ns
   * - Detailed route: violations after iterations 0 to 2, at the end
     - 19,270, 4,186, 3,219; 0
     - 15,500, 3,738, 2,934; 0
   * - Antenna repair after detailed routing: violations (diodes)
     - 216 (313), 19 (34)
     - 185 (337), 12 (19), 3 (3), 1 (2)
   * - Cell area, routed, without SRAMs and fill (um2)
     - 1,311,801
     - 1,304,341

The flow took 2.6 hours from synthesis to GDS on 8 threads, with other runs
beside it; detailed routing with its four antenna rounds was 100 minutes of
that. The congestion picture has no crowded column at the west end of the
middle strip any more:

.. image:: 009_congestion.png
   :width: 600

Sign-off
--------

``make signoff-checks`` at commit 29e468b ran every check in both modes.
The structure, crossings and gatesim entries of the configuration and the
bench's power-up judging came later (commits cef7ff3 and 7fba2bf), so those
three groups fail here as in run 008; on run 008's netlist they pass with
them.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 008
     - Run 009
   * - Setup, slow corner (func)
     - -5.374 ns, 333 endpoints, -314.6 ns
     - -1.136 ns, 69 endpoints, -18.06 ns
   * - Hold, slow / fast corner (func)
     - -3.297 ns / -2.357 ns
     - -0.295 ns (13 endpoints) / -0.125 ns (30 endpoints)
   * - Output setup, slow (func)
     - -2.326 ns on ``sym_data[1]``
     - met
   * - Pins over slew / capacitance, slow
     - 38 / 34
     - 40 / 20
   * - Clock nets over the fanout limit
     - 1
     - 0
   * - Port skew, slow (func)
     - 3.448 ns
     - met
   * - Register clock slew, typical
     - 265 ps on 23 pins
     - 285 ps on 2 pins

The worst setup path runs from ``u_solver.g_lane[1].g_field.operand_solve``
into the operand copies of the same lane, and the two worst of the 40 pins
over the slew limit (3.045 ns at slow) are the data inputs at its end, so
the net's buffering after detailed routing is the first suspect. The worst hold path is the Gram store's data input
``A_DIN[57]`` from ``u_corr.gram_wdata[57]``, against the SRAM's hold time
of about 0.94 ns at slow. The capacitance misses are the symbol store's read
registers ``u_sym.rdata`` (409.8 fF at slow) and three SRAM data outputs.

The drc group passed in 7,376 s (density not checked), as did lvs, power,
ir, antenna and routing. The verdict was SIGNOFF FAIL: 20 groups passed;
gatesim, rtl, structure and crossings failed as in run 008 (mended by the
later commits, and passing in run 010), slack, clocks and electrical
failed as above, and record failed since runs/signoff.csv had no row; the
sdc items were open as listed.

