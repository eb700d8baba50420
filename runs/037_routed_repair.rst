Run 037: the ECO's timing repair on placement estimates
=======================================================

Run 037 is ``make signoff`` in a clean clone of b7124d1 from an empty
build folder, on 8 threads (taskset 0-7), from 00:59 on 2026-12-31. The
clone was moved to f0bba71 during the main detailed route, before the
fill step started; f0bba71 changes the ECO's timing repair only
(``flow/eco_repair.tcl``), so the stages before the fill step had the
same inputs as at b7124d1.

This machine is faster than run 036's: synthesis 2 min 18 s, global
placement 3 min 9 s, the tree step 8 min 23 s, the global route
10 min 6 s and the route step 38 min 44 s (run 036: 52 min 18 s).

Up to the ECO's third round
---------------------------

Run 037 repeats run 036 (``runs/036_sram_balance.rst``) figure for figure
up to its third round: the same six taps, the tree database, the global
route, the route step, round 1's extraction (setup -1.742 ns, hold
-0.328 ns, 27 slew and 8 capacitance misses), the clock trim (spread
0.591 ns over flops and SRAMs, ``u_cg_corr.u_cell_c0_delay_616373`` and
``u_cg_output.u_cell_delay_416365`` taken out, 0.491 ns predicted), round
1's setup passes (-1.077, -0.581, -0.141 ns; 1,255 cells, 1,961 nets),
and round 2's extraction (setup -1.499 ns at ``u_solver.level_1[15]``,
hold +0.050 ns, 11 slew misses) and passes (-1.499, -0.497, +0.043 ns;
107 cells, 189 nets).

Round 3's extraction read setup -0.597 ns at
``u_solver.half_im_low_1[22]`` (then ``half_im_low_1[21]`` -0.47,
``half_re_low_1[21]`` -0.46), hold +0.050 ns and three slew misses
(``_227189_/B``, ``_226573_/A1``, ``_226567_/Y``, 2.70 ns against
2.51 ns). Its ``repair_design`` resized one cell and added no net, so
every signal net had a wire when the setup repair began. There the
tool's ``repair_timing`` takes the detailed route's parasitics source,
which needs the session's global routes to follow every edit:

