Run 032: the ECO's extracted read-back, the trunk restore, and trees across the SRAM row
=======================================================================================

Run 032 lays out the RTL of 01bb8e0 with the ECO and restore step of
5ac0223; run 033 repeats it at 7dcb5f8 (the trunk patches of a6213c6 and
8e52d72) and was stopped in its first ECO round. Neither gives a
signed-off layout. The trials tr20 to tr28 test the trunk restore on
stored databases; tr29 and tr30 test the clock changes that run 034 carries
(c000006, 22eb464). Trial databases are never flow results.

Run 032
-------

``make signoff`` in a clean clone of 5ac0223, on 8 threads (taskset 0-7),
from 21:06 to 23:50 on 2026-12-28, with an empty build folder. Up to the
global route it repeats run 031 (9 extra iterations for overflow, then
clean; setup -2.14 ns and hold -0.28 ns on its estimates). The main route
went 17,432, 2,802, 1,978, 13, then 0 violations, and the router's antenna
round left 14 nets over the rule, for the ECO.

The ECO's rounds (the setup repair runs up to three passes, each on the
extracted parasitics read back for the nets whose pins it has not
changed)::

   [INFO FLW-0975] ECO: setup -1.562 ns, hold -0.155 ns, 26 slew and 11 capacitance violations.
   [INFO FLW-1024] ECO clock trim: clk_core flops from 1.863 to 2.831 ns, spread 0.968 ns (target 0.50), latest on the tree of clk_core_r2_tap.
   [INFO FLW-1024] ECO clock trim: predicted spread 0.858 ns, latest on the tree of clk_core_r2_tap.
   [INFO FLW-1024] ECO clock trim: predicted spread 0.770 ns, latest on the tree of u_cg_corr.u_cell.
   [INFO FLW-1026] ECO clock trim: clk_core_r2_tap_delay_216367 taken out of the tree of clk_core_r2_tap, which comes 0.110 ns earlier.
   [INFO FLW-1026] ECO clock trim: clk_core_r2_tap_delay_116350 taken out of the tree of clk_core_r2_tap, which comes 0.100 ns earlier.
   [INFO FLW-1054] ECO: setup pass 1 from -1.334 ns on extracted and estimated parasitics.
   [INFO FLW-1054] ECO: setup pass 2 from -0.602 ns on extracted and estimated parasitics.
   [INFO FLW-1054] ECO: setup pass 3 from -0.196 ns on extracted and estimated parasitics.
   [INFO FLW-0975] ECO: setup -0.754 ns, hold 0.039 ns, 2 slew and 0 capacitance violations.
   [INFO FLW-1054] ECO: setup pass 1 from -0.754 ns on extracted and estimated parasitics.
   [INFO FLW-1054] ECO: setup pass 2 from -0.109 ns on extracted and estimated parasitics.
   [INFO FLW-1054] ECO: setup pass 3 from 0.107 ns on extracted and estimated parasitics.
   [INFO FLW-0975] ECO: setup -0.826 ns, hold 0.051 ns, 0 slew and 0 capacitance violations.
   [INFO FLW-1054] ECO: setup pass 1 from -0.826 ns on extracted and estimated parasitics.
   [INFO FLW-1054] ECO: setup pass 2 from 0.090 ns on extracted and estimated parasitics.
   [INFO FLW-1054] ECO: setup pass 3 from 0.106 ns on extracted and estimated parasitics.
   [INFO FLW-0975] ECO: setup -0.146 ns, hold 0.003 ns, 0 slew and 0 capacitance violations.

The trimmed buffers stayed in place unloaded, and every round routed (round
1: 8,529 violations to 0; antenna rounds 59, 8 and 2 nets). The read-back
did not bring the routed rounds closer than run 031b's (-1.562, -0.697,
-0.934, -0.388 ns): each route moved the repaired paths by 0.25 to 0.9 ns.
The third repair, 23 cells timed at +0.106 ns, ended at -0.146 ns
(``u_solver.difference[0][0]`` to ``u_solver.compare_exceed``, two
endpoints) with no round left; ab50a7f allows up to five rounds.

The route step left three trunks off their layers (FLW-1048:
``clk_core_trunk`` Metal3 5.28 um at (520.32, 247.80), ``net16139`` Metal3
10.08 um at (1394.88, 453.18), ``net16138`` Metal3 0.48 um at (1426.56,
1057.56)) and an antenna diode on ``net16139`` (FLW-1050, ``ANTENNA_6``).
The restore step of 5ac0223 took out ``ANTENNA_6`` and both trimmed
buffers, restored the three trunks and routed 8 nets again, but its route
took ``net16139`` and ``net16138`` up again (FLW-1047) and left
``net16138`` open.

Sign-off (``signoff`` 1.6d): SIGNOFF FAIL, 23 groups passed; failed:

