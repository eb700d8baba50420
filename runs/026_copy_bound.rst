Run 026: the copies' 800 um bound, from a clean checkout
========================================================

Run 026 is ``make signoff`` (``--record``) in a clean clone made at
commit 39e1584, on 8 threads, from 05:26, with an empty build folder:
synthesis, placement, the clock trees, routing with the ECO, GDS,
sign-off, the own checks, both netlist simulations, the area report and
the hand-off views. Its flow is run 025's with one change: a gate copy's
region is split until no sink lies more than 800 um from its centre
(specification, Clock trees). Synthesis and placement are run 025's.

The tree step and the global route
----------------------------------

::

   [INFO FLW-1022] Clock gate u_cg_corr.u_cell_c0 at (1364, 732) um for 76 sinks below the SRAM row at y 762 um.
   [INFO FLW-1022] Clock gate u_cg_solver.u_cell_c0 at (737, 968) um for 2 sinks above the SRAM row at y 762 um.
   [INFO FLW-1022] Clock gate u_cg_solver.u_cell_c1 at (2062, 1019) um for 160 sinks above the SRAM row at y 762 um.
   [INFO FLW-1023] Clock gates copied across SRAM rows: 3
   [INFO FLW-1021] Trunks: u_cg_corr.u_cell_c0 moved 98.40 um to put its pin under its trunk's run.
   [INFO FLW-1020] Trunks: 0 jogs of more than 2.0 um left.

The two registers at ``u_gram``'s pins that were run 025's latest
(``u_solver.gram_addr[1]`` and ``[8]``) now have a copy of their own.
The tree database, read by hand with the own check of 44394bc (clock nets
at Metal4's figures): skew over the flops 0.386 ns and insertion
2.290 ns at slow, 0.277 ns at typical, 0.238 ns at fast (run 025's tree
database on the same model: 0.676, 0.505 and 0.420 ns). The check of the
run's own commit, on the platform's clock wire model, reads 0.685 ns and
2.785 ns at slow, 0.626 ns at typical and 0.586 ns at fast (with the
SRAMs advanced, 0.77 to 0.79 ns), and fails.

Global route: -0.99 ns setup and -0.45 ns hold on its estimates (run 025:
-0.88 and -0.41 ns), no overflow.

The detailed route and the ECO
------------------------------

The detailed route went from 15,769 violations in its first iteration to
0. The ECO::

   ECO ROUND 1
   [INFO FLW-0975] ECO: setup -1.163 ns, hold -0.339 ns, 36 slew and 2 capacitance violations.
   [INFO FLW-0970] ECO: 687 new, resized or moved cells, 1093 nets changed or on them, 944 wires removed.
   ECO ROUND 2
   [INFO FLW-0975] ECO: setup -0.242 ns, hold 0.025 ns, 0 slew and 1 capacitance violations.
   ECO ROUND 3
   [INFO FLW-0975] ECO: setup -0.165 ns, hold 0.026 ns, 0 slew and 0 capacitance violations.
   ECO ROUND 4
   [INFO FLW-0975] ECO: setup 0.114 ns, hold 0.026 ns, 0 slew and 0 capacitance violations.

The first round's worst path (``u_solver.write_diagonal`` to
``u_solver.fact0_wdata[17]``, -1.163 ns) runs through a
``sg13g2_inv_1`` driving 329 fF of routed wire (2.0 ns slope) and a chain
of ``sg13g2_buf_1`` fanout buffers from placement. Rounds 2 and 3 ended
on ``u_seq.threshold[0]`` and ``u_seq.row_limit[*]`` (-0.242, then
-0.165 ns), which the third round's repair closed with one resize.

