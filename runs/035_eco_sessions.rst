Run 035: the ECO out of the route step's session
================================================

Run 035 lays out the RTL of 01bb8e0 (the RTL at HEAD) with the flow of run
034, and moves the ECO out of the route step's session, where runs 031
and 034 had ended in the router's pin access. It was made in one clean
clone, on 8 threads, from an empty build folder; each fix below was
committed, pulled into the clone, and the flow went on from the stage
whose scripts changed. The stages before it had the same inputs.

Steps and commits
-----------------

``make signoff`` at 641d9c5 from 00:46 on 2026-12-30 (taskset 0-7).
Synthesis (1 min 28 s), placement, the tree step (4 min 19 s) and the
global route (5 min 29 s) repeat run 034: the same six taps (65, 113,
293, 111, 199 and 143 sinks) and 5,561,323 um of global route. Before
the route step began, the clone was moved to 3647082 (the ECO's routes in
a session of their own, ee2198f and 3647082). The main route again went
16,590, 2,548, 1,660, 24, then 0 violations, and the router's antenna
round 5,222, 277, 187, 3, then 0, leaving 18 nets over the rule.

1. The ECO's first round repaired as in run 034 (setup passes from
   -1.259, -0.587 and -0.297 ns; 1,188 new, resized or moved cells,
   1,835 nets, 1,615 wires removed), and the route step then ended with
   signal 11 in the router's pin access (``FlexPA::genInstRowPattern`` in
   a parallel region) right after FLW-0970, before the round's route
   session started: the crash comes in the round's incremental global
   route, in a session whose router holds the main route's design. That
   the global router asks that router to find the changed cells' pin
   access again is inferred from the log's order and the stack. 9c30ad5
   moves the ECO to the fill step's session (``flow/eco_step.tcl``), which
   runs no detailed route during the ECO. The route step ran again from
   the global-route database (17 min 57 s, the same figures).
2. In the fill step's session the first setup repair stopped with
   GRT-0703 (no segment of the routing connects to the pin position),
   with an incremental global route started. Trial tr36 (the same step on
   a copy of the route database, with a whole global route first) stopped
   the same way; trial tr36b (no incremental route, a whole global route
   after the edits) went on past it. 67c78a0 makes the ECO's global routes
   whole.
3. The first round's route, in its own session, went to 0 violations and
   changed 326 nets beside the 1,835 that it routed, among them the
   clk_core trunk nets ``net16137`` and ``net16138``. The antenna round's
   route, which read that database in a session of its own, stopped with
   DRT-0206 (``net16137``, 5 pins not visited); trial tr30 had stopped the
   same way on ``net16138``. a807255 and a77b69a hold the trunks in each
   route session as routing obstructions of their shapes (Metal4 and
   Metal5 widened to the trunk's 0.42 um spacing), taken off their cells'
   pins, a port's net keeping its port with no wire or guide. Trial tr37
   (that antenna route on its stored database): 9 trunk nets held, 2,003,
   132, 71, then 0 violations, 67 nets routed and 51 changed; the third
   pass took about ten minutes on one region.
4. The fill step ran again at a77b69a.

The ECO
-------

The fill step at a77b69a ran from 03:35 to 04:50, the ECO's five rounds,
the restore step and the fill in one session, each of the ECO's ten
routes in a session of its own (about 5 to 15 minutes each; the first
antenna route's third pass took about ten minutes on one region, as in
trial tr37). Every route session held the same 9 trunk nets
(FLW-1065) and went to 0 violations.

.. list-table::
   :header-rows: 1

   * - Round
     - Extraction: setup / hold (ns), slew, capacitance
     - Repair
     - Route: nets routed, other nets changed
     - Antennas
   * - 1
     - -1.512 / -0.073, 21, 10
     - setup passes from -1.259, -0.587, -0.297 ns; 1,188 cells, 1,835 nets
     - 1,835, 321
     - 64 nets, 146 diodes; 64 routed, 48 changed
   * - 2
     - -0.606 / +0.043, 6, 2
     - passes from -0.606, +0.101 ns; 165 cells, 275 nets
     - 275, 67
     - 8 nets, 19 diodes; 8 routed, 2 changed
   * - 3
     - -0.327 / +0.050, 0, 0
     - passes from -0.327, +0.023, +0.038 ns; 11 cells, 16 nets
     - 16, 3
     - none
   * - 4
     - -0.358 / +0.050, 0, 0
     - passes from -0.358, +0.101 ns; 2 cells, 7 nets
     - 7, 3
     - none
   * - 5
     - +0.064 / +0.050, 0, 0
     - clean: the ECO ends
     -
     -

The clock trim read a spread of 0.456 ns on the first extraction (target
0.50 ns) and neither took out nor added a buffer. Round 3's setup repair
timed its changes at +0.101 ns, yet round 4's extraction read -0.358 ns
at ``u_corr.column_place[8]``, which round 3 had at +0.292 ns: round 3's
``repair_design`` had split the 12 loads of ``_226216_`` (an
``sg13g2_inv_2``) with a ``sg13g2_buf_1`` (``fanout17709``) that drove
229 fF of routed wire at 1.448 ns of slew, 1.100 ns on the path, which
the estimate had not shown (``report_checks`` on both rounds' databases
and slow SPEFs, trial tr38). Round 4 repaired it.

Round 1's route reported two changed nets that lost a point of extension
0 that they had (FLW-1064: ``u_fact0.macro_dout[63]`` and ``net354``),
left to sign-off's routing and lvs checks. After the ECO,
``clock_split_0_516149`` (a 3.36 um Metal3 piece) and ``net16137`` (a
49.56 um Metal2 piece) were off their layers, from the main route or its
antenna round, since the ECO's routes held the trunks; the restore step
put both back, routed 5 nets again and wrote back 6 others' wires.

Sign-off and the own checks
---------------------------

``make signoff-checks`` and ``make handoff`` in the same clone at
a77b69a, on the final database (05:00 to 05:25). ``signoff run
--record`` gives **SIGNOFF PASS** (28 groups passed; lock, frozen,
rebuilt, levels, faults and record not applicable); runs/signoff.csv is
its record::

   setup/func/slow_1p08V_125C : 0.0772 ns, u_solver.level_1[0] to u_solver.half_im_low_1[22]
   hold/func/fast_1p32V_m40C  : 0.019503 ns, u_corr.sym_wdata[7] to u_sym.u_macro/A_DIN[7]
   slew/func/typ_1p20V_25C    : 82.454 ps (at most 150), 0 of 8720 clock pins over
   port_skew/func/slow/clk_core : 0.20149 ns (at most 0.5)
   drop/VSS 0.075333 %, drop/VDD 0.071417 % (at most 3)
   power total 61.09 mW (typ, workload); routing 0 opens of 88710 nets, 0 shorts
   lvs 0 opens, 0 shorts, 234068 instances, 89135 nets and 223 ports compared
   cell area 1,321,671 um2 (+32.3% on synthesis), wire 4,123,400 um

The own checks on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-outline``
     - pass; standard cells at 47.91% of the core outside the macros
   * - ``check-rules``
     - **fail**: trunk wires on Metal4 and Metal5 only, 67 pin-access stubs,
       1 outside (``clock_split_0_016148``, Metal3 (1258.950, 568.580) to
       (1259.520, 568.780), at the end of a Metal2 stub of two 1.88 um
       runs from its pin at about y 565.2 um); padding and reserved
       Metal5 tracks pass
   * - ``check-clock-tree``
     - tree database: pass at every corner (flops 0.406, 0.268 and
       0.206 ns at slow, typical and fast); final database: **fail at
       slow**, flops 1.688 to 2.147 ns (0.460 ns), SRAMs 1.628 to
       2.107 ns, skew over flops and SRAMs 0.719 ns with the SRAMs
       advanced 0.300 ns (at most 0.6); pass at typical (0.277 ns) and
       fast (0.212 ns)
   * - ``check-em``
     - pass
   * - ``check-top-metal``
     - pass, no TopMetal2
   * - ``scan-sim``
     - pass, 8 chains, 8,720 flops
   * - ``four-state``
     - pass, 11 control outputs known in all 64 cycles after reset

The trunk piece stands in the route step's database already (the main
route or its antenna round made it) and no later step changed it. The
restore step's test of a trunk (``trunk_breaks``, a piece below Metal4
longer than 2.0 um or farther than 2.0 um from a pin) reads the wire's
segments only: the two Metal2 segments are 1.88 um long and each starts
within 2.0 um of the pin, so it passes them. ``make check-rules`` reads
every shape, and the Metal3 piece that it fails, 0.57 x 0.20 um at the
stub's far end, is the router's patch beside the via up from the second
Metal2 segment, 3.2 um from the pin (read from the wire's shapes in the
three databases).

