Run 021: release-bar sign-off at 2dabc75
========================================

Run 021 is ``make signoff RELEASE=1`` in a clean clone made at commit
2dabc75, on 8 threads: the flow from an empty build folder through GDS and
the ECO, sign-off of the final database with ``--release``, the own checks
and ``make handoff``. Its flow is run 020's with the ECO's slew repair of
2db274e (a driver over its slew limit is upsized or buffered at its
output). It started at 17:43 and ended at 19:56, beside trials of four
threads: synthesis and placement 15 minutes, tree step 8 minutes, global
route 15 minutes, detailed route with the ECO 60 minutes, sign-off
25 minutes, own checks and hand-off 17 minutes. ``make signoff`` exits
non-zero, as the sign-off, ``make own-checks`` and ``make handoff`` (its
rule report) fail.

Verdict: **SIGNOFF FAIL** (27 groups pass, drc, lvs, routing, parasitics,
slack, antenna, ir and power among them). Two items fail:

* clocks: one port register's skew, ``u_fact1.rdata[8]`` at 0.522 ns
  against 0.5 ns, an open row of ``signoff/pending``, which the release
  bars fail;
* electrical: the slew row of ``signoff/pending`` has nothing left under
  it (no slew pin over), and a row with nothing under it fails.

The record check passes (17 items within 2% of ``runs/signoff.csv``, run
020's). With ``--release`` the run writes no ``runs/signoff.csv``, so a
second sign-off of the same final database with ``--record`` (``signoff
run signoff/jd_top.toml -D variant=base --record -j 4 --out
build/signoff_record`` in run 021's clone, after the run) wrote it; it is
committed with this record. That run's verdict, with the clone's pending
list (2dabc75's), is SIGNOFF FAIL: clocks open (the port skew row) and
electrical failed (the slew row), with the same figures::

   figures: bench_slot_cycles=51152 synth_cells=1.4314e+05 die_area_um2=3.7632e+06 core_area_um2=3.6778e+06 cell_area_um2=1.3073e+06 wire_length_um=4.0379e+06 power_mw=58.665 period_ns=8.333 setup_slack_ns=0.031488 hold_slack_ns=0.013933 ...
   SIGNOFF FAIL jd_top (not signed off): 26 passed; failed: electrical; open: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

From the run's log::

   FAIL  electrical   19 of 20 items passed, 329 s
           fail pending/slew/*: nothing fails under the pending row jd_top:electrical:slew/*: remove the row
   PASS  slack        30 of 30 items passed, 333 s
   FAIL  clocks       15 of 16 items passed, 487 s
           fail port_skew/func/slow_1p08V_125C/clk_core: 0.52175 ns (at most 0.5), u_fact1.rdata[8]$_DFF_P_/CLK at 2.299, mean 1.777; 1 of 127 port registers over
   PASS  routing      6 of 6 items passed, 860 s
   PASS  lvs          11 of 11 items passed, 1383 s
   PASS  drc          3 of 3 items passed, 1456 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_slot_cycles=51152 synth_cells=1.4314e+05 die_area_um2=3.7632e+06 core_area_um2=3.6778e+06 cell_area_um2=1.3073e+06 wire_length_um=4.0379e+06 power_mw=58.665 period_ns=8.333 setup_slack_ns=0.031488 hold_slack_ns=0.013933 timed_endpoints=36647 exceptions=7 excepted_endpoints=12 max_delays_ns=2 die_aspect=1.5002
   SIGNOFF FAIL jd_top (not signed off): 27 passed; failed: clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

Setup (+0.031 ns) and hold (+0.014 ns) are met at every corner in both
modes; no pin is over its slew or capacitance limit, and no net breaks the
antenna rule.

The route step
--------------

Up to the end of the detailed route the run repeats run 020 exactly (same
violation counts, 16,068 in the first iteration to 0; global route -1.00
ns setup and -0.26 ns hold on its estimates, no overflow). The ECO then
took two rounds::

   ECO ROUND 1
   [INFO FLW-0975] ECO: setup -0.732 ns, hold -0.182 ns, 11 slew and 3 capacitance violations.
   [INFO FLW-0985] ECO: sg13g2_buf_4 at the output of _241326_ (sg13g2_o21ai_1) for the slew on _028669_.
   [INFO FLW-0985] ECO: sg13g2_buf_4 at the output of _241330_ (sg13g2_o21ai_1) for the slew on _028672_.
   [INFO FLW-0985] ECO: sg13g2_buf_4 at the output of _241365_ (sg13g2_o21ai_1) for the slew on _028705_.
   [INFO FLW-0985] ECO: _257445_ from sg13g2_nand2_1 to sg13g2_nand2_2 for the slew on _042374_.
   [INFO FLW-0970] ECO: 802 new, resized or moved cells, 1303 nets changed or on them, 1073 wires removed.
   ECO ROUND 2
   [INFO FLW-0975] ECO: setup 0.031 ns, hold 0.014 ns, 0 slew and 0 capacitance violations.

The three ``sg13g2_o21ai_1`` nets round ``u_sym`` that run 020 kept over
the slew limit (worst 2.946 ns against 2.507 ns) are buffered at their
drivers in the first round, and the second round's extraction is clean,
which ends the ECO. Run 020 needed four extractions and ended at
+0.122 ns and +0.051 ns; this run ends with less margin after fewer
rounds, both met at sign-off.

Own checks on the final database
--------------------------------

* ``make check-outline`` passes (standard cells at 47.39% of the core
  outside the macros).
* ``make check-rules`` fails on the trunks, as in run 020: 30 pin-access
  stubs, 2 outside pin access (``net16042`` Metal3 2.60 um at
  (1624.22, 561.44) um and ``net16043`` Metal3 2.12 um at
  (1135.58, 1105.76) um). Each is a Metal3 jog from the CLK pin of a clock
  gate (``u_cg_output``, ``u_cg_corr``) to a Metal4 spine of the trunk
  that passes 2.4 and 1.9 um beside the pin. Width, spacing (nearest
  0.495 um), the padding (1,656 cells, no side short) and the reserved
  Metal5 lines (221,584 shapes clear) pass.
* ``make check-clock-tree``: the tree database passes at slow (skew
  0.439 ns, insertion 2.214 ns), fast (0.321 ns) and typical (0.360 ns).
  The final database fails at slow (skew 0.749 ns, insertion 2.190 ns;
  latest ``u_fact1.rdata[0]``, earliest
  ``u_solver.g_lane[1].u_lane.left_re[11]``) and passes at fast
  (0.481 ns) and typical (0.581 ns).
* ``make check-em`` and ``make check-top-metal`` pass.
* ``make scan-sim`` (8 chains, 8,672 flops) and ``make four-state`` (11
  control outputs known for 64 cycles after reset) pass on the final
  netlist.
* ``make area-report``: 1,307,264 um2 routed, +31.4% over synthesis
  (994,594 um2 without ABC buffers): scan replacement 12.7%, tie cells on
  flop reset pins 7.0%, repair buffers 5.4% (6,516), clock tree 4.4%
  (2,042), hold cells 1.6% (983), antenna diodes 0.2% (408), port buffers
  0.1%, the ECO's three slew buffers 44 um2.
* ``make handoff`` wrote the six views and the rule report
  (``rules.rpt``, which carries the trunk miss, so the target fails); the
  abstract check passes (pins, six obstruction layers, 943 Metal5 bands
  clear of the reserved lines).

What the run decided
--------------------

* Slew: closed by 2db274e; the pending row goes.
* Port skew: chain 4 of the scan chains started on ``u_fact1.rdata[8]``,
  an SRAM read register at the macro's pin edge, which made it a port
  register (``scan_in[4]``). Commit 2f0008f starts no chain on a register
  wired to an SRAM pin (specification, Scan and clock gating); the row
  goes, to be shown by the next full run.
* Clock skew on the final database: read further with
  ``make clock-trees`` (specification, Clock trees). Three trials did not
  close it: an ECO step on the extracted parasitics (ck1, 0.751 to
  0.638 ns on run 020's database, with solver leaves then latest),
  buffers every 200 um in the tree (cd200) and tree buffers moved to their
  loads (cr250), both worse at global route (1.076 and 1.213 ns against
  0.906 ns). The row stays, with run 021's figures.
* Trunk pin access: the row stays, with run 021's figures.

Pictures: ``runs/021_routing.png`` and ``runs/021_congestion.png``
(``make pictures RUN=021``).
