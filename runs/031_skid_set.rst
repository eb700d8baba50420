Run 031: the skid buffer's parameter sets, and the ECO's pin-access crash
=========================================================================

Runs 031 and 031b lay out the RTL of 01bb8e0, in which each entry of the
input's skid buffer carries the set committed in the cycle after its word
moved at the port, and ``BUSY`` counts ``slot_done`` across the hand-over
to ``pair_busy`` (specification, Changes after freeze). Synthesis gives
68,862 logic cells, 8,720 flops and 999,237 um2 (run 031); the outline is
kept. Neither run gives a signed-off layout: the block is signed off at run
030 (9e433bf), whose RTL is the one before 01bb8e0.

Run 031: the route step ends in the router's pin access
--------------------------------------------------------

``make signoff`` in a clean clone of 01bb8e0, on 8 threads, from 15:19,
with an empty build folder. Synthesis, floorplan, placement, the trees and
global route ran as in run 030 (global route: 9 extra iterations for
overflow, then clean; setup -2.14 ns and hold -0.28 ns on its estimates;
after the tree +0.00 / +0.05 ns). The main route converged (17,432, 2,802,
1,978, 13, then 0 violations), the trunk route routed 5 trunk nets with no
jog over 2.0 um, and the router's antenna round followed. The ECO's first
extraction read::

   ECO ROUND 1
   [INFO FLW-0975] ECO: setup -1.562 ns, hold -0.155 ns, 26 slew and 11 capacitance violations.
   [INFO FLW-1024] ECO clock trim: clk_core flops from 1.863 to 2.831 ns, spread 0.968 ns (target 0.50), latest on the tree of clk_core_r2_tap.
   [INFO FLW-1026] ECO clock trim: clk_core_r2_tap_delay_216367 removed, the tree of clk_core_r2_tap 0.110 ns earlier.
   [INFO FLW-1026] ECO clock trim: clk_core_r2_tap_delay_116350 removed, the tree of clk_core_r2_tap 0.100 ns earlier.
   [INFO FLW-0970] ECO: 1330 new, resized or moved cells, 2185 nets changed or on them, 1865 wires removed.
   Signal 11 received
    ...
    3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool)
    4# drt::FlexGCWorker::Impl::initPA0(drt::frDesign const*)
    5# drt::FlexPA::genPatternsGC(...)
    6# drt::FlexPA::getEdgeCost(...)
    8# drt::FlexPA::genInstRowPattern(...)

