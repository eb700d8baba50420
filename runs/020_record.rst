Run 020: output registers at the east pins, no routes beside the macros
=======================================================================

Run 020 is ``make signoff`` (``--record``) in a clean clone made at commit
4d88912, on 7 threads. While it was in its tree step the clone was brought
forward (``git pull --ff-only``) to commit 2491219, which changes only
``flow/macro_strips.tcl`` (routing obstructions instead of a routing
region adjustment), ``flow/route_eco.tcl`` (which no longer reads that
file) and the specification; every step from the global route on ran
from 2491219's files, and the steps before it read no changed file. Its
flow is run 019's with the routes between the die edge and the macros
taken out (specification, Routing beside the macros). It reached GDS and
sign-off.

Verdict: **SIGNOFF FAIL** (24 groups pass, drc, lvs, routing and
parasitics among them; antenna, slack and electrical fail on rows of
``signoff/pending`` that nothing failed under any more, electrical also
on six slew pins, and clocks on one port register's skew). Sign-off wrote
``runs/signoff.csv`` (``--record``), which is committed with this record.

From the run's log::

   FAIL  antenna      1 of 2 items passed, 141 s
           fail pending/nets: nothing fails under the pending row jd_top:antenna:nets: remove the row
   PASS  parasitics   3 of 3 items passed, 282 s
   FAIL  electrical   17 of 20 items passed, 284 s
           fail slew/func/slow_1p08V_125C: 6 pins over; worst _241328_/B1 2.946 ns (at most 2.507), _241326_/Y 2.942 ns (at most 2.507)
           fail slew/shift/slow_1p08V_125C: 6 pins over; worst _241328_/B1 2.946 ns (at most 2.507), _241326_/Y 2.942 ns (at most 2.507)
           fail pending/capacitance/*: nothing fails under the pending row jd_top:electrical:capacitance/*: remove the row
   FAIL  slack        30 of 31 items passed, 295 s
           fail pending/setup/*: nothing fails under the pending row jd_top:slack:setup/*: remove the row
   FAIL  clocks       15 of 16 items passed, 522 s
           fail port_skew/func/slow_1p08V_125C/clk_core: 0.52465 ns (at most 0.5), u_fact1.rdata[8]$_DFF_P_/CLK at 2.304, mean 1.779; 1 of 127 port registers over
   PASS  routing      6 of 6 items passed, 940 s
   PASS  lvs          11 of 11 items passed, 1493 s
   PASS  drc          3 of 3 items passed, 1558 s
   figures: bench_slot_cycles=51152 synth_cells=1.4314e+05 die_area_um2=3.7632e+06 core_area_um2=3.6778e+06 cell_area_um2=1.3075e+06 wire_length_um=4.0385e+06 power_mw=58.67 period_ns=8.333 setup_slack_ns=0.12233 hold_slack_ns=0.051053 timed_endpoints=36647 exceptions=7 excepted_endpoints=12 max_delays_ns=2 die_aspect=1.5002
   SIGNOFF FAIL jd_top (not signed off): 24 passed; failed: antenna, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup (+0.122 ns) and hold (+0.051 ns) are met at every corner in both
modes, as the ECO's final extraction read them; no net breaks the antenna
rule and no pin is over its capacitance limit. The three stale rows are
removed from ``signoff/pending``, and rows for the slew pins and the port
skew are added.

The own checks on the same final database, as far as they had run when
this record was written:

* ``make check-outline`` passes (standard cells at 47.40% of the core
  outside the macros).
* ``make check-rules`` fails on the trunks: 30 pin-access stubs, 2 of them
  outside pin access (``net16042`` Metal3 2.60 um at (1624.22, 561.44) um,
  ``net16043`` Metal3 2.12 um at (1135.58, 1105.76) um). Trunk width and
  spacing, the padding (1,656 cells, no side short) and the reserved
  Metal5 lines (221,567 shapes clear) pass.
* ``make check-clock-tree``: the tree database passes at slow (skew
  0.439 ns, insertion 2.214 ns), fast (0.321 ns) and typical (0.360 ns).
  The final database fails at slow (skew 0.751 ns, insertion 2.194 ns;
  latest ``u_fact1.rdata[0]``, earliest
  ``u_solver.g_lane[1].u_lane.left_re[11]``) and passes at fast
  (0.482 ns) and typical (0.582 ns).
* ``make check-em`` and ``make check-top-metal`` pass.
* ``make scan-sim`` (8 chains, 8,672 flops) and ``make four-state`` (11
  control outputs known for 64 cycles after reset) pass on the final
  netlist.
* ``make area-report``: 1,307,455 um2 routed, +31.5% over synthesis; hold
  cells 995 (16,248 um2), repair buffers 6,519 (54,017 um2), clock tree
  2,042 (43,482 um2), antenna diodes 408 (2,221 um2).
* ``make handoff`` was still building its views when this record was
  written; its abstract and rule reports are not read here, and the pin
  positions in the integration notes are still run 014's.

The flow
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 018 (8a69a5b)
     - Run 020
   * - placement, ``jd_output`` registers above ``u_sym``
     - 440 of 746
     - 0 of 746 (the 66 output registers fixed at the east pins)
   * - tree step, setup / hold
     - 0.00 / +0.05 ns
     - -0.06 / +0.05 ns
   * - global route, after its repair
     - -1.14 / -0.04 ns, 0 overflow
     - -1.00 / -0.26 ns, 0 overflow
   * - detailed route
     - 16,525 to 0 violations, 1,831 s
     - 16,068 to 0 violations, 2,082 s
   * - the router's antenna round
     - 207 nets (run 017)
     - 8 nets
   * - ECO, first extraction
     - -0.853 / -0.046 ns, 25 slew, 10 capacitance
     - -0.732 / -0.182 ns, 11 slew, 3 capacitance
   * - ECO, final extraction
     - -0.149 / +0.050 ns, 0 slew, 0 capacitance
     - +0.122 / +0.051 ns, 6 slew pins, 0 capacitance

Hold after the global route's repair (-0.26 ns at fast) is on scan links:
``u_output.sym_addr[1]`` to ``u_input.gram_wdata[29]`` SCD, with the
capture register's clock 0.45 ns later than the launch's at
``clkbuf_leaf_12_clk_core_leaves_regs`` (a leaf 0.311 pF of global-route
wire from its driver). The ECO's hold repair took it to +0.051 ns.

The ECO's rounds, from the route log::

   ECO: setup -0.732 ns, hold -0.182 ns, 11 slew and 3 capacitance violations.
   ECO: 791 new, resized or moved cells, 1279 nets changed or on them, 1052 wires removed.
   ECO: 56 new, resized or moved cells, 36 nets changed or on them, 0 wires removed.
   ECO: setup 0.026 ns, hold 0.004 ns, 6 slew and 0 capacitance violations.
   ECO: 53 new, resized or moved cells, 82 nets changed or on them, 72 wires removed.
   ECO: 1 new, resized or moved cells, 1 nets changed or on them, 0 wires removed.
   ECO: setup 0.122 ns, hold 0.035 ns, 6 slew and 0 capacitance violations.
   ECO: 22 new, resized or moved cells, 31 nets changed or on them, 21 wires removed.
   ECO: 3 new, resized or moved cells, 2 nets changed or on them, 0 wires removed.
   ECO: setup 0.122 ns, hold 0.051 ns, 6 slew and 0 capacitance violations.

The first extraction's worst setup paths are in the solver's lanes
(``u_solver.g_lane[1].u_lane.right_im_copy[12]``, -0.73 ns); no
``u_output.sym_data`` endpoint is among them. The six slew pins are three
nets, each an ``sg13g2_o21ai_1`` below ``u_sym`` driving one load above it
through 180 to 196 fF of routed wire round the macro (``_241326_`` to
``_241328_`` B1 at 2.95 ns, ``_241330_`` and ``_241365_`` at 2.76 and
2.72 ns, limit 2.51 ns). ``repair_design`` found them in every round and
buffered none, and the cell has no larger drive; commit 2db274e buffers
such a driver at its output (specification, ECO). The clk_core trunk nets
of run 020 are one network each on the ECO's first database, unlike run
018's ``net16025``.