Clock arrival by tree (``scripts/clock_trees.tcl``, at slow, derates out)
on the first extraction, before the ECO: skew over the flops 0.599 ns,
from ``u_corr.field1[19]`` (1.719 ns, ``u_cg_corr``'s tree, mean 1.890 ns)
to ``u_corr.stream[0]`` (2.318 ns, the tree of ``u_cg_corr.u_cell_c0``,
mean 2.180 ns); after the ECO, on its last extraction, 0.616 ns
(1.718 to 2.333 ns, the same two registers). The tree step had put those
two trees' means at 2.246 and 2.236 ns on its estimate.

Sign-off
--------

``signoff run`` with ``--record`` on the final database::

   PASS  slack        30 of 30 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          11 of 11 items passed, 1558 s
   PASS  drc          3 of 3 items passed, 1669 s
   SIGNOFF PASS jd_top: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

(lock is not applicable because the clone has no locked limits beside it;
``make test`` in the checkout runs the comparison.) From its report: setup
+0.114 ns (slow, func; ``u_solver.scale_from_inverse`` to
``u_solver.half_re_high_0[20]``), hold +0.026 ns (fast), both modes alike;
clock pin slew at typical 82.9 ps; clk_core port skew 0.248 ns at slow
(``seq_reset``); worst slew 2.446 ns against 2.507 ns; worst capacitance
290.8 fF against 300 fF; IR drop 0.063% (VSS); 0 drc violations; power
59.96 mW at typical; cell area 1,318,307 um2. ``runs/signoff.csv`` is this
run's record.

Own checks on the same database
-------------------------------

* ``make check-clock-tree`` fails. Final database: skew over the flops
  0.618 ns at slow (limit 0.6 ns; 1.652 to 2.270 ns, ``u_corr.field1[19]``
  to ``u_corr.stream[0]``), 0.373 ns at typical and 0.292 ns at fast
  pass; insertion within 2.7 ns at every corner. The tree database fails
  on the platform's model, as above.
* ``make check-rules`` fails on one trunk piece: 54 pin-access stubs and
  one outside, a 4.04 um Metal3 piece of ``net16061`` at
  (2062.46, 1060.40) um, beside the CLK pin of ``u_cg_solver.u_cell_c1``.
  On the global-route database the trunk's stub there is a 0.62 um via
  stack, and on the routed database before the ECO (``eco_1``) the
  4.04 um piece is there (``make check-rules`` run by hand on both); the
  copy did not move in between, so the detailed route changed that trunk
  wire.
  Padding, the reserved Metal5 lines and everything else in the check
  pass.
* Outline, EM and TopMetal2 pass; ``make scan-sim`` passes (8 chains,
  8,672 flops); ``make four-state`` passes (11 control outputs known in
  all 64 cycles).
* ``make area-report`` (with 39e1584's classes): 1,318,307 um2, +32.5%:
  scan replacement 12.7%, tie cells 7.0%, repair buffers 5.3% (6,487),
  clock tree 4.9% (2,283, the taps and gate copies now among them), hold
  cells 2.3% (1,411), antenna diodes 0.3% (457).

``make handoff`` wrote every view; its abstract check passes and its rule
report carries the trunk miss, so ``make signoff`` ended with status 2
at 09:35.

Pictures: ``runs/026_routing.png`` and ``runs/026_congestion.png``
(``make pictures RUN=026`` in run 026's clone).

After the run: the ECO's clock trim (trial tr1)
-----------------------------------------------

e437ab1 adds a clock trim to the ECO's first round (specification, Clock
trees). Trial tr1 ran ``scripts/eco_trial.tcl`` with one round on a copy
of run 026's ``eco_1/routed.odb`` (4 threads, from 09:05)::

   [INFO FLW-1024] ECO clock trim: clk_core flops from 1.805 to 2.434 ns, spread 0.629 ns (target 0.50), latest on the tree of u_cg_corr.u_cell_c0.
   [INFO FLW-1024] ECO clock trim: predicted spread 0.584 ns, latest on the tree of u_cg_solver.u_cell_c1.
   [INFO FLW-1024] ECO clock trim: predicted spread 0.513 ns, latest on the tree of u_cg_output.u_cell.
   [INFO FLW-1026] ECO clock trim: u_cg_corr.u_cell_c0_delay_716241 removed, the tree of u_cg_corr.u_cell_c0 0.177 ns earlier.
   [INFO FLW-1026] ECO clock trim: u_cg_solver.u_cell_c1_delay_716239 removed, the tree of u_cg_solver.u_cell_c1 0.128 ns earlier.
   [INFO FLW-0970] ECO: 716 new, resized or moved cells, 1116 nets changed or on them, 965 wires removed.

Its first attempt stopped in ``repair_design`` with EST-0104 (the netlist
changed outside the repair); the parasitics are now set up again after
the trim, as the round's extraction sets them. After the round's repair,
route and antenna round, its extraction, with the clock port nets'
parasitics taken out (the stored database loses their first points),
gave at slow, derates out::

   tree  u_cg_corr.u_cell                      2644 flops, mean 1.887, min 1.715 (u_corr.field1[19]$_DFF_P_/CLK), max 1.976
   tree  u_cg_corr.u_cell_c0                     76 flops, mean 2.084, min 2.030, max 2.218 (u_corr.stream[0]$_DFF_P_/CLK)
   tree  u_cg_solver.u_cell_c1                  160 flops, mean 2.022, min 2.013, max 2.163
   tree  all clk_core flops                    8568 flops, mean 1.952, min 1.715, max 2.218, spread 0.504 ns

against 0.599 ns on the same database before the round. The trial then
stopped on that SPEF in its own session (STA-1670), so its timing after
the round was not read, and its database is not a flow result.
