Run 008: first complete pass of the frozen RTL
==============================================

Run 008 is the first pass of the frozen RTL (commit 6b2e6d9) from a clean
flow folder, in a clean clone of the repository (``make signoff``, flow
variant ``base``). It was started at commit cf40d8f and resumed from the
clock-tree and global-route steps as the commits below changed them. The
stages before them did not change, so the last commit used, 4611181,
rebuilds the same database.

Synthesis and placement
-----------------------

Synthesis gave 68,781 logic cells (8,664 flops, 995,282 um2), and the die
of the freeze, 2,376.00 x 1,583.82 um. The scan chains were stitched after
the first global placement::

   [INFO FLW-0979] Scan chain 0 on clk_core: 1224 flops, scan_in[0] to scan_out[0].
   ...
   [INFO FLW-0979] Scan chain 6 on clk_core: 1224 flops, scan_in[6] to scan_out[6].
   [INFO FLW-0979] Scan chain 7 on clk_cfg: 102 flops, scan_in[7] to scan_out[7].

Clock trees
-----------

The first tree of the run (commit 383a55b, buffers every 200 um) was
replaced before routing. With those settings the trees'
mean register arrivals reached 2.64 ns in trial variant ``p7b``, and the
SRAM clocks came about 1 ns early. Commit 94a6efa set the builder's buffers
every 400 um and brought the SRAM clocks to 0.3 ns before the latest tree.
In run 008 the trees were then 2 to 6 buffers deep, and the balance step
met at a latest mean of 2.205 ns::

   [INFO FLW-0962] SRAM clock u_chip0.u_macro/A_CLK: arrival 1.952 ns, latest tree 2.205 ns.
   [INFO FLW-0962] SRAM clock u_sym.u_macro/A_CLK: arrival 1.815 ns, latest tree 2.205 ns.

Repair after the tree, on placement parasitics at both corners, inserted
96 buffers, resized 127 cells and added 794 hold buffers. It left setup at
-0.14 ns on four endpoints (``u_corr.u_lane0.low_sum_im``) and hold at
0.05 ns.

Global routing
--------------

Global routing took four attempts.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Overflowing edges
     - Outcome
   * - 94a6efa
     - stock adjustments (Metal2 0.65, Metal3 0.50, Metal4 and Metal5 0.15)
     - 377 (Metal4 243)
     - stopped (GRT-0116)
   * - 2d6ed64
     - Metal2 0.55, overflow allowed in the main route
     - 105 (Metal5 67)
     - stopped in the stock incremental route after power recovery
   * - 26e1a96
     - Metal3 0.45 and Metal5 0.10 as well, 100 rounds
     - 412 (Metal4 339)
     - stopped in the same place
   * - 4611181
     - Metal2 0.55 alone, every incremental route allows overflow, only the trunks held to the clock layers
     - 105
     - passed to the detailed router

Most overflowing edges lie along the edges of the middle strip, where
Metal4 is blocked by the macros, and at the 60 um channel between
``u_gram`` and ``u_sym``.

Project checks so far
---------------------

On the placed database, ``make check-placed`` passed every item, the new
walk of the chains included (8 chains, 8,664 of 8,664 flops). On the
synthesized netlist, ``make four-state`` passed (11 control outputs known
in all 64 cycles after reset). After the tree, with placement parasitics,
``make check-clock-tree CLOCK_STAGES=4_cts`` passed at every corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_core flops, min / mean / max (ns)
     - Skew (ns)
     - SRAMs, min / max (ns)
     - clk_core mean less clk_cfg mean (ns)
   * - slow
     - 1.807 / 2.059 / 2.217
     - 0.410
     - 1.729 / 1.859
     - +0.015
   * - fast
     - 0.916 / 1.091 / 1.254
     - 0.339
     - 0.936 / 1.129
     - +0.204
   * - typical
     - 1.266 / 1.452 / 1.591
     - 0.324
     - 1.228 / 1.404
     - +0.158

Global route of commit f586739
------------------------------

With the antenna repair moved behind detailed routing, global routing
passed to the repair on global-route parasitics in 12 minutes (105
overflowing edges, as before). The repair found 202 slew and 132
capacitance violations, inserted 383 buffers and resized 131 cells in
15 minutes, and left::

   _227919_/B1                             2.51    7.53   -5.03 (VIOLATED)
   clkbuf_0_u_solver.g_lane[1].lane_clock/X      8     16     -8 (VIOLATED)
   _223747_/X                              0.30    0.48   -0.18 (VIOLATED)
   worst slack max -6.31
   worst slack min -2.55

These figures are on global-route parasitics. The worst setup path runs
from ``sym_ready`` into ``u_output.sym_data[41]``, and its last net, behind
a repair buffer, carries 1.22 pF::

   1    1.222    0.221    0.488   10.441 ^ wire17253/X (sg13g2_buf_8)
   1    0.005    0.978    4.903   15.344 v _227919_/Y (sg13g2_a22oi_1)