* routing: ``net16138`` open (``clk_core_r1_tap/A`` does not reach
  ``max_length16148/X``), two Metal5 Min_Area markers on it;
* lvs: ``net16138`` in 3 pieces; parasitics: ``net16138`` partial at every
  corner;
* slack: setup -0.146 ns (func, slow), 2 of 18,314 endpoints;
* clocks: clock pin slew 230.13 ps at typical (limit 150) at
  ``u_sym.rdata[46]``, 4 pins over, in both modes.

Hold +0.020 ns, power 61.913 mW, cell area 1,329,854 um2, wire
4,188,824 um. Own checks on the final database: outline, EM, TopMetal2,
scan-sim (8 chains, 8,720 flops) and four-state (11 outputs, 64 cycles)
pass; check-rules fails only the trunk layers (61 pin-access stubs, 9
outside, longest 197.18 um of Metal2 on ``net16138`` through the gap
between ``u_gram`` and ``u_sym``); the clock tree check passes on the tree
database at every corner (0.421 ns at slow) and on the final database at
fast (0.431 ns) and typical (0.511 ns), and fails at slow: 0.684 ns, from
``u_input.skid_head_set[13]`` (1.699 ns) to ``u_gram.rdata[25]``
(2.383 ns). The hand-off's rule report fails with check-rules.

Trunk restore trials (tr20 to tr28)
-----------------------------------

