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

The RTL at HEAD is not signed off. Commit 01bb8e0 changed the input and
the sequencer: each entry of the input's skid buffer now carries the set
committed in the cycle after its word moved at the port, so a mark that
waits in the buffer keeps that set, and `BUSY` no longer reads 0 for one
cycle after a slot's last word. The `params` and `registers` runs test
both (they fail on the RTL before it), and `make test` passes (8303293).
No layout of that RTL has passed sign-off and every own check on one
final database. The last finished layout is run 030 at 9e433bf, and it
carries the RTL before 01bb8e0, with both faults (below).

Run 035 ([runs/035_eco_sessions.rst](runs/035_eco_sessions.rst)), the
first layout of the RTL at HEAD to finish, reached **SIGNOFF PASS** (28
groups, both modes, every corner: setup +0.077 ns, hold +0.020 ns;
[runs/signoff.csv](runs/signoff.csv) is its record), but two own checks
failed on its final database: the clock tree check at slow (0.719 ns
over flops and SRAMs with the SRAMs' 0.300 ns advance counted, against
0.6 ns: `u_fact0.u_macro/A_CLK` at 2.107 ns, three delay buffers deep,
against the earliest flop at 1.688 ns), and the trunk rule (a 0.57 um
Metal3 patch of `clock_split_0_016148` 3.2 um from its pin, which the
restore step's test, reading path segments only, left). The outline,
padding and reserved-track rules, EM, TopMetal2, the scan shift (8
chains, 8,720 flops) and the four-state simulation passed there.

The flow at HEAD mends both causes, and no whole run has finished with
it yet:

- The tree step's balance (`flow/tree_balance.tcl`) counts each SRAM's
  clock arrival plus the listed advance (`SRAM_CLOCK_ADVANCE`, 0.3 ns)
  against the earliest and latest clk_core flop, as the check does, and
  brings it to the middle of the flops' spread once the trees are
  balanced (2646cc4, d2837c5). Run 035 brought each SRAM to 0.3 ns before
  the latest tree's mean. The ECO's clock trim (`flow/eco_clock.tcl`)
  weighs the SRAMs, advance counted, with the flops, and moves every
  register with every root above it (2646cc4).
- The restore step's trunk test reads the router's patches too (f9c8aae).
- A trimmed buffer's output is left unconnected (a41bf15): with a net of
  one pin the ECO round's route session stopped with DRT-0222.

Run 036 ([runs/036_sram_balance.rst](runs/036_sram_balance.rst)) lays
out the RTL at HEAD with that flow from an empty build folder. Its tree
database passes the clock tree check at every corner (0.406 ns with the
SRAMs at slow, 0.286 ns typical, 0.332 ns fast), and the ECO's trim took
two delay buffers out on the first extraction (0.591 ns predicted to
0.491 ns). A trimmed buffer's one-pin output net stopped the first
round's route (DRT-0222); at a41bf15 that route ran, but ended with one
violation (a Metal5 short of `net10955` against a held trunk's
obstruction); round 2's extraction read -1.499 ns of setup (run 035:
-0.606 ns). The run was stopped in the ECO's second round when the
working session ended, so it has no final database, sign-off or own
check on one, and the RTL at HEAD stays not signed off.

