# Fondant-JD: joint detection block

`jd_top` is the joint detection block of a TD-SCDMA handset modem. For each
slot it takes two 352-chip data fields and the combined responses of up to
16 codes from the front end, forms the banded Gram matrix and the matched
filter outputs, factors the matrix by a truncated block Cholesky
decomposition, solves both fields and streams soft symbols to the
demodulator. Registers sit behind an AXI4-Lite port. It is one flat level
on IHP SG13G2 at 120 MHz, with eight SRAM macros of the PDK.

![Routed layout of run 030 (commit 9e433bf, the final database)](runs/030_routing_small.png)

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), and the
review of the plan in [doc/design_review.rst](doc/design_review.rst).
The views for the chip (`make handoff`) and how to integrate the block are in [doc/integration.rst](doc/integration.rst).

## Status

Run 038 ([runs/038_route_rules.rst](runs/038_route_rules.rst)) is
`make signoff` in a clean clone of d92cabe from an empty build folder,
with no change of commit. It gives **SIGNOFF PASS** (setup +0.102 ns,
hold +0.046 ns), and on its final database the clock tree check passes
at every corner (0.455 ns at slow over flops and SRAMs), and
`make check-rules` (trunks, padding, reserved lines), `make check-em`
and `make check-top-metal` pass, as do the scan shift (8 chains, 8,720
flops), the four-state simulation of the final netlist, the area report
(+32.2%) and the hand-off views with their abstract check and rule
report. The log holds no make error; the exit status itself was not
captured. The figures table below and the views described in the
integration notes are still run 030's; they are not yet rewritten from
run 038.

Before run 038, the last layout with **SIGNOFF PASS** and every own
check passing was run 030 (9e433bf, the RTL before 01bb8e0);
[runs/signoff.csv](runs/signoff.csv) is now run 038's record.

Release 1.0 is commit 2dabc75, run 021 (`make signoff RELEASE=1`,
[runs/021_release_candidate.rst](runs/021_release_candidate.rst)): SIGNOFF
FAIL on one port register's clock skew (0.522 ns against 0.5 ns) and a
stale slew row. No release run has been made since. Every run and what
it changed is listed in [runs/runs.rst](runs/runs.rst), with a record
for each.