On copies of trial tr19's second ECO database (run 031), in sessions of
their own:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - tr20
     - the restore step of 5ac0223
     - three trunks restored (``clk_core_trunk``, ``net16139``,
       ``net16138``), 102 violations after the first pass; the route took
       ``net16139`` and ``net16138`` up again (FLW-1047)
   * - tr22, tr23
     - nets within 1.0 and 3.0 um of the added shapes routed again
     - the same (tr23: 84 nets routed again)
   * - tr24
     - cells taken out before ``global_route -start_incremental``
     - 18 violations after the first pass; both trunks still taken up. The
       router flags same-net Metal Spacing at the trunks' 0.40 um Metal4
       jogs across their layer (``net16138`` at ``clk_core_r5_tap``'s pin,
       (1426.66-1426.94, 1052.74-1053.14); ``net16139`` at (1556.26-1556.54,
       489.4-489.8))
   * - tr25
     - a first form of patches on those jogs
     - ``net16139`` kept, ``net16138`` taken up
   * - tr26
     - a6213c6: each 0.40 um trunk segment across its layer written with a
       rect patch of the same metal
     - all three trunks kept, 16 violations to 0 in four passes, 4 nets
       over the antenna rule (over it already in the ECO's database);
       ``make check-rules`` passes (53 stubs, longest 1.88 um; padding
       1,650 cells; 222,783 Metal5 shapes clear)

On run 032's global-route database, trial tr27 (the main route and the
router's antenna round on 6 threads, with the patches before the main
route of 8e52d72) left only ``net16139`` off its layers, near its driver
(Metal2 up to 22.68 um at x 1071.84 um), with no diode on a trunk, where
run 032's own route had ``net16139`` (two places) and ``net16138`` off
their layers and a diode on ``net16139``. Trial tr28 (the restore of
8e52d72 on tr27's database) restored and kept ``net16139`` and routed 2
nets again; it ran no antenna rounds, and 19 nets were over the antenna
rule afterwards.

Run 033
-------

``make signoff`` in a clean clone of 7dcb5f8, 8 threads, from 03:59 on
2026-12-29. The main route went 17,430, 2,800, 1,976, 13, then 0, and the
antenna round left 18 nets. The first ECO extraction read -1.617 ns /
-0.163 ns; the trim took out ``clk_core_r2_tap_delay_216367`` (0.110 ns),
``clk_core_r2_tap_delay_116350`` (0.100 ns) and
``clk_core_r1_tap_delay_316381`` (0.102 ns), predicting 0.928 to 0.729 ns
of spread. The run was stopped at 05:04 during the first round's antenna
route, to give its cores to run 034: the tree database of this placement
could not pass the clock check (below).

Clock skew: trees across the SRAM row
-------------------------------------

Read with ``runs/trials/clock_arrivals.tcl`` on run 032's tree database
(placement estimates, clock nets at Metal4's figures), its global-route
database (global-route estimates) and its final database (the final SPEF),
all at slow with derates out:

.. list-table::
   :header-rows: 1

   * - Tree
     - Tree database: root / min / max, ns
     - Final database: root / min / max, ns
   * - ``clk_core_r1_tap``
     - 0.953 / 2.071 / 2.323
     - 0.657 / 1.706 / 2.269
   * - ``clk_core_r2_tap``
     - 1.098 / 2.088 / 2.322
     - 1.115 / 1.915 / 2.383
   * - ``clk_core_r5_tap``
     - 0.910 / 1.945 / 2.182
     - 0.739 / 1.696 / 1.958
   * - ``u_cg_solver.u_cell``
     - 0.845 / 1.960 / 2.256
     - 0.739 / 1.735 / 2.136
   * - ``u_cg_corr.u_cell``
     - 1.119 / 2.001 / 2.366
     - 1.165 / 2.009 / 2.350

Two errors of the tree step's estimate stand out:

* Inside ``clk_core_r1_tap``'s and ``clk_core_r2_tap``'s trees the late
  branches came 0.24 ns later against their roots than estimated. Their
  latest flops (``u_sym.rdata[33]``, ``u_gram.rdata[25]`` and ``[29]``)
  lie below the ``u_gram``/``u_sym`` row at the macros' pins and hung on
  leaf nets driven from above it: ``clknet_5_3__leaf_clk_core_r1_leaves_regs``
  had 64.6 fF on the estimate and 234.9 fF routed (1,673 um of wire, 948 um
  on Metal4 and 690 um on Metal5, for four loads), and the far buffer
  below it saw a slew of 0.426 ns. The macros block Metal1 to Metal4, so
  no vertical wire crosses the row; the wire runs round a macro's end or
  through the 60 um gap between the two macros.
  ``runs/trials/clock_crossings.tcl`` counts 22 clock nets of the tree
  database with loads across the row, 192 to 696 um round a macro: 21 of
  ``clk_core_r1_tap``'s, ``clk_core_r2_tap``'s and ``clk_core_r5_tap``'s
  trees, and the trunk net ``net16137``. The spreads inside those trees went
  from 0.253 and 0.234 ns to 0.563 and 0.468 ns, and the four pins over the
  clock slew limit at sign-off are on such branches.
* The taps far along the trunk came 0.11 to 0.30 ns earlier than
  estimated (the roots above); the balance reads the 0.40 um trunk at
  Metal4's figures for one track. The latest trees then were
  ``u_cg_corr.u_cell``'s, which has no delay buffer for the trim to take
  out, and the earliest those far along the trunk.

c000006 (trial tr29) answers the first: the taps' k-means takes the clock
wire's distance round the row. 22eb464 (trial tr30) answers the second: the
ECO's trim may also add a buffer at the earliest tree's root.

Trial tr29: taps on the clock wire's distance
---------------------------------------------

``make do-cts`` and ``do-5_1_grt`` from run 033's ``3_place.odb``, 3
threads. The first form (``runs/trials/tr29_tap_rows.patch``: after the
straight k-means, each region's sinks across the row from its median row
get taps of their own) made nine taps (37, 63 and 11 sinks split off); its
global route needed 22 extra iterations, and the gap between the macros
filled so that ``clknet_6_34__leaf_corr_clk`` ran round ``u_sym``'s east
end (3,845 um of guides against 821 um in run 032) and ``u_cg_corr``'s tree
spread over 0.869 ns on global-route estimates.

The second form, c000006 (the k-means distance adds the way round the row),
keeps six taps: ``clk_core_r0_tap`` to ``r5_tap`` for 65, 113, 293, 111,
199 and 143 sinks, ``r3`` and ``r5`` below the row. On its tree database
only the trunk nets ``net16137`` and ``net16138`` cross the row (21 tree
nets and one trunk net before). The tree spreads are 0.008 to 0.365 ns on placement estimates and
0.009 to 0.367 ns on global-route estimates; the skew over the flops on
global-route estimates is 0.481 ns (1.806 to 2.287 ns), against 0.94 ns
(1.832 to 2.771 ns) on run 032's global-route database. The global route
took 11 extra iterations and 5,561,323 um (run 032: 9 and 5,671,015 um).
Setup on its estimates is -2.52 ns (run 032: -2.14 ns), on
``u_solver.half_re_high_1[21]``; hold -0.06 ns.

Trial tr30: the lift
--------------------

``scripts/eco_trial.tcl`` with one round on run 032's first ECO database
(its main route), 4 threads, with 22eb464's trim changed for the trial only
so that its first step lifts the earliest tree. The predictions ran
0.968, 0.967 (the forced lift of ``clk_core_r1_tap``), 0.857, 0.770
(the two trims of run 032), 0.719 (a lift of ``clk_core_r5_tap``) and
0.671 ns (a lift of ``u_cg_solver.u_cell``); without the forced step the
trim stops at 0.770 ns on this database, since ``clk_core_r1_tap``'s own
spread keeps a lift from narrowing it. Each lift put a ``sg13g2_buf_8``
between the root and its loads; the legalizer moved it one row from the
root, which is FIRM, and the root's input net kept its wires (checked on
the stored database in a session of its own). The round's route then
stopped with DRT-0206 on ``net16138``, whose pins at
``u_cg_solver.u_cell_c1`` and ``clk_core_r1_tap`` its wires did not reach;
the trial reads the routed database from a file, as the trials' notes
warn, and the cause was not established. The lift's effect on extracted
arrivals is therefore not measured here; run 034 is the first to carry it.
