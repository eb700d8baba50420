Run 029: the trunk restore, from a clean checkout
=================================================

Run 029 is ``make signoff`` (``--record``) in a clean clone made at
commit 201f080, on 8 threads, from 17:24, with an empty build folder. Its
flow is run 027's with the jog rule of 82b0bac (a jog moves a cell only
if it ends at that cell's pin) and the trunk restore of 201f080 inside the
route step's session (after the main route's antenna round, and after the
ECO's last route, twice at most). A start of the same run at ba19f00 (run
028) was stopped in its route step, since it had no restore.

Result: SIGNOFF PASS in both modes at every corner, and every own check
passes except the trunk rule: the restore did not hold inside the route
step's session. The restore now runs in a step of its own before the fill
(3ff3c62); trial tr11 on this run's route database passed every rule with
it (below). No whole run has used 3ff3c62 yet.

The route step
--------------

The global route step moved the three cells of three jogs as in trial
tr4, reported the mid-trunk jog without moving a cell (FLW-1030), and
``u_cg_corr.u_cell_c0`` stayed at x 1278.24 um. The main route's violation
counts, iteration by iteration, were 15,883, 2,720, 1,759, 25, then 2, as
in trials tr8 and tr8b, where the main route kept every trunk's wires. The
router's antenna round (391 diodes) then took net16061 off its layers in
two places, and the restore did not hold::

   [INFO FLW-1037] Trunk restore: net16061 restored (2 shapes broke the rule, first Metal3 3.84 um at (1560.00, 565.32); 42 shapes added back).
   [INFO FLW-1038] Trunk restore: 1 trunks restored (net16061), 10 nets in the way routed again (...)
   ECO ROUND 1
   [INFO FLW-0975] ECO: setup -1.184 ns, hold -0.329 ns, 32 slew and 2 capacitance violations.
   [INFO FLW-1026] ECO clock trim: u_cg_solver.u_cell_c1_delay_716239 removed, the tree of u_cg_solver.u_cell_c1 0.128 ns earlier.
   ECO ROUND 2
   [INFO FLW-0975] ECO: setup -0.148 ns, hold 0.020 ns, 0 slew and 1 capacitance violations.
   ECO ROUND 3
   [INFO FLW-0975] ECO: setup 0.053 ns, hold 0.020 ns, 0 slew and 0 capacitance violations.
   [INFO FLW-1037] Trunk restore: net16061 restored (1 shapes broke the rule, first Metal3 6.72 um at (2062.56, 1060.92); 25 shapes added back).
   [INFO FLW-1037] Trunk restore: net16061 restored (1 shapes broke the rule, first Metal3 6.72 um at (2062.56, 1060.92); 25 shapes added back).
   [WARNING FLW-1040] Trunk restore: 1 trunks still off their layers after the ECO: {net16061: Metal3 6.72 um at (2062.56, 1060.92)}
   ECO ROUND final
   [INFO FLW-0975] ECO: setup 0.053 ns, hold 0.020 ns, 0 slew and 0 capacitance violations.

