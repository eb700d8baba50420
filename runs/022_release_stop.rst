Run 022: release-bar run at 528174f, stopped in the ECO
=======================================================

Run 022 is ``make signoff RELEASE=1`` in a clean clone made at commit
528174f, on 8 threads, started at 19:44. Its flow is run 021's with one
change: no scan chain starts on a register wired to an SRAM pin (2f0008f,
specification, Scan and clock gating), which took chains 0, 1, 2, 4 and 5
off their SRAM registers::

   [INFO FLW-1007] Scan chain 4 starts on u_solver.g_lane\[1\].own_file\[2\]\[4\]$_DFFE_PP_, not on an SRAM register.

It stopped at 21:10 in the first round of the ECO, in the route step, so
it gave no final database, no GDS and no sign-off verdict::

   ECO ROUND 1
   [INFO FLW-0975] ECO: setup -0.335 ns, hold -0.279 ns, 6 slew and 1 capacitance violations.
   [INFO RSZ-0059] Removed 2 buffers.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 113 hold buffers.
   [INFO FLW-0970] ECO: 752 new, resized or moved cells, 1217 nets changed or on them, 1006 wires removed.
   [INFO DRT-0198] Complete detail routing.
   [ERROR FLW-0984] ECO: 1 nets without wires after detailed routing, first net17326.

The router reported no violation (5,161 in its first iteration, 0 in its
last), and the ECO's own check (``flow/eco_routed.tcl``) found one signal
net, ``net17326``, a net that the round's repair made, with two or more
pins and no wire, and stopped the flow as it must.

The round was then run again on run 022's first ECO database
(``eco_1/routed.odb``) with ``scripts/eco_trial.tcl`` and ``ECO_ROUNDS=1``.
Trial t22 repeated it exactly (752 cells, 1,217 nets, the same stop on the
same net) and wrote the database at the stop::

   UNROUTED net17326 sig SIGNAL special 0 wire NULL
     fanout17333 sg13g2_buf_1 A 1 2007362 1064275 PLACED
     fanout17332 sg13g2_buf_2 A 1 2006907 1041180 PLACED
     fanout12469 sg13g2_buf_1 A 1 1877762 1082765 PLACED
     max_cap17336 sg13g2_buf_8 X 1 1192841 444039 PLACED

``max_cap17336``, a buffer that ``repair_design`` added for capacitance,
drives three fanout buffers above ``u_sym``, two of them new in the same
round. Of the database's 88,278 nets it is the only one without global
route guides, so the detailed route never saw it. Taking the driver's pin
off and putting it back before a second incremental global route did not
route it (trial t22b: FLW-1009, the new check, stopped the round); the
same pins moved to a new net were routed at once (trial t22x, 22 guides).
Commit 08dfdc5 makes the ECO do that after each incremental global route
(specification, ECO), and trial t22c then routed the round with no net
left without a wire::

   [WARNING FLW-1008] ECO: 1 nets without guides after the incremental global route, first net17326; routed again.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0970] ECO: 84 new, resized or moved cells, 48 nets changed or on them, 0 wires removed.

Read from a stored database, the trials lose the port nets' first points
(specification, ECO), so their later extractions are not flow results; no
full run has used 08dfdc5 yet.

The run before the ECO, against run 021:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 021 (2dabc75)
     - Run 022 (528174f)
   * - tree step, slack after repair (placement estimates)
     - -0.06 ns setup, +0.05 ns hold
     - -0.00 ns setup, +0.05 ns hold
   * - global route, slack on its estimates
     - -1.00 ns setup, -0.26 ns hold, no overflow
     - -1.60 ns setup, -0.51 ns hold, no overflow
   * - detailed route, violations
     - 16,068 first iteration, 0 last
     - 16,445 first iteration, 0 last
   * - ECO round 1 extraction
     - -0.732 ns setup, -0.182 ns hold, 11 slew, 3 capacitance
     - -0.335 ns setup, -0.279 ns hold, 6 slew, 1 capacitance

Whether the port skew of ``u_fact1.rdata[8]`` closes with 2f0008f is
therefore not shown; its row is back in ``signoff/pending`` with run 021's
figure. Release 1.0 is run 021's commit, 2dabc75 (README).
