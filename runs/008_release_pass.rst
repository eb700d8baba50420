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
the detailed router. Detailed routing was under way when this record was written, converging
about as run 007 did::

   run 008: 19,270, 4,186, 3,219 violations after iterations 0 to 2
   run 007: 15,315, 2,736, 2,240, 16 after iterations 0 to 3, 0 at the end

Not run in this pass: detailed routing to its end, fill, GDS, sign-off in
either mode, the own checks on the final database and the scan shift
simulation on the final netlist.
