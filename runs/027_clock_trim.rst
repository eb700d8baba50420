Run 027: the ECO's clock trim, from a clean checkout
====================================================

Run 027 is ``make signoff`` (``--record``) in a clean clone made at
commit c3bad0d, on 8 threads, from 11:40, with an empty build folder:
synthesis, placement, the clock trees, routing with the ECO, GDS,
sign-off, the own checks, both netlist simulations, the area report and
the hand-off views. Its flow is run 026's with the ECO's clock trim of
e437ab1 (specification, Clock trees) and the tree database check on
Metal4's figures (44394bc). c3bad0d's tree is bf49ab0's: a trunk lock for
the routes (204d7d1, 062dc75) was taken out again after trial tr2, and
two earlier starts of run 027 with it were stopped, in synthesis and in
the global route step.

Up to the ECO the run repeats run 026 exactly: the same tree step, the
same trunk moves, global route at -0.99 ns setup and -0.45 ns hold with no
overflow, and the main route's violation counts iteration by iteration
(15,769, 2,730, 1,595, 25, then 2, and 0 at its end)::

   [INFO FLW-1022] Clock gate u_cg_corr.u_cell_c0 at (1364, 732) um for 76 sinks below the SRAM row at y 762 um.
   [INFO FLW-1021] Trunks: u_cg_corr.u_cell_c0 moved 98.40 um to put its pin under its trunk's run.
   [INFO FLW-1020] Trunks: 0 jogs of more than 2.0 um left.

The ECO
-------

::

   ECO ROUND 1
   [INFO FLW-0975] ECO: setup -1.163 ns, hold -0.339 ns, 36 slew and 2 capacitance violations.
   [INFO FLW-1024] ECO clock trim: clk_core flops from 1.805 to 2.434 ns, spread 0.629 ns (target 0.50), latest on the tree of u_cg_corr.u_cell_c0.
   [INFO FLW-1024] ECO clock trim: predicted spread 0.584 ns, latest on the tree of u_cg_solver.u_cell_c1.
   [INFO FLW-1024] ECO clock trim: predicted spread 0.513 ns, latest on the tree of u_cg_output.u_cell.
   [INFO FLW-1026] ECO clock trim: u_cg_corr.u_cell_c0_delay_716241 removed, the tree of u_cg_corr.u_cell_c0 0.177 ns earlier.
   [INFO FLW-1026] ECO clock trim: u_cg_solver.u_cell_c1_delay_716239 removed, the tree of u_cg_solver.u_cell_c1 0.128 ns earlier.
   [INFO FLW-0970] ECO: 716 new, resized or moved cells, 1116 nets changed or on them, 965 wires removed.
   ECO ROUND 2
   [INFO FLW-0975] ECO: setup -0.464 ns, hold 0.015 ns, 2 slew and 1 capacitance violations.
   ECO ROUND 3
   [INFO FLW-0975] ECO: setup 0.089 ns, hold 0.025 ns, 0 slew and 0 capacitance violations.
   ECO ROUND final
   [INFO FLW-0975] ECO: setup 0.075 ns, hold 0.025 ns, 0 slew and 0 capacitance violations.

The trim took the same two buffers as trial tr1. Round 2 ended on
``u_solver.level_0[7]`` (-0.46 ns) and four ``u_seq.threshold`` and
``row_limit`` bits (-0.04 to -0.06 ns), which round 3's repair closed.
Antenna rounds after rounds 1, 2 and 3 put in 70, 12 and 2 diodes.

Sign-off
--------

``signoff run`` with ``--record`` on the final database::

   PASS  slack        30 of 30 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          11 of 11 items passed, 1673 s
   PASS  drc          3 of 3 items passed, 1786 s
   SIGNOFF PASS jd_top: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

