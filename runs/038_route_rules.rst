Run 038: route rules mended, make signoff at d92cabe
====================================================

Run 038 is ``make signoff`` in a clean clone of d92cabe from an empty
build folder, on 8 threads (taskset 0-7), from 07:05 on 2026-12-31, with
no change of commit and no edit during the run. d92cabe adds the Metal5
routing obstructions over the SRAMs, the reserved-line test after every
route (FLW-1071) and the trunk tests on pieces' boxes. Later commits
change documents and records only.

Flow
----

- Global route: the eight obstructions (FLW-1073); the trunk route moved
  three cells for jogs over 2.0 um (6.24, 6.72 and 3.84 um) and left none.
- Route step: 0 violations; FLW-1072, no shape on a reserved line.
- ECO: three rounds. Extractions: round 1 setup -1.422 ns, hold
  -0.253 ns, 26 slew and 11 capacitance misses; round 2 -1.041 /
  +0.034 ns, 4 slew; round 3 -1.568 / +0.049 ns, none; last extraction
  +0.091 / +0.052 ns, no slew or capacitance miss. Every ECO route ended
  with 0 violations, and every route's test read no shape on a reserved
  line.
- Restore step: one trunk off its layers (``clock_split_0_016148``, a
  4.040 um Metal3 piece), restored; 5 nets routed again.
- Finish stage wrote the final database and the GDS (10:24).

Sign-off and own checks (from the run's log)
--------------------------------------------

- ``signoff run --record``: **SIGNOFF PASS** jd_top, 28 passed (setup
  +0.102 ns, hold +0.046 ns, power 61.006 mW, cell area 1,320,800 um2,
  drc and lvs pass).
- ``make check-clock-tree``: passes at every corner; final database at
  slow 0.455 ns over flops and SRAMs (SRAMs advanced 0.300 ns), typical
  0.371 ns, fast 0.391 ns; tree database 0.406, 0.286, 0.332 ns.
- ``make check-em``, ``make check-top-metal``, the abstract check and
  ``make check-rules`` pass: 63 pin-access stubs, none outside, longest
  1.640 um; trunk spacing nearest 0.430 um; 1,650 padded cells; 221,254
  Metal5 shapes clear of the reserved lines (worst 0.320 um where 0.310 um
  is needed).
- ``make scan-sim``: PASS, 8 chains, 8,720 flops. ``make four-state`` on
  the final netlist: PASS, 11 control outputs known over 64 cycles.
  ``make area-report``: 1,320,836 um2, +32.2% on synthesis.
- ``make handoff``: every view written (GDS, LEF abstract, Liberty and
  SPEF at three corners, netlists, SDC per mode, scan chains); the
  abstract check and the rule report pass.

The run's log holds no make error and ends after the hand-off's rule
report; its exit status was not captured, so exit 0 is read from the
log, not from the shell.
