Run 013: the ECO in the router's session
=========================================

Run 013 is ``make signoff`` in a clean clone at commit 21323cf: run 012's
flow with the far-register clock buffers (specification, Clock trees) and
the ECO moved into the detailed router's own session (specification, ECO).
Before the route step reached its ECO, the clone was brought forward to
c9a1f73, which changes ``flow/route_eco.tcl`` (setup judged with
``scan_en`` at 0, antennas after the last round, three rounds), the
testbench, ``design.json`` and documents, and no file that an earlier
step reads. The route step stopped on a router crash in the ECO's third
round, so the run has no routed database and no sign-off.

Two trials on run 012's databases came first. ``r13c`` ran the tree and
global routing from run 012's placement with the far-register buffers,
and ``r13e`` ran the route step with a first version of the ECO from run
012's global route. Both were scratch variants, outside ``make signoff``.

Clock slew at the far registers
-------------------------------

A session with the typical Liberty and the flow's final SPEF reads the
same clock pin slew as sign-off on run 012 (195.79 ps at
``u_corr.sym_wdata[35]``). On global-route parasitics the worst register
clock pins read:

.. list-table::
   :header-rows: 1

   * - Pin, typical corner, global-route parasitics
     - Run 012
     - ``r13c``
   * - ``u_corr.sym_wdata[35]`` CLK
     - 307.4 ps
     - under 93 ps
   * - ``u_corr.sym_wdata[34]`` CLK
     - 139.7 ps
     - under 93 ps
   * - worst register clock pin
     - 307.4 ps
     - 93.1 ps (``u_output.data_valid``)
   * - worst clock pin of any cell
     - 307.4 ps
     - 121.0 ps (``u_cg_corr.u_cell`` CLK, on the trunk)

``r13c`` put 27 buffers before 22 registers (one to four each). Setup
after the tree stayed at 0.00 ns and hold at 0.05 ns, and global routing
had no overflow. No routed database with this change has been extracted
yet, so the typical figure after routing is still open.

The flow of run 013
-------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 012
     - Run 013
   * - far registers buffered
     - none
     - 21
   * - after the tree, setup / hold
     - 0.00 / 0.05 ns
     - 0.00 / 0.05 ns
   * - global route, after its repair
     - -1.40 / -0.03 ns, 0 overflow
     - -1.10 / -0.03 ns, 0 overflow (34.0%)
   * - detailed route
     - 16,298 to 0 violations
     - 16,203 to 0 violations (31 minutes on 8 threads)
   * - the router's antenna rounds
     - 379, 19 and 2 diodes
     - 193, 19, 3, 1 and 1 violations in five rounds of 10 to 15 minutes

The ECO's rounds
----------------

Each round's extraction reads as sign-off does. On ``r13e`` (run 012's
routing) the first round read -0.328 ns setup, -0.008 ns hold, 12 slew and
5 capacitance misses, exactly sign-off's figures for run 012. Run 013's
rounds, from the route log::

   ECO: setup -0.875 ns, hold -0.101 ns, 13 slew and 13 capacitance violations.
   ECO: 412 new, resized or moved cells, 600 nets changed or on them, 498 wires removed.
   ECO: setup -1.744 ns, hold 0.019 ns, 12 slew and 13 capacitance violations.
   ECO: 75 new, resized or moved cells, 122 nets changed or on them, 109 wires removed.
   ECO: setup -1.032 ns, hold 0.046 ns, 8 slew and 8 capacitance violations.
   ECO: 10 new, resized or moved cells, 25 nets changed or on them, 7 wires removed.
   Signal 11 received

.. list-table::
   :header-rows: 1

   * - Round
     - Extracted setup (func)
     - Hold
     - Slew / cap pins
     - Repair's own figure after repair
   * - 1
     - -0.875 ns (``u_output.sym_data[39]``)
     - -0.101 ns
     - 13 / 13
     - +0.088 ns, 32 buffers, 9 resized, 70 hold cells
   * - 2
     - -1.744 ns (``u_solver.half_re_low_1[22]``)
     - +0.019 ns
     - 12 / 13
     - +0.051 ns, 5 buffers, 7 resized, 8 hold cells
   * - 3
     - -1.032 ns (same endpoint)
     - +0.046 ns
     - 8 / 8
     - router crashed

Hold closed in two rounds. Setup did not converge: the repair timed every
net that it had changed as bare pins (EST-0027, wire load models), since
only the extracted nets had parasitics, so each round's repair saw a
positive slack that the routed nets did not keep. The solver's
``half_re_low_1`` path came back after each round.

