Run 014: the ECO closes to one setup endpoint
============================================

Run 014 is ``make signoff`` in a clean clone at commit 241ab22: run 013's
flow with the ECO of trial r13f (specification, ECO) and three changes to
it: the port budgets are read again once each extraction is in, the
repair aims 0.10 ns above zero, and ``repair_design`` buffers to 70% of
the capacitance limit. It reached GDS and sign-off, the own checks and the
hand-off views, all on the ECO's database. Sign-off wrote
``runs/signoff.csv`` (``--record``), which is committed with this record.

Verdict: **SIGNOFF FAIL** (25 checks pass; antenna fails; slack and
electrical are open on the rows of ``signoff/pending``).

The flow
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 013
     - Run 014
   * - synthesis
     - 68,754 logic cells
     - 68,754 logic cells (143,142 cells with the buffers that ABC left)
   * - after the tree, setup / hold
     - 0.00 / 0.05 ns
     - 0.00 / 0.05 ns
   * - global route, after its repair
     - -1.10 / -0.03 ns, 0 overflow
     - -1.10 / -0.03 ns, 0 overflow
   * - detailed route
     - 16,203 to 0 violations (31 minutes)
     - 16,203 to 0 violations (32 minutes on 8 threads)
   * - the router's own antenna round
     - 193 violations, then four more rounds
     - 193 violations, one round
   * - ECO
     - crashed in its third round
     - three extractions, two repairs, three antenna rounds, 85 minutes

The flow up to the route step is run 013's: the same cells, slack and
router figures.

The ECO's rounds
----------------

From the route log; each extraction reads as sign-off does::

   ECO: setup -0.868 ns, hold -0.101 ns, 18 slew and 13 capacitance violations.
   ECO: 706 new, resized or moved cells, 1183 nets changed or on them, 1014 wires removed.
   ECO: setup -0.125 ns, hold -0.021 ns, 0 slew and 4 capacitance violations.
   ECO: 34 new, resized or moved cells, 59 nets changed or on them, 51 wires removed.
   ECO: setup -0.087 ns, hold 0.048 ns, 0 slew and 4 capacitance violations.
   ECO: 138 new, resized or moved cells, 52 nets changed or on them, 0 wires removed.
   ECO: 3 new, resized or moved cells, 3 nets changed or on them, 0 wires removed.
   ECO: 2 new, resized or moved cells, 2 nets changed or on them, 0 wires removed.
   ECO: setup -0.037 ns, hold 0.043 ns, 0 slew and 5 capacitance violations.

The third extraction came after the second repair; the next three lines
are the antenna rounds (52, 3 and 2 nets), and the last line is the final
extraction. The final figures equal sign-off's: -0.037 ns against
-0.036819 ns, hold 0.043 against 0.042685 ns, 5 capacitance pins in both.
With the constraints read again after each extraction, the ports' paths
now read alike in the ECO and at sign-off (trial r13f: +0.022 ns in the
ECO against -0.023 ns at sign-off).

* The second repair left ``u_solver.level_0[10]`` at -0.087 ns, behind a
  ``sg13g2_nand3_1`` driving 141 fF of routed wire; its repair had timed
  it at +0.010 ns on placement estimates.
* The antenna rounds moved ``u_seq.phase[0]`` to ``u_seq.threshold[11]``
  from +0.160 ns to -0.037 ns: two weak drivers on the path
  (``_249894_``, ``sg13g2_nand2_1``, 114 to 127 fF; ``_249976_``,
  ``sg13g2_o21ai_1``, 62 to 69 fF) took 0.18 ns more on the rerouted
  wires. The path runs through five ``sg13g2_buf_1`` and ``inv_1`` stages
  that each drive 40 to 143 fF.
* ``repair_design`` with the 30% margin found 80 capacitance violations
  in the second round and buffered two nets: it buffers on the Steiner
  estimate, which stays under the margin where the routed net is over the
  limit. The capture registers of ``u_sym`` left the list; two inverters
  and two ``u_fact1`` capture registers stayed.

Sign-off
--------

``signoff run signoff/jd_top.toml -D variant=base --record``, from
``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - open: setup -0.036819 ns at slow, 1 of 18,216 endpoints
       (``u_seq.phase[0]`` to ``u_seq.threshold[11]``); hold +0.042685 ns;
       every other item passes (29 of 30)
   * - electrical
     - open: capacitance, 5 pins at slow (worst ``_189570_`` Y at
       347.5 fF, ``u_fact1.rdata[52]`` Q at 341.5 fF, limit 300 fF) and 3
       at typical, in both modes; slew passes (15 of 19 items)
   * - antenna
     - fail: ``u_input.pair`` on Metal2 at
       ``u_input.write_gram`` SCD, ratio 282.31 against 200
   * - clocks, sdc, constrained, exceptions, corners
     - pass (clock pin slew at typical included)
   * - drc, lvs, routing, parasitics, ir, power
     - pass (IR drop 0.097%, 58.5 mW)
   * - rtl, equiv, gatesim, bench, coverage, mutants
     - pass (gate level 24 of 24)
   * - design, size, placement, structure, grid, crossings, macros, goals
     - pass
   * - record
     - not compared: 15 figures written to ``runs/signoff.csv``

Own checks on the final database
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-clock-tree``
     - fail at slow: on the tree database insertion 2.475 ns, skew 0.624
       ns; on the final database insertion 2.614 ns, skew 1.136 ns (limit
       0.6 ns). Fast passes on both (0.348 and 0.509 ns of skew); typical
       passes on the tree database (0.435 ns) and fails on the final one
       (0.732 ns). The latest register is ``u_input.gram_addr[2]`` at
       2.614 ns against a mean of 1.706 ns at slow: a far register behind
       three ``clock_far`` buffers, of which the second and third stand
       219 um apart, where the legalizer left the second at the edge of
       the SRAM strip that the straight line crosses (252 fF between them).
   * - ``make check-rules``
     - fail on the trunks: two Metal3 pieces outside pin access (4.04 um
       at the clk_core root's output, 9.32 um at ``max_length16034``, a
       buffer that the tree builder's long-wire repair put on the trunk).
       Padding passes (1,656 cells, no side short), and the reserved
       Metal5 tracks are clear (222,164 shapes).
   * - ``make check-outline``, ``make check-top-metal``, ``make check-em``
     - pass
   * - ``make scan-sim``
     - pass: 8 chains, 8,672 flops shifted (final netlist, 4,900 shift
       cycles)
   * - ``make four-state``
     - pass: 11 control outputs known in all 64 cycles after reset
   * - ``make area-report``
     - +31.3% from synthesis (994,594 um2) to the final database
       (1,305,504 um2): scan replacement 12.7%, tie cells 7.0%, repair
       buffers 5.3% (6,421 cells), clock tree 4.3% (1,995 cells and the 31
       far-register buffers, 450 um2, which this commit's script still
       counted apart), hold cells 1.6% (968 cells, against the
       specification's estimate of about 1,700), antenna diodes 0.2% (454)
   * - ``make handoff``
     - the six views and the rule report were written; the rule report
       carries the trunk failure above

Changes after this run
----------------------

Committed after the run, from its figures: the ECO upsizes each driver
that the extraction shows over its capacitance limit after
``repair_design`` (on trial r13f's final database it took all seven),
runs three repair rounds, and repairs antennas with a 20% ratio margin;
the trunks are routed first, with their buffers mirrored to face the
trunk (trial tg: no piece outside pin access on the global route
database). Run 015 carried them and stopped in its route step
(``runs/015_trunks.rst``).