The last run with sign-off and every own check passing is run 030, a
layout of the RTL before 01bb8e0, which carries both faults that 01bb8e0
repaired (a slot whose mark waits in the skid buffer takes a set
committed after its mark moved, and `BUSY` reads 0 for one cycle after a
slot's last word). Run 030 is `make signoff` in a clean clone of
commit 9e433bf, from an empty build folder through synthesis, placement,
the clock trees, routing, the ECO with its clock trim, the trunk restore
step, GDS, sign-off (`--record`), the own checks, both netlist
simulations and `make handoff`
([runs/030_restore_step.rst](runs/030_restore_step.rst), which holds
its sign-off figures). Sign-off gives
**SIGNOFF PASS** (28 groups, both modes, every corner), and **every own
check passes on the same final database**: the clock trees at every
corner, the outline, the trunk, padding and reserved-track rules, EM,
TopMetal2, the scan shift through all eight chains and the four-state
simulation. The block was signed off at run 030, commit 9e433bf, with
the RTL before 01bb8e0.

Run 030 is the first whole run with the trunk restore in a step of its
own before the fill (3ff3c62). As in runs 026, 027 and 029, the route
step's session took one clk_core trunk (`net16061`) off its layers at
`u_cg_solver.u_cell_c1`'s CLK pin; the restore step put its wires back
and routed the 7 nets in the way again, and `make check-rules` then
found every trunk piece off Metal4 and Metal5 within pin access (55
stubs, the longest 1.64 um).

Release 1.0 is commit 2dabc75, run 021 (`make signoff RELEASE=1`,
[runs/021_release_candidate.rst](runs/021_release_candidate.rst)): SIGNOFF
FAIL on one port register's clock skew (0.522 ns against 0.5 ns) and a
stale slew row, with setup +0.031 ns and hold +0.014 ns. No release run
(`RELEASE=1`) has been made since. The hand-off views that
[doc/integration.rst](doc/integration.rst) describes are run 030's, from
`make handoff` inside that run.

Between the release and run 030: run 022 stopped in its ECO on a repair
net that the router left without a wire
([runs/022_release_stop.rst](runs/022_release_stop.rst)); run 023
([runs/023_release_bar.rst](runs/023_release_bar.rst)) closed the port
skew and missed one clock pin's slew at typical; the clock trees were
rebuilt with taps, gate copies and trunk pins clear of the grid's via
columns ([runs/024_taps.rst](runs/024_taps.rst),
[runs/025_clock_trees.rst](runs/025_clock_trees.rst)); the ECO's clock
trim closed the clock skew check
([runs/027_clock_trim.rst](runs/027_clock_trim.rst)); and run 029
([runs/029_trunk_restore.rst](runs/029_trunk_restore.rst)) gave SIGNOFF
PASS with the trunk rule failing on one 6.92 um Metal3 piece, which the
restore step of run 030 closed. Earlier runs are in
[runs/runs.rst](runs/runs.rst).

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

- The clock tree check failed on the final database at slow in every run
  from run 014 to run 026 (run 021 0.749 ns, run 023 0.846 ns, run 025
  0.612 ns, run 026 0.618 ns), passed in runs 027 (0.524 ns), 029
  (0.516 ns) and 030 (0.510 ns) with the ECO's clock trim, and failed
  again in run 032 (0.684 ns) and run 035 (0.719 ns) on the RTL of
  01bb8e0. The balance works on placement estimates, which miss leaf nets
  across the `u_gram`/`u_sym` row (run 032: 64.6 fF estimated, 234.9 fF
  routed) and the 0.40 um trunks (run 032's far taps 0.11 to 0.30 ns
  early); the taps' k-means on the clock wire's distance (c000006) took
  run 035's flops to 0.460 ns at slow, but there the late SRAM clock of
  `u_fact0` (2.107 ns, 0.42 ns after the earliest flop) fails the check
  once the SRAMs' 0.300 ns advance is counted. The tree step then
  balanced each SRAM clock to 0.3 ns before the latest tree's mean, and
  gave `u_fact0`'s three delay buffers (0.095 ns each) that the check,
  which counts the SRAM against the earliest flop, does not allow (trial
  tr40, record 035); the ECO's trim weighed the flops only (0.456 ns,
  under its 0.50 ns target) and did nothing. Since 2646cc4 and d2837c5
  the balance and the trim count the SRAMs as the check does; run 036's
  tree database passes at every corner, but no final database has been
  checked with them. The balance still works on placement estimates, so
  the trim on the first extraction is what holds the final figure, and
  its lift has not acted in a run.
- The route step's session takes clk_core trunks off their layers:
  `net16061` in runs 026, 027, 029 and 030, three trunks in run 032, and
  `net16137` and `clock_split_0_516149` in run 035, which the restore step
  put back. Since a807255 the ECO's route sessions hold the trunks as
  obstructions, so only the main route and its antenna round move them.
  The restore step's test of a trunk (`trunk_breaks`) read path segments
  only, and `make check-rules` every shape: on run 035 they disagreed on
  `clock_split_0_016148`, a Metal2 stub in two segments of 1.88 um whose
  far via has a Metal3 patch 3.2 um from the pin, which the restore left
  and the check fails. Since f9c8aae the test reads
  the patches too; on run 035's last ECO database the restore step then
  restored that trunk and `make check-rules` passed every rule (trial
  tr39), but no whole run has used it. A lock of the
  trunks for the main route (trials tr2 to tr7) and a do-not-touch mark
  (tr8, tr8b) did not hold, and why the router takes a trunk up is
  inferred, not read in its code.
