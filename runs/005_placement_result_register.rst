Run 005: placement with the solver's result register
====================================================

Run 004 left the solver's clamped result fanning out, in the cycle of the
clamp, to the own-row register file, both factor banks, the symbol store
and the forwarded solution (-3.35 ns). Commit c987ca4 registers the result
first, with a copy per lane for the register file, and adds one cycle to
the entry loop (the slot grows from 50,104 to 51,151 cycles). Run 005
(flow variant ``p6``) took it through ``make ci-flow place-report``. Every
check passed, and ``signoff --early`` is OPEN only on the two shift-mode
port items of ``signoff/pending``.

.. image:: 005_placement.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004
     - Run 005
   * - Logic cells (synthesis)
     - 68,404
     - 68,271
   * - Flip-flops
     - 8,306
     - 8,405
   * - Cell area at synthesis (um2)
     - 978,758
     - 985,637
   * - Setup WNS / TNS at slow, placed, before repair (ns)
     - -3.35 / -1,529
     - -3.58 / -321
   * - Endpoints below -0.3 ns
     - 1,252
     - 322
   * - Worst solver endpoint (ns)
     - -3.35
     - -1.95
   * - Hold WNS at fast (ns)
     - -0.68
     - -0.68

The solver's paths fell to -1.95 ns and the total negative slack to a
fifth. The worst path is now the correlator's::

   -3.582    11 u_corr.u_lane1.b_difference <- u_corr.stage3
   -2.763    10 u_corr.u_lane1.b_sum <- u_corr.stage3
   -1.952    17 u_solver.level_0 <- u_solver.post_last
   -1.890     9 u_solver.half_im_low_1 <- u_solver.inverse_hold

``stage3`` selects between the chip pair's read data for both lanes' pre-adders,
and its fanout of about 60 runs through chains of ``sg13g2_buf_1`` before
the pre-adder. A per-lane registered copy of the select is the next
change, followed by the solver's saturate-stage select (``post_last``)
and the byte-split products that still reach 1.8 ns over.

The target of -0.42 ns is still missed, by 3.2 ns on one group and by up to
1.5 ns on the rest. Not run: timing repair, the clock tree, routing.
