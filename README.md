# Fondant-JD: joint detection block

`jd_top` is the joint detection block of a TD-SCDMA handset modem. For each
slot it takes two 352-chip data fields and the combined responses of up to
16 codes from the front end, forms the banded Gram matrix and the matched
filter outputs, factors the matrix by a truncated block Cholesky
decomposition, solves both fields and streams soft symbols to the
demodulator. Registers sit behind an AXI4-Lite port. It is one flat level
on IHP SG13G2 at 120 MHz, with eight SRAM macros of the PDK.

![Routed layout, run 020 (the ECO's final database)](runs/020_routing.png)

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), and the
review of the plan in [doc/design_review.rst](doc/design_review.rst).
The views for the chip (`make handoff`) and how to integrate the block are in [doc/integration.rst](doc/integration.rst).

## Status

The block is not signed off, and release 1.0 has not been made. The latest
run that reached sign-off is run 020 (`make signoff` in a clean clone,
brought from 4d88912 to 2491219 during its tree step, the ECO included;
[runs/020_record.rst](runs/020_record.rst)). It fixes the registers of the
`sym_*` outputs at the east pins before placement and keeps routes out of
the strips between the die edge and the macros. Its sign-off meets setup
and hold at every corner (ECO's final extraction +0.122 ns and
+0.051 ns), with no antenna or capacitance miss; it ends in SIGNOFF FAIL
on six slew pins (three nets round `u_sym`), one port register's clock
skew (0.525 ns against 0.5 ns) and three rows of `signoff/pending` that
nothing failed under any more (setup, capacitance, antenna), which are now
removed. drc, lvs, routing, parasitics, IR drop, power, the bench,
gate-level runs and equivalence pass. Two own checks fail on the same
database: two clk_core trunk pieces on Metal3 outside pin access (2.60 and
2.12 um), and clock skew over flops at slow on the final database
(0.751 ns against 0.6 ns; the tree database passes at every corner).
Commit 2db274e, after run 020, buffers a driver over its slew limit in the
ECO; no full run has used it yet.
Run 018 (8a69a5b, [runs/018_record.rst](runs/018_record.rst)) reached
sign-off with the old placement: setup -0.148 ns on `sym_data`, and an
open on a clk_core trunk net (`net16025`) that was already open after
its detailed route. Run 019 (2d4c337) stopped in its global route on a
repair buffer placed outside the core
([runs/019_global_route_stop.rst](runs/019_global_route_stop.rst)). The
release runs 016 and 017 stopped in their ECO
([runs/016_release.rst](runs/016_release.rst),
[runs/017_release.rst](runs/017_release.rst)). The figures in the table
below are still run 014's where no later run has replaced them.

The specification, the interface, the review table, the bit-exact reference
model, the full RTL at full size (eight SRAM macros, `LANES` = 2) and the
testbench are in place. The RTL was frozen at commit 6b2e6d9. Two changes
after freeze are listed with their reasons in the specification: 7fba2bf
(from sign-off's rtl check) and d361e81, a registered reset distribution
(from run 010's setup miss on the reset net), which was reviewed by edge
cases (R17 to R22 of the review table). The flow goes from RTL to GDS with
the floorplan, power grid, reserved tracks, padding, SRAM registers fixed
at the macro pins, eight scan chains, clock trunks, balanced trees and
repair on sign-off's wire models at both corners, and then an ECO on the
routed database inside the router's own session. Run 014 is recorded in
[runs/014_closure.rst](runs/014_closure.rst), run 012 in
[runs/012_closure.rst](runs/012_closure.rst), run 013 (the ECO in the
router's session, stopped by a router crash) in
[runs/013_eco.rst](runs/013_eco.rst), and all runs in
[runs/runs.rst](runs/runs.rst). Every miss stands in
[signoff/pending](signoff/pending) with its figure.

| Target | Required | Measured | Run |
|---|---|---|---|
| Slot throughput (`bench_slot_cycles`) | at most 81,000 cycles | 51,152 | run 014 sign-off, commit 241ab22 |
| Testbench runs | 12 of 12 pass | 12 of 12 (RTL, with the reset sweeps and random starts of R18 to R21); 24 of 24 gate-level runs on both netlists | run 014 sign-off |
| Mutants | 85% of all, 70% in control | 93.3%, 90.0% (four survivors, below) | run 014 sign-off |
| Line and branch coverage of the RTL | 90% each | 99.9%, 99.9% | run 014 sign-off |
| Synthesized logic cells | about 32,000 (estimate) | 68,754 (limit 96,000) | run 014 sign-off, RTL of d361e81 |
| Outline (die area, aspect) | 3,763,100 to 3,763,200 um2, 1.495 to 1.505 | 3,763,156 um2, 1.5002 | run 014 sign-off (goals) |
| Setup, routed and extracted | 0 | +0.122 ns at slow, met at every corner in both modes | run 020 sign-off, the ECO's database |
| Hold, routed and extracted | 0 | +0.051 ns worst, met at every corner | run 020 sign-off |
| Slew and capacitance | Liberty limits | capacitance met; 6 pins over slew at slow (three nets round `u_sym`, worst 2.946 ns against 2.507 ns) | run 020 sign-off |
| Port budgets (every interface, both modes) | 65%, 45%, 50%, 50% of the period | sdc passes; clk_core port skew 0.525 ns against 0.5 ns at one register (`u_fact1.rdata[8]`) | run 020 sign-off |
| Clock pin slew at typical | 150 ps | pass | run 014 sign-off |
| clk_core insertion delay and skew over registers | 2.7 ns, 0.6 ns | final database: 2.194 ns, 0.751 ns at slow; 1.159 ns, 0.482 ns at fast; 0.582 ns at typical; tree database 0.439, 0.321 and 0.360 ns at slow, fast and typical | run 020, `make check-clock-tree` |
| SRAM clock advance | at most 0.4 ns | 0.300 ns | run 014, `make check-clock-tree` |
| Static IR drop, DC EM | 3% per rail, LEF limits | IR drop 0.097%; EM pass, worst 0.137 of 1 mA/um on Metal1 | run 014 sign-off, `make check-em` |
| DRC (the kit's main rules), LVS, antennas | clean | drc, lvs and antennas pass | run 020 sign-off |
| RTL against the final netlist | equal | rtl and equiv pass | run 014 sign-off |
| Scan chains | 8, by location, one clock each | all 8,672 flops shifted through the 8 chains of the final netlist | run 020, `make scan-sim` |
| Four-state simulation | no control output unknown after reset | pass, 11 outputs over 64 cycles, final netlist | run 020, `make four-state` |
| Padding on cells with five or more signal pins | one site each side | 1,656 cells padded, no side short | run 020, `make check-rules` |
| Reserved Metal5 tracks | no block shape on them | clean (221,567 shapes) | run 020, `make check-rules` |
| Clock trunks on Metal4 and Metal5 | 0.40 um width, 0.42 um spacing, other layers for pin access only | width and spacing met; 2 Metal3 pieces outside pin access (2.60 and 2.12 um) | run 020, `make check-rules` |
| No TopMetal2 in the block | none | none | run 014, `make check-top-metal` |
| Outline and utilization | as configured | pass; standard cells at 47.3% of the core outside the macros | run 014, `make check-outline` |

Known misses and weaknesses:

- Run 020's final database has six pins over the slew limit at slow:
  three nets, each an `sg13g2_o21ai_1` below `u_sym` driving one load
  above it through 180 to 196 fF of routed wire round the macro (worst
  2.946 ns against 2.507 ns). The ECO's `repair_design` found them in
  every round and buffered none, and the cell has no larger drive.
  Commit 2db274e buffers such a driver at its output in the ECO (on run
  020's third ECO database, in a session of its own, one buffer on each
  net); no full run has used it yet.
- One clk_core port register, `u_fact1.rdata[8]`, sees 0.525 ns of port
  skew at slow against 0.5 ns (run 020 sign-off); not yet read further.
- The clock tree check fails on run 020's final database at slow (skew
  0.751 ns, latest `u_fact1.rdata[0]`), while its tree database passes at
  every corner (0.439 ns at slow). Run 018's final database failed the
  same way (0.800 ns), and run 014's (1.136 ns).
- The own rule check fails on run 020 on two trunk pieces on Metal3
  outside pin access (2.60 um on `net16042`, 2.12 um on `net16043`), with
  the trunks routed ahead of every other net; run 018's trunks had none
  outside (32 stubs, longest 1.88 um), and padding and the reserved tracks
  pass on both.
- Run 018's final database had an open on the clk_core trunk net
  `net16025` (`wire16035` X to `clk_core_tap` A), open already after its
  detailed route, which sign-off's routing, parasitics and lvs checks
  found; the router reported no violation on it. Run 020's trunk nets are
  connected. The cause in run 018 is not found.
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
  side by side. On the CI machine it passed in 751 s (12.5 minutes) at
  ab60547, and in a clean clone at 9ea8875 in about 15 minutes beside a
  flow run of eight threads, within the aim of 20 minutes; earlier it took 21.5 minutes on a
  quiet machine at 4611181 and 31 minutes at 2ecaff7 with two sign-off runs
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
| `make own-checks` | on the final database: clock arrival at each corner, outline, clock trunks, padding and reserved Metal5 tracks, DC current density of the grid, no TopMetal2 in the GDS (one target each, `make check-clock-tree` and so on) |

The scan chains and both simulations are described in
[doc/scan.rst](doc/scan.rst). Build output goes to `build/`, which should
be a link to a folder outside the checkout.
