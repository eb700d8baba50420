Run 036: the SRAM clocks balanced to the clock check's measure
=============================================================

Run 036 lays out the RTL of 01bb8e0 (the RTL at HEAD) with run 035's flow
and two changes for run 035's misses: the tree balance and the ECO's clock
trim count each SRAM clock, plus the listed 0.3 ns advance, against the
clk_core flops as the own clock check does (2646cc4, d2837c5), and the
restore step's trunk test reads the router's patches (f9c8aae, already
at the run's start). It was made in one clean clone, on 8 threads
(taskset 0-7), from an empty build folder; each fix below was committed,
pulled into the clone, and the flow went on from the stage whose scripts
changed. The stages before it had the same inputs.

This machine is slower than run 035's: synthesis took 3 min 47 s
(run 035: 1 min 28 s), the tree step 8 min 46 s (4 min 19 s), the global
route 12 min 44 s (5 min 29 s) and the route step 52 min 18 s (17 min
57 s).

Steps and commits
-----------------

``make clean-flow`` and ``make synth floorplan place`` at 7e2913b from
15:03 on 2026-12-30; the clone was moved to 2646cc4 during placement
(that commit changes the tree step and the ECO only), and ``make
flow-full`` went on from the tree step. The six taps are run 035's (65,
113, 293, 111, 199 and 143 sinks).

1. 2646cc4 weighed the SRAM clocks in the same rounds as the trees, and
   brought each while its arrival plus the advance lay more than 0.05 ns
   before the middle of the flops' spread. A tap's delay moves the SRAMs
   below it as well, and ``clk_core_r0_tap`` (mean 1.002 ns in the first
   round) took delay cells in the same rounds as ``u_fact0``'s SRAM took
   its own buffers: on the balance's estimate ``u_fact0.u_macro/A_CLK``
   ended at 2.173 ns, 2.473 ns with the advance, 0.19 ns after the middle
   of the flops' 2.066 to 2.496 ns. The run was stopped in the global
   route.
2. d2837c5 weighs the SRAMs only once no tree takes a buffer in a round.
   The tree step ran again from the placement database (8 min 46 s): the
   trees balanced as before (flops 2.066 to 2.496 ns on the balance's
   estimate), then the eight SRAMs with the advance at 2.253 to
   2.309 ns, about the middle (2.281 ns); ``u_fact0``'s SRAM took no
   buffer of its own. ``make check-clock-tree`` on the tree database
   (the model that the check reads there):

   .. list-table::
      :header-rows: 1

      * - Corner
        - Flops (ns)
        - SRAMs (ns)
        - Skew over flops / with the SRAMs advanced 0.300 ns
      * - slow
        - 1.949 to 2.355
        - 1.846 to 1.901
        - 0.406 / 0.406
      * - typical
        - 1.221 to 1.488
        - 1.152 to 1.207
        - 0.268 / 0.286
      * - fast
        - 0.794 to 1.000
        - 0.770 to 0.826
        - 0.206 / 0.332

   Every corner passes (limit 0.6 ns; insertion 2.355 ns at slow). Trial
   tr41 (``runs/trials/tr41_trim_predict.tcl``, the trim on that
   database with placement estimates, not written) ran the new trim's
   SRAM entries and root walk: each SRAM's roots read as its own clock
   buffer and its tap (``u_fact0.u_macro_clock16154`` with no chain
   buffer, ``clk_core_r0_tap`` with six).
3. Global route: no overflow after the extra iterations, 5,560,747 um,
   setup -2.16 ns and hold -0.33 ns on its estimate (12 min 44 s). The
   main route went 16,933, 2,779, 1,954, 36, then 0 violations, and the
   router's antenna round 5,129, 317, 236, then 0.
