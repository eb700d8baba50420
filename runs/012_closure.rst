Run 012: closure pass with the reset distribution
=================================================

Run 012 is ``make signoff`` in a clean clone at commit addbc34: the RTL
with the registered reset distribution (d361e81), the flow with sign-off's
parasitics at each corner, the SRAM registers fixed at the pins, the root
buffers under the clock ports and the trunks held out of repair, on the
floorplan of run 009. The flow reached GDS. Its ECO step then failed on
the router (below), and the clone was brought forward, before each later
step, to commits that change no file that the flow's steps read (only
``flow/eco.tcl``, the Makefile's ECO and sign-off lines, documents,
``signoff/pending``, the testbench and two RTL lines that synthesis does
not read: a comment, and an assertion that synthesis ignores).

.. image:: 012_routing.png
   :width: 600

Flow
----

Synthesis gave 68,767 logic cells (8,672 flops, 997,880 um2), and all
13 reset distribution flops survived it. The flow fixed 700 SRAM
registers at the pins (57 at each ``u_chip``, 140 at each factor macro,
128 at ``u_gram``, 64 at ``u_sym``).

.. image:: 012_placement.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 010
     - Run 012
   * - after the tree, setup / hold (placement parasitics)
     - -0.07 / 0.05 ns
     - 0.00 / 0.05 ns (sign-off's wire models)
   * - global route, after its repair
     - -0.79 / -0.21 ns, 0 overflow
     - -1.40 / -0.03 ns, 0 overflow (33.6% of resources)
   * - detailed route
     - 16,242 to 0 violations
     - 16,298 to 0 (2,186 s on 8 threads)
   * - antenna repair
     - 298, 42 and 1 diodes
     - 379, 19 and 2 diodes, 0 violations left
   * - cell area without SRAMs and fill
     - 1,302,851 um2
     - 1,305,787 um2

Setup at global route reads worse with sign-off's models, as expected,
and the extracted database read better (below).

Sign-off of the flow's database
-------------------------------

Sign-off ran on the flow's own database (variant ``base``, with
``--record``) while the ECO was reworked::

   FAIL  slack        27 of 30 items passed
     fail setup/func/slow_1p08V_125C: -0.32761 ns, u_corr.u_lane0.restart[3]
          to u_corr.u_lane0.low_sum_re[10]; 6 of 18215 endpoints miss, by 0.6607 ns in all
     fail hold/func/fast_1p32V_m40C: -0.008379 ns, u_seq.pair0_codes[4]
          to u_input.last_response[4] SCD; 2 of 18211 endpoints miss
   FAIL  electrical   15 of 19 items passed
     fail slew/func/slow_1p08V_125C: 12 pins over; worst u_corr.sym_wdata[39] D 2.646 ns (at most 2.507)
     fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_chip3.rdata[4] Q 324.9 fF (at most 300)
   FAIL  clocks       14 of 16 items passed
     fail slew/func/typ_1p20V_25C: 195.79 ps (at most 150), u_corr.sym_wdata[35] CLK; 1 of 8672 pins over

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless noted)
     - Run 010
     - Run 012, flow's database
   * - setup
     - -1.174 ns, 85 endpoints, -20.35 ns
     - -0.328 ns, 6 endpoints, -0.661 ns
   * - hold
     - -0.225 ns (slow), 10 to 13 endpoints at every corner
     - met at slow and typical, -0.008 ns at fast (2 endpoints)
   * - pins over slew, over capacitance
     - 21, 26 (worst 401.9 fF on ``u_sym.rdata[20]``)
     - 12, 5 (worst 324.9 fF on ``u_chip3.rdata[4]``)
   * - register clock pin slew at typical
     - 210.6 ps
     - 195.8 ps

The reset path is gone from the worst paths: the worst now lies inside the
correlator's lane. The SRAM hold misses are gone, and the SRAM outputs
meet their 64 fF. The capacitance misses are the capture registers of
``u_chip3``, which drive the correlator across the band. Both clock-slew
misses (runs 010 and 012) are correlator registers that feed an SRAM
through logic (``gram_wdata``, ``sym_wdata``), so the pin-edge placement
does not take them, and the placer leaves a few of them apart from any
cluster of the tree.

