Run 030: the trunk restore step, from a clean checkout
======================================================

Run 030 is ``make signoff`` (``--record``) in a clean clone made at
commit 9e433bf, on 8 threads, from 22:04, with an empty build folder. Its
flow is run 029's with the trunk restore moved out of the route step's
session into a step of its own before the fill (3ff3c62,
``flow/trunk_restore_step.tcl``), the ECO's route procedures moved into
``flow/eco_routed.tcl``, and the route step reporting the trunks that it
leaves off their layers (FLW-1048).

Result: SIGNOFF PASS in both modes at every corner, and every own
check passes on the same final database, the trunk rule included. The
restore step put back the one trunk that the route step's session had
taken off its layers, as trial tr11 had shown on run 029's database.
``make signoff`` ended with status 0 at 02:30 (4 h 26 min), and
``signoff/pending`` is empty.

The route step
--------------

Global route and the main route were run 029's: the same three cells
moved for their jogs, the same mid-trunk jog left without a move
(FLW-1030), and the main route's violation counts 15,883, 2,720, 1,759,
25, then 2. The router's antenna round put in 391 diodes. The ECO needed
one round more than run 029, since it no longer ran after an in-session
restore::

   ECO ROUND 1
   [INFO FLW-0975] ECO: setup -1.148 ns, hold -0.329 ns, 32 slew and 2 capacitance violations.
   [INFO FLW-1026] ECO clock trim: u_cg_solver.u_cell_c1_delay_716239 removed, the tree of u_cg_solver.u_cell_c1 0.128 ns earlier.
   ECO ROUND 2
   [INFO FLW-0975] ECO: setup -0.129 ns, hold 0.019 ns, 0 slew and 1 capacitance violations.
   ECO ROUND 3
   [INFO FLW-0975] ECO: setup -0.023 ns, hold 0.019 ns, 0 slew and 0 capacitance violations.
   ECO ROUND 4
   [INFO FLW-0975] ECO: setup 0.136 ns, hold 0.019 ns, 0 slew and 0 capacitance violations.
   [INFO FLW-1048] Trunks off their layers after the ECO, for the restore step: {net16061: Metal3 3.84 um at (2062.56, 1060.50)}

The ECO's antenna rounds added 98, 12 and 1 diodes. As in runs 027 and
029, net16061 left its layers at ``u_cg_solver.u_cell_c1``'s CLK pin in
the route step's session.

The restore step
----------------

The step read the route step's database in a session of its own, put
net16061's wires back from the global-route database and routed the nets
in the way again::

   [INFO FLW-1037] Trunk restore: net16061 restored (1 shapes broke the rule, first Metal3 3.84 um at (2062.56, 1060.50); 26 shapes added back).
   [INFO FLW-1038] Trunk restore: 1 trunks restored (net16061), 7 nets in the way routed again (first net12387 _008897_ _036306_ net12463 _128107_ _128125_ {u_solver.g_lane\[0\].u_lane.im_im_high\[8\]}).
   [INFO FLW-1044] Trunk restore step: 1 trunks restored (net16061), 7 nets routed again, 6 other nets' wires written back as the route step left them (first net16062 net16061 net16060 _131204_ clk_cfg clk_core).

The route left 27 violations after its first pass and none after its
fourth (6 min 35 s of routing, 14 min for the step), and the antenna
check after it found no net or pin violation.

Sign-off
--------

