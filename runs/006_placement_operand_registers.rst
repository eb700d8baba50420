Run 006: placement with registered correlator operands
======================================================

Run 005 left the correlator's pair select (``stage3``) driving both lanes'
operand muxes and pre-adders in one cycle, through chains of
``sg13g2_buf_1`` (-3.58 ns). Commit 6801df9 registers the selected operands
of each lane, with a copy of the select flags per lane, which adds one
cycle to every correlator run (15,258 cycles, slot 51,152). It also
registers each solver lane operand twice, one copy for each pair of
products that reads it. Run 006 (flow variant ``p7``) took the commit
through ``make ci-flow place-report``, and every check passed.

From this run on, ``flow/place_report.tcl`` also repairs the worst setup
path of the placed database in memory (``repair_design``, then
``repair_timing -setup -repair_tns 0``) and reports again. Before repair
the worst path is a buffer chain that the placer's fanout repair built from
``sg13g2_buf_1`` cells. That is not a fault of the RTL, and the clock-tree
step repairs it in any case, so the repaired figure is the one that the RTL
is judged by::

   SETUP, WORST OF BOTH CORNERS              (before repair)
   wns max -2.53
   tns max -246.37

   SETUP AFTER REPAIR, WORST OF BOTH CORNERS
   wns max -0.06
   tns max -0.10

.. image:: 006_placement.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005
     - Run 006
   * - Logic cells (synthesis)
     - 68,271
     - 68,584
   * - Flip-flops
     - 8,405
     - 8,664
   * - Cell area at synthesis (um2)
     - 985,637
     - 996,169
   * - Setup WNS / TNS at slow, placed, before repair (ns)
     - -3.58 / -321
     - -2.53 / -246
   * - Setup WNS at slow, placed, worst path repaired (ns)
     - -0.46
     - -0.06
   * - Hold WNS at fast, placed, before repair (ns)
     - -0.68
     - -0.68

The run 005 figure after repair comes from the same repair, run by hand on
that database. The worst path before repair is now the solver's saturate
select into ``level_0`` (-2.53 ns), again through ``sg13g2_buf_1`` chains.
After repair the worst path is ``inverse_hold`` into the scale products
(-0.064 ns), well inside the goal of -0.42 ns. The correlator's lanes no
longer appear among the worst paths. Worst paths before and after repair
are in ``006_worst_paths.txt``.

Not run here: the clock tree, routing and sign-off. The total negative
slack after repair is not the flow's figure, since only the worst path was
repaired.
