Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 001
     - 47b30c9
     - synthesis, LANES 2, 3 and 4
     -
     -
     -
     -
     -
     - 930,188 (LANES 2)
   * - 002
     - 315a68e
     - detailed placement
     - -8.51
     - -3,883
     - -0.68
     - not routed
     - not run
     - 930,188
   * - 003
     - 4286e27
     - detailed placement
     - -4.62
     - -1,223
     - -0.68
     - not routed
     - not run
     - 955,701
   * - 004
     - 0dcc67e
     - detailed placement, CI checks
     - -3.35
     - -1,529
     - -0.68
     - not routed
     - not run
     - 978,758
   * - 005
     - c987ca4
     - detailed placement, CI checks
     - -3.58
     - -321
     - -0.68
     - not routed
     - not run
     - 985,637
   * - 006
     - 6801df9
     - detailed placement, CI checks
     - -2.53 (-0.06 repaired)
     - -246
     - -0.68
     - not routed
     - not run
     - 996,169
   * - 007
     - 6801df9
     - GDS, sign-off of timing and layout
     - -5.06 (routed, extracted)
     - -162
     - -3.02 (slow)
     - 0
     - 0
     - 1,300,700 (routed)
   * - 008
     - f586739
     - GDS, sign-off in both modes (SIGNOFF FAIL)
     - -5.374
     - -314.6
     - -3.297 (slow)
     - 105
     - 0
     - 1,311,801 (routed)
   * - 009
     - 29e468b
     - GDS, sign-off in both modes (SIGNOFF FAIL)
     - -1.136
     - -18.06
     - -0.295 (slow)
     - 0
     - 0
     - 1,304,341 (routed)
   * - 010
     - 27051b7
     - GDS, sign-off in both modes (groups listed in its record)
     - -1.174
     - -20.35
     - -0.225 (slow)
     - 0
     - 0
     - 1,302,851 (routed)
   * - 011
     - 2ecaff7
     - ECO on run 009: repair, detailed routing stopped in iteration 2
     - +0.050 (in memory)
     -
     - +0.049 (in memory)
     - 0
     - 3,917 (iteration 1)
     - not finished
   * - 012
     - addbc34
     - GDS, sign-off of the flow's database in both modes (SIGNOFF FAIL,
       25 groups passed, drc and lvs among them)
     - -0.328
     - -0.661
     - -0.008 (fast)
     - 0
     - 0
     - 1,305,787 (routed)
   * - 012 ECO
     - 35311b0
     - ECO on run 012's database, whole level routed again; not signed
       off (the ECO's own extraction, as sign-off's)
     - -0.46
     - -1.34
     - +0.02
     - 0
     - 0
     - not reported
   * - 013
     - 21323cf, c9a1f73 from the route step
     - route step with the ECO in the router's session; the router crashed
       in the ECO's third round, no database (figures: that round's
       extraction, as sign-off's)
     - -1.032
     - -6.89
     - +0.046
     - 0
     - 0
     - not reported
   * - r13f
     - bfe7c7f
     - trial: route step with the changed ECO from run 013's global route,
       fill and GDS (figures: the ECO's last extraction, as sign-off's)
     - +0.022
     - 0
     - +0.044
     - 0
     - 0
     - not reported
   * - 014
     - 241ab22
     - GDS, the ECO and sign-off of its database in both modes (SIGNOFF
       FAIL: antenna; setup and capacitance open; drc, lvs and 23 other
       groups passed), ``--record``
     - -0.037
     - -0.037
     - +0.043
     - 0
     - 0
     - 1,305,504 (routed)
   * - 015
     - 6ca6e59, fa67184 from the route step's ECO
     - route step: trunks routed first (no piece off Metal4 and Metal5
       outside pin access after detailed routing); stopped at the ECO's
       first extraction, whose SPEF had the clock port nets without
       connections
     - not reached
     - not reached
     - not reached
     - 0
     - 0
     - not reported
   * - 016
     - a616469
     - release run (``make signoff RELEASE=1``); stopped in the ECO's
       first round on EST-0104 after its antenna repair; sign-off not
       reached
     - not reached
     - not reached
     - not reached
     - 0
     - 0
     - not reported
   * - 017
     - c402fc9
     - release run (``make signoff RELEASE=1``); the ECO ran its three
       rounds and antenna rounds, then the route step stopped on 127 nets
       without wires; sign-off not reached
     - not reached
     - not reached
     - not reached
     - 0
     - 0
     - not reported
   * - 018
     - 8a69a5b
     - ``make signoff`` (``--record``), the ECO's antenna rounds in routes
       of their own; sign-off, own checks and hand-off views reached;
       SIGNOFF FAIL (one open on the clk_core trunk, setup on
       ``sym_data``)
     - -0.148
     - -0.547
     - +0.049
     - 0
     - 0
     - 1,305,000 (routed)
   * - 019
     - 2d4c337
     - ``make signoff`` with the output registers fixed at the east pins;
       stopped in the global route step on GRT-0183 (a repair buffer
       outside the core, on a route between the die edge and ``u_fact1``)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reported
   * - 020
     - 2491219 (clone of 4d88912)
     - ``make signoff`` (``--record``), output registers at the east pins,
       no routes beside the macros; GDS, the ECO and sign-off (SIGNOFF
       FAIL: 6 slew pins, one port register's skew, stale pending rows;
       drc, lvs, routing and 21 other groups pass)
     - +0.122
     - 0
     - +0.051
     - 0
     - 0
     - 1,307,500 (routed)
   * - 021
     - 2dabc75
     - ``make signoff RELEASE=1``, the ECO's slew repair; GDS, the ECO and
       sign-off with the release bars (SIGNOFF FAIL: one port register's
       skew, open in the pending list, and the slew row with nothing left
       under it; drc, lvs, routing and 24 other groups pass)
     - +0.031
     - 0
     - +0.014
     - 0
     - 0
     - 1,307,264 (routed)
   * - 022
     - 528174f
     - ``make signoff RELEASE=1``, no scan chain starts on an SRAM register;
       stopped in the ECO's first round (FLW-0984: one net of the repair
       without a wire after the detailed route); no GDS, no sign-off
     - -0.335 (ECO round 1)
     -
     - -0.279 (ECO round 1)
     - 0
     - 0 (ECO round 1)
     - not reported
   * - 023
     - 3c34f51
     - ``make signoff RELEASE=1``, the ECO's unguided net routed again; GDS,
       the ECO and sign-off with the release bars (SIGNOFF FAIL: one
       register clock pin over the typical slew limit, and the port-skew
       row with nothing left under it; 28 groups pass)
     - +0.059
     - 0
     - +0.036
     - 0
     - 0
     - 1,309,667 (routed)
   * - 024
     - e2e51cc
     - ``make signoff RELEASE=1``, six clock taps, the balance on Metal4's
       figures, trunk pins under their runs; global route -1.07 ns, skew
       0.544 ns before the ECO; the ECO diverged (setup -0.645, -0.945,
       -1.911 ns) and the router crashed in round 3; no GDS, no sign-off
     - -1.911 (ECO round 3)
     -
     - +0.029 (ECO round 3)
     - 0
     - 0 (before the ECO)
     - not reported
   * - 025
     - 5141105
     - ``make signoff RELEASE=1``, and the gate copies across SRAM rows;
       global route -0.88 ns; the ECO closed in three rounds; trunk rule
       met, skew over flops 0.612 ns at slow on the final database
       (own check fails); ``--release`` ended before drc reported, then
       ``make signoff-checks`` with ``--record`` on the same database:
       SIGNOFF PASS, 28 groups (runs/025_clock_trees.rst)
     - +0.107 (sign-off)
     - 0
     - +0.021 (sign-off)
     - 0
     - 0
     - 1,317,024 (routed)
   * - 026
     - 39e1584
     - ``make signoff`` (``--record``) from a clean checkout, the copies'
       800 um bound; the ECO closed in three rounds; SIGNOFF PASS, 28
       groups; own checks fail on the clock skew (0.618 ns at slow) and
       one 4.04 um Metal3 trunk piece (runs/026_copy_bound.rst)
     - +0.114 (sign-off)
     - 0
     - +0.026 (sign-off)
     - 0
     - 0
     - 1,318,307 (routed)
   * - 027
     - c3bad0d
     - ``make signoff`` (``--record``) from a clean checkout with the ECO's
       clock trim; the ECO closed in three rounds; SIGNOFF PASS, 28
       groups; the clock tree check passes at every corner (0.524 ns at
       slow); the own rule check fails on run 026's 4.04 um Metal3 trunk
       piece (runs/027_clock_trim.rst)
     - +0.075 (sign-off)
     - 0
     - +0.025 (sign-off)
     - 0
     - 0
     - 1,318,214 (routed)
   * - 028
     - ba19f00
     - ``make signoff`` from a clean checkout with the jog rule of 82b0bac;
       stopped at the start of its route step, since 201f080's trunk
       restore was ready (runs/029_trunk_restore.rst)
     -
     -
     -
     -
     -
     -
   * - 029
     - 201f080
     - ``make signoff`` (``--record``) from a clean checkout with the jog
       rule and the trunk restore inside the route step's session; the
       ECO closed in three rounds; SIGNOFF PASS, 28 groups; the clock tree
       check passes at every corner (0.516 ns at slow); the own rule check
       fails on a 6.92 um Metal3 piece of net16061, which the restore did
       not keep off in that session (runs/029_trunk_restore.rst)
     - +0.053 (sign-off)
     - 0
     - +0.020 (sign-off)
     - 0
     - 0
     - 1,318,673 (routed)
   * - 030
     - 9e433bf
     - ``make signoff`` (``--record``) from a clean checkout with the trunk
       restore in a step of its own before the fill; the ECO closed in
       four rounds; SIGNOFF PASS, 28 groups, and every own check passes
       on the same final database (clock tree 0.510 ns at slow; the trunk
       rule met after the step restored net16061); signoff/pending empty
       (runs/030_restore_step.rst)
     - +0.137 (sign-off)
     - 0
     - +0.019 (sign-off)
     - 0
     - 0
     - 1,318,679 (routed)
   * - 031
     - 01bb8e0
     - ``make signoff`` from a clean checkout with the skid buffer's
       parameter sets; the route step ended in the router's pin access
       (signal 11) in the ECO's first round after the clock trim, in three
       tries and in trial tr18 (one trimmed buffer)
       (runs/031_skid_set.rst)
     - -1.562 (ECO's first extraction)
     -
     - -0.155 (ECO's first extraction)
     - 0
     - 0 (main route)
     - 999,237 (synthesis)
   * - 031b
     - c6e995c
     - the flow of run 031 from synthesis with ``ECO_TRIM=0``: the ECO
       ended at -0.388 ns after three rounds, and the route step stopped on
       an antenna diode on a trunk net (FLW-0992); no sign-off
       (runs/031_skid_set.rst)
     - -0.388 (ECO's last extraction)
     - -1.03
     - +0.049 (ECO's last extraction)
     - 0
     - 0 (ECO's last route)
     - 999,237 (synthesis)
   * - 032
     - 5ac0223
     - ``make signoff`` from a clean checkout with the ECO's extracted
       read-back; SIGNOFF FAIL: the restore step left ``net16138`` open,
       setup -0.146 ns, clock pin slew 230 ps; the clock tree check fails
       at slow on the final database (0.684 ns)
       (runs/032_tap_distance.rst)
     - -0.146
     - -0.23
     - +0.020
     - 0
     - 0 (drc group passed; ``net16138`` open)
     - 1,329,854 (final)
   * - 033
     - 7dcb5f8
     - ``make signoff`` from a clean checkout with the trunk patches;
       stopped in the first ECO round, since its trees (those of run 032)
       could not pass the clock check (runs/032_tap_distance.rst)
     - -1.617 (ECO's first extraction)
     -
     - -0.163 (ECO's first extraction)
     - 0
     - 0 (main route)
     - 999,237 (synthesis)
   * - 034
     - ab50a7f
     - ``make signoff`` from a clean checkout with the taps on the clock
       wire's distance: skew over the flops 0.434 ns at slow on the ECO's
       first extraction (run 032: 0.684 ns on its final database); the
       round's detailed route ended in the router's pin access (signal 11)
       with no trim (runs/034_tap_distance_run.rst)
     - -1.512 (ECO's first extraction)
     -
     - -0.073 (ECO's first extraction)
     - 0
     - 0 (main route)
     - 999,237 (synthesis)
   * - 035
     - 641d9c5 to a77b69a
     - ``make signoff`` from a clean checkout, going on from the changed
       stage after each fix: the ECO out of the route step's session, its
       routes in sessions of their own with the trunks held, whole global
       routes; SIGNOFF PASS, but the clock tree check (0.719 ns at slow
       with the SRAMs) and the trunk rule (one piece) fail
       (runs/035_eco_sessions.rst)
     - +0.077
     - 0
     - +0.020
     - 0
     - 0
     - 1,321,671 (final)
   * - 036
     - 7e2913b to a41bf15
     - ``make clean-flow`` and ``make flow-full`` from a clean checkout,
       going on from the changed stage after each fix: the SRAM clocks
       balanced and trimmed to the clock check's measure (tree database
       0.406 ns at slow with the SRAMs, every corner passing), a trimmed
       buffer's output left unconnected after the first ECO route stopped
       with DRT-0222; stopped in the ECO's second round
       (runs/036_sram_balance.rst)
     - -1.742 (ECO's first extraction)
     -
     - -0.328 (ECO's first extraction)
     - 0
     - 0 (main route)
     - 999,237 (synthesis)
   * - 037
     - b7124d1 to 6e2665d
     - ``make signoff`` from a clean checkout; the ECO's timing repair on
       placement estimates (f0bba71) took round 3 past the stop of
       b7124d1, five rounds to +0.124 / +0.054 ns; the fill step again
       at 6e2665d from the ECO's final database, since the restore step
       took out the tree's dummy loads; clock tree check passes (0.435 ns
       at slow), check-rules fails on two items, no GDS and no sign-off
       (runs/037_routed_repair.rst)
     - +0.124 (ECO's last extraction)
     -
     - +0.054 (ECO's last extraction)
     - 0
     - 1 (each ECO route: ``net10955`` on a reserved Metal5 line)
     - 1,319,931 (final)
   * - 038
     - d92cabe
     - ``make signoff`` from a clean checkout; Metal5 obstructions over the
       SRAMs, reserved-line test after every route, trunk tests on boxes;
       ECO in three rounds, every route 0 violations; SIGNOFF PASS;
       clock tree, check-rules, EM, TopMetal2 pass
       (runs/038_route_rules.rst)
     - +0.102
     -
     - +0.046
     - 0
     - 0
     - 1,320,800 (sign-off)

Up to run 006, slack is at the slow corner (setup) and the fast corner
(hold), placed with estimated wires and ideal clocks, before timing repair.
The repaired figure of run 006 has the worst path repaired in memory
(``make place-report``). From run 007 on, slack is sign-off's on the routed
and extracted database, and the DRC column counts the router's violations. Area is the synthesized cell area without the
SRAMs (919,289 um2).
