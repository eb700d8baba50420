Run 016: release run, stopped in the ECO's first round
======================================================

Run 016 is ``make signoff RELEASE=1`` in a clean clone at commit a616469:
run 014's flow with the trunks routed first (run 015), far registers moved
to a leaf of their own tree or given one buffer, three ECO rounds, and the
antenna repair inside each ECO round, ahead of its timing repair.

It stopped in the route step, in the ECO's first round, right after the
antenna repair had put in its diodes::

   [INFO FLW-0975] ECO: setup -0.853 ns, hold -0.046 ns, 25 slew and 10 capacitance violations.
   [INFO GRT-0012] Found 13 antenna violations.
   [ERROR EST-0104] inconsistent parasitics state
   Error: detail_route.tcl, 73 EST-0104

The error came from ``repair_design``, the first command after the
antenna repair that reads parasitics. Trial tg4 (run 015's tree database
with the same ECO, six threads) had stopped at the same place 20 minutes
earlier. The antenna repair now follows the round's timing repair and
legalization (commit c402fc9); sign-off did not run.

Trial tg5 ran one round in that new order on trial tg4's first routed
database and its extraction, in a session of its own: ``repair_design``
(116 buffers, 5 resized), the capacitance upsizing (3 drivers),
legalization, the antenna repair (28 nets, 75 diodes), legalization
again, and the incremental global route of 741 nets, without an error.
It left out ``repair_timing``, which in a session read from a stored
database stopped on GRT-0703 (a pin without a global-route segment);
run 014's rounds ran it in the router's own session. The trial did not
route.

What the run showed before it stopped:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 014
     - Run 016
   * - far registers (over 100 um from their clock driver)
     - behind chains of ``clock_far`` buffers
     - 10 moved to a leaf of their own tree, 11 behind one buffer
   * - ``make check-clock-tree`` on the tree database
     - slow: insertion 2.475 ns, skew 0.624 ns (fail)
     - slow 2.339 / 0.483 ns, typical 1.691 / 0.392 ns, fast 1.307 /
       0.348 ns (insertion / skew; pass at all three)
   * - trunk buffers mirrored
     - none
     - 3 of 4 (``wire16035``, ``clk_core_tap``, ``max_length16034``)
   * - global route, after its repair
     - -1.10 / -0.03 ns, 0 overflow
     - -1.14 / -0.04 ns, 0 overflow; 4 trunk nets routed alone
   * - detailed route
     - 16,203 to 0 violations
     - 16,525 to 0 violations
   * - the router's antenna round
     - 193 violations
     - 207 violations
   * - the ECO's first extraction
     - setup -0.868 ns, hold -0.101 ns, 18 slew, 13 capacitance
     - setup -0.853 ns, hold -0.046 ns, 25 slew, 10 capacitance

The clock figure is ``make check-clock-tree CLOCK_STAGES=4_cts`` on run
016's tree database, run after the run had stopped.

``make check-rules FINAL_STAGE=eco_1/routed`` on the database that the
ECO wrote before its first extraction (after the detailed route and the
router's antenna round) passes all three rules: every trunk wire on
Metal4 and Metal5 apart from 32 pin-access stubs, none outside (longest
1.88 um, Metal2 at a trunk buffer of ``net16025``), width and spacing met;
1,656 padded cells with no side short; 221,805 Metal5 shapes clear of the
reserved tracks.