``signoff run`` with ``--record`` on the final database: SIGNOFF PASS,
28 groups passed (lvs 1,586 s, drc 1,755 s). From its report: setup
+0.137 ns (slow, func; ``u_solver.slot_solve_0`` to
``u_solver.level_0[10]``), hold +0.019 ns (fast; ``u_input.chip3_wdata[31]``
to ``u_chip3``'s ``A_DIN[31]``), both modes alike; clock pin slew at
typical 82.61 ps; clk_core port skew 0.257 ns at slow (``seq_reset``);
worst slew 2.465 ns against 2.507 ns; worst capacitance 281.3 fF against
300 fF; IR drop 0.063% (VSS) and 0.057% (VDD); power 59.92 mW at typical;
cell area 1,318,679 um2. ``runs/signoff.csv`` is this run's record.

Against run 029, setup gained 0.084 ns (the ECO's fourth round) and hold
is within 1 ps. Sign-off's setup and hold equal those of the ECO's last
extraction (+0.136 ns and +0.019 ns) within 1 ps, so the restore step's
7 rerouted nets did not move them.

Own checks on the same database
-------------------------------

* ``make check-clock-tree`` passes at every corner on both databases.
  Final database: skew over the flops 0.510 ns at slow (1.643 to
  2.153 ns, ``u_corr.field1[19]`` to ``seq_reset``), 0.304 ns at typical,
  0.242 ns at fast; insertion 2.153, 1.412 and 1.032 ns; with the SRAMs
  advanced 0.300 ns, 0.572 ns at slow. Tree database: 0.386 ns and
  2.290 ns at slow, 0.277 ns at typical, 0.238 ns at fast.
* ``make check-rules`` passes every rule: 55 pin-access stubs, the
  longest 1.64 um (``clk_cfg`` at its root), none outside pin access;
  trunk width and spacing (nearest 0.613 um); padding (1,656 cells); the
  reserved Metal5 lines (221,531 shapes clear, the closest 0.320 um where
  0.310 um is needed). Run 029's 6.92 um piece on net16061 is gone; at
  ``u_cg_solver.u_cell_c1``'s CLK pin only the via stack's 0.62 um and
  0.20 um stubs are left::

     pass  trunk wires on Metal4 and Metal5 only, 55 pin-access stubs of at most 2.00 um (0 outside, longest 1.640 um clk_cfg Metal3 (962.780 17.120)-(964.420 17.320), first outside )

* Outline (standard cells at 47.80% of the core outside the macros), EM
  (worst 0.0903 of 1 mA/um, VSS Metal1) and TopMetal2 pass; ``make
  scan-sim`` passes (8 chains, 8,672 flops); ``make four-state`` passes
  (11 control outputs known in all 64 cycles).
* ``make area-report``: 1,318,679 um2, +32.6%: scan replacement 12.7%,
  tie cells 7.0%, repair buffers 5.3% (6,497), clock tree 4.9% (2,282),
  hold cells 2.3% (1,410), antenna diodes 0.3% (502).

``make handoff`` wrote every view; the abstract check and the rule
report pass. Pictures: ``runs/030_routing.png`` and
``runs/030_congestion.png`` (``make pictures RUN=030`` in run 030's
clone).

During the run: fanout trees (trials tr12 to tr15)
--------------------------------------------------

Run 024's ECO diverged on ``u_solver.write_symbol``'s chain of
``sg13g2_buf_1`` buffers, and the cause of such chains was open. They are
the resize step's fanout repair. Its ``repair_design`` found 1,180 fanout
violations (the fanout limit of 8) and inserted 6,307 buffers in 1,352
nets (runs 029 and 030 alike)::

   [INFO RSZ-0035] Found 1180 fanout violations.
   [INFO RSZ-0038] Inserted 6307 buffers in 1352 nets.

Almost all of them are ``sg13g2_buf_1``, however far apart the loads
lie, because no limit forces a larger buffer: the flow gives the repair
no slew or capacitance margin, and a ``sg13g2_buf_1`` with eight loads
over 1,700 um stays within Liberty's 2.507 ns and 0.3 pF. Timing repair
then sizes only the paths that fail, so a tree is left as built while its
paths meet. In run 024 such a path failed after routing, and the ECO's
repair made it worse round by round. That the fanout repair picks
the smallest buffer and sizes it only on a violation is inferred from the
results; the OpenROAD source is not on this machine.

We placed run 029's ``3_2_place_iop.odb`` again with
``runs/trials/fanout_placement.tcl`` (4 threads, to detailed placement,
slow corner, placement parasitics, ideal clocks). Trial tr12 is the flow's
own placement and repair and gives run 029's figures exactly. Gain
buffering is ``repair_design -pre_placement`` ahead of global placement
(``-buffer_gain`` is refused by this build, EST-0104); the margins are
``-slew_margin 60 -cap_margin 50`` in the resize step.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup WNS (ns)
     - TNS (ns)
     - Area with macros (um2)
     - Repair buffers buf_1, buf_2, buf_4, buf_8
   * - tr12
     - none (the flow)
     - -3.79
     - -791.50
     - 2,159,519
     - 6,064, 30, 29, 184
   * - tr13
     - margins
     - -3.26
     - -228.51
     - 2,175,538
     - 6,027, 191, 723, 320
   * - tr14
     - gain buffering
     - -2.49
     - -66.31
     - 2,202,839
     - 1,013, 1,073, 2,758, 1,598
   * - tr15
     - both
     - -0.49
     - -1.53
     - 2,216,865
     - 1,031, 1,119, 3,560, 1,636

With both, the worst path through ``u_solver.write_symbol`` has 3.497 ns
of slack at placement (tr12: 0.947 ns, through three ``sg13g2_buf_1``
with 0.6 to 1.0 ns slews), at 2.7% more area. The trials stop at
detailed placement: the tree, routing, the ECO and sign-off were not run
on them, so their effect on the final slack, on hold and on congestion is
unknown here; trial tr16 below carried the change further.

Trial tr16 (the same change in the flow, after the run)
-------------------------------------------------------

``runs/trials/tr16_gain_buffering.patch`` puts gain buffering into the
global placement step's first hook and the margins into the resize step,
and was run from run 030's ``3_2_place_iop.odb`` (a copy of its build
folder) with ``make place``, ``cts`` and ``global-route`` on 8 threads.
The gain buffering inserted 6,194 buffers in 5,404 nets, and the resize
step then 1,003 more.

.. list-table::
   :header-rows: 1

   * - After the tree
     - Run 030
     - tr16
   * - Setup, worst (ns)
     - -0.07
     - +0.02
   * - Hold, worst (ns)
     - +0.05
     - +0.05
   * - Hold buffers inserted
     - 326
     - 1,121
   * - Estimated wire length (um)
     - 3,460,650
     - 4,449,180
   * - Global route, extra iterations for overflow
     - 6, then clean
     - 30 without clearing it, then another round

The trees of larger buffers gave 0.09 ns of setup after the tree, but the
placement came out with 29% more wire, hold repair took over three times
the buffers, and the first global route did not clear its overflow in 30
extra iterations (it disabled one net's non-default rule and started
again). The trial was stopped there, so routing and sign-off were not
reached. The change is not taken into the flow: the fanout trees stay as
the resize step builds them, and the ECO repairs what fails after routing
(run 030: four rounds).
