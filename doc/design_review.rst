Design review
=============

The plan of the joint detection block was reviewed before design work by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across the boundaries and corners, the clock and
power plans, and the design's own hazards. A second reading of the plan and
the requirements added R14 to R16. The registered reset distribution, a
change after RTL freeze, was reviewed the same way against the changed
specification, by working the edges of a reset alone and together, at the
minimum length, in mid-transfer, across the one-cycle stagger between unit
and group stages, at power-up and in scan mode. It added R17 to R22. Each finding below held for the plan and
was fixed in it. The last column names the testbench run (``+test=NAME``)
or the run and check that covers the finding. Runs and checks marked
"open" are not built yet.

Severity is serious where the block gives wrong symbols or breaks a rule
without any error shown, moderate where a margin or a corner case fails,
and minor where only throughput or routing resources are lost.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back slots: the next slot's 496 response writes to the Gram
       store arrive while the current factorization reads Gram entries from
       the same single-port macro. The bit mask separates bits, not ports.
     - serious
     - The next slot's responses are held off by ``fe_ready`` until the
       current factorization ends. Every macro has one user in each phase,
       and an assertion in ``jd_top`` checks it.
     - ``workload`` (front end always valid, every word compared)
   * - R2
     - Slot ``n`` runs with 16 codes while slot ``n + 1`` with 8 codes
       streams in. Capturing the code count at slot ``n + 1``'s input
       changes slot ``n``'s solver in mid-factorization, and capturing it
       later misframes slot ``n + 1``. Three separate register writes can
       also be split by a slot start.
     - serious
     - Staged registers with a commit. The input copies the committed set
       at the slot's marked word, and the set travels with the slot.
     - ``params``, ``codes``
   * - R3
     - A core reset after word 300 of a slot leaves the front end holding
       word 301, which becomes chip 0 of field 1. Every later slot is
       misframed and no error is shown.
     - serious
     - Bit 31 marks the first chip of a slot. After a reset the input drops
       words up to the next mark and sets ``FRAME_ERROR``.
     - ``core_reset``, ``framing``
   * - R4
     - ``rst_cfg_n`` falls 0.1 ns before the clk_core edge that captures the
       parameters. An asynchronous clear inside the setup window lets the
       captured code count mix old and default bits.
     - serious
     - Each domain's reset is asserted and released on its own clock by
       ``jd_reset_sync``, and only the synchronizer sees the port.
     - ``reset_min``; sign-off crossings check (open)
   * - R5
     - Metal1 rails at 3.78 um cross the 1.68 um reserved grid at four
       phases, and a TopVia1 landing is at least 0.62 um tall, so at most
       two rails in four get a legal straight stack to TopMetal1.
     - serious
     - Rail stacks go up to Metal4, step on Metal4 by at most 0.84 um into
       a free band under the TopMetal1 strap, and land Metal5 and TopVia1
       there.
     - grid script; sign-off grid check and the reserved-track check on
       the final database (open)
   * - R6
     - The ``fe_ready`` output budget with the whole clock latency added
       misses by 0.63 ns at 2.7 ns of insertion.
     - moderate
     - Budgets count from the mean clock arrival at the registers, and the
       port registers sit within 300 ps of that mean.
     - sign-off port budgets and clocks check at both corners (open)
   * - R7
     - The macros' 0.4 ns clock advance does not cover their input hold.
       At the slow corner the data and mask inputs need 1.04 ns, so about
       0.35 ns is still missing on each of about 840 inputs.
     - moderate
     - About 1,700 delay cells are budgeted at the macros' pins, in the
       size estimate. The advance is optional, at most 0.4 ns, and listed.
     - sign-off hold at slow and fast (open); cell count after routing
       (open)
   * - R8
     - Without a cache the correlator reads two taps per MAC from a
       single-port macro, and a slot at two lanes needs about 82,800
       cycles, over the 81,000 budget.
     - moderate
     - One code's 31 taps are cached in registers and both lanes share
       each streamed tap.
     - ``workload`` (``FIGURE slot_cycles``)
   * - R9
     - Row limit 6 at 16 codes needs 2,448 factor places of 2,048. Code
       count 17 overruns the response words. Row limit 1 replicates a row
       without an off-diagonal block.
     - moderate
     - Legal ranges are 1 to 16 codes and a row limit of 2 to 5. An illegal
       write keeps the old value, sets ``ILLEGAL`` and answers SLVERR.
     - ``registers``
   * - R10
     - A one-cycle clk_core pulse launched on an odd cycle is gone before
       the next clk_cfg edge, and a clk_cfg strobe is seen on two clk_core
       edges.
     - moderate
     - Events to clk_cfg are pulses held for two clk_core cycles. No
       clk_cfg strobe crosses to clk_core, since the commit and the status
       clear act in clk_cfg alone.
     - ``registers`` (events and clears in both phases)
   * - R11
     - The matched filter of symbol 21 reads chips 336 to 366, past the 352
       written chips, and backward substitution spreads the error.
     - moderate
     - Taps outside the field are skipped in the RTL and the model.
     - every run (all symbols compared); four-state run (open)
   * - R12
     - A fully registered ``sym_ready`` halves the output rate or repeats a
       word.
     - minor
     - ``sym_ready`` may drive the output register's load enable. No path
       runs from an input port to an output port without a flop.
     - ``backpressure``; ``workload`` (one word a cycle)
   * - R13
     - The platform's Metal5 tracks (0.48 um) do not match the reserved
       grid (0.42 um), losing 3 tracks in 7.
     - minor
     - The flow makes Metal5 tracks at 0.42 um from the die edge and blocks
       every fourth.
     - placement check in CI; reserved-track check (open)
   * - R14
     - Responses filled bits 31:0, so bit 31 was set in about half of them.
       After a core reset during slot ``n``'s responses, the input took the
       first response with bit 31 set as a mark. The true mark of slot
       ``n + 1`` then came at a wrong count, and the false start repeated in
       every slot.
     - serious
     - Responses carry 15-bit I and Q with bit 31 clear, and a mark at any
       count starts a new slot.
     - ``core_reset`` (reset during responses), ``framing``
   * - R15
     - Reset assertion through asynchronous reset pins is not timed. A
       reset tree of 5 ns makes ``fe_ready`` fall after the front end's
       capture edge, and core status flops read by clk_cfg change inside
       its setup window. Sign-off and zero-delay simulation both pass.
     - serious
     - Every flop takes its reset synchronously through D, and the
       asynchronous reset pins are tied inactive, so assertion is timed
       like any other path. Clock gates pass every edge at which the flops
       behind them take the reset (Resets, in the specification).
     - sign-off timing of the reset paths (open); ``reset_min``
   * - R16
     - A clk_core event sent as a toggle: after an odd number of events, a
       reset of either domain alone makes the toggle and its clk_cfg copy
       differ, so status shows an event that never happened. Tests with no
       event or two events before the reset pass.
     - serious
     - Events are pulses held for exactly two clk_core cycles, from flops
       that reset to zero. A reset can lose an event but never creates one.
     - ``cfg_reset`` (odd and even event counts before each reset)
   * - R17
     - The testbench still judges the ports from the reset edges before the
       distribution: against the changed RTL ``core_reset``, ``cfg_reset``
       and ``reset_min`` fail ("fe_ready not low while clk_core is in
       reset", a stray symbol word, the scan-mode ``fe_ready`` check).
     - moderate
     - The testbench's reset model takes every edge from the changed
       Resets tables, written from the documents and not from the RTL.
     - ``core_reset``, ``cfg_reset``, ``reset_min``
   * - R18
     - ``fe_ready`` and the AXI4-Lite readies are still high in the cycle
       before edge 4 after the fall, so a marked word or a write moves at
       edge 4, where the logic behind the port takes the reset. The mark is
       lost, the rest of its slot is dropped, and the write gets no
       response. Neither Resets table gave the last edge of a transfer.
     - moderate
     - A reset drops what is in flight. The tables state the last edge at
       which a word or transfer can move (4 after the fall) and that it is
       dropped.
     - ``core_reset`` (a mark offered from each clk_core edge, 1 before to
       8 after the fall, moves at that edge up to edge 4 and is dropped,
       later ones move at edge 5 after the rise); ``cfg_reset`` (a
       ``CODES`` write offered from each clk_cfg edge, 1 before to 8 after
       the fall: one is taken at edge 4 with no response, none from edge 5
       after the fall to edge 4 after the rise)
   * - R19
     - After power-up only ``rst_core_n`` is pulsed while the clk_cfg
       registers hold arbitrary values (ACTIVE codes 0 or 17 to 31, row
       limit 0). The next slot captures that set and keeps it through a
       later clk_cfg reset, an overrun with no SLVERR and no status bit.
       Released first, ``rst_cfg_n`` lets arbitrary core event flops set
       status bits.
     - serious
     - After power-up both resets are held low together for at least
       4 clk_cfg cycles before either is released. A reset of one domain
       alone is defined only after that (interface, Resets).
     - ``reset_min`` and ``power_up``, each from a random start
       (Verilator's ``+verilator+rand+reset+2`` with ``--x-initial unique``
       fills every flop and macro word, seeds 3 and 1), then the reset
       values, a clear ``STATUS`` and a first slot on the reset set. One
       start each only, and the bench's own variables are filled too
   * - R20
     - The power-up statement said every clk_core flop holds its reset value
       from edge 5, but memory requests have no reset and go idle at edge 6.
       The one-user check on the macros, gated by the synchronizer output,
       would check requests made from arbitrary state at edge 6 after a
       three-edge pulse from power-up.
     - minor
     - The documents give edge 6 for the requests, and the check waits for
       the correlator's and solver's unit stage as well.
     - ``reset_min`` and ``power_up``: ``rst_core_n`` low for three
       clk_core edges from the random start, judged by the design's
       assertions alone. The assertions' gates (the synchronizer output,
       the unit and the group stage) are themselves arbitrary until the
       reset reaches them, and from a random start the one-user check
       failed at the first edge, so the testbench switches the design's
       assertions on after the fourth clk_core edge of the first reset
   * - R21
     - No stated outcome for a slot whose set is captured near clk_cfg edge
       4 after ``rst_cfg_n`` falls, when the committed set takes its reset
       values.
     - minor
     - Collisions and order, in the interface: a capture at that edge or
       before takes the old set, a later one the reset set, always whole.
     - ``params`` (marks moving 3 clk_core cycles before to 2 after that
       edge: slot 12's set before it, slot 0's reset set from it, each
       slot compared word for word)
   * - R22
     - Wording: the synchronizer still reaches unit-stage flops at both
       edges of the die, the table left out that ``reset_pipe`` opens the
       solver's lane gates, and R15 said that the gates are open during
       reset, which no longer holds for the output gate.
     - minor
     - The Resets section and R15 are reworded.
     - sign-off setup timing from the synchronizer to the unit stage

The review found these sound: the work counts (8,056 Gram and 34,496
substitution MACs), the memory capacities (496 response and 392 Gram words
in ``u_gram``, 2,040 of 2,048 factor places, 352 symbol words), the strip
widths against a core near 2,094 x 1,396 um, about 120 pins in the 300 um
south gap, the symbol and AXI4-Lite port budgets, the clk_cfg to clk_core
paths (8.333 ns), the padding cell list, and the scan entry and shift
scheme.