From its report: setup +0.075 ns (slow, func; ``u_seq.phase[1]`` to
``u_seq.threshold[0]``), hold +0.025 ns (fast; ``u_input.chip3_wdata[31]``
to ``u_chip3``'s ``A_DIN[31]``), both modes alike; clock pin slew at
typical 82.3 ps; clk_core port skew 0.251 ns at slow (``seq_reset``);
worst slew 2.482 ns against 2.507 ns; worst capacitance 275 fF against
300 fF; IR drop 0.063% (VSS); power 59.94 mW at typical; cell area
1,318,214 um2. ``runs/signoff.csv`` is this run's record.

Own checks on the same database
-------------------------------

* ``make check-clock-tree`` passes at every corner on both databases.
  Final database: skew over the flops 0.524 ns at slow (1.653 to
  2.177 ns, ``u_corr.field1[19]`` to ``u_corr.stream[0]``, the same two
  trees as in run 026, now 0.094 ns closer), 0.314 ns at typical,
  0.257 ns at fast; insertion 2.177, 1.432 and 1.042 ns; with the SRAMs
  advanced 0.300 ns, 0.571 ns at slow. Tree database (Metal4's figures):
  0.386 ns and 2.290 ns at slow, 0.277 ns at typical, 0.238 ns at fast.
* ``make check-rules`` fails on the trunk rule alone: 54 pin-access stubs
  and one outside, the same 4.04 um Metal3 piece of ``net16061`` at
  (2062.46, 1060.40) um as in run 026 (the main route is run 026's).
  Trunk width and spacing, padding (1,656 cells) and the reserved Metal5
  lines (221,428 shapes clear, the closest 0.320 um where 0.310 um is
  needed) pass.
* Outline, EM (worst 0.0887 of 1 mA/um, VDD Metal1) and TopMetal2 pass;
  ``make scan-sim`` passes (8 chains, 8,672 flops); ``make four-state``
  passes (11 control outputs known in all 64 cycles).
* ``make area-report``: 1,318,214 um2, +32.5%: scan replacement 12.7%,
  tie cells 7.0%, repair buffers 5.3% (6,483), clock tree 4.9% (2,281),
  hold cells 2.3% (1,412), antenna diodes 0.2% (453).

``make handoff`` wrote every view, and its rule report carries the trunk
miss, so ``make signoff`` ended with status 2.

Pictures: ``runs/027_routing.png`` and ``runs/027_congestion.png``
(``make pictures RUN=027`` in run 027's clone).

Why the copy's tree was late
----------------------------

On run 026's final database (its slow SPEF from sign-off) the clock path
to ``u_corr.stream[0]`` runs through ``u_cg_corr.u_cell_c0``, whose GCLK
drives 28 fF at a slope of 0.187 ns (0.287 ns through the gate) to the
first buffer of its tree, then eight delay buffers that the balance put
there; the flop's clock pin is reached 2.333 ns after the clock edge in
that report (``report_checks``, derates out). The gate sat at x 1278.24 um on the tree
database beside that buffer (x 1295.04 um); the trunk step that puts a
pin under its trunk's run then moved it 98.40 um east for a 3.36 um
Metal3 jog in the middle of ``net16062`` at (1378.56, 726.60) um, 95 um
from any pin. That wire is in no estimate of the balance. 82b0bac moves a
cell for a jog only if the jog ends at that cell's pin (specification,
Clock trees).

After the run: the trunk lock and the jog fix (trials tr2 to tr7)
-----------------------------------------------------------------

Run 026's trunk miss (4.04 um of Metal3 on ``net16061`` at
``u_cg_solver.u_cell_c1``'s CLK pin) comes from the detailed route step
(the main route or the router's antenna round after it; no database is
kept between the two), which run 027 repeats exactly: the flow up to the
main route is run 026's, and the route's violation counts are the same
in every iteration (15,769, 2,730, 1,595, 25, then 2). The trials below ran on copies of run 026's
databases, beside run 027, at seven threads (tr7 at three); none is a
flow result.

* tr4: the global route step (``do-5_1_grt``) on run 026's tree
  database with 82b0bac's jog rule: the mid-trunk jog is reported and no
  cell moves for it (FLW-1030), ``u_cg_corr.u_cell_c0`` stays at
  x 1278.24 um, the other three jogs move their cells as in run 026, and
  after the second trunk route ``make check-rules`` on that database
  finds no trunk piece outside pin access (51 stubs, the longest
  1.16 um; the clock ports' nets are not yet routed there, as expected).
* tr3a: the main route of run 026's global-route database, iterations 0
  and 1 only (``detailed_route -droute_end_iter 1``). The trunk at that
  pin is unchanged after both (a 0.42 um Metal3 stub up to the Metal5
  run at y 1060.92 um), and no violation lies near it, so the route takes
  the trunk up in a later repair iteration.
* tr2: the routed trunks marked special for the main route (the router
  leaves special nets alone). Its first start stopped with signal 11 in
  ``grt::have_routes`` (the special nets' guides); with the guides kept
  aside, the route ran to its end (one violation left, a Metal5 short to
  a reserved line on ``_106067_``) and stopped with signal 11 in its
  write of the special nets' pins' access points.
* tr3b: as tr2, with the trunks' pins taken off their nets for the route
  and the wires kept as wire graphs. The route ended, the router removed
  the special nets' wires, and they were written back the same; but
  ``make check-rules`` on that database found 340 shapes of other nets
  on or beside the trunks (trunk spacing) and the ``_106067_`` segment on
  a reserved line: the router reads no regular wire of a special net.
* tr5: as tr3b, with the trunk shapes written as the nets' special wires
  for the route, on tr4's global-route database, as the flow's route step
  (``ECO_ROUNDS=0``). The main route ended and the lock came off, then
  the router's antenna repair stopped with signal 11 in
  ``dbITerm::setAccessPoint``: the router wrote back its pin access data,
  made while the trunk pins were off their nets.
* tr7a and tr7b: the pin access alone under the lock, then the antenna
  repair, on tr4's global-route database. tr7a stopped as tr5 did;
  tr7b, with the pin access run again after the lock came off, repaired
  (434 diodes) and ended.
* tr6: tr5 with the pin access run again after each locked route
  (``runs/trials/tr6_trunk_lock.patch``), from 14:58. The main route
  ended (one violation left, as in tr2), the lock came off, the pin
  access ran again and the router's antenna repair went through (222
  violations, 393 diodes). Its antenna round's route then locked only
  three of the five trunk nets: the other two had no wire after the
  antenna repair and were routed with the other nets. That route
  ended with one violation; the pin access ran again and the ECO's
  first extraction started. ``make check-rules`` on the database that
  the ECO wrote there (``eco_1/routed.odb``, before any ECO repair)
  fails: 6 trunk pieces outside pin access (the longest 19.88 um of
  Metal3 on ``net16061``, one of the two unlocked trunks), 21 shapes
  within the trunk spacing, down to an overlap of ``net10879`` with
  ``clk_core_trunk`` (a locked trunk) on Metal5, diodes of the router's
  antenna repair inside padding (3 sides; the ECO's first round
  legalizes them) and one ``_106067_`` segment on a reserved line. So this lock
  did not keep other nets off a locked trunk either, and it is not in
  the flow. The trial was stopped there.
  Why two trunks lost their wires was not read. One possible cause,
  not checked: the gates and taps that no trunk step moved stay PLACED
  (the others are FIRM), so the diodes' legalization can move one, and
  the incremental route then takes its trunk's wire off.
