# Fondant-JD: joint detection block

`jd_top` is the joint detection block of a TD-SCDMA handset modem. For each
slot it takes two 352-chip data fields and the combined responses of up to
16 codes from the front end, forms the banded Gram matrix and the matched
filter outputs, factors the matrix by a truncated block Cholesky
decomposition, solves both fields and streams soft symbols to the
demodulator. Registers sit behind an AXI4-Lite port. It is one flat level
on IHP SG13G2 at 120 MHz, with eight SRAM macros of the PDK.

![Placement, run 006](runs/006_placement.png)

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), and the
review of the plan in [doc/design_review.rst](doc/design_review.rst).

## Status

The specification, the interface, the review table, the bit-exact reference
model, the full RTL at full size (eight SRAM macros, `LANES` = 2) and the
testbench are in place, and the testbench passes all twelve runs. The flow
runs through placement with the planned floorplan, power grid, tracks,
padding and scan replacement. Placed and with its worst path repaired, the
design has -0.06 ns of setup slack at the slow corner (run 006), inside the
trial-netlist goal of -0.42 ns. The design is not signed off: it has no
clock tree in CI and is not routed.

| Target | Required | Measured | Run |
|---|---|---|---|
| Slot throughput (`bench_slot_cycles`) | at most 81,000 cycles | 51,152 | `make test`, bench `+test=workload`, commit 6801df9 |
| Testbench runs | 12 of 12 pass | 12 of 12 | `make test`, commit 6801df9 |
| Mutants | 85% of 30, 70% of 20 in control | bars met | `make test`, commit c987ca4 |
| Line and branch coverage of the RTL | 90% each | 99.9%, 99.9% (99.5%, 99.1% before exclusions) | `signoff run signoff/jd_top.toml --only coverage`, RTL at 6b2e6d9 |
| Synthesized logic cells | about 32,000 (estimate) | 68,781 (limit 96,000) | RTL freeze, commit 6b2e6d9 |
| Outline | 1.5:1, 52% at RTL freeze | die 2,376.00 x 1,583.82 um, 52.1% | RTL freeze, commit 6b2e6d9 |
| Setup at slow, placed, worst path repaired | no worse than -0.42 ns | -0.06 ns | run 006 |
| Setup at slow, placed, before repair | | -2.53 ns (TNS -246 ns) | run 006 |
| Hold at fast, placed, before repair | 0 | -0.68 ns | run 006 |
| Reset assertion timed to port and crossing flops | every such path timed | pass | run 006, `make check-resets` |
| clk_core insertion delay and skew | 2.7 ns, 0.6 ns | not measured (no clock tree) | |
| Port budgets (front end, symbols, AXI4-Lite) | 5.4, 3.7, 8.3 ns outside | constrained; judged only after the tree | run 006, `make early` |
| Static IR drop, DC EM | 3% per rail, LEF limits | not measured | |
| Padding on cells with five or more signal pins | one site each side | 1,097 cells padded, 0 short | run 002 |
| Reserved Metal5 tracks | no block shape on them | clean at placement | run 002 |
| Clock trunks on Metal4 and Metal5 | 0.40 um width, 0.42 um spacing | not built | |

Known misses and weaknesses:

- The synthesized design is about twice the hand-off estimate of 32,000
  cells, even at `LANES` = 2 (run 001). The kit has no full-adder cell, so
  the 25 multipliers of the two units dominate.
- Five mutants survive (clock-gate test enable stuck at 1, a condition of
  the solver's `row_final`, a constant in the correlator's reset stage, one
  bit of `entry_place`, and the `FINISH` case of the pivot flag), within the
  bars, and the same five survive the coverage tests. Two of them cannot be
  seen at the ports. The test enable only keeps idle units clocked, and the
  pivot output then follows `pivot_flag` outside `FINISH` as well, which
  holds the same value when the sequencer samples it at the solver's done.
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
  so the SDC keeps their functional share of the 40 ns period. Those two
  items stand in `signoff/pending`.
- CI took 20 minutes in a clean clone (synthesis alone 9), at the aim of 20 with no margin.

The open items of sign-off stand in [signoff/pending](signoff/pending). The
design is timed flat, since it is one level: sign-off's timing is the flat
timing.

## Tools

The project needs the installed `signoff` command (the sign-off of the
project: only its `SIGNOFF PASS` signs the block off), OpenROAD-flow-scripts
in `$FLOW_HOME` with OpenROAD and Yosys, Verilator, Icarus Verilog 13, KLayout,
Python 3 and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Test

```
make test
```

runs `signoff run signoff/jd_top.toml --only lock,design,bench,mutants,coverage`:
the locked limits, `design.json` against the sources, the twelve testbench
runs on the RTL, the mutants and line and branch coverage (in CI from RTL
freeze on). CI (`.ci/run`) runs it and then
`make ci-flow`. The model's own checks run with `python3 model/check_model.py`.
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
| `make scan-sim` | shift through every scan chain of the final netlist in Icarus (`SCAN_NETLIST=` names another) |
| `make four-state` | control outputs known after reset, on the synthesized netlist in Icarus (`FOUR_STATE_NETLIST=` names another) |
| `make own-checks` | on the final database: clock arrival at each corner, outline, clock trunks, padding and reserved Metal5 tracks, DC current density of the grid, no TopMetal2 in the GDS (one target each, `make check-clock-tree` and so on) |

The scan chains and both simulations are described in
[doc/scan.rst](doc/scan.rst). Build output goes to `build/`, which should
be a link to a folder outside the checkout.