In ``r13e`` the second round's extraction read -0.508 ns, and its repair
started from -0.462 ns at ``u_cg_output.u_cell`` SCE: with the flow's free
``scan_en``, the buffer tree to the clock gates' test enables had become
the worst setup path, which neither sign-off mode times. ``r13e`` was
stopped there, and the ECO now judges setup with ``scan_en`` at 0.

The crash
---------

The third round's incremental route stopped with signal 11 in the
router's pin access (``FlexGCWorker::initDesign`` under
``FlexPA::genInstRowPattern``), the ninth detailed route of the session.
The ECO deleted each round's database after its extraction, so nothing
routed was left. Each incremental route also redoes pin access for every
cell, about five minutes of its ten.

Changes after run 013
---------------------

* The repair gives the nets that it changes placement estimates, and the
  other nets keep the extraction (``estimate_parasitics -placement``, then
  ``read_spef``; on run 012's database the worst setup read -0.615 ns on
  the estimates alone and -0.328 ns, sign-off's figure, after the SPEF).
* Each round's routed database is kept in ``results/eco_N``.
* Two rounds of repair, and one antenna round of the router's own before
  the ECO.

Trial r13f: the changed ECO on run 013's global route
------------------------------------------------------

``r13f`` ran the route step at bfe7c7f from run 013's global-route
database (a scratch variant, outside ``make signoff``): the same detailed
route (16,203 to 0 violations), one antenna round of the router's own, and
the ECO with placement estimates for changed nets, then fill, the final
report and GDS.

.. image:: 013_routing.png
   :width: 600

Its rounds::

   ECO: setup -0.868 ns, hold -0.101 ns, 18 slew and 13 capacitance violations.
   ECO: 420 new, resized or moved cells, 644 nets changed or on them, 546 wires removed.
   ECO: setup -0.013 ns, hold 0.013 ns, 0 slew and 9 capacitance violations.
   ECO: 63 new, resized or moved cells, 112 nets changed or on them, 97 wires removed.
   ECO: setup 0.076 ns, hold 0.045 ns, 0 slew and 8 capacitance violations.
   ECO: setup 0.022 ns, hold 0.044 ns, 0 slew and 7 capacitance violations.

.. list-table::
   :header-rows: 1

   * - Extraction
     - Setup (func)
     - Hold
     - Slew / cap pins
   * - before the ECO
     - -0.868 ns
     - -0.101 ns
     - 18 / 13
   * - after round 1 (25 buffers, 9 resized, 4 rebuffered, 45 hold cells)
     - -0.013 ns
     - +0.013 ns
     - 0 / 9
   * - after round 2
     - +0.076 ns
     - +0.045 ns
     - 0 / 8
   * - after three antenna rounds (27, 3 and 1 violations)
     - +0.022 ns
     - +0.044 ns
     - 0 / 7

With estimates on the changed nets the repair's figures held once routed,
and setup, hold and slew closed on the ECO's own extraction. The ECO took
74 minutes, most of it in six incremental routes, each of which finds
every pin's access again. Seven pins stay over 300 fF: the capture
registers ``u_sym.rdata[27]``, ``[28]`` and ``[11]`` and
``u_fact1.rdata[52]`` and ``[58]``, and two gates behind them. The repair
found them in every round and left them, and the cause is not known yet.
One antenna net is left after the third antenna round.

Sign-off of ``r13f``'s database, timing groups only (``signoff run
--only slack,electrical,clocks -D variant=r13f``, no ``--record``)::

   FAIL  electrical   15 of 20 items passed, 166 s
         fail capacitance/func/slow_1p08V_125C: 7 pins over; worst u_sym.rdata[28]$_DFF_P_/Q 366.2 fF (at most 300)
   FAIL  slack        29 of 31 items passed, 166 s
         fail setup/func/slow_1p08V_125C: -0.022931 ns (at least 0), sym_ready to u_output.sym_data[28]$_DFFE_PP_/D; 1 of 18216 endpoints miss
   FAIL  clocks       16 of 17 items passed, 319 s
   figures: period_ns=8.333 setup_slack_ns=-0.022931 hold_slack_ns=0.04442

The other failures were the pending rows of run 012 for hold, slew and
clock slew, under which nothing failed any more. Hold (+0.044 ns), slew and
the clock pin slew at typical now pass. Setup misses by 0.023 ns on one
port path (``sym_ready``), which the ECO's own extraction read at
+0.022 ns. ``signoff/pending`` now carries these figures.

Not run
-------

Sign-off, the own checks and the hand-off views did not run on run 013.
On ``r13f`` only the timing groups of sign-off ran. The rule check, the
clock tree check, the area breakdown and the other sign-off groups are
open on a database with the changed ECO.
