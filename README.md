# Fondant-JD: joint detection block

`jd_top` is the joint detection block of a TD-SCDMA handset modem. For each
slot it takes two 352-chip data fields and the combined responses of up to
16 codes from the front end, forms the banded Gram matrix and the matched
filter outputs, factors the matrix by a truncated block Cholesky
decomposition, solves both fields and streams soft symbols to the
demodulator. Registers sit behind an AXI4-Lite port. It is one flat level
on IHP SG13G2 at 120 MHz, with eight SRAM macros of the PDK.

![Routed layout, run 010](runs/010_routing.png)

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), and the
review of the plan in [doc/design_review.rst](doc/design_review.rst).
The views for the chip (`make handoff`) and how to integrate the block are in [doc/integration.rst](doc/integration.rst).

## Status

The specification, the interface, the review table, the bit-exact reference
model, the full RTL at full size (eight SRAM macros, `LANES` = 2) and the
testbench are in place. The testbench passes all twelve runs with 99.9% of
lines and branches covered. The RTL was frozen at commit 6b2e6d9; one change
after freeze (7fba2bf, from sign-off's rtl check) is listed with its reason
in the specification, and the outline was kept. The flow goes from RTL to
GDS with the floorplan (middle strip 100 um short of the east edge), power
grid, reserved tracks, padding, eight scan chains stitched by location,
clock trunks on Metal4 and Metal5, balanced clock trees and timing repair
at both corners. Three passes from a clean clone ran `make signoff`:
run 008 (frozen RTL, flush-east middle strip) and run 009 (the east
channel) to a sign-off verdict, and run 010 (the RTL after its change) to
every sign-off group but drc, recorded in [runs/](runs/runs.rst). The design is not signed off: every miss stands in
[signoff/pending](signoff/pending) with its figure.

| Target | Required | Measured | Run |
|---|---|---|---|
| Slot throughput (`bench_slot_cycles`) | at most 81,000 cycles | 51,152 | `make test`, commit 7fba2bf |
| Testbench runs | 12 of 12 pass | 12 of 12 (RTL); 24 of 24 gate-level runs on both netlists | `make test` at 7fba2bf; run 010 |
| Mutants | 85% of 30, 70% of 20 in control | bars met | `make test`, commit 7fba2bf |
| Line and branch coverage of the RTL | 90% each | 99.9%, 99.9% (99.5%, 99.1% before exclusions, at 6b2e6d9) | `make test` at 7fba2bf; passes in run 010 |
| Synthesized logic cells | about 32,000 (estimate) | 68,708 (limit 96,000) | run 010, RTL of 7fba2bf |
| Outline | 1.5:1, 52% at RTL freeze | die 2,376.00 x 1,583.82 um, 52.1% | RTL freeze, commit 6b2e6d9 |
| Setup, routed and extracted, slow | 0 | -1.174 ns (85 endpoints, -20.35 ns); met at typical and fast | run 010 |
| Hold, routed and extracted | 0 | -0.225 ns at slow, -0.091 ns at fast (SRAM data inputs) | run 010 |
| Slew and capacitance | Liberty limits | 21 pins over slew, 26 over capacitance at slow | run 010 |
| Port budgets (front end, symbols, AXI4-Lite) | 5.4, 3.7, 8.3 ns outside | port skew and output setup met; port-budget items of the shift mode and of the scan ports in func open | run 010 |
| clk_core insertion delay and skew over registers | 2.7 ns, 0.6 ns | final database: 1.935 ns, 0.384 ns at slow; 0.988 ns, 0.261 ns at fast; pass at typical (run 008's, with detoured leaf nets, read 4.961 ns and 3.571 ns) | run 010, `make check-clock-tree` |
| clk_core against clk_cfg, mean register arrival | balanced | +0.015 ns at slow, +0.204 ns at fast | run 008 |
| SRAM clock advance | at most 0.4 ns | 0.300 ns | run 008, `make check-clock-tree` |
| Static IR drop, DC EM | 3% per rail, LEF limits | IR passes sign-off (ideal supplies on the TopMetal1 pins); EM pass, worst 0.125 of 1 mA/um on Metal1 | run 010, `make check-em` |
| DRC, LVS, antennas | clean | DRC pass (runs 008, 009); LVS and antennas pass | runs 009, 010 |
| RTL against the final netlist | equal | rtl and equiv pass | run 010 |
| Scan chains | 8, by location, one clock each | 7 x 1,222 to 1,224 on clk_core, 102 on clk_cfg; all 8,664 flops shifted on the final netlist | run 010, `make scan-sim` |
| Four-state simulation | no control output unknown after reset | pass, 11 outputs over 64 cycles, final netlist | run 010, `make four-state` |
| Padding on cells with five or more signal pins | one site each side | 1,645 cells padded, 0 sides short on the final database (run 008: 4, each an antenna diode) | run 010, `make check-rules` |
| Reserved Metal5 tracks | no block shape on them | clean on the final database (222,125 shapes) | run 010, `make check-rules` |
| Clock trunks on Metal4 and Metal5 | 0.40 um width, 0.42 um spacing | width and spacing met; 2 pin-access pieces on Metal3 (longest 5.0 um) | run 010, `make check-rules` |
| No TopMetal2 in the block | none | none | run 010, `make check-top-metal` |
| Outline and utilization | as configured | pass; standard cells at 47.2% of the core outside the macros | run 010, `make check-outline` |

Known misses and weaknesses:

- Timing is not closed: run 010 misses setup by 1.174 ns at slow on 85
  endpoints, the worst from the core reset synchronizer's output, and hold
  by up to 0.225 ns at SRAM data inputs; 21 pins miss the slew and 26 the
  capacitance limit. `make eco` (repair on sign-off's parasitics, then the
  whole level routed again) is the closing step. Its first run, on run
  009's database, repaired to 0.05 ns of setup and 0.049 ns of hold in
  memory and was stopped in detailed routing, so it has no sign-off figure
  yet ([runs/011_eco.rst](runs/011_eco.rst)).
- Run 010's sign-off run had not finished its drc group when the records
  were written, so it has no verdict; every other group has a result in
  its record. Run 009's drc passed with the same floorplan and flow
  steps.
- The own rule check fails on run 010's final database on one item: two
  pin-access pieces of the clock trunks lie on Metal3 (the longest 5.0 um,
  on clk_cfg). On run 008 it also found four padded cells with an antenna
  diode closer than one site; run 010 has none, but the antenna repair
  after detailed routing holds no padding, so it can recur.
- Sign-off's record check wants `runs/signoff.csv`, which a full sign-off
  run writes with `--record` (`make signoff-checks` passes it since
  2d673f9); until one has finished, the record group fails.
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
- The locked limits give the functional ports no budget in the shift mode,
  so the SDC keeps their functional share of the 40 ns period, and they
  give the scan ports a budget in shift only, while the stitched chains
  put `scan_in` and `scan_out` on timed paths in func, where the SDC keeps
  a half-period budget. Those sdc items stand in `signoff/pending`.
- CI (`.ci/run`) passed in a clean clone at commit 2ecaff7 in 31 minutes
  with two sign-off runs beside it, and in 21.5 minutes on a quiet machine
  at 4611181: over the aim of 20. Since d05795e `make test` runs beside
  `make ci-flow`, the flow reads the file list of `design.json` once
  instead of at every step (9 s each), and the checks of the placed design
  run side by side. On a machine loaded by other work, `.ci/run` held to
  three cores took 18.4 minutes at d05795e. Before the change its steps,
  timed one by one with at most three threads, took 42.7 minutes in all
  (commit 69fdcfd lists them). It has not been timed on a quiet machine
  since.
- `make ci-flow` fails at e7808e2 and since: its early run finds nothing
  failing under four rows of `signoff/pending` (the sdc items
  `input_delay` and `output_delay` of `early/jd_top` in func and shift),
  and sign-off asks for such rows to be removed. `make test` passes.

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
| `make cts route finish` | clock trunks and trees, tree balance and repair, global routing with repair, detailed routing, fill and GDS |
| `make global-route` | global routing with its repair alone, to judge a change before detailed routing |
| `make eco` | repair on the routed database of `FLOW_VARIANT`, on parasitics extracted as sign-off does (or sign-off's own, `ECO_SPEF=` their folder), the whole level routed again, written as variant `ECO_VARIANT` (default `eco`) |
| `make pictures RUN=NNN` | the final report's routing and congestion pictures, scaled, as `runs/NNN_*.png` |
| `make signoff` | the level from a clean flow folder to GDS, the ECO, then on the ECO's database `signoff run` (`--record`, or `--release` with `RELEASE=1`), the own checks, both netlist simulations, the area report and the hand-off views (`make signoff-checks` alone runs the checks) |
| `make area-report` | cell area from the synthesized netlist to the final database, by class |
| `make handoff` | the chip's views of the final database in `build/handoff`: GDS, LEF abstract (checked against the database), Liberty at three corners, netlists, SPEF, SDC per mode, and the rule report |
| `make scan-sim` | shift through every scan chain of the final netlist in Icarus (`SCAN_NETLIST=` names another) |
| `make four-state` | control outputs known after reset, on the synthesized netlist in Icarus (`FOUR_STATE_NETLIST=` names another) |
| `make own-checks` | on the final database: clock arrival at each corner, outline, clock trunks, padding and reserved Metal5 tracks, DC current density of the grid, no TopMetal2 in the GDS (one target each, `make check-clock-tree` and so on) |

The scan chains and both simulations are described in
[doc/scan.rst](doc/scan.rst). Build output goes to `build/`, which should
be a link to a folder outside the checkout.
