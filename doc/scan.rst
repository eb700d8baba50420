Scan chains and netlist simulations
===================================

Every flop of ``jd_top`` is an ``sg13g2_sdfrbpq_1`` after the floorplan
(``flow/scan_replace.tcl``), with its scan enable on ``scan_en`` and its scan
input first tied to its own output. ``flow/scan_stitch.tcl`` then stitches
the flops into the eight chains of the specification (Joint detection block
specification, section Scan and clock gating) by their location after the
global placement that skips the pins. Two Icarus simulations check the
netlists: ``make scan-sim`` shifts through every chain, and
``make four-state`` checks that no control output is unknown after reset.

Chains
------

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Ports
     - Flops (placement of run 005)
   * - 0 to 6
     - ``clk_core``
     - ``scan_in[0..6]``, ``scan_out[0..6]``
     - 1,187, 1,185, 1,185, 1,187, 1,187, 1,184, 1,188
   * - 7
     - ``clk_cfg``
     - ``scan_in[7]``, ``scan_out[7]``
     - 102

The stitching works as follows:

* Each flop's clock net is traced back to its port. The step through a
  driver takes the input that has a combinational arc to the driving pin in
  Liberty, which is ``A`` of a buffer and ``CLK`` of a clock gate. An
  inverter or any other driver on a clock net stops the flow, as does a
  clock other than ``clk_core`` and ``clk_cfg``.
* The ``clk_core`` flops are cut into seven stripes of equal count from west
  to east, and chain 7 takes every ``clk_cfg`` flop. A chain rises through
  the west half of its stripe in bands that run alternately east and west,
  and comes back down the east half towards the scan pins on the south edge.
  For evenly spread flops a band height of sqrt(3 w h / n) balances the runs
  along the bands against the zigzag inside them.
* A chain ends on a flop that takes a constant while both synchronized
  resets are asserted, so that ``scan_out`` is known after a reset in func
  mode. The flops are found by STA's constant propagation, with the outputs
  of both second synchronizer stages held at 1 and ``scan_mode`` at 0 by the
  flow's constraints. Since the reset is registered for each unit
  (specification, section Resets), only the unit-stage reset flops qualify,
  seven on ``clk_core`` and two on ``clk_cfg``, as STA found on the
  synthesis of commit d361e81. Each chain takes the one nearest its last
  flop among those left, so every ``clk_core`` chain ends on one of the
  seven and none is spare. A chain's ``scan_out`` then joins the net of
  that reset flop, and the lengths shift by a flop or two.
* The end is never a synchronizer's first stage (a flop whose ``D`` comes
  from ``rst_core_n`` or ``rst_cfg_n`` through buffers and inverters only),
  and never a flop whose output is already a port. The event pulse flops of
  ``jd_event_pulse`` are ordinary ``clk_core`` flops here and may sit
  anywhere in a chain.
* ``scan_in[i]`` drives the first flop's ``SCD``. The tie cell on
  ``scan_out[i]`` is removed and the port joins the last flop's ``Q`` net.
* The chain file ``scan_chains.txt`` is written to the flow's results
  folder: a line ``chain INDEX CLOCK LENGTH`` and then the flop instances
  from ``scan_in`` to ``scan_out``, one a line, under the netlist's names.

The script runs as the flow's ``POST_GLOBAL_PLACE_SKIP_IO_TCL``::

   export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

It must run before the pins are placed. The flops have locations by then,
and the pin placer sees the chain ends, so it places each scan pin near its
chain within the south pin region. The following global placement buffers
the scan ports with the others and places the flops with the chain nets in.
A stitch after that placement would find the scan pins already placed
without those nets and the ports left unbuffered.

Shift simulation
----------------

``make scan-sim`` runs ``scripts/scan_shift.py`` on ``6_final.v`` and
``scan_chains.txt`` of the flow variant. Another netlist is named with
``SCAN_NETLIST``, for example one written by ``write_verilog`` from a placed
database.

* The netlist is first held against the chain file: every listed flop must
  be an instance of the netlist, and every instance with an ``SCD`` pin must
  be listed.
* Both clocks are driven by one 40 ns clock, with ``scan_mode`` and
  ``scan_en`` at 1, both resets released and every other input at 0.
  ``scan_in`` changes on the falling edge and ``scan_out`` is sampled a
  quarter period after the rising edge.
* Each chain is sent zeros and then ones, each run as long as the longest
  chain, then a pseudo-random run of the same length (seed 8405) and zeros
  to unload it.
* A chain passes only if every bit arrives at its ``scan_out`` after exactly
  the length in the chain file. An unknown value fails, as does any other
  difference. The report then gives the delay that the chain shows, or the
  value at which the output is stuck.

Four-state check
----------------

``make four-state`` runs ``scripts/four_state.py`` on ``1_synth.v``, or on
``1_2_yosys.v`` where the flow writes no ``1_synth.v``. Another netlist,
such as the final one, is named with ``FOUR_STATE_NETLIST``.

* Every flop and memory starts unknown. ``scan_mode`` and ``scan_en`` are 0
  and every data input is 0.
