Trials t2 to t6: clock taps by region, the balance model, gate copies and trunk pins
===================================================================================

The trials below ran the tree step and the global route (ORFS ``do-cts``
and ``do-5_1_grt``, four threads) from run 023's placed database
(``3_place.odb``), with the flow changed as named, and were read with
``make clock-trees`` (``scripts/clock_trees.tcl``: late rising arrival at
every register clock pin at slow, derates out, by the gate or tap whose
tree holds it) on the global-route estimate, and with ``make
check-rules`` on the global route database, where the trunks are already
routed. The clock ports' own nets are routed only by the main route, so
that check's "every trunk net routed" item fails on every global route
database and is not read here.

Run 021's final database (``6_final.spef``) at slow, for reference::

   tree  clk_core_tap                            868 flops, mean 1.773, min 1.544 (u_input.port_ready$_SDFF_PP0_/CLK), max 2.190 (u_fact1.rdata[0]$_DFF_P_/CLK), spread 0.646 ns
   tree  u_cg_corr.u_cell                      2720 flops, mean 1.664, min 1.516 (u_corr.u_lane1.low3[11]$_DFF_P_/CLK), max 2.105 (u_corr.sym_addr[5]$_SDFF_PN0_/CLK), spread 0.589 ns
   tree  all clk_core flops                    8568 flops, mean 1.714, min 1.441 (u_solver.g_lane[1].u_lane.left_re[11]$_DFF_P_/CLK), max 2.190 (u_fact1.rdata[0]$_DFF_P_/CLK), spread 0.749 ns

