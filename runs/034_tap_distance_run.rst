Run 034: taps on the clock wire's distance; the ECO's pin-access crash without a trim
====================================================================================

Run 034 lays out the RTL of 01bb8e0 with the taps' k-means on the clock
wire's distance (c000006), the ECO trim that may also lift the earliest
tree (22eb464), up to five ECO rounds (ab50a7f) and the trunk patches of
a6213c6 and 8e52d72. It gives no signed-off layout: the route step ended in
the router's pin access in the ECO's first round.

``make signoff`` in a clean clone of ab50a7f, on 8 threads (taskset 0-7),
from 05:06 on 2026-12-29, with an empty build folder.

Up to the first ECO extraction
------------------------------

Synthesis and placement repeat run 033. The tree step made the six taps of
trial tr29's second form (``clk_core_r0_tap`` to ``r5_tap`` for 65, 113,
293, 111, 199 and 143 sinks; ``r3`` and ``r5`` below the ``u_gram``/``u_sym``
row). The global route took 11 extra iterations for overflow, then was
clean, with 5,561,323 um (run 032: 9 and 5,671,015 um); setup -2.52 ns and
hold -0.06 ns on its estimates, as in trial tr29. The main route went
16,590, 2,548, 1,660, 24, then 0 violations (run 032: 17,432 to 0 in the
same five passes), and the router's antenna round left 18 nets over the
rule, for the ECO.

The ECO's first extraction::

   [INFO FLW-0975] ECO: setup -1.512 ns, hold -0.073 ns, 21 slew and 10 capacitance violations.
   [INFO FLW-1024] ECO clock trim: clk_core flops from 1.869 to 2.324 ns, spread 0.456 ns (target 0.50), latest on the tree of u_cg_corr.u_cell, earliest on the tree of u_cg_solver.u_cell.

The spread was under the target, so the trim neither took out nor added a
buffer. Runs 032 and 033 read 0.968 and 0.928 ns at the same point.
``runs/trials/clock_arrivals.tcl`` on that round's database and SPEF
(slow, derates out, as the own clock check reads them) gives a skew over
the flops of 0.434 ns (``u_solver.u_rsqrt.seed_2[1]`` at 1.780 ns to
``u_corr.lane1_a[22]`` at 2.214 ns); each tree's spread:

.. list-table::
   :header-rows: 1

   * - Tree
     - Flops
     - Root (ns)
     - Min / mean / max (ns)
     - Spread (ns)
   * - ``clk_core_r0_tap``
     - 64
     - 0.314
     - 2.129 / 2.141 / 2.149
     - 0.021
   * - ``clk_core_r1_tap``
     - 112
     - 1.016
     - 1.824 / 1.887 / 2.089
     - 0.265
   * - ``clk_core_r2_tap``
     - 316
     - 0.997
     - 1.826 / 1.967 / 2.022
     - 0.197
   * - ``clk_core_r3_tap``
     - 112
     - 0.691
     - 1.850 / 1.917 / 2.052
     - 0.202
   * - ``clk_core_r4_tap``
     - 202
     - 0.914
     - 1.910 / 1.960 / 2.145
     - 0.235
   * - ``clk_core_r5_tap``
     - 160
     - 0.681
     - 1.962 / 2.017 / 2.183
     - 0.221
   * - ``u_cg_corr.u_cell``
     - 2,705
     - 1.049
     - 1.867 / 2.041 / 2.214
     - 0.347
   * - ``u_cg_solver.u_cell``
     - 3,542
     - 0.746
     - 1.780 / 2.008 / 2.152
     - 0.372
   * - ``u_cg_output.u_cell``
     - 443
     - 0.738
     - 1.858 / 1.916 / 2.169
     - 0.311

(The lane gates, the gate copies and ``clk_cfg_tap`` spread over 0.006 to
0.301 ns.) On run 032's final database ``clk_core_r1_tap``'s and
``clk_core_r2_tap``'s trees spread over 0.563 and 0.468 ns. The skew over
the flops at slow before the ECO is 0.434 ns against a limit of 0.6 ns;
what the ECO's repairs, hold buffers and routes do to it was not read,
since no round finished.

The crash
---------

The round repaired 107 buffers and 1 resized cell for slew, capacitance
and fanout, 4 slew drivers, setup in three passes (from -1.259, -0.587 and
-0.297 ns on extracted and estimated parasitics) and 104 hold buffers;
the legalizer's largest move was 53.1 um (1,188 new, resized or moved
cells, 1,835 nets, 1,615 wires removed). The round's detailed route then
ended with signal 11 in the router's pin access, at 05:59, as in run 031::

   [INFO FLW-0970] ECO: 1188 new, resized or moved cells, 1835 nets changed or on them, 1615 wires removed.
   Signal 11 received
    3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool)
    4# drt::FlexGCWorker::Impl::initPA0(drt::frDesign const*)
    5# drt::FlexPA::genPatternsGC(...)
    6# drt::FlexPA::getEdgeCost(...)
    8# drt::FlexPA::genInstRowPattern(...)

No cell was destroyed or trimmed in this round. Run 031's crash, at the
same place, had followed the trim's destroyed buffers, and trial tr19 had
routed that round with them kept; run 034 shows that the crash comes
without any trim, so a destroyed cell is not its only trigger. Its cause
is not read in the router's code.

The run was not resumed: a route step from the global-route database with
up to five ECO rounds, the restore, the fill and sign-off take longer than
the time left before this session's results had to land.