The clock miss is the SRAM clock of ``u_fact0`` (``A_CLK`` at 2.107 ns,
latest of the eight) against the earliest flop
(``u_input.skid_tail_set[15]`` at 1.688 ns); on the tree database the
earliest flop stood at 1.949 ns and the check passed. The ECO's clock
trim weighs the flops only; its spread read 0.456 ns on the first
extraction, under its 0.50 ns target, so it did nothing.

``make handoff`` wrote every view (GDS, LEF abstract, Liberty at three
corners, netlists, SPEF, SDC per mode); the abstract check passed, and
the rule report failed on the same trunk piece, so the target failed.

So run 035 does not sign off the RTL at HEAD: sign-off passes and two own
checks fail on the same final database. Its views are not the hand-off.

After the run
-------------

f9c8aae makes the restore step's test of a trunk read the router's
patches as well as path segments. Trial tr39 (the restore step alone,
at that commit, on a copy of run 035's last ECO database,
``eco_5/routed.odb``, 8 threads): the test flagged
``clock_split_0_016148`` (Metal3 0.77 um at (1258.95, 568.58), length
counted as width plus height), the step restored it with
``clock_split_0_516149`` and ``net16137``, routed 10 nets again (96, 5,
1, then 0 violations), and ``make check-rules`` on the result passed
every rule: 63 pin-access stubs, none outside, the longest 1.64 um;
nearest other shape to a trunk 0.615 um; padding and reserved Metal5
tracks clean. A trial database is not a flow result, and no whole run
has used the change.

The clock tree miss at slow has no change yet. ``runs/trials/clock_arrivals.tcl``
on the final database with sign-off's slow SPEF (derates out, trial tr40,
read only) walks ``u_fact0.u_macro/A_CLK`` up to 2.124 ns: the
``clk_core_r0_tap`` tree (its root chain of five ``sg13g2_buf_8`` and a
``sg13g2_dlygate4sd3_1`` to 1.459 ns, its leaves to 1.740 ns), then three
delay buffers of the SRAM clock balance (``u_fact0.u_macro_clock16154``
and its ``_delay_0`` to ``_delay_2``, 0.095 ns each). The tree step
brings each SRAM clock to 0.3 ns before the latest tree's mean arrival
(``flow/tree_balance.tcl``; 2.292 ns on its estimates), while the check
counts each SRAM 0.300 ns later against the earliest flop (1.740 ns here,
``clk_core_r2_tap``'s ``clkload29``; 1.688 ns with the check's derates).
Without those delay buffers the SRAM would stand at about 1.84 ns,
inside the check's limit; that is worked out from the walk, not tried.
The ECO's trim weighs the flops only and would not see it.