- Run 024's ECO diverged (setup -0.645, -0.945, -1.911 ns) on
  `u_solver.write_symbol`'s chain of `sg13g2_buf_1` fanout buffers from
  placement (`fanout12010` to `fanout12026`, 1,500 um from the register
  to its loads), which no timing repair sized up in runs 024 to 027; in
  run 025 that path had +0.867 ns. Run 026's first ECO round read
  -1.163 ns through a `sg13g2_inv_1` on 329 fF of wire and the same kind
  of chain. The chains are the resize step's fanout repair (1,180 fanout
  violations, 6,307 buffers, nearly all `sg13g2_buf_1`): the flow gives
  that repair no slew or capacitance margin, so a `sg13g2_buf_1` with
  eight loads over 1,700 um is within the Liberty limits, and timing
  repair sizes only failing paths. Gain buffering ahead of placement
  with margins of 60% and 50% took the placement's worst setup from
  -3.79 ns to -0.49 ns at 2.7% more area (trials tr12 to tr15 on run
  029's placement, in runs/030_restore_step.rst). Put into the flow
  (trial tr16 from run 030's placement), it gave +0.02 ns of setup after
  the tree against -0.07 ns, but 29% more estimated wire, 1,121 hold
  buffers against 326 and a global route that did not clear its
  overflow, so it is not in the flow.
- The ECO's first round crashed the detailed router's pin access
  (signal 11, `FlexPA::genInstRowPattern`) in runs 031, 034 and 035
  while the ECO ran in the route step's session, whose router held the
  main route's design: run 035 showed it in the round's incremental
  global route, before any detailed route of the round (inferred from the
  log and the stack, not read in the code). The ECO now runs in the fill
  step's session, which runs no detailed route while it lasts, with each
  route in a session of its own (9c30ad5, ee2198f) and whole global routes
  (67c78a0: with an incremental one the first setup repair stopped with
  GRT-0703, trials tr36 and tr36b). A route session reads a stored
  database, and two changed nets of run 035's first round lost a point of
  extension 0 that they had (FLW-1064: `u_fact0.macro_dout[63]`,
  `net354`); sign-off's routing and lvs found no open on the final
  database. Each route session finds every pin's access again (5 to 15
  minutes a route).
- The ECO's repair times a net that it adds on placement estimates: in
  run 035 round 3's `repair_design` put a `sg13g2_buf_1` (`fanout17709`)
  on 229 fF of routed wire, and a path timed at +0.292 ns read -0.358 ns
  at the next extraction; round 4 repaired it. Run 035's rounds read
  -1.512, -0.606, -0.327, -0.358 and +0.064 ns (run 032's -1.562, -0.754,
  -0.826 and -0.146 ns in its three), so five rounds were needed.
- Run 018's final database had an open on the clk_core trunk net
  `net16025` (`wire16035` X to `clk_core_tap` A), open already after its
  detailed route, which sign-off's routing, parasitics and lvs checks
  found; the router reported no violation on it. The trunk nets of runs
  020 to 026 are connected. The cause in run 018 is not found.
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
  database without writing it, at 2646cc4) and
  `scripts/eco_trial.tcl`
  (an ECO round on a stored database); none is part of the flow or of CI.
- CI (`.ci/run`) runs `make test` beside `make ci-flow`, which reads the
  file list of `design.json` once and runs the checks of the placed design
  side by side. It passed in a clean clone with an empty HOME at 2646cc4
  in 961 s beside run 036's tree step on this slower machine and at
  3910779 in 972 s beside its ECO, at ad66118
  in 551 s and at a77b69a in 548 s beside run 035 on eight threads
  (f9c8aae changes the trunk restore step, which CI does not run, and
  records), and at 3647082 in 483 s; on the CI machine it
  passed in 404 s at 641d9c5 and in 643 s at 45b1635, earlier it took
  21.5 minutes on a quiet
  machine at 4611181 and 31 minutes at 2ecaff7 with two sign-off runs
  beside it, before `make test` ran beside the flow.

[signoff/pending](signoff/pending) has held no row since run 030, whose
sign-off it served. Of the layouts of the RTL at HEAD, run 032 failed
sign-off (routing, lvs, parasitics, slack, clocks) and run 035 passed it
but failed two own checks (clock tree at slow, trunk rule; Status
above). These are failures of the layouts, not items whose limit or
check is in doubt, so they are not pending rows. The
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
| `make check-eco-repair` | the ECO's timing repair wrapper (`flow/eco_repair.tcl`) against the installed OpenROAD, without a design |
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