- Trial tr43 (``scripts/eco_trial.tcl`` at b7124d1, ``ECO_ROUNDS=1``, 4
  threads, on a copy of run 037's ``eco_3/routed.odb``): the same
  extraction (-0.597 ns), the trim left the trees as they were (0.481 ns
  against its 0.50 ns target), ``repair_design`` resized one cell, and
  the first setup pass ended with signal 11. That session held no
  global route; in the fill step's session, which holds the global
  route of round 2's antenna round, the same repair stops with RSZ-0074
  (trial tr42's fresh case, ``runs/trials/tr42_routed_repair.tcl``).
- At f0bba71 the repair ran through ``eco_repair_timing``: setup pass 1
  from -0.597 ns (one buffer removed, five cells sized up), pass 2 from
  +0.106 ns, above the 0.10 ns margin, so the passes ended; one hold
  buffer; 16 cells and 37 nets changed, 36 wires removed.

The ECO's routes
----------------

Each route session of rounds 1 to 3 and of the antenna rounds ended with
one violation after 60 iterations (round 2's antenna route: 2, then 1),
each a short of ``net10955``'s Metal5 against an obstruction at
y = 203.18 to 203.38 um: at x = 580.66 um (round 1), 437.02 um (round
2) and 393.70 um (round 3). The obstruction is not a trunk: it is one of
the reserved Metal5 lines, which run across the die (0 to 2,376 um).
``net10955`` runs from ``load_slew10965`` (a ``sg13g2_buf_8`` at
(462.24, 226.80) um) to ``wire10964`` and ``_237305_``; ``_237305_`` stands at y = 219.24 um
in the route step's database and at 241.92 um in round 2's (moved in
round 1), and the routed net then holds Metal5 at y = 202.44 um, over
``u_fact0``'s SRAM (its top edge at 202.68 um), and at y = 204.12 um,
with the jog between them across the reserved line. Why the router does
not take that jog on Metal4 was not read.

The EST-0026 warnings (a missing route to a pin, 1,000 printed) come
from the antenna round, after ``repair_antennas`` and the legalization,
on nets with a new diode (``ANTENNA_364/A`` on ``net17292``) that the
session's global routes did not reach; no timing is read there, since
the next round reads its own extraction.

Rounds 4 and 5
--------------

Round 4's extraction read setup -0.002 ns and hold +0.044 ns, with no
slew or capacitance miss; its passes went from -0.002 and +0.123 ns (21
cells, 31 nets). Round 5's extraction read setup +0.124 ns
(``u_solver.g_lane[0].u_lane.im_im_low[22]``), hold +0.054 ns, no slew
or capacitance miss, which ended the ECO. After it one trunk was off its
layers for the restore step (FLW-1048: ``net16138``, 1.68 um of Metal3 at
(603.84, 805.56) um). The ECO's rounds read:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup (ns)
     - Hold (ns)
     - Slew / capacitance misses
     - Setup passes (ns)
   * - 1
     - -1.742
     - -0.328
     - 27 / 8
     - -1.077, -0.581, -0.141
   * - 2
     - -1.499
     - +0.050
     - 11 / 0
     - -1.499, -0.497, +0.043
   * - 3
     - -0.597
     - +0.050
     - 3 / 0
     - -0.597, +0.106
   * - 4
     - -0.002
     - +0.044
     - 0 / 0
     - -0.002, +0.123
   * - 5
     - +0.124
     - +0.054
     - 0 / 0
     - (clean)

The restore step and the tree's dummy loads
-------------------------------------------

The restore step then began to take out 121 buffers: the trim's two and
119 of the tree's dummy loads (``clkload*``, ``sg13g2_buf_8`` with their
outputs unconnected), which a41bf15's test (any buffer with its output
unconnected and its input connected) took for the trim's. That would
have changed the clock nets' loads after the ECO's last extraction. The
fill step was stopped there (05:16), and 6e2665d marks each buffer that
the trim takes out (the instance property ``eco_trimmed``) and has the
restore step take out only those.

The fill step then ran again at 6e2665d in a copy of the build folder
(``/var/cache`` on this machine), from the ECO's final database
(``eco_5/routed.odb``, the database that round 5 extracted, which no
later step of the ECO changed) in place of the route step's database,
with ``ECO_ROUNDS=0``, after the two buffers that round 1's trim had
taken out were given the ``eco_trimmed`` mark (the one edit; 6e2665d's
trim sets it itself). Its extraction read the same figures as round 5
(setup +0.124 ns, hold +0.054 ns), so the ECO ended there, and the
restore step took out the two marked buffers only. The finish stage and
sign-off ran from that fill step. A ``make signoff`` at 6e2665d from a
clean checkout would go through the same stages up to round 5; it has
not been run.

The final database
------------------

The finish stage of the resumed fill step (ORFS ``do-finish``) wrote
``6_final.odb``, its netlist and SPEF at 05:47, but no GDS: that target
has no GDS step. The own checks that do not read the GDS or sign-off's
output ran on that database:

- ``make check-clock-tree``: passes at every corner. Over flops and
  SRAMs with the SRAMs advanced 0.300 ns: 0.435 ns at slow (flops 1.691
  to 2.126 ns, SRAMs 1.632 to 1.810 ns), 0.353 ns typical, 0.343 ns
  fast; over the flops 0.435, 0.302 and 0.228 ns; insertion 2.126, 1.405
  and 0.984 ns. The tree database reads as in run 036 (0.406, 0.286 and
  0.332 ns).
- ``make check-outline``: passes (standard cells at 47.85% of the core
  outside the macros).
- ``make scan-sim``: passes, 8 chains, 8,720 flops.
- ``make area-report``: 1,319,931 um2, +32.1% on synthesis (repair
  buffers 6,573, clock tree 2,345 cells, hold cells 978, diodes 459).
- ``make check-rules``: fails on two items. A 2.120 um Metal3 piece of
  the clk_core trunk net ``net16139`` at (1474.46, 508.52) um, on a pin
  but outside pin access (stubs 2.00 um at most); the restore step did
  not list that trunk as off its layers. And ``net10955``'s Metal5
  segment (183.94, 202.34) to (184.14, 204.64) um across the reserved
  line at y = 203.28 um (-0.940 um where 0.310 um is needed), the
  violation that every ECO route left. Trunk width and spacing, the
  trunk's clearance of the reserved lines, and the padding (1,650 cells)
  pass.

The GDS target (``make ... gds``) was then run in the same build folder;
since the clone's files were newer than the stored results, it began the
flow again from synthesis and was stopped in the global route (it
rewrote the results up to the tree step; the final database and the
fill step's results were not touched). Sign-off, ``make check-em``,
``make check-top-metal``, the four-state simulation and ``make handoff``
did not run on run 037's final database, and it has no sign-off
verdict. runs/signoff.csv stays run 035's record.
