Run 023: release-bar sign-off at 3c34f51
========================================

Run 023 is ``make signoff RELEASE=1`` in a clean clone made at commit
3c34f51, on 8 threads: the flow from an empty build folder through GDS and
the ECO, sign-off of the final database with ``--release``, the own checks
and ``make handoff``. Its flow is run 021's with two changes: no scan
chain starts on a register wired to an SRAM pin (2f0008f), and a net that
the ECO's incremental global route leaves without guides moves to a new
net and is routed again (08dfdc5). It started at 23:02 and ended at about
02:40, beside trials of four threads and, from 00:04, runs 024 and 025 of
eight: synthesis and placement 16 minutes, tree step 7 minutes, global
route 13 minutes, detailed route with the ECO 108 minutes, sign-off
40 minutes. ``make signoff`` exits non-zero, as the sign-off, ``make
own-checks`` and ``make handoff`` (its rule report) fail.

Verdict: **SIGNOFF FAIL** (28 groups pass, drc, lvs, routing, parasitics,
slack, antenna, ir, power and record among them). One group fails,
clocks::

   FAIL  clocks       14 of 17 items passed, 1074 s
           fail slew/func/typ_1p20V_25C: 168.07 ps (at most 150), u_corr.done$_SDFF_PP0_/CLK; 1 of 8672 pins over
           fail slew/shift/typ_1p20V_25C: 168.07 ps (at most 150), u_corr.done$_SDFF_PP0_/CLK; 1 of 8672 pins over
           fail pending/port_skew/*: nothing fails under the pending row jd_top:clocks:port_skew/*: remove the row
   figures: ... cell_area_um2=1.3097e+06 wire_length_um=4.0546e+06 power_mw=58.784 period_ns=8.333 setup_slack_ns=0.059488 hold_slack_ns=0.036086 ...
   SIGNOFF FAIL jd_top (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults

* Port skew: closed. No port register is over 0.5 ns, so the pending row
  has nothing under it and fails as stale; 2f0008f's chain starts did it.
* Clock slew at typical: one register clock pin, ``u_corr.done``, at
  168.07 ps against 150 ps. It is a correlator register at ``u_gram``'s
  pins, south of the middle SRAM row, that the far-register step gave a
  buffer of its own halfway to its level-6 driver north of the row
  (trial t4 on the same placement: 230 um between them), so its clock
  wire runs round the macro.

Setup (+0.059 ns) and hold (+0.036 ns) are met at every corner in both
modes; no pin is over its slew or capacitance limit, and no net breaks the
antenna rule.

The route step
--------------

Global route: -1.60 ns setup and -0.51 ns hold on its estimates, no
overflow (run 021: -1.00 and -0.26 ns); the detailed route went from
16,445 violations in its first iteration to 0, as in run 022. The ECO
took two rounds::

   ECO ROUND 1
   [INFO FLW-0975] ECO: setup -0.335 ns, hold -0.279 ns, 6 slew and 1 capacitance violations.
   [WARNING FLW-1008] ECO: 1 nets without guides after the incremental global route, first net17326; routed again.
   ECO ROUND 2
   [INFO FLW-0975] ECO: setup 0.060 ns, hold 0.036 ns, 0 slew and 0 capacitance violations.
   ECO ROUND final
   [INFO FLW-0975] ECO: setup 0.059 ns, hold 0.036 ns, 0 slew and 0 capacitance violations.

Round 1 repeats run 022's stop exactly up to the incremental global route,
where 08dfdc5 moved ``net17326`` to a new net and routed it; the round
then routed with no net left without a wire.

Own checks on the final database
--------------------------------

* ``make check-outline`` passes (die aspect 1.5002, standard cells at
  47.48% of the core outside the macros).
* ``make check-rules`` fails on the trunks, worse than run 021:
  37 pin-access stubs, 6 outside pin access (longest 8.84 um of Metal3 on
  ``net16061`` at (1074.62, 309.02) um, two of them 111 and 235 um from
  any pin, beside the channel between ``u_gram`` and ``u_sym``), and an
  antenna diode, ``ANTENNA_88``, on a trunk net, which the rule does not
  allow. Width, spacing, padding and the reserved Metal5 lines pass.
* ``make check-clock-tree``: the final database fails at slow (skew
  0.846 ns, insertion 2.321 ns; earliest
  ``u_solver.g_lane[1].u_lane.term_re[2]``, latest
  ``u_input.gram_wdata[23]``) and at typical (0.679 ns), and passes at
  fast (0.572 ns); the tree database passes at every corner (slow
  0.482 ns, fast 0.374 ns, typical 0.410 ns).
* ``make check-em``, ``make check-top-metal``, ``make scan-sim`` (8 chains,
  8,672 flops) and ``make four-state`` (11 control outputs known for 64
  cycles after reset) pass.
* ``make area-report``: 1,309,667 um2, +31.7% over synthesis: scan
  replacement 12.7%, tie cells 7.0%, repair buffers 5.5% (6,576), clock
  tree 4.4% (2,044), hold cells 1.7% (1,063), antenna diodes 0.3% (457).

What the run decided
--------------------

* The port-skew row goes; the chain starts closed it.
* The ECO's unguided net is handled in a full run (FLW-1008, then routed).
* The clock tree of this flow is not enough: on run 023's placement the
  global-route estimate reads 1.218 ns of skew over the flops (tap tree
  1.031 ns, ``u_cg_corr``'s 1.049 ns), and the final database 0.846 ns.
  Runs 024 and 025 carry the tree changes of d2890f7, e2e51cc and
  5141105 (specification, Clock trees), judged on this run's placement in
  trials t2 to t6 (runs/024_taps.rst).
