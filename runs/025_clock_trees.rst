Run 025: the rebuilt clock trees at 5141105
===========================================

Run 025 is ``make signoff RELEASE=1`` in a clean clone made at commit
5141105, on 8 threads, started at 01:10 beside runs 023 and 024. Its flow
is run 023's with the clock and trunk changes of d2890f7, e2e51cc and
5141105 (specification, Clock trees): a tap for each region of about 150
ungated sinks (six on clk_core), the tree balance on Metal4's wire
figures, a copy of a gate for its registers across an SRAM row, and trunk
pins clear of the grid's via columns and under their runs. Its placement
is run 023's (the same synthesis and placement steps), so trial t6
(runs/024_taps.rst) is its tree step and global route.

The tree step and the global route::

   [INFO FLW-1022] Clock gate u_cg_corr.u_cell_c0 at (1364, 732) um for 76 sinks below the SRAM row at y 762 um.
   [INFO FLW-1022] Clock gate u_cg_solver.u_cell_c0 at (2046, 1018) um for 162 sinks above the SRAM row at y 762 um.
   [INFO FLW-1015] Trunk pins: u_solver.g_lane\[0\].u_gate.u_cell moved -1.44 um, clear of the grid's via columns.
   [INFO FLW-1018] Trunks: net16061 Metal3 jog of 7.20 um at (1195.20, 636.72), pin of u_cg_solver.u_cell.
   [INFO FLW-1021] Trunks: u_cg_solver.u_cell moved 7.20 um to put its pin under its trunk's run.
   [INFO FLW-1020] Trunks: 0 jogs of more than 2.0 um left.

Global route: -0.88 ns setup and -0.41 ns hold on its estimates (run 023:
-1.60 and -0.51 ns), no overflow. The detailed route went from 15,500
violations in its first iteration to 0, and the router's antenna round
put 280 diodes.

On the routed database before the ECO (``eco_1/routed.odb`` and its slow
extraction), ``make clock-trees`` read, at slow::

   tree  u_cg_corr.u_cell                      2644 flops, mean 2.049, min 1.861, spread 0.270 ns
   tree  u_cg_corr.u_cell_c0                     76 flops, mean 2.192, min 2.127, spread 0.203 ns
   tree  u_cg_solver.u_cell_c0                  162 flops, mean 2.087, min 2.051, spread 0.422 ns
   tree  all clk_core flops                    8568 flops, mean 2.088, min 1.861 (u_corr.field1[19]$_DFF_P_/CLK), max 2.473 (u_solver.gram_addr[8]$_SDFF_PP0_/CLK), spread 0.612 ns

Every tap's tree lies within 0.345 ns and every gate's within 0.422 ns.
The latest flop, ``u_solver.gram_addr[8]``, hangs on the tree of the copy
of ``u_cg_solver`` at 2.473 ns, 0.386 ns after that tree's mean; why
that register lies so far out on its tree was not read in this session.
Before the ECO the skew is 0.012 ns over the 0.6 ns limit.

The ECO::

   ECO ROUND 1
   [INFO FLW-0975] ECO: setup -0.271 ns, hold -0.363 ns, 22 slew and 5 capacitance violations.
   [INFO FLW-0970] ECO: 824 new, resized or moved cells, 1265 nets changed or on them, 1106 wires removed.
   [INFO GRT-0015] Inserted 76 diodes.
   ECO ROUND 2
   [INFO FLW-0975] ECO: setup -0.033 ns, hold 0.021 ns, 0 slew and 0 capacitance violations.
   [INFO FLW-0970] ECO: 101 new, resized or moved cells, 156 nets changed or on them, 146 wires removed.
   ECO ROUND 3
   [INFO FLW-0975] ECO: setup 0.107 ns, hold 0.021 ns, 0 slew and 0 capacitance violations.

The third round's extraction is clean, which ends the ECO (the
extraction's figures: setup +0.107 ns, hold +0.021 ns).

Own checks on the final database
--------------------------------

Run by hand in run 025's clone on ``6_final`` as soon as it was written,
while the run's sign-off ran (``make check-rules``, ``make
check-clock-tree CLOCK_STAGES=6_final``):