The round's repairs were 106 buffers and 3 resized cells for slew,
capacitance and fanout, 7 slew drivers, 21 resized cells, 3 buffers and 4
pin swaps for setup (-1.334 to +0.109 ns on the round's parasitics), and
190 hold buffers; the legalizer's largest move was 90.3 um.

The route step was run again three times from run 031's global-route
database in the same clone, each on 8 threads:

.. list-table::
   :header-rows: 1

   * - Try
     - Commit
     - Change
     - Result
   * - 2
     - 01bb8e0
     - none
     - the same main route (violation counts equal), the same ECO round,
       the same crash: the crash repeats exactly at a fixed thread count
   * - 3
     - c6e995c
     - the trim removes both nets' wires before it destroys the buffer and
       its output net
     - the same crash (1,864 wires removed, one fewer)
   * - tr18
     - 083a2e3
     - ECO_TRIM_ONE=1: the trim takes at most one buffer from each chain
     - one buffer removed (``clk_core_r2_tap_delay_216367``, 0.110 ns),
       1,469 cells changed, the same crash: removing two buffers of one
       chain is not the cause
   * - tr19
     - dbc31af
     - ECO_TRIM_KEEP=1: both trimmed buffers stay in place, their loads
       moved to the root net and their outputs left unloaded, nothing
       destroyed
     - 1,335 cells changed; pin access completed, and the round's route
       went from 8,557 to 0 violations in five iterations; the second
       extraction read setup -0.634 ns (``u_solver.half_re_low_1[22]``,
       ``u_corr.column_place[8]`` -0.60 ns) and hold +0.041 ns, against
       run 030's -0.129 ns; the trial was stopped in round 2's route

Trial tr17 ran the same first round from the stored pre-ECO database
(``results/eco_1/routed.odb``) in a session of its own
(``scripts/eco_trial.tcl``, 6 threads): the same 1,330 cells, and the
router got through pin access and its first iterations (6,956, 935, 754
violations), then stopped on DRT-0206 (checkConnectivity), as a route from
a stored database does on the port nets (specification, ECO). So the crash
needs the router's state of the route step's own session.

Run 031b: the same flow without the clock trim
----------------------------------------------

``make flow-full``, ``make signoff-checks`` and ``make handoff`` in a clean
clone of c6e995c with ``ECO_TRIM=0``, 8 threads, from 17:07 (the build
folder was a copy of run 031's, and every stage ran again from synthesis,
since the clone's sources were newer). Up to the ECO it equals run 031
(same synthesis, placement, trees and main route; the first extraction
reads the same -1.562 ns). Without the trim the first round routed without
a crash, which points at the trim's edits in the router's session; which
part of them the router cannot take is not read in its code. The ECO then
did not converge::

   ECO ROUND 1: setup -1.562 ns, hold -0.155 ns, 26 slew and 11 capacitance violations.
   ECO ROUND 2: setup -0.697 ns, hold -0.006 ns, 0 slew and 0 capacitance violations.
   ECO ROUND 3: setup -0.934 ns, hold 0.047 ns, 0 slew and 0 capacitance violations.
   ECO ROUND 4: setup -0.388 ns, hold 0.049 ns, 0 slew and 0 capacitance violations.

(the fourth extraction is the one after the last of the three repair
rounds, TNS -1.03 ns). The route step then stopped on the flow's own trunk
guard::

   [ERROR FLW-0992] Trunks: net16139 drives ANTENNA_6 (sg13g2_antennanp).

An antenna diode of the router's antenna round stood on a clk_core trunk
net, which the trunk rule forbids, so the step wrote no routed database
and finish, sign-off, the own checks and the hand-off views did not run.
The router's antenna round put in 372 diodes, and the ECO's antenna rounds
137, 22 and 2.

Round 2's worst paths end at ``u_corr.column_place[8]`` (-0.70 ns),
``u_solver.half_re_low_1[22]`` (-0.53 ns) and
``u_solver.symbol_end_high[8]`` (-0.52 ns), and the round's report still
lists fanout misses on ``wire14419`` and ``wire17853`` (18 loads against 8).

What is open
------------

* The RTL of 01bb8e0 has no signed-off layout. The route step crashes with
  the flow's trim (run 031, with one buffer removed as with two), and
  without it the ECO ends at -0.388 ns and the route step stops on an
  antenna diode on a trunk net (run 031b).
* The pin-access crash: it comes with the trim's edits in the route
  step's session (run 031, tries 2 and 3, tr18), not without the trim (run
  031b), not from the stored database in a session of its own (tr17), and
  not when the trim keeps its buffers instead of destroying them (tr19).
  So the router of the session fails after a cell is destroyed under it.
  Runs 027, 029 and 030 trimmed in the same way without a crash. Run 024's crash
  in its third ECO round came before the trim existed, so the trim is not
  the only edit that brings it. Where in its design the router reads a
  freed object is not known; the stack ends in the design-rule worker that
  pin access builds for each pair of cells in a row.
* Ways left for the next run: the trimmed buffers left in place with their
  outputs unloaded through the route step (tr19 passed the crash point)
  and removed in the restore step's own session, or the trim ahead of the
  main route (on the tree database, whose estimates put the largest tree
  about 0.36 ns later than it is routed, run 026). Neither has run through
  sign-off.