Its latest flops hang on a leaf buffer 881 um from its level-5 driver
(0.301 ns of wire), the tap's tree crossing the die over sinks in three
bands, and ``u_cg_corr``'s on leaf buffers 326 um from theirs, across the
middle SRAM row (0.250 ns). The placement estimate had read 0.031 ns for
that last wire, the global-route estimate 0.314 ns.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change (from run 023's flow)
     - Global route, setup / hold (ns)
     - Skew over clk_core flops, global-route estimate (ns)
     - Trunk pieces outside pin access
   * - run 023
     - none
     - -1.60 / -0.51
     - 1.218 (tap tree 1.031, ``u_cg_corr`` 1.049)
     - (final database: 6)
   * - t2
     - six taps by region (d2890f7 without its balance model), trunk pins
       clear of the via columns
     - not read
     - 0.766; tap trees 0.17 to 0.27 each, but their means 1.878 to
       2.521
     - 2 (7.40 and 5.96 um)
   * - t3
     - t2's tree database, and a second balance on global-route estimates
     - stopped (EST-0104 in the repair after the balance)
     - the balance delayed every tree to clk_cfg's 2.815 ns
     -
   * - t4
     - d2890f7 and e2e51cc (runs 024's flow)
     - -1.07 / -0.44
     - 0.828 (``u_cg_corr`` 0.801: nine registers at ``u_sym``'s pins)
     - 0
   * - t5
     - e2e51cc's jog step alone on t2's global route database
     -
     -
     - 0 (longest stub 1.16 um)
   * - t6
     - and 5141105, the gate copies (run 025's flow)
     - -0.88 / -0.41
     - 0.527 (every tree at most 0.333)
     - 0

t2 showed that the taps' trees are compact but that the balance, on the
platform's one clock wire model, misjudged the longer trunk: it delayed
the two taps nearest the root, which the global-route estimate then put
0.64 ns after the earliest. On t2's tree database Metal4's wire figures
followed the global-route estimate to within 0.05 to 0.15 ns, so the
balance takes them (d2890f7). A second balance after the global route
(t3) could only add delay and stopped the repair after it; it is not in
the flow.

In t4 nine ``u_corr`` registers at ``u_sym``'s pins (latest
``u_corr.sym_wdata[35]`` at 2.777 ns) hung on two leaf buffers 269 and
313 um south of their level-6 buffer, across the middle row, with 0.39 ns
of wire each; the next latest flop was at 2.471 ns. 5141105 gives a gate's
registers across an SRAM row a copy of the gate: on run 023's placement
``u_cg_corr`` for 76 registers and ``u_cg_solver`` for 162. t6 then read::

   tree  u_cg_corr.u_cell                      2644 flops, mean 2.081, min 1.900 (u_corr.field1[19]$_DFF_P_/CLK), max 2.159 (u_corr.u_lane1.low3[8]$_DFF_P_/CLK), spread 0.259 ns
   tree  u_cg_corr.u_cell_c0                     76 flops, mean 2.219, min 2.143 (u_corr.gram_wdata[41]$_DFF_P_/CLK), max 2.338 (u_corr.result1[22]$_DFFE_PP_/CLK), spread 0.196 ns
   tree  u_cg_solver.u_cell_c0                  162 flops, mean 2.129, min 2.094 (u_solver.level_1[8]$_SDFFCE_PN1P_/CLK), max 2.427 (u_solver.gram_addr[8]$_SDFF_PP0_/CLK), spread 0.333 ns
   tree  all clk_core flops                    8568 flops, mean 2.092, min 1.900 (u_corr.field1[19]$_DFF_P_/CLK), max 2.427 (u_solver.gram_addr[8]$_SDFF_PP0_/CLK), spread 0.527 ns

and the trunks' global route had one jog, which the new step moved::

   [INFO FLW-1018] Trunks: net16061 Metal3 jog of 7.20 um at (1195.20, 636.72), pin of u_cg_solver.u_cell.
   [INFO FLW-1021] Trunks: u_cg_solver.u_cell moved 7.20 um to put its pin under its trunk's run.
   [INFO FLW-1020] Trunks: 0 jogs of more than 2.0 um left.

The check of the taps on the trunk (``scripts/check_rules.tcl``) was seen
to fail on a bad input: t2's global route database with one tap's input
moved to a net of its own gave ``FAIL  clk_core trunk: 5 nets to 5 clock
gates and 5 of 6 taps``.

Run 024: d2890f7 and e2e51cc, stopped in the ECO
------------------------------------------------

Run 024 is ``make signoff RELEASE=1`` in a clean clone made at commit
e2e51cc (six taps, the balance on Metal4's figures, trunk pins clear of
the via columns and under their runs), on 8 threads, started at 00:04
beside runs 023 and 025. Global route: -1.07 ns setup and -0.44 ns hold
on its estimates (run 023: -1.60 and -0.51 ns), no jog left on the
trunks::

   [INFO FLW-1015] Trunk pins: u_solver.g_lane\[0\].u_gate.u_cell moved -1.44 um, clear of the grid's via columns.
   [INFO FLW-1020] Trunks: 0 jogs of more than 2.0 um left.

The detailed route went from 15,930 violations to 0. On the routed
database before the ECO (``eco_1/routed.odb`` and its slow extraction),
``make clock-trees`` read 0.544 ns of skew over the clk_core flops at slow
(earliest 1.930 ns, every tap's tree within 0.345 ns, ``u_cg_corr``'s
0.532 ns); run 023's final database reads 0.846 ns.

The ECO did not converge::

   ECO ROUND 1
   [INFO FLW-0975] ECO: setup -0.645 ns, hold -0.413 ns, 9 slew and 4 capacitance violations.
   [INFO FLW-0970] ECO: 792 new, resized or moved cells, 1190 nets changed or on them, 1032 wires removed.
   [INFO GRT-0015] Inserted 95 diodes.
   ECO ROUND 2
   [INFO FLW-0975] ECO: setup -0.945 ns, hold 0.029 ns, 0 slew and 0 capacitance violations.
   [INFO FLW-0970] ECO: 189 new, resized or moved cells, 274 nets changed or on them, 248 wires removed.
   ECO ROUND 3
   [INFO FLW-0975] ECO: setup -1.911 ns, hold 0.029 ns, 0 slew and 0 capacitance violations.

Each round's worst endpoints were solver registers that feed ``u_sym``
(``u_solver.sym_wdata[48]`` and ``u_solver.solution[48]`` at -0.94 ns in
round 2, ``u_solver.solution[35]`` at -1.91 ns in round 3), and in round 3
the router crashed in its pin access during the timing repair (signal 11
in ``drt::FlexPA::genInstRowPattern``), which ended the run at 03:07 with
no final database. Round 3's database, read at slow on its own
extraction (``report_checks`` to ``u_solver.solution[35]``, -1.356 ns
there without derates), shows the cause of the worst path: the
enable ``u_solver.write_symbol`` reaches its 64 solution and write-data
registers through a chain of nine fanout buffers, six of them
``sg13g2_buf_1`` that each drive 0.175 to 0.246 pF with slopes of 1.1 to
1.5 ns (within the library's slew limit, so the ECO's slew repair leaves
them), 8.7 ns of the path. Which step built that chain, and why the ECO's
timing repair did not size it up, was not read further in this session;
it stands open.
