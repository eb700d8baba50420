Run 015: trunks routed first, stopped at the ECO's first extraction
===================================================================

Run 015 is ``make signoff`` in a clean clone at commit 6ca6e59: run 014's
flow with the trunks routed ahead of every other net, their buffers
mirrored to face the trunk, and the ECO's upsizing of drivers over their
capacitance limit (specification, Clock trees and ECO). Before its route
step sourced the ECO, the clone was brought forward to fa67184, which
changes only ``flow/route_eco.tcl`` (three repair rounds, antenna margin)
and documents, files that no earlier step reads.

It stopped in the route step: the ECO's first extraction wrote the nets
of the two clock ports (port to root buffer) with an empty connection
section, and reading that SPEF failed::

   [ERROR STA-1670] .../eco_1/slow_eco.spef line 2510435, syntax error

Both port nets had been routed in the trunk pass, which runs without the
router's pin access analysis (with it, the router stopped with signal 11
while writing the access points of the nets that it held back); their
wires named neither the port nor the root's input, so the extraction
found no terminal on them. The four trunk nets inside the block were
extracted with their pins. The trunk pass now leaves the port nets, a via
stack under each port's track, to the main route.

What the run showed before it stopped:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 014
     - Run 015
   * - trunk buffers mirrored
     - none
     - 3 of 4 (``wire16035``, ``clk_core_tap``, ``max_length16034``)
   * - global route, after its repair
     - -1.10 / -0.03 ns, 0 overflow
     - -1.10 / -0.03 ns, 0 overflow; 6 trunk nets routed alone
   * - detailed route
     - 16,203 to 0 violations, 17 iterations, 1,920 s
     - 16,048 to 0 violations, 7 iterations, 1,966 s
   * - the router's antenna round
     - 193 violations
     - 214 violations

``make check-rules`` on the database that the ECO wrote before its first
extraction (``results/.../eco_1/routed.odb``, after the detailed route and
the router's antenna round):

* trunks: every trunk wire on Metal4 and Metal5 apart from 31 pin-access
  stubs, none outside (longest 1.64 um, ``clk_cfg`` at its root); width
  and spacing met. Run 014's final database had two pieces outside.
* padding: one side short, ``_205181_`` beside the router's diode
  ``ANTENNA_317``; the ECO's first round legalizes those diodes with the
  padding, which this run did not reach.
* reserved Metal5 tracks: clear (221,653 shapes).