The specification, the interface, the review table, the bit-exact reference
model, the full RTL at full size (eight SRAM macros, `LANES` = 2) and the
testbench are in place. The RTL was frozen at commit 6b2e6d9. Three changes
after freeze are listed with their reasons in the specification: 7fba2bf
(from sign-off's rtl check), d361e81, a registered reset distribution
(from run 010's setup miss on the reset net), which was reviewed by edge
cases (R17 to R22 of the review table), and 01bb8e0, the skid buffer's
parameter sets and `BUSY` (from failing port-level cases). The flow goes from RTL to GDS with
the floorplan, power grid, reserved tracks, padding, SRAM and output
registers fixed at their pins, eight scan chains, clock trunks, balanced
trees and repair on sign-off's wire models at both corners, and then an ECO
on the routed database in the fill step's session, whose detailed routes run
in sessions of their own.

Every figure below is run 030's (`make signoff` at 9e433bf, the RTL
before 01bb8e0), from its sign-off report or from the named target on its
final database, run inside that `make signoff`, except where a row names
another run. The testbench, mutant and coverage rows are `make test` at
01bb8e0.

| Target | Required | Measured (run 030, commit 9e433bf) | From |
|---|---|---|---|
| Slot throughput (`bench_slot_cycles`) | at most 81,000 cycles | 51,152 | sign-off, goals |
| Testbench runs | 12 of 12 pass | 12 of 12 on the RTL at 01bb8e0; 24 of 24 gate-level runs on both netlists of run 030 | sign-off, bench and gatesim |
| Mutants | 85% of all, 70% in control | 90.0%, 90.0% at 01bb8e0 (five survivors, below) | sign-off, mutants |
| Line and branch coverage of the RTL | 90% each | 99.8%, 99.9% at 01bb8e0 | sign-off, coverage |
| Synthesized logic cells | about 32,000 (estimate) | 68,754 (limit 96,000) | sign-off, size |
| Outline (die area, aspect) | 3,763,100 to 3,763,200 um2, 1.495 to 1.505 | 3,763,156 um2, 1.5002 | sign-off, goals |
| Setup, routed and extracted | 0 | +0.137 ns, met at every corner in both modes | sign-off, slack |
| Hold, routed and extracted | 0 | +0.019 ns worst (fast), met at every corner | sign-off, slack |
| Slew and capacitance | Liberty limits | met (worst 2.465 ns against 2.507 ns, 281.3 fF against 300 fF) | sign-off, electrical |
| Port budgets (every interface, both modes) | 65%, 45%, 50%, 50% of the period | met; clk_core port skew 0.257 ns at slow (limit 0.5 ns) | sign-off, sdc and clocks |
| Clock pin slew at typical | 150 ps | 82.6 ps | sign-off, clocks |
| clk_core insertion delay and skew over registers | 2.7 ns, 0.6 ns | final database: skew 0.510 ns at slow, 0.304 ns at typical, 0.242 ns at fast; insertion 2.153, 1.412 and 1.032 ns; tree database 0.386, 0.277 and 0.238 ns | `make check-clock-tree` |
| SRAM clock advance | at most 0.4 ns | 0.300 ns | `make check-clock-tree` |
| Static IR drop, DC EM | 3% per rail, LEF limits | IR drop 0.063% (VSS), 0.057% (VDD); EM pass, worst 0.090 of 1 mA/um on Metal1 | sign-off, ir; `make check-em` |
| DRC (the kit's main rules), LVS, antennas | clean | drc (0 violations), lvs and antennas pass | sign-off |
| RTL against the final netlist | equal | rtl and equiv pass | sign-off |
| Power (typical, the bench's workload) | reported | 59.92 mW | sign-off, power |
| Scan chains | 8, by location, one clock each | all 8,672 flops shifted through the 8 chains of the final netlist | `make scan-sim` |
| Four-state simulation | no control output unknown after reset | pass, 11 outputs over 64 cycles, final netlist | `make four-state` |
| Padding on cells with five or more signal pins | one site each side | 1,656 cells padded, no side short | `make check-rules` |
| Reserved Metal5 tracks | no block shape on them | clean (221,531 shapes) | `make check-rules` |
| Clock trunks on Metal4 and Metal5 | 0.40 um width, 0.42 um spacing, other layers for pin access only | met: 55 pin-access stubs, the longest 1.64 um, none outside; width met, nearest other shape 0.613 um | `make check-rules` |
| No TopMetal2 in the block | none | none | `make check-top-metal` |
| Outline and utilization | as configured | pass; standard cells at 47.80% of the core outside the macros | `make check-outline` |
| Hand-off views | GDS, LEF abstract, Liberty at three corners, netlists, SPEF, SDC per mode, rule report | all written; the abstract check passes, and the rule report passes every rule | `make handoff` |

Known misses and weaknesses:

- The tree step balances the clock trees on placement estimates, which
  miss leaf nets across the `u_gram`/`u_sym` row and the 0.40 um trunks,
  so the final skew rests on the ECO's clock trim on the first
  extraction. The balance and the trim count each SRAM clock with its
  0.3 ns advance, as `make check-clock-tree` does.
- The route step's session takes clk_core trunks off their layers; the
  restore step before the fill (`flow/trunk_restore_step.tcl`) puts them
  back. Why the router takes a trunk up is inferred, not read in its
  code; a lock of the trunks and a do-not-touch mark did not hold
  (trials tr2 to tr8b).
- The resize step's fanout repair leaves chains of `sg13g2_buf_1` with
  no slew or capacitance margin, which only the timing repair and the ECO
  size up. Gain buffering ahead of placement (trials tr12 to tr16) cut
  placement's worst setup but gave 29% more estimated wire and a global
  route that did not clear its overflow, so it is not in the flow.
- The ECO times each net that it changes on a placement estimate until
  the next extraction, and those estimates fall short of the routed
  nets on long paths, so the ECO needs several rounds (run 037: five, its
  extractions reading -1.742, -1.499, -0.597, -0.002 and +0.124 ns).
- The tool's `repair_timing` takes the detailed route's parasitics when
  every signal net has a wire, and then stops (RSZ-0074, or signal 11);
  `flow/eco_repair.tcl` has it see the ECO's database as not wholly
  routed for the length of the repair. This depends on the wrapper of
  the installed OpenROAD; `make check-eco-repair` (in CI) and FLW-1070 in
  the flow fail if that wrapper changes.
- Each ECO route runs in a session of its own on a stored database. A
  router that reads a stored database loses the point after a path's
  first point of extension 0 at die and SRAM edge pins; such nets keep
  the wires that the ECO's session holds, and changed nets that lack
  such a point are listed (FLW-1064) and left to sign-off's routing and
  lvs checks. Each session finds every pin's access again.
- A Metal5 track over an SRAM, or within 0.355 um of its outline, takes
  no via to Metal4, so a wire there reaches Metal4 only across a
  reserved line or beyond the SRAM's end; each of run 037's ECO routes
  left `net10955` across the line at y = 203.28 um above `u_fact0`. The
  flow now puts a Metal5 routing obstruction over each SRAM and its
  trapped edge tracks before the global route, and stops (FLW-1071) on a
  shape too near a reserved line after every route. A route that cannot
  keep clear of a line now stops the flow instead of leaving the shape.
- The ECO's antenna round prints EST-0026 (a missing route to a pin, up
  to the message limit) from its global route, on nets whose new diodes
  the session's global routes do not reach; no timing is read from those
  parasitics, since the next round reads its own extraction.
- Run 018's final database had an open on a clk_core trunk net after
  its detailed route, which sign-off's routing, parasitics and lvs checks
  found and the router did not report. Its cause is not found; no later
  run has shown it.
- The synthesized design is about twice the hand-off estimate of 32,000
  cells, even at `LANES` = 2 (run 001). The kit has no full-adder cell, so
  the 25 multipliers of the two units dominate.
- Five mutants survive, within the bars (90.0% of all and 90.0% of the
  control mutants caught, `make test` at 01bb8e0). None
  of them can be seen at the ports in operation, so no bench run answers
  them. With the bench's `+trace` plusarg, the twelve runs of each mutant
  print the same output trace as the RTL. The reasons, and what would show
  each one, stand in the specification (Verification):
  - bit 1 of the reset value of the correlator's `stage7` flags is
    caught by no run at 01bb8e0; the random-start `reset_min` run caught
    it from d361e81 on, and that 01bb8e0's new flops moved that run's
    random start values is inferred;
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
- Trial patches and scripts stay in `runs/trials/` (each names the commit
  it applies to and the database it ran from: cd200 and cr250 at 2dabc75
  and 59c09c5, tr6 at 82b0bac, tr16 at 9701132, `fanout_placement.tcl`
  at d558381; the ECO switches `ECO_TRIM=0`, `ECO_PIN_SWAP=0`,
  `ECO_TRIM_ONE=1` and `ECO_TRIM_KEEP=1` in `eco_switches.patch` and
  trial ck1's clock step (`ECO_CLOCK=1`) in `ck1_eco_clock.tcl`, all of
  which ran at f73b686; tr29's first form of the taps in
  `tr29_tap_rows.patch` at 7dcb5f8; `clock_arrivals.tcl` and
  `clock_crossings.tcl`, read-only reports of clock arrivals by tree and of
  clock nets across the SRAM row, at adedc36; trial tr39's restore step
  alone in `tr39_restore_step.tcl` at f9c8aae, and `eco_path_report.tcl`,
  trial tr38's read-only path report on ECO databases, at a77b69a;
  `tr41_trim_predict.tcl`, the ECO's clock trim once on a stored
  database without writing it, at 2646cc4; `tr42_routed_repair.tcl`,
  the tool's timing repair on a wholly wired database of the platform's
  `gcd` example, with and without `flow/eco_repair.tcl`, at f0bba71) and
  `scripts/eco_trial.tcl`
  (an ECO round on a stored database); none is part of the flow or of CI.
- CI (`.ci/run`) runs `make test` beside `make ci-flow`, which reads the
  file list of `design.json` once and runs the checks of the placed design
  (and `make check-eco-repair` and `make check-route-rules`) side by side.
  It passed in a clean clone with an empty HOME at d92cabe in 894 s,
  beside run 038 on eight threads; the CI machine passed 335d8b6 in
  729 s.

[signoff/pending](signoff/pending) is empty: the misses above are
failures of the layouts, not items whose limit or check is in doubt. The
design is timed flat, since it is one level: sign-off's timing is the
flat timing.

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
| `make check-eco-repair` | the ECO's timing repair wrapper (`flow/eco_repair.tcl`) against the installed OpenROAD, without a design |
| `make check-route-rules` | the flow's trunk piece tests, reserved-line test and Metal5 obstructions over the SRAMs (`flow/trunk_route.tcl`, `flow/trunk_restore.tcl`, `flow/reserved_lines.tcl`) on a small database built from the platform's and the kit's LEFs |
| `make ci-flow` | all of the above, as CI runs it |
| `make cts route finish` | clock trunks and trees, tree balance and repair, global routing with repair, detailed routing, the ECO on extracted parasitics and the trunk restore before the fill, fill and GDS |
| `make global-route` | global routing with its repair alone, to judge a change before detailed routing |
| `make pictures RUN=NNN` | the final report's routing and congestion pictures, scaled, as `runs/NNN_*.png` |
| `make signoff` | the level from a clean flow folder to GDS (the ECO and the trunk restore run before the fill, `flow/eco_step.tcl`), then on the final database `signoff run` (`--record`, or `--release` with `RELEASE=1`), the own checks, both netlist simulations, the area report and the hand-off views (`make signoff-checks` alone runs the checks) |
| `make area-report` | cell area from the synthesized netlist to the final database, by class |
| `make handoff` | the chip's views of the final database in `build/handoff`: GDS, LEF abstract (checked against the database), Liberty at three corners, netlists, SPEF, SDC per mode, and the rule report |
| `make scan-sim` | shift through every scan chain of the final netlist in Icarus (`SCAN_NETLIST=` names another) |
| `make four-state` | control outputs known after reset, on the synthesized netlist in Icarus (`FOUR_STATE_NETLIST=` names another) |
| `make clock-trees` | clock arrival at slow by gate or tap, on a SPEF or an estimate (`TREE_DATABASE=`, `TREE_SPEF=`, `TREE_ESTIMATE=`); a diagnostic, not a check |
| `make own-checks` | on the final database: clock arrival at each corner, outline, clock trunks, padding and reserved Metal5 tracks, DC current density of the grid, no TopMetal2 in the GDS (one target each, `make check-clock-tree` and so on) |

The scan chains and both simulations are described in
[doc/scan.rst](doc/scan.rst). Build output goes to `build/`, which should
be a link to a folder outside the checkout.
