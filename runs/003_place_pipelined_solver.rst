Run 003: placement after the solver's first pipelining
=======================================================

Run 002 placed the LANES 2 netlist at a worst setup slack of -8.51 ns. Its
worst paths ran from the solver's ``substituting`` flop through about 25
levels of next-state and address logic, and through 40-bit three-operand
accumulates. Two RTL changes followed (commits 11d875e and 4286e27):

- the solver's row hand-over is computed one cycle ahead from registered
  flags, and its reset is applied to control flops only;
- lane products are split in byte halves and registered, the accumulate is a
  two-operand add, the scale multiplies take two stages and the reciprocal
  square root reads ``y0`` squared from a table.

Run 003 (flow variant ``p3``) took this RTL through the same flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
     - Run 003
   * - Logic cells (synthesis)
     - 68,171
     - 68,089
   * - Flip-flops
     - 6,871
     - 7,640
   * - Setup WNS / TNS at slow, placed, before repair (ns)
     - -8.51 / -3,883
     - -4.62 / -1,223
   * - Endpoints below -0.3 ns
     - 1,846
     - 993
   * - Hold WNS at fast (ns)
     - -0.68
     - -0.68

From ``3_place_timing.rpt`` and an endpoint listing of the placed database::

   -4.622    44 u_solver.g_lane.u_lane.sum_im <- u_solver.g_lane.u_lane.clear_3
   -3.794    26 u_solver.g_lane.own_value <- u_solver.slot_group_1
   -3.053     8 u_solver.fact1_addr <- u_rst_core.stage2
   -2.981     8 u_corr.u_lane1.b_difference <- u_corr.stage2

The remaining misses are the lanes' clear flag, which drives all 80
accumulator bits in series with the adder, the own-row read select, the
correlator's multipliers (run before their split in commit 1c0d30c), and
the synchronous reset, which reaches thousands of D pins from one
synchronizer flop through chains of ``sg13g2_buf_1``. The next changes
duplicate the clear and select flops and give each large unit its own
registered reset.

Not run: timing repair, which the flow applies after the clock tree. Hold
is judged only after the tree.