4. The fill step (ECO) at d2837c5: the first extraction read setup
   -1.742 ns and hold -0.328 ns, 27 slew and 8 capacitance misses (run
   035: -1.512 and -0.073 ns). The clock trim read the clk_core flops
   and SRAMs (advance counted) from 1.846 to 2.437 ns, a spread of
   0.591 ns against its 0.50 ns target, and took the first delay buffer
   out of the trees of ``u_cg_corr.u_cell_c0`` and ``u_cg_output.u_cell``
   (0.125 ns each), for a predicted 0.491 ns. The setup passes went from
   -1.077, -0.581 and -0.141 ns; 1,255 cells, 1,963 nets. The round's
   route, in a session of its own, then stopped with DRT-0222 (pin not
   visited by any guide) on the two trimmed buffers' outputs: the trim
   left each buffer in place with its output on a net of one pin, which
   the route step's session had routed past in run 030, but a router that
   reads a stored database stops on. No run since the routes left the
   route step's session had trimmed a buffer (run 035's trim took none).
5. a41bf15 leaves a trimmed buffer's output unconnected and destroys its
   output net; the restore step takes out the buffers with an unconnected
   output as before. The fill step ran again at a41bf15 from 18:24, and
   repeated the first round's extraction, trim and repair (1,255 cells,
   1,961 nets). The round's route, in its own session with the same 9
   trunk nets held as obstructions (FLW-1065), went 6,894, 783, 636, 8,
   then 2 violations, and ended after 60 iterations with one (18 min 18 s
   of its 8 threads): a short on Metal5 at (580.66, 203.18) um between
   ``net10955`` and an obstruction, that is, a held trunk's shape widened
   to the trunk's 0.42 um spacing (``5_3_eco_drc.rpt``). Which trunk, and
   whether the wire breaks a rule once the trunk is a net again, was not
   read. Run 035's ten route sessions all ended at 0 violations. The
   session also reported 6 changed nets that lost a point of extension 0
   (FLW-1064: ``net14533``, ``net13316``, ``u_fact0.macro_dout[45]``,
   ``u_fact0.macro_dout[56]``, ``net355``, ``net460``), and took over
   2,325 nets' wires (FLW-1062). The antenna check then found 45 nets
   over the rule; the antenna route, in its own session, routed 45 nets
   and changed 150 others, and also ended with one violation (not read);
   FLW-1064 named 6 nets there as well.
6. Round 2's extraction read setup -1.499 ns at
   ``u_solver.level_1[15]`` (then ``u_solver.compare_exceed``,
   ``u_solver.level_1[31]``, ``u_corr.column_place[8]``), hold
   +0.050 ns, 11 slew and no capacitance misses (run 035's round 2:
   -0.606 ns). Before it the parasitics' estimate printed EST-0026
   (missing route to a pin) up to its limit of 1,000, among them pins of
   ``output_enable`` and ``gram_rdata[58]``; whether run 035 printed
   them too, and whether the wires taken over from the route sessions
   miss those pins, was not read. Its setup passes went from -1.499,
   -0.497 and +0.043 ns (107 new, resized or moved cells, 189 nets), and
   its route began in its own session.

Where the run stopped
---------------------

The run was stopped in the ECO's second round, in its route, when the
working session ended (after 19:37); no later round was extracted. So run 036 has no final database: no sign-off, no own check
on a final database and no hand-off views come from it, and the RTL at
HEAD is not signed off. runs/signoff.csv stays run 035's record.

What it shows:

- The tree database passes the clock tree check at every corner with
  the SRAMs counted as the check counts them, and ``u_fact0``'s SRAM has
  no delay buffer of its own (run 035: three).
- The trim acts on the first extraction with the SRAMs in its measure,
  and a trimmed buffer no longer stops the round's route.

What stays open:

- Whether the final database passes the clock tree check at slow: the
  first extraction read 0.591 ns over flops and SRAMs (derates in)
  before the trim, and the trim predicted 0.491 ns.
- The one violation left by the first round's route (``net10955``
  against a held trunk on Metal5) and the one left by its antenna route,
  and whether later rounds or the restore step clear them.
- Round 2's setup (-1.499 ns, against run 035's -0.606 ns) and the
  EST-0026 warnings before it.
- The trunk rule with f9c8aae's patch test in a whole run.
- Sign-off of the whole layout.

On this machine a whole ``make signoff`` is expected to take about five
hours (the route step alone took 52 minutes), so the next run starts at
the beginning of a working session.
