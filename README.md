# Fondant-JD: joint detection block

`jd_top` is the joint detection block of a TD-SCDMA handset modem. For each
slot it takes two 352-chip data fields and the combined responses of up to
16 codes from the front end, forms the banded Gram matrix and the matched
filter outputs, factors the matrix by a truncated block Cholesky
decomposition, solves both fields and streams soft symbols to the
demodulator. Registers sit behind an AXI4-Lite port. It is one flat level
on IHP SG13G2 at 120 MHz, with eight SRAM macros of the PDK.

![Routed layout of run 029 (commit 201f080, the ECO's final database)](runs/029_routing_small.png)

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), and the
review of the plan in [doc/design_review.rst](doc/design_review.rst).
The views for the chip (`make handoff`) and how to integrate the block are in [doc/integration.rst](doc/integration.rst).

## Status

The latest whole run is run 029: `make signoff` in a clean clone of
commit 201f080, from an empty build folder through synthesis, placement,
the clock trees, routing, the ECO with its clock trim, GDS, sign-off
(`--record`), the own checks, both netlist simulations and `make handoff`
([runs/029_trunk_restore.rst](runs/029_trunk_restore.rst));
[runs/signoff.csv](runs/signoff.csv) is its record. Sign-off gives
**SIGNOFF PASS** (28 groups, both modes, every corner), and every own
check passes but one. **The block is not yet done against every
target**: the trunk rule fails on the same final database, and it stands
in [signoff/pending](signoff/pending):

- one clk_core trunk piece outside pin access, 6.92 um of Metal3 on
  `net16061` at the CLK pin of `u_cg_solver.u_cell_c1` (`make
  check-rules`). The main route kept every trunk (trials tr8 and tr8b);
  the router's antenna round and the ECO's routes took net16061 up. Run
  029 restored the trunk's wires inside the route step's session, and the
  router's next route left the same pieces each time.

After run 029, 3ff3c62 restores the trunks in a step of their own before
the fill (`flow/trunk_restore_step.tcl`): on a copy of run 029's
route-step database (trial tr11) it put net16061's wires back, routed 4
nets again, and `make check-rules` then passed every rule. No whole run
has used it yet, so the row stays in `signoff/pending`.

Run 027 (commit c3bad0d, [runs/027_clock_trim.rst](runs/027_clock_trim.rst))
had the same sign-off verdict and the same single miss (4.04 um at the
same pin); run 026 had the clock skew over its limit too (0.618 ns at
slow), and run 025's final database met the trunk rule.

Release 1.0 is commit 2dabc75, run 021 (`make signoff RELEASE=1`,
[runs/021_release_candidate.rst](runs/021_release_candidate.rst)): SIGNOFF
FAIL on one port register's clock skew (0.522 ns against 0.5 ns) and a
stale slew row, with setup +0.031 ns and hold +0.014 ns; the hand-off
views described in [doc/integration.rst](doc/integration.rst) are still
release 1.0's.

After the release, run 022 (commit 528174f, with the new chain starts)
stopped in its ECO on a repair net that the router left without a wire
([runs/022_release_stop.rst](runs/022_release_stop.rst)). Run 023
(commit 3c34f51, [runs/023_release_bar.rst](runs/023_release_bar.rst))
routed that net again and closed the port skew: SIGNOFF FAIL on one
register clock pin's slew at typical (168.07 ps against 150 ps) and the
stale port-skew row; its final database failed the own clock skew check
(0.846 ns at slow) and the trunk rule (six Metal3 pieces and an antenna
diode on a trunk). The clock trees were then rebuilt with a tap for each
region of the ungated registers, the balance on Metal4's wire figures, a
copy of a gate for its registers across an SRAM row, and trunk pins moved
clear of the grid's via columns and under their runs (commits d2890f7,
e2e51cc and 5141105; trials t2 to t6 and run 024 in
[runs/024_taps.rst](runs/024_taps.rst)). Run 024 (without the gate
copies) stopped in a diverging ECO. Run 025
([runs/025_clock_trees.rst](runs/025_clock_trees.rst)) and run 026 are
described above. Earlier runs are in [runs/runs.rst](runs/runs.rst).

