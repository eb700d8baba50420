Run 019: output registers at the east pins; stopped in the global route
======================================================================

Run 019 is ``make signoff`` (``--record``) in a clean clone at commit
2d4c337: run 018's flow with the registers of the ``sym_*`` outputs fixed
at the east pins before global placement (specification, Output
registers). It stopped in the global route step, so it has no routed
figure and wrote no ``runs/signoff.csv``.

Why the output registers
------------------------

In runs 014 to 017 (one placement) the placer put 440 of ``jd_output``'s
746 registers, and 82 of its 128 ``sym_data``-named ones, above the middle
strip, while ``sym_ready``, its handshake logic and the east pins stayed
below ``u_sym`` (``u_sym.u_macro`` spans y = 762.12 to 953.46 um). The
ECO's first extraction had its worst path there in runs 014, 016 and 017
(-0.868 and -0.853 ns), and trial tg7 (the route step of 743a436 on run
017's global-route database) read at its second extraction::

   Startpoint: sym_ready (input port clocked by clk_core)
   Endpoint: u_output.sym_data[11]$_DFFE_PP_
     2    0.027    0.109    0.135    6.433 ^ _250813_/Y (sg13g2_nand2_2)
     4    0.165    0.273    0.359    6.794 ^ fanout10274/X (sg13g2_buf_4)
     2    0.212    0.676    0.657    7.463 ^ fanout10273/X (sg13g2_buf_2)
     8    0.213    0.680    0.750    8.222 ^ fanout17073/X (sg13g2_buf_2)
     ...
                                    -0.574   slack (VIOLATED)

(the ECO's own figure, with the port budgets read again, was -0.644 ns).
``_250813_`` stands at (1519.7, 638.8) um, below the macro; the
``sym_data`` registers at y = 960 to 1050 um, above it. ``fanout17073``,
which the first round's repair had added and timed at +0.107 ns on
placement estimates, drove 213 fF of routed wire round the strip, with
four antenna diodes on it.

Trial tg8 (``make place`` of 2d4c337 on run 018's floorplan, 6 threads),
against run 018's placement, both timed at slow with placement estimates
and ideal clocks before the placement's timing repair:

.. list-table::
   :header-rows: 1

   * - Placement
     - ``jd_output`` registers above ``u_sym``
     - worst ``sym_data`` path
     - worst slack
     - total negative slack
   * - run 018 (2d4c337's parent)
     - 440 of 746
     - -1.019 ns (``sym_data[18]``)
     - -4.137 ns
     - -817.6 ns
   * - tg8
     - 0 of 746
     - +0.961 ns (``sym_data[47]``)
     - -3.139 ns
     - -675.2 ns

``make check-placed`` and an early sign-off run (lock, constrained,
exceptions, sdc: all pass) passed on tg8's placement.

The stop
--------

The tree step ended at -0.06 ns setup and +0.05 ns hold (run 018: 0.00
and +0.05 ns). In the global route step, the repair on global-route
parasitics (``flow/post_global_route.tcl``) stopped::

   [ERROR GRT-0183] Net solver_fact1_wdata\[46\]: heap underflow during 3D maze routing.
   Error: global_route.tcl, 121 GRT-0183

Trial tg9 (the global route step again on run 019's tree database, 7
threads) stopped the same way on the same net. Trial tg9a repeated it with
the resizer's net trace (``set_debug_level RSZ repair_net 3``), which
shows the net's global route::

   repair net u_solver.fact1_wdata[46]$_SDFF_PP0_/Q
   route 860400 97200 4 -> 860400 226800 4
   ...
   route 954000 3600 3 -> 1904400 3600 3
   route 1904400 3600 4 -> 1904400 205200 4
   ...
   split length=846.4
   wire wire sg13g2_buf_4 (1758.1 3.6)

The net (the register's output to its hold cell at the macro pin, and the
scan link to ``seq_reset`` in the south gap) ran 950 um along y = 3.6 um,
in the strip between the die's south edge and ``u_fact1``, where the core
has no rows. ``repair_design`` split it there and put a buffer at
(1758.1, 3.6) um, outside the core, and the incremental global route of
its new nets stopped.

The fix
-------

Commit 4d88912 took the global routing capacity out of the strips between
the die edge and each macro at the core's edge (a region adjustment of
100% on Metal2 to Metal5). Trial tg9b (the global route step of 4d88912 on
run 019's tree database) stopped on the same net, and trial strip_1 (a
global route alone on the same database) gave the same guides with and
without the adjustment::

   GUIDE Metal5 856.8 0.0 1893.6 7.2

Commit 2491219 puts a routing obstruction on Metal2 to Metal5 in each of
those strips instead (nine strips; specification, Routing beside the
macros). With it, the same global route takes the net above ``u_fact1``::

   GUIDE Metal3 900.0 216.0 1116.0 223.2
   GUIDE Metal5 1108.8 208.8 1166.4 216.0
   ...
   GUIDE Metal3 1526.4 216.0 1699.2 223.2

Outside the core and away from the south gap, only five nets then have
guides, all ``fe_*`` nets at their west pins.
