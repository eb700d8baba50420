Run 004: placement of the duplicated-select RTL through the CI flow
===================================================================

Run 004 (flow variant ``p5``) took commit 0dcc67e through ``make ci-flow``:
synthesis, floorplan, placement, ``check-flow`` in the flow, func and shift
modes, ``check-placed``, ``check-resets`` and ``signoff run --early``. All of
them passed (``early`` is OPEN on the two shift-mode port items listed in
``signoff/pending``). ``make place-report`` gave the timing below.

.. image:: 004_placement.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
     - Run 003
     - Run 004
   * - Logic cells (synthesis)
     - 68,171
     - 68,089
     - 68,404
   * - Flip-flops
     - 6,871
     - 7,640
     - 8,306
   * - Cell area at synthesis (um2)
     - 930,188
     - 955,701
     - 978,758
   * - Setup WNS / TNS at slow, placed, before repair (ns)
     - -8.51 / -3,883
     - -4.62 / -1,223
     - -3.35 / -1,529
   * - Endpoints below -0.3 ns
     - 1,846
     - 993
     - 1,252
   * - Hold WNS at fast (ns)
     - -0.68
     - -0.68
     - -0.68

The lanes' clear, the own-row read select and the correlator's multipliers
no longer appear among the worst paths. What remains::

   -3.355    30 u_solver.fact1_wdata <- u_solver.scaled_re_0
   -2.969     9 u_corr.u_lane1.b_difference <- u_corr.stage3
   -2.773    13 u_solver.half_im_low_0 <- u_solver.scale_from_inverse
   -2.474   452 u_solver.g_lane.own_file <- u_solver.scaled_re_0

The solver's scaled result is rounded, clamped and then fanned out in the
same cycle to the own-row register file (32 entries), both factor banks'
write data, the symbol store's write data and the lane operand. The fix is
a register after the clamp, which adds one cycle to the entry loop and to
the substitution loop (then 3 cycles, against the bound of 5). In the
correlator the chip pair select still reaches the pre-adder through the
stage flag's fanout. Both are the next RTL changes.

The placed slack is still 2.9 ns short of the target of -0.42 ns, so the
timing goal of the trial netlist is not met by this run.

Run time on 8 threads with other jobs on the machine: ``make ci-flow``
took 21 minutes (synthesis 9, placement 7, the three checks and the early
sign-off 5).

Not run: timing repair, the clock tree, routing.
