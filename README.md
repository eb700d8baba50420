# Fondant-JD: joint detection block

`jd_top` is the joint detection block of a TD-SCDMA handset modem. For each
slot it takes two 352-chip data fields and the combined responses of up to
16 codes from the front end, forms the banded Gram matrix and the matched
filter outputs, factors the matrix by a truncated block Cholesky
decomposition, solves both fields and streams soft symbols to the
demodulator. Registers sit behind an AXI4-Lite port. It is one flat level
on IHP SG13G2 at 120 MHz, with eight SRAM macros of the PDK.

![Placement, run 002](runs/002_first_placement.png)

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), and the
review of the plan in [doc/design_review.rst](doc/design_review.rst).

## Status

The RTL, the reference model, the testbench and the flow through placement
are in place. The design is not signed off: it has not been routed, and its
placed setup slack misses the clock by several nanoseconds (run 002), so
the RTL is being pipelined further before the clock tree and routing.

| Target | Required | Measured | Run |
|---|---|---|---|
| Slot throughput (`bench_slot_cycles`) | at most 81,000 cycles | 48,428 | bench `+test=workload`, LANES 2 |
| Testbench runs passing | 12 of 12 | 11 of 12 (`params` fails) | `make test` |
| Synthesized logic cells | about 32,000 (estimate) | 68,171 | run 001, LANES 2 |
| Outline | 1.5:1, 52% at first synthesis | 2,335.68 x 1,557.36 um die, 52.0% | run 001, run 002 |
| Setup at slow, placed, before repair | no worse than -0.42 ns | -8.51 ns | run 002 |
| Hold at fast, placed, before repair | 0 | -0.68 ns | run 002 |
| clk_core insertion delay and skew | 2.7 ns, 0.6 ns | not measured (no clock tree) | |
| Port budgets (front end, symbols, AXI4-Lite) | 5.4, 3.7, 8.3 ns outside | constrained in the SDC, not yet met | run 002 |
| Static IR drop | 3% per rail | not measured | |
| Manufacturability rules (trunks, padding, reserved Metal5) | clean | padding and reserved tracks clean at placement; trunks not built | run 002 |

The open items of sign-off stand in [signoff/pending](signoff/pending).

## Tools

The project needs the installed `signoff` command (the sign-off of the
project: only its `SIGNOFF PASS` signs the block off), OpenROAD-flow-scripts
in `$FLOW_HOME` with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout,
Python 3 and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Test

```
make test
```

runs `signoff run signoff/jd_top.toml --only lock,design,bench`: the locked
limits, `design.json` against the sources, and the twelve testbench runs on
the RTL. The model's own checks run with `python3 model/check_model.py`.
The slot library in `tests/cases/` is written by
`python3 model/make_cases.py`.

## Flow

| Target | Does |
|---|---|
| `make synth` | Yosys synthesis and the cell count (`scripts/synth_report.tcl`) |
| `make floorplan place` | floorplan, SRAM strips, pins, tracks, power grid, scan replacement, placement |
| `make place-report` | slow-corner timing and the placement picture |
| `make check-placed check-flow` | floorplan, scan and constraint targets on the placed design |
| `make early` | `signoff run --early` on the placed database |
| `make ci-flow` | all of the above, as CI runs it |

Build output goes to `build/`, which should be a link to a folder outside
the checkout.