A net of that load inside the output unit, which sits at the east end
below ``u_sym``, means a global route far longer than the placement, most
likely a detour around the overflowing edges under the middle strip. The
fanout miss is a lane tree whose root buffer the split step did not reach.
The next pass has to remove the overflow at its source, in the placement
density and the channels along the middle strip, rather than leave it to
the detailed router.

Detailed routing and GDS
------------------------

Detailed routing was stopped after iteration 2 and
started again from the saved global route, in the same clone at commit
f586739 (``make route finish``, then ``make signoff-checks``). It reached 0
violations in 26 minutes on 8 threads. Antenna repair after it found 216
and then 19 violations, added 313 and 34 diodes, and each round's detailed
route ended at 0 violations. Fill, the final report and the GDS followed.

.. image:: 008_routing.png
   :width: 600

The congestion picture of the final report shows the crowded column at the
west end of the middle strip (x about 700 to 850 um) and the filled
channel between ``u_gram`` and ``u_sym``:

.. image:: 008_congestion.png
   :width: 600

Sign-off
--------

``make signoff-checks`` ran ``signoff run signoff/jd_top.toml`` (every
check, both modes, three corners) on the routed database. Its groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - design, size, placement, antenna, bench, coverage, grid, equiv, macros, parasitics, corners, exceptions, constrained, mutants, power, routing, ir, lvs
     - pass
   * - structure
     - fail: two constant response bits and 24 unread AXI4-Lite inputs not
       listed (the interface ignores or never sets them); listed since, and
       passing on this netlist
   * - crossings
     - fail: 43 unlisted in func, 41 of them clk_cfg to clk_core paths of
       the synchronous clocks and the two reset synchronizers; the clocks
       are declared related since, and the check passes on this netlist
   * - gatesim
     - fail: every run from the third random start, at the third and
       fourth clk_core edges of the power-up reset (an output judged before
       a closed clock gate had let the reset through); with the bench
       corrected, 24 of 24 pass on this run's netlists
   * - rtl
     - fail: 24 registers' next states differ from the RTL, all through
       ``u_output.last_addr[0]`` and ``u_solver.symbol_end[0]``, constant
       bits that synthesis removed; mended in the RTL at 7fba2bf
   * - electrical
     - fail at slow: 38 pins over the slew limit (worst 5.64 ns at
       ``_227919_/B1``, the output unit's detour net), 34 over capacitance
       (worst 518.6 fF), and the lane tree root at a fanout of 16
   * - slack
     - fail: setup -5.374 ns at slow (``sym_ready`` to
       ``u_output.sym_data[41]``, 333 endpoints, -314.6 ns), -2.374 ns at
       typical, -0.536 ns at fast; output setup -2.326 ns on
       ``sym_data[1]``; hold -3.297 ns at slow (a scan path into
       ``u_input.port_data[16]``, 284 endpoints), -2.357 ns at fast
       (492 endpoints, -404.9 ns)
   * - clocks
     - fail: port skew 3.448 ns at slow (``u_input.port_data[18]`` clocked
       at 5.385 ns against a mean of 1.937 ns, behind a leaf buffer with
       5.45 ns of slew), register clock slew 265 ps at typical on 23 pins
   * - sdc
     - open: the four port-budget items of signoff/pending
   * - drc
     - pass, in 7,267 s (density was not checked)

Every large miss in slack, slew and skew sits on nets that the overflowing
global route sent round the middle strip: the output unit's net through the
60 um channel, and leaf clock nets of the input unit. Commit 29e468b leaves
a 100 um channel east of ``u_sym`` and keeps the placer out of both
channels; run 009 is the pass with that floorplan.

The verdict was SIGNOFF FAIL: 20 groups passed, and gatesim, rtl,
structure, crossings, slack, clocks, electrical and record failed (record:
runs/signoff.csv had no row yet).

Own checks and simulations
--------------------------

The project's checks that followed on the final database:

* ``make check-outline``: pass (aspect 1.5002, outline as configured,
  standard cells at 47.55% of the core outside the macros).
* ``make check-rules``: fail on two items. 13 pin-access pieces of the
  clock trunks lie outside Metal4 and Metal5 (the longest 27.5 um of
  Metal2 on ``net16178``), and four padded cells have a neighbour closer
  than one site, each time an antenna diode (``ANTENNA_198`` beside
  ``_249337_``) that the repair after detailed routing placed with no
  padding. Trunk width, trunk spacing, the reserved Metal5 lines and the
  padding list pass.
* ``make check-clock-tree``: pass after the tree at every corner; fail on
  the final database, with insertion 4.961 ns and skew 3.571 ns at slow,
  from the input unit's detoured leaf nets.
* ``make check-em``: pass (worst 0.42 mA/um on Metal1 against 1 mA/um,
  0.062 mA per Via1 cut against 0.4 mA).
* ``make check-top-metal``: pass (no TopMetal2 shape).
* ``make scan-sim``: pass, 8 chains and 8,664 flops shifted on the final
  netlist (382 s).
* ``make four-state``: pass on the final netlist, 11 control outputs known
  in all 64 cycles after reset.

