Run 007: first clock tree, routing and GDS
==========================================

Run 007 took the placement of run 006 (flow variant ``p7``, commit 6801df9)
through the new clock-tree, routing and finishing steps, to learn what each
class of violation looks like before the release run. It reached GDS, and
``signoff run --only timing,layout -D variant=p7`` judged it. Its netlist is
older than the frozen RTL, so the function and decks checks were not run.

.. image:: 007_routing.png
   :width: 600

Clock tree
----------

Each clock port drives a root buffer whose net feeds the clock gates and a
tap buffer, and the tree builder built a tree under the tap and under each
gate (``flow/clock_trunks.tcl``). The solver's lane gates still sat behind
the solver's own gate, and the trees were not balanced against each other::

   Clock clk_core
      1.62         network latency u_sym.u_macro/A_CLK
              3.72 network latency u_solver.half_im_low_1[15]$_DFF_P_/CLK
   u_chip0.u_macro/A_CLK                   0.38    0.72   -0.34 (VIOLATED)

The insertion delay of 3.72 ns misses the 2.7 ns limit, and five SRAM clock
pins miss their 0.38 ns slew limit. Commit 6b2e6d9 put the lane gates on the
ungated clock, and ``flow/post_cts.tcl`` now gives each SRAM clock pin a
buffer of its own and balances the trees' mean register arrival. After the
tree, setup and hold repair on placement parasitics reached 0.00 ns and
0.05 ns with 436 hold buffers.

Routing
-------

Global routing took 5 minutes with no overflow (Metal2 51%, Metal3 60%,
Metal4 16%, Metal5 34% of resources, 5.48 m of wire). Antenna repair added
142 diodes and 112 jumpers. Detailed routing took 53 minutes on 8 threads
and ended with 0 violations and 0 antenna violations. The trunk nets got
guides on Metal4 and Metal5 only, apart from pin access, while leaf clock
nets stayed on Metal1 to Metal3, as intended.

.. image:: 007_congestion.png
   :width: 600

Sign-off of the routed database
-------------------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - placement, antenna, grid, macros, routing, power, ir, corners, parasitics, constrained, exceptions
     - pass
   * - electrical
     - fail: 309 pins over the slew limit and 120 over capacitance at slow, worst 859 fF on the correlator's symbol-store nets
   * - slack
     - fail: setup -5.06 ns (``post_last`` to ``level_1``), hold -3.02 ns at slow (``sym_addr`` to ``u_sym`` ``A_ADDR``), pulse width -0.34 ns
   * - clocks
     - fail: port registers up to 1.06 ns from the mean arrival, clock slew 2,348 ps on three pins
   * - sdc
     - open: the shift-mode port budgets of ``signoff/pending``

The slew and capacitance misses come from nets between the west region and
the SRAM strips, which route around the macros far longer than placement
estimated, and the large setup and hold misses follow from those slews.
Commit 155a57d repairs slew and capacitance again on global-route
parasitics (``flow/post_global_route.tcl``). Port skew and the SRAM hold
misses follow from the unbalanced trees, which the balance step of
``flow/post_cts.tcl`` addresses.

Not run here: the testbench on the netlist, equivalence, crossings, DRC
and LVS, and the project's own checks.