Every other group passed: drc (the kit's main rules) and lvs, antenna,
routing, power, ir, grid, macros, placement, structure, crossings, equiv,
rtl, gatesim (24 of 24), bench, coverage, mutants, corners, parasitics,
sdc (every port budget, in both modes), constrained, exceptions and goals
(die area 3,763,156 um2, aspect 1.5002). The verdict is SIGNOFF FAIL, 25
groups passed; ``runs/signoff.csv`` holds its 15 figures (commit 8acc17a).
The worst capture register of an SRAM read has 1.056 ns of setup slack at
slow (``u_fact1.rdata[62]``).

ECO
---

The ECO read the flow's database as sign-off does (-0.33 ns setup, -0.01 ns
hold, 5 slew and 5 capacitance pins) and repaired it with 28 buffers,
6 resized cells and 23 hold buffers. Routing only the changed nets failed
on the router in four ways, each seen on run 010's or run 012's database:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - extraction in the ECO's session, changed nets routed (run 010)
     - DRT-1010, non-orthogonal wires on 30 tie and port nets, then 29
       and 21 more after their wires were removed
   * - every net with a point extension removed as well, 1,982 nets (run 010)
     - 626,641 violations in the first iteration
   * - extraction in a session of its own, changed nets routed (run 012)
     - routed to 0 violations and antennas to 0, but the final extraction
       found ``clk_core`` and ``clk_cfg`` unordered (RCX-0114) and the
       SPEF unreadable (STA-1670)
   * - a plain route of run 012's final database, nothing changed
     - 0 violations, and the same two nets unordered: ``clk_core``'s port
       net had lost its Metal4 segment, an open

In the wire that we decoded (``clk_core``'s port net) the stored path
started with a point of extension 0 at the die edge, as the router writes
one at pins on the die and SRAM edges, and after the plain route only that
first point was left. The tie and port nets of the DRT-1010 stops had such
points too. The flow's own antenna rounds route in the session that routed
the level, and the flow's database passed lvs. The ECO therefore routes the
whole level again from the flow's guides, as run 011 did, and only its
antenna rounds, in the same session, route changed nets alone.

Routed again from the flow's guides (87,853 wires removed), the ECO's
database came to 0 router violations in five iterations (16,574, 3,962,
3,082, 25, 0). Three antenna rounds added 63, 3 and 1 diodes and left one
net over its ratio. Its own extraction, made as sign-off's, read::

   ECO AFTER
   worst slack max -0.46
   worst slack min 0.02
   tns max -1.34

with one pin over slew (``u_corr.gram_wdata[33]`` D, 2.59 ns) and one over
capacitance (0.38 pF). The repair fixed hold and most slew and
capacitance misses, but routing the whole level again moved every net's
parasitics, and setup came out 0.13 ns worse than before the repair. That
database was not signed off. The flow's database above stays the best
routed database of the run, and its figures are the README's.

Next steps, from this run:

* Route the ECO's changed nets only, which needs the router to read a
  stored wire correctly. A session that rewrites the zero-extension paths
  before the route, or an ECO in the route step's own session, would keep
  every untouched wire and its parasitics.
* Hold the trunks before the tree as well: the tree builder's clock-net
  repair put two buffers on the clk_core trunk, which left the Metal3
  pieces.
* Place the correlator registers that feed an SRAM through logic
  (``gram_wdata``, ``sym_wdata``) with their macro, for the clock pin at
  195.8 ps and the slew misses on their D pins.

Own checks on the flow's database
---------------------------------

``make own-checks``, ``make scan-sim`` and ``make four-state`` on the
flow's database (commit 8acc17a):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - outline
     - pass: aspect 1.5002, standard cells at 47.34% of the core outside the
       macros
   * - rules
     - fail on two items: 3 Metal3 pieces of the clk_core trunk are not pin
       access (longest 7.4 um, on ``net16032`` between two trunk buffers
       that the tree builder put in), and 3 padded sides are short by
       antenna diodes of the flow's repair; trunk width and spacing, and
       221,006 Metal5 shapes clear of the reserved lines, pass
   * - clock tree, final database
     - pass: insertion and skew 1.961 / 0.531 ns at slow, 0.954 / 0.282 ns
       at fast, 1.322 / 0.373 ns at typical; SRAMs advanced 0.300 ns
   * - DC current density
     - pass: worst 0.153 mA/um on Metal1 (1 mA/um), 0.011 mA per Via1 cut
   * - TopMetal2
     - pass: no shape
   * - scan shift
     - pass: 8 chains, 8,672 flops, final netlist
   * - four-state
     - pass: 11 control outputs known in all 64 cycles after reset

Hand-off views
--------------

``make handoff`` on the flow's database (sign-off's parasitics of the same
run) wrote the GDS, the LEF abstract, Liberty at the three corners, both
netlists, three SPEF files and an SDC per mode. The abstract check
passed::

   pass  943 Metal5 obstructions clear of the 943 reserved lines: 0 closer
   pass  Metal5 obstruction covers 59.5% of the die, at least 16.6% with 0.700 um open each side of a line
   CHECK PASS

and the rule report carries the two misses of the rules check above
(``CHECK FAIL: 2``), so the target ends with an error, as it should.

Cell area
---------

``make area-report`` on the flow's database: +30.8% from synthesis
(997,953 to 1,305,787 um2), of it scan replacement 12.6%, tie cells on the
flops' reset pins 7.0%, repair buffers 5.1%, the clock tree 4.3%, hold
cells 1.5% (898 cells, against the estimate of about 1,700) and antenna
diodes 0.2%.