The specification, the interface, the review table, the bit-exact reference
model, the full RTL at full size (eight SRAM macros, `LANES` = 2) and the
testbench are in place. The RTL was frozen at commit 6b2e6d9. Two changes
after freeze are listed with their reasons in the specification: 7fba2bf
(from sign-off's rtl check) and d361e81, a registered reset distribution
(from run 010's setup miss on the reset net), which was reviewed by edge
cases (R17 to R22 of the review table). The flow goes from RTL to GDS with
the floorplan, power grid, reserved tracks, padding, SRAM and output
registers fixed at their pins, eight scan chains, clock trunks, balanced
trees and repair on sign-off's wire models at both corners, and then an ECO
on the routed database inside the router's own session.

Every figure below is run 029's (`make signoff` at 201f080), from its
sign-off report or from the named target on its final database, run
inside that `make signoff`, except where a row names another run.

| Target | Required | Measured (run 029, commit 201f080) | From |
|---|---|---|---|
| Slot throughput (`bench_slot_cycles`) | at most 81,000 cycles | 51,152 | sign-off, goals |
| Testbench runs | 12 of 12 pass | 12 of 12 on the RTL; 24 of 24 gate-level runs on both netlists | sign-off, bench and gatesim |
| Mutants | 85% of all, 70% in control | 93.3%, 90.0% (four survivors, below) | sign-off, mutants |
| Line and branch coverage of the RTL | 90% each | 99.9%, 99.9% | sign-off, coverage |
| Synthesized logic cells | about 32,000 (estimate) | 68,754 (limit 96,000) | sign-off, size |
| Outline (die area, aspect) | 3,763,100 to 3,763,200 um2, 1.495 to 1.505 | 3,763,156 um2, 1.5002 | sign-off, goals |
| Setup, routed and extracted | 0 | +0.053 ns, met at every corner in both modes | sign-off, slack |
| Hold, routed and extracted | 0 | +0.020 ns worst (fast), met at every corner | sign-off, slack |
| Slew and capacitance | Liberty limits | met (worst 2.444 ns against 2.507 ns, 273.7 fF against 300 fF) | sign-off, electrical |
| Port budgets (every interface, both modes) | 65%, 45%, 50%, 50% of the period | met; clk_core port skew 0.262 ns at slow (limit 0.5 ns) | sign-off, sdc and clocks |
| Clock pin slew at typical | 150 ps | 83.0 ps | sign-off, clocks |
| clk_core insertion delay and skew over registers | 2.7 ns, 0.6 ns | final database: skew 0.516 ns at slow, 0.303 ns at typical, 0.238 ns at fast; insertion 2.158, 1.411 and 1.028 ns; tree database 0.386, 0.277 and 0.238 ns | `make check-clock-tree` |
| SRAM clock advance | at most 0.4 ns | 0.300 ns | `make check-clock-tree` |
| Static IR drop, DC EM | 3% per rail, LEF limits | IR drop 0.063% (VSS), 0.057% (VDD); EM pass, worst 0.090 of 1 mA/um on Metal1 | sign-off, ir; `make check-em` |
| DRC (the kit's main rules), LVS, antennas | clean | drc (0 violations), lvs and antennas pass | sign-off |
| RTL against the final netlist | equal | rtl and equiv pass | sign-off |
| Power (typical, the bench's workload) | reported | 59.93 mW | sign-off, power |
| Scan chains | 8, by location, one clock each | all 8,672 flops shifted through the 8 chains of the final netlist | `make scan-sim` |
| Four-state simulation | no control output unknown after reset | pass, 11 outputs over 64 cycles, final netlist | `make four-state` |
| Padding on cells with five or more signal pins | one site each side | 1,656 cells padded, no side short | `make check-rules` |
| Reserved Metal5 tracks | no block shape on them | clean (221,451 shapes) | `make check-rules` |
| Clock trunks on Metal4 and Metal5 | 0.40 um width, 0.42 um spacing, other layers for pin access only | width and spacing met; **1 Metal3 piece outside pin access (6.92 um, fails)**; run 025's final database met the rule, and trial tr11 (the restore step of 3ff3c62 on run 029's route database) passed it | `make check-rules` |
| No TopMetal2 in the block | none | none | `make check-top-metal` |
| Outline and utilization | as configured | pass; standard cells at 47.80% of the core outside the macros | `make check-outline` |
| Hand-off views | GDS, LEF abstract, Liberty at three corners, netlists, SPEF, SDC per mode, rule report | all written; the abstract check passes; the rule report carries the trunk miss | `make handoff` |

Known misses and weaknesses:

- The clock tree check failed on the final database at slow in every run
  from run 014 to run 026 (run 021 0.749 ns, run 023 0.846 ns, run 025
  0.612 ns, run 026 0.618 ns) and passes in runs 027 (0.524 ns) and 029
  (0.516 ns) with the ECO's clock trim, which removes delay buffers that
  the balance put at the late trees' roots. Two causes stand behind the
  trim: the balance works on placement estimates, on which the largest
  tree (`u_cg_corr`'s) comes later than it is routed, and, up to run 027,
  the trunk step moved the copy `u_cg_corr.u_cell_c0` 98.40 um off its
  tree after the balance (fixed at 82b0bac; in run 029 the trim took one
  buffer where run 027 took two).
- The trunk rule fails on the final databases of runs 026, 027 and 029 on
  one Metal3 piece of `net16061` at the CLK pin of
  `u_cg_solver.u_cell_c1` (4.04 um in runs 026 and 027, 6.92 um in run
  029), where the trunk route had left a via stack: a detailed route
  after the main route (the router's antenna round, or in run 029 also
  the ECO's rounds) took that trunk up and routed it again as a plain
  net. Run 025's final database met the rule. A lock of the trunks for
  the routes (marked special, their shapes written as special wires,
  their pins taken off for the route, the pin access run again
  afterwards, trials tr2 to tr7 in runs/027_clock_trim.rst) stopped or
  failed in each form, and a do-not-touch mark changed nothing (trials
  tr8 and tr8b); neither is in the flow. The restore of the trunk's
  wires inside the route step's session did not hold (run 029); in a
  step of its own (3ff3c62) it passed on run 029's route database (trial
  tr11), which is not yet a whole run, and its effect on timing is not
  yet measured.
- Run 024's ECO diverged (setup -0.645, -0.945, -1.911 ns) on
  `u_solver.write_symbol`'s chain of `sg13g2_buf_1` fanout buffers from
  placement (`fanout12010` to `fanout12026`, 1,500 um from the register
  to its loads), which no timing repair sized up in runs 024 to 027; in
  run 025 that path had +0.867 ns. Run 026's first ECO round read
  -1.163 ns through a `sg13g2_inv_1` on 329 fF of wire and the same kind
  of chain. Why the timing repair leaves these `sg13g2_buf_1` chains is
  not found.
- Run 018's final database had an open on the clk_core trunk net
  `net16025` (`wire16035` X to `clk_core_tap` A), open already after its
  detailed route, which sign-off's routing, parasitics and lvs checks
  found; the router reported no violation on it. The trunk nets of runs
  020 to 026 are connected. The cause in run 018 is not found.
- The synthesized design is about twice the hand-off estimate of 32,000
  cells, even at `LANES` = 2 (run 001). The kit has no full-adder cell, so
  the 25 multipliers of the two units dominate.
- Four mutants survive, within the bars (93.3% of all and 90.0% of the
  control mutants caught, `make test` after the reset distribution). None
  of them can be seen at the ports in operation, so no bench run answers
  them. With the bench's `+trace` plusarg, the twelve runs of each mutant
  print the same output trace as the RTL. The reasons, and what would show
  each one, stand in the specification (Verification):
  - the correlator's clock-gate test enable stuck at 1 only keeps the idle
    correlator clocked, which power analysis or a scan capture pattern
    with the gate's enable low would show;
  - `row_final` stuck at 0 in the load of `forward_place` changes it after
    a pass's last row, and the next read follows a new load;
  - `entry_place[7]` set on the way to `DRAIN_WAIT` is loaded again before
    its next read;
  - the inverted `FINISH` match lets `pivot` follow `pivot_flag`, which
    holds the same value when the sequencer samples it at the solver's
    done.

  A fifth survivor of the RTL of 7fba2bf, bit 1 of the reset value of the
  correlator's `stage7`, is caught by the reset runs since the
  distribution.
  The last three need an assertion inside the RTL or an equivalence proof
  with more time than the mutants check gives it.
- `python3 model/check_model.py` passes 73 of 77 checks. The two stress
  slots of the library (20 and 21) are checked for the limits they reach
  and left out of the accuracy figures. The four misses are the hand case
  of one code (x within 1% of the float solution: a relative error of 7.2
  on one symbol), two accuracy figures against floating point (the frozen
  factor at row limit 3 gives 21% mean error on slot 18, and the
  fixed-point error reaches 2.2% against a float solution frozen at the
  same row), and a one-LSB rise of the reciprocal square root at d = 20480.
- Testbench weaknesses: a status clear in the same cycle as an event can
  only be swept past the event, not placed on it, from the ports; a slot
  that takes a set other than its library set (a commit racing its mark) is
  checked only for its word count and `sym_last`; `reset_min` reaches the
  window where a clk_cfg reset meets a mark at only some offsets; a missing
  hunt for a mark after a core reset cannot be seen at the ports, since any
  mark restarts framing.
- Coverage leaves one branch of the input's skid buffer open
  (`rtl/jd_input.v` line 107, a push while two words are held). A full
  buffer means that `fe_ready` was low in the cycle before, so no word can
  arrive, but the exclusion cannot be written, because the line's text
  matches the reachable push of line 97 as well. Five lines of `jd_solver`
  are excluded with their reasons in `signoff/jd_top.toml`.
- The `backpressure` runs find the cycle at which slot 14's factorization
  returns the Gram store from the stall it causes, and then sweep slot 12's
  responses across it. If a change of the solver removes that stall, the
  run fails with a bench message instead of sweeping.
- CI (`.ci/run`) runs `make test` beside `make ci-flow`, which reads the
  file list of `design.json` once and runs the checks of the placed design
  side by side. On the CI machine it passed in 725 s at 2dabc75, and in a
  clean clone at 1e3f7cc in 637 s beside a flow run of eight threads,
  within the aim of 20 minutes; earlier it took 21.5 minutes on a quiet
  machine at 4611181 and 31 minutes at 2ecaff7 with two sign-off runs
  beside it, before `make test` ran beside the flow.

The open items of sign-off stand in [signoff/pending](signoff/pending). The
design is timed flat, since it is one level: sign-off's timing is the flat
timing.

## Tools

The project needs the installed `signoff` command (the sign-off of the
project: only its `SIGNOFF PASS` signs the block off), OpenROAD-flow-scripts
in `$FLOW_HOME` with OpenROAD and Yosys, Verilator, Icarus Verilog 13, KLayout,
Python 3 and the IHP SG13G2 PDK in `$PDK_ROOT`. `make pictures` also needs
ImageMagick (`convert`).

## Test

```
make test
```

runs `signoff run signoff/jd_top.toml --only lock,design,bench,mutants,coverage`:
the locked limits, `design.json` against the sources, the twelve testbench
runs on the RTL, the mutants and line and branch coverage (in CI from RTL
freeze on). CI (`.ci/run`) runs it beside `make ci-flow`, which takes the
flow to placement and then runs the checks of the placed design side by
side (`CI_JOBS`, 6 by default). The model's own checks run with `python3 model/check_model.py`.
The slot library in `tests/cases/` is written by
`python3 model/make_cases.py`.

## Flow

| Target | Does |
|---|---|
| `make synth` | Yosys synthesis and the cell count (`scripts/synth_report.tcl`) |
| `make floorplan place` | floorplan, SRAM strips, pins, tracks, power grid, scan replacement, placement |
| `make place-report` | slow-corner timing before and after repair of the worst path, and the placement picture |
| `make check-placed check-flow check-resets` | floorplan, scan and constraint targets, and timed reset assertion, on the placed design |
| `make early` | `signoff run --early` on the placed database |
| `make ci-flow` | all of the above, as CI runs it |
| `make cts route finish` | clock trunks and trees, tree balance and repair, global routing with repair, detailed routing with the ECO on extracted parasitics, fill and GDS |
| `make global-route` | global routing with its repair alone, to judge a change before detailed routing |
| `make pictures RUN=NNN` | the final report's routing and congestion pictures, scaled, as `runs/NNN_*.png` |
| `make signoff` | the level from a clean flow folder to GDS (the ECO runs inside the route step), then on the final database `signoff run` (`--record`, or `--release` with `RELEASE=1`), the own checks, both netlist simulations, the area report and the hand-off views (`make signoff-checks` alone runs the checks) |
| `make area-report` | cell area from the synthesized netlist to the final database, by class |
| `make handoff` | the chip's views of the final database in `build/handoff`: GDS, LEF abstract (checked against the database), Liberty at three corners, netlists, SPEF, SDC per mode, and the rule report |
| `make scan-sim` | shift through every scan chain of the final netlist in Icarus (`SCAN_NETLIST=` names another) |
| `make four-state` | control outputs known after reset, on the synthesized netlist in Icarus (`FOUR_STATE_NETLIST=` names another) |
| `make clock-trees` | clock arrival at slow by gate or tap, on a SPEF or an estimate (`TREE_DATABASE=`, `TREE_SPEF=`, `TREE_ESTIMATE=`); a diagnostic, not a check |
| `make own-checks` | on the final database: clock arrival at each corner, outline, clock trunks, padding and reserved Metal5 tracks, DC current density of the grid, no TopMetal2 in the GDS (one target each, `make check-clock-tree` and so on) |

The scan chains and both simulations are described in
[doc/scan.rst](doc/scan.rst). Build output goes to `build/`, which should
be a link to a folder outside the checkout.