* ``clk_core`` runs at 8.333 ns, and ``clk_cfg`` at half that rate with
  rising edges aligned. Both resets are asserted from the start and each is
  released on a falling edge of ``clk_core`` after its minimum length
  (4 ``clk_core`` and 4 ``clk_cfg`` cycles).
* On each of the next 64 falling edges of ``clk_core``, ``fe_ready``,
  ``sym_valid``, ``sym_last``, the AXI4-Lite ready, valid and response
  outputs and ``scan_out`` must all be 0 or 1. The report names each port
  that is not and the first cycle.

Both simulations
----------------

Both use Icarus Verilog 13 with the kit's cell and SRAM models, read where
they lie. The models are compiled with ``FUNCTIONAL`` defined.

* Before Icarus 13, the delayed nets of the models' timing checks stay
  undriven and every flop stays unknown. A one-flop probe runs first and
  fails with that message.
* The kit's flops switch ``Q`` in the time step of the clock edge, so a flop
  behind a clock gate or a clock buffer, which sees its edge a few delta
  cycles later, would take its neighbour's new value. A run-time copy of the
  cell models gives every sequential output a delay of 0.1 ns.
* Filler, tap and other physical-only cells without a model get an empty
  module, since they have no connections in the netlist. A cell with
  connections and no model fails the run.
* A missing netlist or tool, a compiler error, a short trace or a time-out
  fails the run, as does any check above.

Verilator is not used, since it has no unknown value and the checks for
one would pass where they must not.

Trial on the placement of run 005
---------------------------------

The script was tried in a copy of run 005 (variant ``p6``), with the hook
given on the command line. ``make do-place`` from its floorplan took
8 minutes on 4 threads. The flow's clock tree step then built a tree of
about 1,600 buffers in the same copy, with timing repair skipped, and a
scratch script added 42 antenna diodes and the decap and fill cells. The
stitch itself takes about 3 s::

   [INFO FLW-0982] Scan chain 6 ends on u_input.chip2_men$_SDFF_PP0_, 1671 um from its last flop.
   [INFO FLW-0982] Scan chain 7 ends on u_regs.active_threshold\[8\]$_SDFFE_PP0P_, 17 um from its last flop.
   [INFO FLW-0979] Scan chain 6 on clk_core: 1188 flops, scan_in[6] to scan_out[6].
   [INFO FLW-0979] Scan chain 7 on clk_cfg: 102 flops, scan_in[7] to scan_out[7].

``make check-flow check-resets`` passed on the stitched placement in all
three modes, as did the scan and pin items of ``make check-placed``. Setup
at slow read -3.11 ns and hold at fast -0.70 ns (TNS -162.5 ns), against
-3.58 ns and -0.68 ns (-161.7 ns) in run 005. The setup difference comes
with the new placement, not from the chains.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - ``scan-sim``
     - ``four-state``
   * - synthesis (``1_2_yosys.v``)
     - 142,586
     -
     - pass, 29 s
   * - stitched, after the first placement
     - 77,572
     - pass, 222 s
     -
   * - placed (``3_place.odb``)
     - 84,244
     - pass, 224 s
     - pass, 22 s
   * - clock tree, diodes, decap and fill
     - 217,996
     - pass, 249 s
     - pass, 26 s

The times are wall-clock on a shared machine and include 10 to 15 s of
compilation. Each bad input below was made at test time from one of these
netlists by a short script outside the repository:

.. list-table::
   :header-rows: 1

   * - Edit
     - Result
   * - ``SCD`` of the 601st flop of chain 3 left open
     - ``scan-sim`` fails: ``scan_out[3] is x in cycle 1187``
   * - ``SCD`` of the 901st flop of chain 2 left open, clock-tree netlist
     - ``scan-sim`` fails on chain 2 in the same way
   * - ``SCD`` of the 301st flop of chain 5 joined to the ``Q`` of the 299th
     - ``scan-sim`` fails: ``the pattern arrives after 1183 cycles, the chain file gives 1184``
   * - clock-tree netlist, models without the ``Q`` delay
     - ``scan-sim`` fails on chains 1 to 6, which lose 10 to 87 bits behind the tree
   * - ``D`` of the ``s_axi_bvalid`` flop joined to its own ``Q``, synthesis netlist
     - ``four-state`` fails: ``s_axi_bvalid is x in cycle 0 after reset``
   * - chains ending on the last flop in order, without the reset rule
     - ``four-state`` fails: ``scan_out is 0xxx0xxx``
   * - Icarus 12 in place of 13
     - both fail at the model probe

The chain wiring, summed from flop to flop over the flops' centres:

.. list-table::
   :header-rows: 1

   * - Placement
     - Chain order
     - Length (mm)
   * - after the first placement
     - as stitched
     - 183
   * - final placement
     - as stitched
     - 309
   * - final placement
     - the same flops, ordered again by the same rule
     - 232
   * - final placement
     - the same flops by instance name
     - 1,084

The second placement moves the flops enough to stretch the chains by two
thirds. Ordering each chain again after it would save about a quarter, but
that needs a second hook after the port buffers are in. Moving a reset flop
to the end of its chain adds up to 1.7 mm, since those flops lie near the
middle of the die.

Not run: routing, the flow's final netlist, timing repair after the tree
and shift-mode timing.
