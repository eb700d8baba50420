Run 001: first synthesis and the choice of LANES
================================================

The full RTL (commit 47b30c9) was synthesized flat with the flow's Yosys
script, ``ABC_AREA = 1`` and ``REMOVE_ABC_BUFFERS = 1``, mapped at the slow
corner, once for each value of ``LANES``. The counts come from
``scripts/synth_report.tcl`` (``make synth-report``): logic cells include
the flip-flops and exclude the buffers that ABC inserted and the flow
removed.

.. list-table::
   :header-rows: 1

   * - LANES
     - Logic cells
     - Flip-flops
     - ABC buffers removed
     - Cell area (um2)
     - Core at 52% (um)
   * - 2
     - 68,171
     - 6,871
     - 74,189
     - 930,188
     - 2,315.52 x 1,534.68
   * - 3
     - 77,908
     - 7,159
     - 84,203
     - 1,021,690
     - 2,372.16 x 1,572.48
   * - 4
     - 88,517
     - 7,626
     - 95,274
     - 1,144,397
     - 2,446.08 x 1,621.62

``LANES`` is set to 2, the value nearest the hand-off estimate of 32,000
cells. Every value lies far above the estimate. The kit has no full-adder
cell, so each 16 by 16 multiplier maps to about 1,500 cells of
two-input gates, and the design holds 19 of them at ``LANES`` 2 (four in
each solver lane, four scale multipliers and three in the reciprocal square
root) besides the correlator's six. Each lane costs about 10,000 cells with
its 40-bit accumulators. The locked planned size of 64,000 cells allows
96,000 synthesized cells, so the size check is not at risk, but the outline
grows with the area.

The slot takes about 48,400 cycles at ``LANES`` 2 against 45,900 at 3
(specification, section Slot schedule), well inside the budget of 81,000,
so the choice costs no function.

Not run: a synthesis with Booth-encoded multipliers or with shared scale
multipliers, either of which would lower the count. The figures above are
from Yosys's mapping, before placement, repair and scan.
