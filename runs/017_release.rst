Run 017: release run, stopped after the ECO on unrouted nets
============================================================

Run 017 is ``make signoff RELEASE=1`` in a clean clone at commit c402fc9:
run 016's flow with the ECO's antenna repair moved behind each round's
timing repair and legalization, in the same incremental route.

It stopped at the end of the route step, after the ECO, on the flow's own
check of the routed design::

   [INFO ANT-0002] Found 0 net violations.
   Error: detail_route.tcl, 79 Design has unrouted nets.

Sign-off, the own checks and the hand-off views did not run. Run 016's
EST-0104 did not come back.

The cause
---------

On the databases that the ECO wrote before each extraction
(``results/.../eco_N/routed.odb``), the signal nets of two or more pins
that have no wire:

.. list-table::
   :header-rows: 1

   * - Database
     - Nets without a wire
   * - ``eco_1`` (after the detailed route and the router's antenna round)
     - 0
   * - ``eco_2`` (after the first round's repair, antenna repair and route)
     - 117
   * - ``eco_3`` (after the second round)
     - 127
   * - ``eco_final`` (after two more antenna rounds)
     - 127

They are nets that the rounds' repairs made (``net17187`` from
``hold17197``, the new nets of ``max_cap*`` and ``wire*`` buffers): of the
148 nets that are in ``eco_2`` and not in ``eco_1``, 117 have no wire and
31 have one, and every net of ``eco_1`` has a wire in ``eco_2``. With the
antenna repair in the timing repair's incremental route, the router left
most of the repair's new nets unrouted. The first round's report reads::

   [INFO FLW-0970] ECO: 570 new, resized or moved cells, 915 nets changed or on them, 0 wires removed.

where run 014's first round, without an antenna repair in its route,
removed 1,014 wires itself and left no net unrouted. The extractions after
the first round therefore read those nets as bare pins, and their figures
are not sign-off's: the ECO's lines were::

   ECO: setup -0.853 ns, hold -0.046 ns, 25 slew and 10 capacitance violations.
   ECO: setup 0.175 ns, hold 0.024 ns, 0 slew and 1 capacitance violations.
   ECO: setup 0.159 ns, hold 0.019 ns, 0 slew and 0 capacitance violations.
   ECO: setup 0.159 ns, hold 0.019 ns, 0 slew and 0 capacitance violations.

Only the first line, read on a fully routed database, stands. The antenna
rounds repaired 28, 18, 4 and 1 nets (82, 41, 13 and 1 diodes).

The ECO now repairs the antennas in an incremental route of its own after
each round's route, as run 014's antenna rounds did, and stops with
FLW-0984 as soon as a detailed route leaves a signal net without a wire
(``flow/eco_routed.tcl``). That check fails on run 017's ``eco_2``
database (117 nets) and passes on its ``eco_1``.

The flow up to the ECO
----------------------

Run 016's, figure for figure: 10 far registers moved to a leaf and 11
behind one buffer, 3 of 4 trunk buffers mirrored, global route at -1.14 /
-0.04 ns with no overflow, detailed route from 16,525 to 0 violations in
2,030 s, the router's antenna round on 207 nets (360 diodes). The ECO took
4,317 s and the route step 2 h 2 min.

Trial tg7: the new order on run 017's global route
--------------------------------------------------

Trial tg7 ran the route step of commit 743a436 on run 017's global-route
database (12 threads; run 016 and trial tg6, at 8 and 6 threads, had given
the same figures line for line up to the ECO). It was stopped, unfinished,
in the ECO's second round. Its lines::

   ECO: setup -0.853 ns, hold -0.046 ns, 25 slew and 10 capacitance violations.
   ECO: 488 new, resized or moved cells, 907 nets changed or on them, 759 wires removed.
   ECO: 102 new, resized or moved cells, 43 nets changed or on them, 0 wires removed.
   ECO: setup -0.644 ns, hold 0.048 ns, 7 slew and 1 capacitance violations.
   ECO: 61 new, resized or moved cells, 92 nets changed or on them, 75 wires removed.

The first round removed the wires of 759 nets and routed them with the
148 new ones; the check for nets without wires passed after that route
and after the antenna round (43 nets, 102 diodes). The second extraction,
on a fully routed database, reads -0.644 ns of setup at slow, worst on
``u_output.sym_data[11]`` and four more ``u_output.sym_data`` bits (the
first extraction's worst group as well), 7 slew pins (``_227100_`` B at
2.57 ns against 2.51 ns, on a net with a diode) and 1 capacitance pin.
Run 014's second extraction read -0.125 ns. Run 017's second line
(+0.175 ns) had been read with 117 nets unrouted. The trial did not reach
the second round's route, the third round or the final extraction.
