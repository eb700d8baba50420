002: first floorplan and placement
==================================

We took the LANES = 2 netlist of run 001 through the floorplan, the power
grid, scan replacement and placement (``make floorplan place``), then ran
``make place-report``, ``make check-placed`` and ``make check-flow``. An
earlier pass on the LANES = 3 netlist used the same scripts and is listed
for comparison.

.. image:: 002_first_placement.png
   :width: 600

Floorplan
---------

The die is 2,335.68 x 1,557.36 um (1.4998:1) and the core 2,315.52 x
1,534.68 um, which holds the synthesized cells and the SRAMs at 52.0%. The
north strip holds ``u_chip0`` to ``u_chip3`` with 216 um between them. The
middle strip ends flush with the east core edge, so ``u_gram`` starts
686 um from the west core edge, not near 400 um as planned, since the core grew
with the cell count. The south strip has ``u_fact0`` flush west, a 300 um
pin gap and ``u_fact1``, which leaves 447 um free in the south-east corner.
Placement leaves most of that corner empty, so it can move the middle strip
west or take a wider pin gap at the next floorplan.

Findings and fixes
------------------

- pdngen drops TopMetal1 straps that nothing joins. Because the rail stacks
  are built afterwards by ``flow/power_grid.tcl``, pdngen now draws only the
  Metal1 rails, and the script draws the TopMetal1 straps and pins itself.
- With straps of one net every 75.6 um (the platform's pitch), the 40 um
  of rows left in the channel between ``u_gram`` and ``u_sym`` can miss
  every strap of one net, and ``check_power_grid`` then reports the cells
  there unconnected. The straps now
  alternate every 18.9 um, and the grid script stops with FLW-0946 if any
  rail segment meets no strap of its net. The stacks are 1.44 um wide to
  keep the Metal2 to Metal4 blockage at about 8% of the tracks.
- ``check_setup`` reports a reset port without an input delay, and its
  synchronizer's first stage as unconstrained, even under a
  ``set_max_delay``. A zero input delay on each
  reset's own clock now goes with the ``set_max_delay -ignore_clock_latency``
  and ``set_false_path -hold`` on those ports.
- Port buffers and repair buffers get no supply connection from the stock
  steps. Each placement
  step now ends with ``global_connect`` (``flow/supplies.tcl``).
- The stock metrics reports took longer than placement at this size, so
  ``SKIP_REPORT_METRICS`` is set.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - LANES = 3
     - LANES = 2
   * - Instances after placement
     - 93,135
     - 82,465
   * - Scan flops
     - 7,159
     - 6,871
   * - Padded cells (one site each side)
     - 1,088
     - 1,097
   * - Utilization placed (cells and SRAMs over core)
     - 0.579
     - 0.579
   * - Rail stacks
     - 18,958
     - 17,723
   * - Setup WNS / TNS (ns)
     - -8.70 / -7,044
     - -8.51 / -3,883
   * - Hold WNS / TNS (ns)
     - -0.68 / -186
     - -0.68 / -180
   * - Floorplan, all four steps (s)
     - 97
     - 31
   * - Placement, all five steps (s)
     - 828
     - 424

Timing is with ideal clocks, placement parasitics, 5% derates and the
clock uncertainty, in the flow mode (``scan_en`` free). Setup is binding at
the slow corner and hold at the fast one. From ``3_place_timing.rpt``::

   wns max -8.51
   tns max -3883.42
   Startpoint: u_solver.substituting$_SDFFE_PP0P_
   Endpoint: u_solver.walk_address[0]$_DFFE_PP_
     8    0.171    1.087    1.060    2.099 ^ fanout11237/X (sg13g2_buf_1)
   ...
                                    -8.507   slack (VIOLATED)
   Startpoint: u_solver.fact1_wdata[2]$_SDFF_PP0_
   Endpoint: u_fact1.u_macro (rising edge-triggered flip-flop clocked by clk_core)
                                    -0.284   slack (VIOLATED)

The worst paths run from solver control registers (``substituting``,
``slot_first``) through chains of ``sg13g2_buf_1`` that ``repair_design``
builds under the kit's fanout limit of 8, then into wide multiplexers and a
40-bit accumulate. About 6 ns of the 16 ns arrival is fanout buffering.
Timing repair has not run yet (the flow repairs after the clock tree), so
these figures show where the RTL and the repair must work, not the final
slack. The SRAM input paths miss by 0.28 ns because the macros' setup is
taken against an ideal clock.

Checks
------

``make check-placed`` passed all 37 items, ``make check-flow`` passed in the
flow, func and shift modes. Each was also run on a broken input to see it
fail:

- with ``MACRO_PLACE_HALO = 25 25`` against a database placed at 10 um,
  check-placed failed on 3,084 cells and 695 rows inside the halos;
- with ``u_sym`` moved onto ``u_gram``, one cell's VDD cut and a
  ``set_false_path -to [get_ports sym_datum]`` in a copy of the SDC,
  check-flow failed six times (STA-0366, STA-0473, macro not fixed, macros
  overlap, DPL-0033, supply pin not on a power net);
- with the input delay of ``rst_cfg_n`` removed, check-flow failed on the
  missing input delay and the unconstrained first stage.

Run time
--------

Measured with 8 threads, while other jobs ran on the machine.

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - Yosys (LANES = 2, one thread)
     - 8.9
   * - Netlist to database
     - 0.1
   * - Floorplan, macros, rows, grid
     - 0.5
   * - Global placement without pins
     - 1.0
   * - Pin placement
     - 0.1
   * - Global placement
     - 3.2
   * - Design repair
     - 0.9
   * - Detailed placement
     - 1.9
   * - check-placed
     - 0.6
   * - check-flow, three modes
     - 3.9
   * - place-report with picture
     - 1.0

A clean ``make flow-ci`` (synthesis, placement and both checks) took 27
minutes from an empty build folder and gave the same databases, over the
CI budget of 20. Yosys took 9.9 minutes of it.

Not checked
-----------

- The constraints were read with ``clock_tree_built`` set on the placed
  database and gave reference pins without an error, but their budgets were
  not judged on a real clock tree.
- Scan chains are not stitched. Each scan input takes its own flop's output
  until the stitching script exists, so shift paths are timed but the
  chains are not.
- No global routing, so congestion at the SRAM pin edges and in the
  60 um channel is not known.
- The grid was not measured for IR drop, and the stacks and straps were not
  run through the kit's DRC deck.
