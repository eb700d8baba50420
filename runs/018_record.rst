Run 018: the ECO's antenna rounds apart, to sign-off
====================================================

Run 018 is ``make signoff`` (``--record``) in a clean clone at commit
8a69a5b, whose last flow change is 743a436: each ECO round repairs the
antennas of its routed database in an incremental route of its own, and
every ECO route stops if a signal net has no wire (FLW-0984). It ran on 8
threads and reached sign-off, the own checks and the hand-off views, all
on the ECO's database.

Verdict: **SIGNOFF FAIL** (21 groups pass; routing, lvs, parasitics and
clocks fail; antenna and electrical fail only on rows of
``signoff/pending`` that nothing fails under any more; slack is open).

The flow
--------

Up to the ECO's first extraction, run 018 repeats runs 016 and 017 and
trial tg7 figure for figure (the same commit of the flow before the ECO):

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 018
   * - tree step, setup / hold at slow / fast
     - 0.00 / +0.05 ns; 10 far registers moved to a leaf
   * - global route, after its repair
     - -1.14 / -0.04 ns, 0 overflow
   * - detailed route
     - 16,525 to 0 violations in 1,831 s (8 threads)

The ECO's rounds, from the route log::

   ECO: setup -0.853 ns, hold -0.046 ns, 25 slew and 10 capacitance violations.
   ECO: 488 new, resized or moved cells, 907 nets changed or on them, 759 wires removed.
   ECO: 102 new, resized or moved cells, 43 nets changed or on them, 0 wires removed.
   ECO: setup -0.644 ns, hold 0.048 ns, 7 slew and 1 capacitance violations.
   ECO: 61 new, resized or moved cells, 92 nets changed or on them, 75 wires removed.
   ECO: 5 new, resized or moved cells, 3 nets changed or on them, 0 wires removed.
   ECO: setup -0.392 ns, hold 0.049 ns, 0 slew and 0 capacitance violations.
   ECO: 7 new, resized or moved cells, 21 nets changed or on them, 19 wires removed.
   ECO: 2 new, resized or moved cells, 2 nets changed or on them, 0 wires removed.
   ECO: setup -0.149 ns, hold 0.050 ns, 0 slew and 0 capacitance violations.

Every ECO route left each signal net with a wire (FLW-0984 did not stop
it), and the antenna rounds after each route (43, 3 and 2 nets) left no
antenna violation: sign-off's antenna check passes. The capacitance
misses of run 014 are gone as well.

Sign-off
--------

From the run's log::

   FAIL  antenna      1 of 2 items passed, 146 s
           fail pending/nets: nothing fails under the pending row jd_top:antenna:nets: remove the row
   FAIL  electrical   19 of 20 items passed, 397 s
           fail pending/capacitance/*: nothing fails under the pending row jd_top:electrical:capacitance/*: remove the row
   FAIL  parasitics   0 of 3 items passed, 397 s
           fail slow_1p08V_125C: 1 of 87936 loaded nets have no or partial parasitics (unrouted or open?): net16025
   OPEN  slack        29 of 30 items passed, 428 s
           fail setup/func/slow_1p08V_125C: -0.14844 ns (at least 0), sym_ready to u_output.sym_data[11]$_DFFE_PP_/D; 6 of 18216 endpoints miss, by 0.5466 ns in all
   FAIL  clocks       14 of 16 items passed, 700 s
           fail slew/func/typ_1p20V_25C: 322.15 ps (at most 150), u_input.gram_addr[2]$_SDFF_PN0_/CLK; 2 of 8672 pins over
   FAIL  routing      4 of 6 items passed, 1191 s
           fail opens: 1 of 87994 signal nets open: net16025 (wire16035/X on Metal1 at 1081.500 236.255 um does not reach clk_core_tap/A)
           fail rules/Min_Area/Metal4: 1 in .../routing/violations.txt: net16025 at 1196.640 555.240 um
   FAIL  lvs          10 of 11 items passed, 1716 s
           fail opens: 1 opens: net16025 is in 2 pieces, the smallest with wire16035/X (1076.40, 236.25), max_length16034/A (1214.16, 436.59) and 1 more
   PASS  drc          3 of 3 items passed, 1797 s
   figures: bench_slot_cycles=51152 synth_cells=1.4314e+05 die_area_um2=3.7632e+06 core_area_um2=3.6778e+06 cell_area_um2=1.305e+06 wire_length_um=4.0657e+06 power_mw=58.43 period_ns=8.333 setup_slack_ns=-0.14844 hold_slack_ns=0.048584 timed_endpoints=36646 exceptions=7 excepted_endpoints=10 max_delays_ns=2 die_aspect=1.5002

Hold (+0.049 ns), slew, capacitance, antennas, drc, IR drop, power, the
bench, gate-level runs, equivalence and the other groups pass. The
``runs/signoff.csv`` that this run wrote is not committed: run 020, with
the flow of the latest commit, supersedes it.

The own checks on the same final database:

* ``make check-rules``: all three rules pass. Trunks: 32 pin-access stubs,
  none outside, longest 1.88 um (``net16025``, Metal2); 28 trunk segments
  at 0.40 um; nearest spacing 0.495 um. Padding: 1,656 cells, no side
  short. Reserved Metal5 lines clear.
* ``make check-clock-tree``: fails at slow, skew over flops 0.800 ns
  (insertion 2.137 ns; latest ``u_input.gram_addr[5]``, earliest
  ``u_corr.u_lane1.low_high1[1]``); passes at fast (0.381 ns) and typical
  (0.529 ns). ``u_input.gram_addr`` hangs on ``clk_core_tap``, whose input
  is the open side of ``net16025``.
* ``make check-outline``, ``make check-em`` and ``make check-top-metal``
  pass (standard cells at 47.31% of the core outside the macros).
* ``make scan-sim`` (8 chains, 8,672 flops, 4,900 shift cycles) and
  ``make four-state`` (11 control outputs known for 64 cycles after reset)
  pass on the final netlist, and ``make handoff`` built its views and its
  abstract and rule reports (both CHECK PASS).
* ``make area-report``: 1,304,951 um2 routed, +31.2% over synthesis; hold
  cells 941 (15,366 um2), repair buffers 6,433 (52,498 um2), clock tree
  2,006 (42,970 um2), antenna diodes 469 (2,553 um2).

What it shows
-------------

* Setup: the worst endpoints from the first extraction to sign-off are
  ``u_output.sym_data`` bits, from ``sym_ready``. The ``sym_data``
  registers stand above ``u_sym`` and the handshake logic below it, so the
  enables go round the macro, and each repair buffer there was timed on
  placement estimates and then routed round the strip (run 019's record
  has the path). Commit 2d4c337 fixes those registers at the east pins
  before placement.
* An open on the clk_core trunk: sign-off's routing and parasitics checks
  find ``net16025`` (``wire16035`` X to ``clk_core_tap`` A) open. It was
  open on the ECO's first database already (``eco_1``, before any ECO
  change): its extracted network has two parts, ``clk_core_tap``, the
  ``u_cg_corr``, ``u_cg_output`` and ``u_cg_solver`` gates on one, and
  ``wire16035``, ``max_length16034`` and the lane 0 gate on the other. The
  trunks are routed in a pass of their own ahead of the main route
  (flow/trunk_route.tcl), and the router reported no violation on that
  net. Run 020's trunk net of the same place (``net16043``, from
  ``wire16053``) is one network on its first ECO database. The cause in
  run 018 is not found yet.
* The clock pin slew at typical (322.15 ps at ``u_input.gram_addr[2]``,
  two pins over 150 ps) is on that far register's branch; it was not read
  further.