The ECO's first extraction database (``eco_1/routed.odb``, written after
the first restore's route) had the same two Metal3 pieces on net16061 as
before the restore (3.84 um of wire at (1560.00, 565.32) um, where the
trunk's Metal5 run was cut and went down to Metal3 for 4 um, and 3.84 um
at ``u_cg_solver.u_cell_c1``'s CLK pin), and the last two restores each
ended with the same 6.72 um piece. With the jog rule, the trim took only
``u_cg_solver.u_cell_c1``'s first delay buffer (run 027 also took
``u_cg_corr.u_cell_c0``'s, whose copy had been moved off its tree). The
ECO's antenna rounds put in 95 and 21 diodes; round 3 found nothing to
repair.

Sign-off
--------

``signoff run`` with ``--record`` on the final database: SIGNOFF PASS,
28 groups passed (lvs 1,620 s, drc 1,722 s). From its report: setup
+0.053 ns (slow, func; ``u_seq.phase[1]`` to ``u_seq.threshold[0]``), hold
+0.020 ns (fast; ``u_input.chip3_wdata[31]`` to ``u_chip3``'s
``A_DIN[31]``), both modes alike; clock pin slew at typical 82.97 ps;
clk_core port skew 0.262 ns at slow (``seq_reset``); worst slew 2.444 ns
against 2.507 ns; worst capacitance 273.7 fF against 300 fF; IR drop
0.063% (VSS); power 59.93 mW at typical; cell area 1,318,673 um2.
``runs/signoff.csv`` is this run's record.

Own checks on the same database
-------------------------------

* ``make check-clock-tree`` passes at every corner on both databases.
  Final database: skew over the flops 0.516 ns at slow (1.643 to
  2.158 ns, ``u_corr.field1[19]`` to ``seq_reset``), 0.303 ns at typical,
  0.238 ns at fast; insertion 2.158, 1.411 and 1.028 ns; with the SRAMs
  advanced 0.300 ns, 0.572 ns at slow. Tree database: 0.386 ns and
  2.290 ns at slow, 0.277 ns at typical, 0.238 ns at fast.
* ``make check-rules`` fails on the trunk rule alone: 55 pin-access stubs
  and one outside, 6.92 um of Metal3 on ``net16061`` at (2062.46,
  1060.82) um, at ``u_cg_solver.u_cell_c1``'s CLK pin. Trunk width and
  spacing (nearest 0.613 um), padding (1,656 cells) and the reserved
  Metal5 lines (221,451 shapes clear, the closest 0.320 um where 0.310 um
  is needed) pass.
* Outline, EM (worst 0.0904 of 1 mA/um, VSS Metal1) and TopMetal2 pass;
  ``make scan-sim`` passes (8 chains, 8,672 flops); ``make four-state``
  passes (11 control outputs known in all 64 cycles).
* ``make area-report``: 1,318,673 um2, +32.6%: scan replacement 12.7%,
  tie cells 7.0%, repair buffers 5.3% (6,495), clock tree 4.9% (2,282),
  hold cells 2.3% (1,409), antenna diodes 0.3% (507).

``make handoff`` wrote the views, and its rule report carries the trunk
miss, so ``make signoff`` ends with a failing status.

Pictures: ``runs/029_routing.png`` and ``runs/029_congestion.png``
(``make pictures RUN=029`` in run 029's clone).

Trial tr10 (during the run)
---------------------------

The router's antenna round (``repair_antennas``, then ``detailed_route``
with a DRC report after each iteration) on a copy of trial tr8's main
route database, read in a session of its own, 7 threads: 391 diodes, 3,562
violations after the first pass, 265, 198, 2, then 1 and 2 to the end;
no report after the first pass names net16061 or lies at either place
where run 029 lost it, and every trunk's wires came out unchanged (the
clock ports' own nets changed, as a stored database makes them). So the
antenna round took the trunk up only in the route step's own session.

After the run: trial tr11
-------------------------

The restore step of 3ff3c62 (``flow/trunk_restore_step.tcl``, before the
fill, in a session of its own) on a copy of this run's route-step
database (``do-5_3_fillcell``, 7 threads), with the trunks' wires from
this run's ``5_1_grt.odb`` (``scripts/trunk_save.tcl``)::

   [INFO FLW-1037] Trunk restore: net16061 restored (1 shapes broke the rule, first Metal3 6.72 um at (2062.56, 1060.92); 25 shapes added back).
   [INFO FLW-1038] Trunk restore: 1 trunks restored (net16061), 4 nets in the way routed again (first _008897_ net12463 _128125_ {u_solver.g_lane\[0\].u_lane.im_im_high\[8\]}).
   [INFO FLW-1044] Trunk restore step: 1 trunks restored (net16061), 4 nets routed again, 5 other nets' wires written back as the route step left them.

The route left 4 violations after its first pass and none after its
second; no antenna miss was reported. ``make check-rules`` on the fill
database passes every rule: 55 pin-access stubs, the longest 1.64 um
(``clk_cfg`` at its root), none outside pin access; trunk spacing nearest
0.613 um; the reserved lines (closest 0.320 um) and the padding clean.
Against the route step's database, only net16061 and net12463 have other
wires there (the other three nets routed again came out as they were).
The trial's database went no further (no extraction, GDS or sign-off);
the step's effect on timing is not measured.

Trials tr8, tr8b and tr9 (beside the run)
-----------------------------------------

The trials ran at seven threads (tr9 at four) beside the runs; no
trial database is a flow result.

* tr9 (``scripts/eco_trial.tcl``, ``ECO_ROUNDS=0``, 4 threads): the route
  step's closing hook with the trunk restore of 201f080
  (``flow/trunk_restore.tcl``) on run 027's last routed database
  (``eco_final/routed.odb``), with the trunks' wires as run 027's
  ``5_1_grt.odb`` has them (``scripts/trunk_save.tcl``). The restore found
  the one trunk off its layers and put its wires back::

     [INFO FLW-1037] Trunk restore: net16061 restored (1 shapes broke the rule, first Metal3 3.84 um at (2062.56, 1060.50); 57 shapes added back).
     [INFO FLW-1038] Trunk restore: 1 trunks restored (net16061), 9 nets in the way routed again (first net12387 _011365_ _036306_ net17705 net12463 _065484_ {sym_rdata\[11\]} {sym_rdata\[2\]} {u_solver.g_lane\[0\].u_lane.im_im_high\[8\]}).

  The incremental route left 78 violations after its first pass and none
  after its second (12 minutes). The trial then stopped in its first
  extraction (STA-1670 in the SPEF: a trial on a stored database loses
  the port nets' first points, specification, ECO), so its antenna rounds
  did not run. ``make check-rules`` on the routed database that the hook
  wrote before that extraction passes every rule: 55 pin-access stubs,
  the longest 1.64 um (``clk_cfg`` at its root), none outside pin access;
  trunk spacing (nearest 0.527 um), the reserved Metal5 lines and the
  padding (1,656 cells) clean.
* tr8 and tr8b: the main route alone (no antenna round, no ECO) of
  trial tr4's global-route database (run 026's tree database with
  82b0bac's jog rule; its trunks are run 029's, shape for shape), at 7
  threads, tr8 with every routed trunk net marked do-not-touch before the
  route and tr8b without. Both gave the same violation counts as run
  029's main route, iteration by iteration (15,883, 2,720, 1,759, 25,
  then 2), and in both all five trunks' wires came out of the route
  exactly as they went in (only the clock ports' own nets, routed in this
  pass, changed). So the mark made no difference, and with the jog rule
  this main route takes no trunk up. ``make check-rules`` on tr8's
  database passes the trunk rule (55 stubs, none outside pin access,
  nearest other shape 0.615 um) and fails only on one Metal5 segment of
  ``_106067_`` across the reserved line at y 203.28 um, the router's one
  violation left at the end of the main route (as in trials tr2 and tr6;
  run 027's final database had no shape on a reserved line). The mark is
  not in the flow.