* ``make check-rules`` passes, for the first time on a final database:
  both trunks reach all their gates and taps with nothing else on them
  (clk_core: 7 gates, 6 taps), every trunk net routed, 52 pin-access stubs
  and none outside pin access (longest 1.64 um, clk_cfg's root), width,
  spacing (nearest 0.615 um), the reserved Metal5 lines and the padding
  (1,656 cells, no side short).
* ``make check-clock-tree`` on the final database: slow fails by
  0.012 ns (skew over flops 0.612 ns, with the SRAMs advanced 0.623 ns;
  insertion 2.399 ns), fast passes (0.325 ns, 1.156 ns), typical passes
  (0.406 ns, 1.605 ns). Run 023 read 0.846, 0.572 and 0.679 ns. The
  latest flop is still ``u_solver.gram_addr[8]`` (2.472 ns on the ECO's
  last database, skew 0.617 ns there).

* ``make area-report`` (run by hand on the same database): 1,317,024 um2,
  +32.4% over synthesis: scan replacement 12.7%, tie cells 7.0%, repair
  buffers 5.3% (6,464), clock tree 4.9% (2,298), hold cells 2.2% (1,356),
  antenna diodes 0.2% (366). The six region taps and the two gate copies
  are not names that ``scripts/area_report.py`` knows, so they fall under
  "other new cells" (18 cells, 479 um2, with the ECO's slew buffers).

Pictures: ``runs/025_routing.png`` and ``runs/025_congestion.png``
(``make pictures RUN=025`` in run 025's clone).

Sign-off
--------

``signoff run`` with ``--release`` on the final database, from 04:24.
The clone's ``signoff/pending`` was 5141105's, which still held run 021's
port-skew row. The groups that had reported when this record was
written, at 04:46, and three more by 04:55::

   PASS  slack        30 of 30 items passed, 366 s
   PASS  electrical   19 of 19 items passed, 357 s
   FAIL  clocks       16 of 17 items passed, 568 s
           fail pending/port_skew/*: nothing fails under the pending row jd_top:clocks:port_skew/*: remove the row
   PASS  gatesim      24 of 24 items passed, 790 s
   PASS  routing      6 of 6 items passed, 1050 s
   PASS  ir           2 of 2 items passed, 1234 s
   PASS  rtl          7 of 7 items passed, 1304 s
   PASS  lvs          11 of 11 items passed, 1758 s

and design, size, structure, placement, antenna, bench, grid, crossings,
equiv (the gate copies included), macros, coverage, parasitics, mutants,
corners, exceptions, constrained, sdc and power also passed. Setup and
hold are met at every corner in both modes, no pin is over its slew or
capacitance limit, the typical clock slew of run 023's ``u_corr.done``
is gone (that register now hangs on the copy of ``u_cg_corr``), and no
port register is over its skew limit; the only failed item is the stale
port-skew row, which the pending list at the record's commit no longer
has. drc had not reported at 04:55, so the run has no verdict in this
record, and ``make own-checks``, ``make scan-sim``, ``make
four-state`` and ``make handoff`` had not run inside ``make signoff``
(the own checks above were run by hand).

Sign-off of the final database with ``--record``
-------------------------------------------------

The ``--release`` run above was ended with the session before drc
reported. In the next session, run 025's clone was brought to a4b8b6c
(records, README, pending and the specification's text only; no flow or
check file changed since 5141105) and ``make signoff-checks`` and ``make
handoff`` were run on the same final database, from 05:12 (4 threads).
``signoff run`` with ``--record``::

   PASS  slack        30 of 30 items passed, 358 s
   PASS  electrical   19 of 19 items passed, 345 s
   PASS  clocks       16 of 16 items passed, 566 s
   PASS  lvs          11 of 11 items passed, 1813 s
   PASS  drc          3 of 3 items passed, 1959 s
   SIGNOFF PASS jd_top: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

(lock is not applicable because a clone outside the project folder has no
locked limits beside it; ``make test`` in the checkout runs the lock
comparison.) Figures from its report: setup +0.107 ns (slow, func;
``u_solver.level_1[23]`` to ``u_solver.half_re_low_1[22]``), hold
+0.021 ns (fast), both modes alike; clock pin slew at typical 125.1 ps
(``u_solver.gram_addr[8]``); clk_core port skew 0.271 ns at slow
(``seq_reset``); worst slew 2.501 ns against 2.507 ns; worst capacitance
292.8 fF against 300 fF; IR drop 0.064% (VSS); 0 drc violations; power
60.04 mW at typical; cell area 1,317,024 um2. ``runs/signoff.csv`` is this
run's record.

Own checks in the same ``make signoff-checks``:

* outline, trunk rule and padding and reserved tracks, EM and TopMetal2
  pass; ``make scan-sim`` passes (8 chains, 8,672 flops) and ``make
  four-state`` passes (11 control outputs known in all 64 cycles);
  ``make handoff`` writes every view and its abstract and rule checks
  pass.
* ``make check-clock-tree`` fails. On the final database, as measured
  above: 0.612 ns of skew over the flops at slow (0.623 ns with the SRAMs
  advanced); fast and typical pass. On the tree database (``4_cts``,
  placement estimates with the platform's clock wire model) every corner
  fails: 3.155 ns of insertion and 1.028 ns of skew at slow, 0.754 ns of
  skew at fast, 0.860 ns at typical, the latest flop
  ``u_solver.gram_addr[1]``. That model is not the one that the tree
  balance builds on (Metal4's figures, specification, Clock trees); on
  Metal4's figures the same tree database reads 2.722 ns and 0.676 ns at
  slow, 0.505 ns at typical and 0.420 ns at fast (run by hand), and
  44394bc makes the check read it so.

The block's sign-off therefore passes on run 025's final database; the
own clock check does not, by 0.012 ns at slow on the final database.
