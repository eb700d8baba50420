Joint detection block specification
====================================

The joint detection block (``jd_top``) is the multi-user detector of a
TD-SCDMA handset modem. For each 675 us slot it receives two data fields of
352 chips and the combined responses of up to 16 codes, forms the banded Gram
matrix and the matched-filter outputs, factors the matrix by a truncated
block Cholesky decomposition, solves both fields by forward and backward
substitution and streams soft symbol estimates to the demodulator.

It is built as one flat level on IHP SG13G2 for 120 MHz at the slow corner,
with eight SRAM macros of the PDK and about 32,000 cells. What is seen at the
ports and registers is specified in the interface document (Joint detection
block interface). This document is the plan: units, arithmetic, schedule,
clocking and floorplan.

Notation
--------

* ``K`` is the slot's code count (1 to 16), ``R`` its row limit (2 to 5)
  and ``N = 22 K`` the number of symbols of one field.
* Symbol ``n`` (0 to 21) of code ``k`` has the scalar index ``r = n K + k``.
  A block row is the set of ``K`` scalar rows of one symbol time ``n``.
* ``round(x, s)`` is ``(x + 2^(s-1)) >> s`` with an arithmetic shift, so
  halves round up. ``sat16(x)`` clamps to -32768 .. 32767. Both act on the
  real and imaginary parts separately.
* Complex values are stored as 16-bit two's complement pairs, real part in
  bits 31:16 and imaginary part in bits 15:0 of a 32-bit half word.
* Accumulators are exact. They are at least 40 bits wide, which no legal
  input can overflow, so the order in which products are added never
  changes a result. The model relies on this, and any split of a sum across
  lanes gives the same bits.

Data flow
---------

.. code-block:: text

   fe_data --> jd_input --+--> u_chip0..3 (chips) --------+
                          +--> u_gram[31:0] (responses) --+--> jd_corr
                                                          |
           u_gram[63:32] (Gram) <-------------------------+
           u_sym (matched filter) <-----------------------+
                          |
                          v
   u_gram, u_sym --> jd_solver <--> u_fact0, u_fact1
                          |
                     u_sym (symbols) --> jd_output --> sym_data

A slot is processed in one sequence: correlator, factorization, forward
substitution, backward substitution, output. Only the input of the next
slot overlaps it.

Slot input
----------

The front end sends a slot as ``704 + 31 K`` words in this order:

#. chips 0 to 351 of field 1,
#. chips 0 to 351 of field 2,
#. the 31 response taps of code 0, then of code 1, up to code ``K - 1``.

Bit 31 of every word is the slot mark. It is set on the first chip of field
1 and clear on every other word. Chip words carry 12-bit I and Q; response
words carry 15-bit I and Q, so bit 31 is free in both (see the interface
document for the bit fields). ``K`` is not sent with the slot. It comes
from the set committed in the clk_core cycle after the marked word moves at
the port, which the word carries through the skid buffer to ``jd_input``'s
framing (interface, Framing).

Arithmetic
----------

Responses ``b_k[t]`` (``t`` = 0 to 30) are 15-bit complex values, chips
``e_f[p]`` (field ``f``, chip ``p`` = 0 to 351) are 12-bit complex values.
Every product is a full complex product of 16-bit operands, with the
conjugate taken where the formula shows it.

Gram matrix
~~~~~~~~~~~

The Gram matrix ``T = A^H A`` of the system matrix ``A``, whose column
``(n, k)`` holds ``b_k`` at chips ``16 n`` to ``16 n + 30``, is block
tridiagonal and Toeplitz. Its diagonal block ``T0`` and lower off-diagonal
block ``T1`` are

.. code-block:: text

   T0[i][j] = sat16(round( sum_{t=0..30} conj(b_i[t]) * b_j[t]      , 14))   j <= i
   T1[i][j] = sat16(round( sum_{t=0..14} conj(b_i[t]) * b_j[t + 16] , 14))   all j

``T1[i][j]`` is the entry at row ``(n, i)`` and column ``(n - 1, j)``. The
Gram is taken as Toeplitz over the whole field, so the last symbol's
truncated column is not corrected. The fixed shift of 14 puts a code energy
of 2^27 at 1.0 in the factor format below. The front end scales its
responses to a code energy of 2^26 to 2^28.

Matched filter
~~~~~~~~~~~~~~

.. code-block:: text

   y_f[n K + k] = sat16(round( sum_{t: 16 n + t < 352} conj(b_k[t]) * e_f[16 n + t] , 11))

Taps that fall outside the 352 chips of a field are skipped, so symbol 21
uses taps 0 to 15 only.

Factor format
~~~~~~~~~~~~~

The factor ``L`` is block lower bidiagonal. Block row ``n`` holds the
off-diagonal block ``M_n`` (columns of block row ``n - 1``) and the lower
triangular diagonal block ``L_n``. Block row 0 has no ``M`` block. We store
a scalar row ``(n, i)`` as entries ``e`` = 0 to ``K + i``:

* ``e < K``: ``M_n[i][e]``, column ``(n - 1, e)``,
* ``e >= K``: ``L_n[i][e - K]``, column ``(n, e - K)``; ``e = K + i`` is the
  diagonal.

The Gram uses the same layout: entry ``e`` of row ``i`` is ``T1[i][e]`` for
``e < K`` and ``T0[i][e - K]`` otherwise. Row ``i`` starts at place
``base(i) = i K + i (i + 1) / 2``, which gives 392 places at 16 codes.
Entries of ``L`` and ``T`` are read as Q2.13 (1.0 is 8192). The reciprocal
of each diagonal, ``inv``, is an unsigned Q3.12 value (1.0 is 4096).

Factorization
~~~~~~~~~~~~~

Block rows ``n`` = 0, 1, 2 and so on are factored in turn, and inside a block
row the scalar rows ``i`` = 0 to ``K - 1``, each from left to right. Let
``s = 0`` for ``n >= 1`` and ``s = K`` for ``n = 0``. Entry ``e`` of row
``(n, i)`` is

.. code-block:: text

   e < K + i  (off the diagonal):
     acc = (T[i][e] << 13) - sum_{m=s..e-1} own[m] * conj(other[m'])
     a   = sat16(round(acc, 13))
     own[e] = sat16(round(a * inv_c, 12))

   e = K + i  (diagonal):
     acc = (Re T[i][e] << 13) - sum_{m=s..e-1} (Re own[m]^2 + Im own[m]^2)
     d   = sat16(round(acc, 13)); if d < 1 then d = 1 and the pivot flag is set
     inv = rsqrt(d)
     own[e] = (sat16(round(d * inv, 12)), 0)

Here ``own`` is row ``(n, i)`` itself. For ``e < K`` the column is
``c = (n - 1, e)``, ``other`` is the stored row ``(n - 1, e)``, ``m' = m + K``
and ``inv_c`` is that row's ``inv``. For ``e >= K`` the column is
``c = (n, e - K)``, ``other`` is the stored row ``(n, e - K)``, ``m' = m``
and ``inv_c`` is that row's ``inv``. Note that row 0 has ``s = K`` and
reads only ``L_0``. The real part of a diagonal Gram entry is used alone,
since its imaginary part is zero by construction.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

``rsqrt(d)`` takes ``d`` from 1 to 32767 (Q2.13) and returns ``inv`` in
Q3.12. It is one table look-up and one Newton-Raphson step, all in integers:

.. code-block:: text

   sh = least even number >= 0 with (d << sh) >= 8192
   x  = d << sh                                  (8192 .. 32767)
   y0 = TABLE[x >> 9]                            (index 16 .. 63)
   p  = (y0 * y0) >> 15
   q  = (x * p) >> 15
   y1 = (y0 * (24576 - q)) >> 14
   inv = min(32767, ((y1 << (sh / 2)) + 4) >> 3)

``TABLE[k] = floor(131072 / sqrt(k + 0.5) + 0.5)``, which is:

.. code-block:: text

   16: 32268  17: 31332  18: 30474  19: 29682  20: 28949  21: 28268  22: 27632  23: 27038
   24: 26481  25: 25956  26: 25462  27: 24994  28: 24552  29: 24132  30: 23733  31: 23354
   32: 22992  33: 22646  34: 22315  35: 21999  36: 21695  37: 21404  38: 21124  39: 20855
   40: 20596  41: 20346  42: 20106  43: 19873  44: 19649  45: 19431  46: 19221  47: 19018
   48: 18821  49: 18630  50: 18444  51: 18264  52: 18090  53: 17920  54: 17755  55: 17594
   56: 17438  57: 17285  58: 17137  59: 16992  60: 16851  61: 16714  62: 16579  63: 16448

Over every legal ``d`` the result is within 9 LSB of the exact value
saturated at 32767. Where the exact value fits (``d`` above 128) the
relative error is below 2^-11. The result is not monotonic (it rises by one
LSB from ``d`` = 20479 to 20480), and nothing relies on that.

Convergence and freeze
~~~~~~~~~~~~~~~~~~~~~~

After block row ``n >= 2`` is complete, it is compared with block row
``n - 1``. The difference is the largest of ``|Re a - Re b|`` and
``|Im a - Im b|`` over every stored entry of the layout at the slot's
``K`` (``K^2 + K (K + 1) / 2`` places, 392 at 16 codes, diagonals
included, ``inv`` excluded). The row converges when this
difference is at most the slot's threshold (16-bit unsigned, in LSB of
Q2.13). The frozen row ``F`` is the first converged row, or ``R - 1`` if
none converges before it. Rows ``0`` to ``F`` are stored. Every later block
row of the field is taken as equal to row ``F``. ``F`` is at least 1, since
row 0 has no off-diagonal block.

Substitution
~~~~~~~~~~~~

Both fields are solved with the same factor. Row ``(n, i)`` uses stored row
``min(n, F)``, written ``G_n``, and its ``inv``.

.. code-block:: text

   forward, r = 0 .. N-1:
     acc  = (y[r] << 13) - sum_{e=s..K+i-1} G_n[i][e] * z[c(e)]
     z[r] = sat16(round(sat16(round(acc, 13)) * inv, 12))

   backward, r = N-1 .. 0:
     acc  = (z[r] << 13) - sum_{j=i+1..K-1}  conj(G_n[j][K + i]) * x[(n, j)]
                         - sum_{j=0..K-1}    conj(G_{n+1}[j][i]) * x[(n + 1, j)]   (n < 21)
     x[r] = sat16(round(sat16(round(acc, 13)) * inv, 12))

In the forward pass ``c(e)`` is ``(n - 1, e)`` for ``e < K`` and
``(n, e - K)`` otherwise, with ``s`` as in the factorization. The outputs are
``x`` of both fields.

Operating point
~~~~~~~~~~~~~~~

With responses at a code energy of 2^27 and chips formed as
``(sum_k b_k * d_k) >> 5`` from unit QPSK symbols, the Gram diagonal is near
1.0, the matched-filter outputs near 2048 and the symbol estimates near
2048 per unit of symbol amplitude. Everything else in this section is exact
and holds for any input.

Two effects of the method are accepted. The Gram is Toeplitz while the
matched filter sees only the 352 chips of the field, so the last symbols of
a field carry a small error at 16 codes. Freezing the factor at a row that
has not converged adds an error that grows as the row limit falls. On the
reference model's slot library the fixed-point result lies within 2.2% of
a floating-point solution frozen at the same row. Only this figure on the
library is promised; no bound is given for other slots at the operating
point.

Memories
--------

Every memory is a single-port macro with a bit mask. Its wrapper registers
the read data at the pins, so read data is usable two cycles after the
request (request in cycle ``t``, data in cycle ``t + 2``). Each macro has
exactly one user in any phase of the schedule. Every unit drives its
request lines to zero while it does not use a macro, and ``jd_top`` ORs the
requests of all users.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
   * - ``u_chip0`` .. ``u_chip3``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - pair 0 is ``u_chip0`` (field 1) and ``u_chip1`` (field 2), pair 1 is
       ``u_chip2`` and ``u_chip3``; chip ``p`` at address ``p`` as received
   * - ``u_gram``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - bits 31:0 of address ``31 k + t``: response tap ``t`` of code ``k``
       as received; bits 63:32 of address ``base(i) + e``: Gram entry
   * - ``u_fact0``, ``u_fact1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - stored factor rows, two entries a word (see below)
   * - ``u_sym``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - address ``r``: field 1 in bits 31:0, field 2 in bits 63:32;
       matched-filter outputs, then forward, then backward results

The factor banks hold five block rows of 408 places: the 392 entries of the
layout above and 16 ``inv`` values (place 392 + ``i``, real part only, zero
imaginary part). Place ``P = 408 q + base(i) + e`` of stored row ``q``
(0 to 4) is in word ``W = P >> 1``, half ``P & 1`` (0 is bits 31:0), bank
``W & 1`` and address ``W >> 1``. Any three consecutive places lie in two
words of different banks, so three lanes can read three consecutive
entries of one row in one cycle. The five rows fill 2,040 of the 2,048
places. Places that the layout does not use (``e < K`` of stored row 0, and
the places beyond the layout when ``K`` is below 16) are never written or
read, so their contents are free.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``jd_top``
     - ports, unit instances, memory request OR, reset synchronizers and
       unit-stage reset flops, clock gates
   * - ``jd_input``
     - registered port capture, skid buffer, framing by mark and count,
       parameter capture, chip and response writes
   * - ``jd_corr``
     - two complex MAC lanes, a register cache of one code's 31 taps, Gram
       and matched-filter outputs
   * - ``jd_solver``
     - factorization, convergence check, forward and backward substitution,
       with ``LANES`` lanes (``jd_lane``) and ``jd_rsqrt``
   * - ``jd_output``
     - reads the symbol store, 64-bit skid buffer to the demodulator
   * - ``jd_seq``
     - slot sequencer: chip-buffer pairs, Gram store ownership, phase start
       and done, status events
   * - ``jd_regs``
     - AXI4-Lite slave and registers on clk_cfg, staged parameter set and
       commit
   * - ``jd_sram_512x32``, ``jd_sram_512x64``
     - macro wrappers: BIST pins tied off, ``A_DLY`` tied to 1, read data
       registered at the pins
   * - ``jd_clock_gate``
     - ``sg13g2_slgcp_1``, test enable from ``scan_en``
   * - ``jd_reset_sync``
     - two-flop reset synchronizer, bypassed by ``scan_mode``

Input
~~~~~

``fe_data`` and ``fe_valid`` go straight to flops at the west edge, and
``fe_ready`` comes straight from a flop. A word is transferred in a cycle in
which the registered ``fe_ready`` and ``fe_valid`` are both high. Since the
ready is registered, a skid buffer of two words behind the port register
takes the words that arrive after ``jd_input`` decides to stop.

``jd_input`` fills the two chip-buffer pairs in turn. It accepts a marked
word only when the next pair is free, and it accepts response words only
while it owns the Gram store. The ownership passes to the slot when its last
word is written and comes back when that slot's factorization ends, so the
responses of slot ``s + 1`` wait for the factorization of slot ``s``.

A marked word starts a new slot whatever the count. If the previous slot is
incomplete, its words are dropped, the framing error event is raised and
the new slot takes the same pair. After a clk_core reset the input drops
words up to the next mark, and raises the framing error event if it drops
any.

Correlator
~~~~~~~~~~

For each code ``i`` the correlator makes one pass over ``b_i`` that loads
it into the tap cache and gives ``T0[i][i]`` and ``T1[i][i]``. It then
streams every earlier code ``j < i`` once. From each of these passes lane 0
forms ``T0[i][j]``, and lane 1 forms ``T1[j][i]`` (taps 0 to 14 against
cached taps 16 to 30) and then ``T1[i][j]``. Response reads therefore fall
to ``31 K (K + 1) / 2``, 4,216 at 16 codes. Gram writes use the upper half
of ``u_gram`` under the bit mask and take the port ahead of a pending read,
which stalls the read by one cycle.

After its Gram passes the correlator streams both fields' chips for each
symbol ``n`` of code ``i``, lane 0 on field 1 and lane 1 on field 2, and
writes ``y`` of both fields in one word. The operands of both lanes are
selected and registered a cycle before the lanes' pre-adders, with a copy
of the select flags for each lane. Each lane uses three real
multipliers for its complex product. The sums start from the rounding
constant, and chips enter scaled by 8, so both outputs round at bit 14.
These forms are exact and give the bits of the formulas above.

Solver
~~~~~~

The solver factors the rows one entry at a time. The terms of one entry are
spread over the ``LANES`` lanes (term ``m`` on lane ``m mod LANES``) and the
lane sums are added at the end. The own row is held in a register file of
32 complex entries, and the other row comes from the factor banks, three
consecutive places a cycle. Each finished entry is written to its place in
the factor banks. ``inv`` of the current and previous block rows is held in
registers. After each block row from row 2 on, a compare pass reads both
rows from the banks and forms the difference. The pass after row ``R - 1``
is skipped, since it cannot change ``F``.

Substitution reads the symbol store one word (both fields) and the factor
banks one entry a cycle, and takes ``inv`` of each row from the banks. Two
lanes take the two fields. The solution of a row is forwarded to the next
row's term on it and written back to the symbol store. The solver holds
``codes``, ``threshold`` and ``row_limit`` from the sequencer, which keeps
them stable from start to done.

Architectural loops
~~~~~~~~~~~~~~~~~~~

Two loops bound the solver's rate, and the RTL asserts both latencies.

* Reciprocal square root: at most 9 cycles from the cycle in which the
  diagonal's last term is accumulated to the first cycle in which a lane
  can use ``inv``.
* Substitution: at most 5 cycles from the cycle in which a symbol's
  solution is registered to the cycle in which it enters a lane multiplier
  as an operand of the next row.

The drawings below are those of the RTL at ``LANES`` 2 and 3. At
``LANES`` 4 the lane sums take a second combine stage, and ``inv`` is usable
one cycle later (cycle 9).

.. code-block:: text

   reciprocal square root (cycle, stage)
     0  last term added to the lane sum
     1  lane sums added, register
     2  sum >> 13, clamp to 1..32767, pivot flag; d register
     3  normalize: shift, x, index; y0 = TABLE[index], p = SQUARE[index]; register
     4  x * p[7:0] and x * p[14:8]; register
     5  halves added, bits 23..15 give q - 8192; register
     6  y1 = (y0 << 14) - y0 * (q - 8192), >> 14; register
     7  inv = shift, round, saturate; register; d loaded into the level register
     8  inv usable: scale of the diagonal, factor-bank write requested,
        inverse file holds it from cycle 9

   substitution (cycle, stage)
    -7  last term of row r: operands registered
    -6  product halves
    -5  halves added into the term (conjugate sign applied)
    -4  term added to the lane sum
    -3  sum >> 13, saturate; register
    -2  times inv, product halves
    -1  halves added with the rounding constant
     0  z[r] registered (round, saturate), both fields; result register
     1  u_sym write requested; solution register loaded
     2  z[r] taken from the solution register as the lane operand
     3  product halves of the next row's term on column r
     4  term formed
     5  term added to the lane sum

``SQUARE[k]`` is ``(TABLE[k] * TABLE[k]) >> 15``, so the table gives ``p``
directly. Because ``q`` always lies between 7,943 and 8,439, the Newton
step uses ``q - 8192`` from bits 23 to 15 of ``x * p``. Both forms give the
bits of the formulas in section Reciprocal square root for every ``d``.

The substitution loop, as the assertion counts it from the cycle in which
the solution register is loaded, is two cycles, against the bound of 5, because the term on the fresh solution is
placed at a fixed cycle of the next row rather than issued last. The free
symbol-store cycle that this leaves reads the matched filter of the row
after. Assertions in ``jd_solver`` measure both latencies on every use.

Slot schedule
-------------

Cycles at 16 codes and row limit 5 with no early convergence, measured on
the RTL at ``LANES`` 2 in unit benches (correlator and solver) from start to
done. The table holds measured figures; the bound is the budget of 81,000
cycles per slot.

.. list-table::
   :header-rows: 1

   * - Phase
     - Work
     - Cycles
   * - input
     - 704 chip and 496 response words
     - overlapped
   * - correlator
     - 8,056 Gram and 21,344 matched-filter MACs
     - 15,258
   * - factorization
     - 1,704 entries, 19,784 MACs, 80 ``rsqrt``, compare passes
     - 18,701
   * - substitution
     - 2 passes of 352 rows, 32,064 MACs
     - 16,828
   * - output
     - 352 words
     - 352
   * - slot
     -
     - 51,200

Factorization is bound by the loop from one entry to the next (10 cycles
at ``LANES`` 2). Substitution takes one cycle more than its terms for each
row, since the symbol store's single port also serves the matched-filter
read and the result write. The slot figure is the
sum of the phases plus the sequencer's hand-overs; the testbench's
``FIGURE slot_cycles`` is the measured one.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk_core``
     - 8.333 ns
     - input, correlator, solver, output, sequencer, memories
   * - ``clk_cfg``
     - 16.667 ns
     - AXI4-Lite and registers

``clk_cfg`` is divided by two from the same source outside the block, with
rising edges aligned. Paths between the domains are timed and carry no
synchronizer. The committed parameter set is a clk_cfg level that
``jd_input`` samples in clk_core. It changes only on a clk_cfg edge, so a
sample takes either the old set or the new one as a whole. Events from
clk_core to clk_cfg (slot done, framing error, pivot clamp) are pulses held
for exactly two clk_core cycles from flops that reset to zero, so exactly one
clk_cfg edge samples each pulse, and a reset of either domain can lose an
event but never creates one. ``jd_regs`` takes the frozen row with the
slot event, so a reset of either domain that loses the event leaves
``FROZEN`` at its old value, and a clk_cfg reset clears it. The busy level
is read directly.

Resets
~~~~~~

Each domain has its own reset port, active low, which reaches only that
domain's ``jd_reset_sync``. The synchronizer asserts and releases the
domain's reset on the domain's own clock, two cycles after the port. The
synchronized reset is then registered once for each unit, and in the
correlator and the solver once more for each group of flops, so that each
reset flop drives at most about a hundred flops and no single reset net
serves the whole die. The synchronizer itself still reaches the unit-stage
flops wherever their units lie. Each distribution flop is
placed among the flops that it serves. Every flop takes its reset
synchronously through its D input, and the flops' asynchronous reset pins
are tied inactive. Reset assertion and release are therefore ordinary timed
paths to every port flop and every flop that the other domain reads. The
clock-gate enables are flops that reset to 1, so every gate is open while
the flops behind it take the reset.

.. list-table::
   :header-rows: 1

   * - Stage
     - Flops
     - Clock
     - Serves
   * - synchronizer
     - ``u_rst_core.stage2``
     - clk_core
     - the clk_core unit stage
   * - synchronizer
     - ``u_rst_cfg.stage2``
     - clk_cfg
     - the clk_cfg unit stage
   * - unit
     - ``input_reset``, ``seq_reset``, ``gate_reset``, ``event_reset``,
       ``output_reset``
     - clk_core
     - ``jd_input``; ``jd_seq`` without the clock-gate enables and event
       pulses; the clock-gate enables; the three ``jd_event_pulse``
       instances; ``jd_output``
   * - unit
     - ``corr_reset``, ``solver_reset``
     - clk_core
     - the group stage of ``jd_corr`` and ``jd_solver``
   * - unit
     - ``regs_reset``, ``status_reset``
     - clk_cfg
     - ``jd_regs`` without the status flops; the status flops
   * - group
     - ``u_corr.reset_control``, ``u_corr.reset_stage``
     - clk_core, ungated
     - pass control and stage flags of ``jd_corr``
   * - group
     - ``u_solver.reset_control``, ``u_solver.reset_pipe``
     - clk_core, ungated
     - control and pipeline flags of ``jd_solver``; ``reset_pipe`` also
       opens the solver's lane gates

The unit-stage flops stand in ``jd_top`` and the group-stage flops in
their units. All of them run on the ungated clock, so their timing does not
depend on a clock gate, and they are marked keep, because synthesis would
otherwise merge flops of equal input into one.

Edges below are rising edges of the domain's own clock, counted from the
first edge that samples the port's new level (edge 1). The stages and the
flops that they serve act as follows.

.. list-table::
   :header-rows: 1

   * - Flops
     - Asserted or in reset at edges
     - First edge out of reset
   * - synchronizer output
     - 2 after the fall to 1 after the rise
     - 2 after the rise
   * - unit stage
     - 3 after the fall to 2 after the rise
     - 3 after the rise
   * - group stage
     - 4 after the fall to 3 after the rise
     - 4 after the rise
   * - ``jd_input``, ``jd_seq``, ``jd_output``, ``jd_regs``, clock-gate
       enables, event pulses
     - 4 after the fall to 3 after the rise
     - 4 after the rise
   * - ``jd_corr``, ``jd_solver``
     - 5 after the fall to 4 after the rise
     - 5 after the rise

A flop in reset loads its reset value at each of these edges. The sequencer
sets the clock-gate enables at edges 4 after the fall to 3 after the rise,
so every gate passes edges 5 after the fall to 4 after the rise, which are
exactly the reset edges of the correlator and the solver. The output unit
takes its reset with the sequencer. Its gate is open at edge 4 if the unit
is running, and an idle output unit has nothing to clear. Units therefore
leave reset one cycle apart, which is harmless because no unit starts work
before the input has received a whole slot.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_core_n``
     - 4 clk_core cycles
     - every slot in flight is dropped, both pairs and the Gram store are
       free, the output stream stops (a slot cut short has no
       ``sym_last``), ``fe_ready`` and ``sym_valid`` are low; the input
       then hunts for a mark
   * - ``rst_cfg_n``
     - 4 clk_cfg cycles
     - registers return to their reset values (staged and committed sets
       included), status clears, an AXI4-Lite transfer in progress is
       dropped; slots in flight keep their captured sets
   * - both
     - 4 clk_cfg cycles
     - both of the above

A port pulse of four cycles keeps the synchronizer's output asserted for at
least three cycles, and each later stage passes that length on. Every flop
therefore takes the reset at three edges or more, and the output unit's
flops at two or more even if their gate opens only with the sequencer's
reset.

A word or transfer that moves at the first edge at which the logic behind
its port takes the reset (edge 4 after the fall) is dropped with the rest
of what is in flight, and after that edge no port accepts one until the
reset ends. ``fe_ready`` and ``sym_valid`` are low from clk_core edge 4 after
``rst_core_n`` falls, and ``fe_ready`` rises at edge 4 after it rises. The
AXI4-Lite ready and valid outputs are low from clk_cfg edge 4 after
``rst_cfg_n`` falls, and the ready outputs can rise from clk_cfg edge 4
after it rises. From power-up, when every flop may hold any value, the
clock-gate enables take the reset at edge 4, so the flops behind a closed
gate (``sym_valid`` among them) take it at edge 5. Every clk_core flop
that has a reset value then holds it from edge 5 of the first reset, and
the memory requests, which have none, are idle from edge 6. Every clk_cfg
flop holds its reset value from clk_cfg edge 4. The one-user check on the
macros in ``jd_top`` waits for the unit stage of the correlator and the
solver, since their requests come from arbitrary state until then.

After power-up both reset ports must be held low together for at least
4 clk_cfg cycles before either is released (interface, Resets). A core
reset alone would hand the registers' arbitrary set to the next slot, and a
clk_cfg reset alone would let arbitrary core events set status bits.

With ``scan_mode`` high the synchronizers pass the port straight through,
so every stage and every flop above acts two edges earlier: the unit stage
is asserted at edge 1 after the fall, and ``fe_ready`` is low from edge 2.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

There are two modes, ``func`` and ``shift``. In ``shift`` both clocks run at
40 ns. Full scan replaces every flop with ``sg13g2_sdfrbp``, stitched in
eight chains: seven on clk_core, one on clk_cfg. No chain crosses clocks or
ends on a synchronizer's first stage, and none starts on a flop wired to an
SRAM pin: those registers stand at the macros' pin edges, apart from the
clock tree's clusters, and their clocks come late (run 021: chain 4 started
on ``u_fact1.rdata[8]``, clocked 2.299 ns after the edge at slow against a
mean of 1.777 ns over the port registers, 0.522 ns of port skew against
0.5 ns). Such a chain starts on the first flop of its order that is not
one. ``scan_mode`` bypasses both reset
synchronizers, and ``scan_en`` drives the test enable of every clock gate.
The scan ports stand in the RTL, with ``scan_out`` tied low until the chains
are stitched in the flow.

Clock gates (``jd_clock_gate``) are placed on each unit that idles for long
stretches: the correlator, the solver lanes, the rest of the solver and the
output. The unit enables come from flops of the sequencer. Every gate takes
the ungated clock, so the gating level is a single one. A solver lane's gate
is enabled by the solver's unit enable and the lane's own enable together,
which clocks the lane exactly as a gate behind the solver's gate would,
with one gate fewer in the clock path.

Floorplan and margins
---------------------

The outline is a 1.5:1 rectangle, wider than tall, whose core gives 52%
utilization of cells and macros. It was sized from the first synthesis
and fixed again at RTL freeze from the freeze synthesis.

``LANES`` was set once from the first synthesis to 2, the value nearest the
hand-off estimate of 32,000 cells (68,171 logic cells at 2, 77,908 at 3 and
88,517 at 4). The count is about twice the estimate because the kit has no
full-adder cell and the design holds 25 multipliers of 16 bits or so, each
of about 1,500 two-input gates.

The RTL is frozen at commit 6b2e6d9, with ``LANES`` 2. Its synthesis has
68,781 logic cells (8,664 flops) once the buffers that ABC adds are
removed. At freeze the cells take 995,282 um2 and the macros 919,289 um2,
so 52% gives a core of 2,355.84 x 1,561.14 um in a die of 2,376.00 x
1,583.82 um (core from 10.08, 11.34 to 2,365.92, 1,572.48 um). From the
freeze on, an RTL change needs a reason from a report, a review or a
failing test.

Changes after freeze:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
     - Synthesis after it
   * - 7fba2bf
     - ``last_addr`` (output unit) and ``symbol_end`` (solver) store bits
       8:1 only; bit 0 of 22 codes - 1 is always 1
     - sign-off's rtl check on run 008: synthesis removed the constant
       bit 0 registers, so 24 registers' next states differed from the RTL
       from an arbitrary start
     - 68,708 logic cells, 8,664 flops, 994,906 um2; the outline is kept
   * - d361e81
     - registered reset distribution: a reset flop for each unit in
       ``jd_top`` and a group stage in ``jd_corr`` and ``jd_solver`` (section
       Resets); units take the reset one or two cycles later
     - sign-off timing of the last full pass (run 010): setup -1.174 ns at
       the slow corner from the core reset synchronizer to
       ``u_seq.solver_enable``, with 85 failing endpoints, because the
       reset's single net spanned the die within one cycle
     - 68,767 logic cells, 8,672 flops, 997,880 um2; the outline is kept
       (52.1% of the core)
   * - 01bb8e0
     - each skid buffer entry of ``jd_input`` carries the set committed in
       the cycle after its word moved at the port, and a mark takes that
       set; ``BUSY`` counts ``slot_done``
     - failing port-level cases: a mark that waited in the skid buffer took
       a set committed (or a clk_cfg reset) after it moved, and ``BUSY``
       read 0 for one cycle after a slot's last word (bench runs params and
       registers, which fail on the RTL before it)
     - 68,862 logic cells, 8,720 flops, 999,237 um2 (run 031's synthesis);
       the outline is kept (52.2% of the core)

The eight macros stand in three horizontal strips, 191.34 um tall.

.. list-table::
   :header-rows: 1

   * - Strip
     - Macros, west to east
     - Pins face
   * - north, at the north edge
     - ``u_chip0`` to ``u_chip3``
     - south, towards the correlator
   * - middle, to 100 um from the east edge
     - ``u_gram``, 60 um channel, ``u_sym``, 100 um channel
     - south, towards the solver
   * - south, at the south edge
     - ``u_fact0``, gap for the south pins, ``u_fact1``
     - north, towards the solver

The plan put ``u_sym`` flush with the east edge. In run 008 that left the
60 um channel as the only way between the solver band and the band above
the middle strip in the east 1,630 um of the core: global routing
overflowed at the channel's mouths, and the output unit, which the placer
spread on both sides of ``u_sym``, had its worst path cross the channel
twice. The middle strip therefore ends 100 um short of the east edge, and
soft placement blockages keep the placer's cells out of both channels,
which serve routing and repair buffers.

Main budgets:

* SRAM read: the macros' clock-to-output at the slow corner is 6.3 to 6.6 ns
  of the 8.333 ns period, and their outputs may carry 64 fF. Every read is
  captured in a register at the macro's pins with no logic between, which
  leaves about 0.9 ns of wire and setup.
* SRAM hold: data, mask and address inputs need up to 1.05 ns of hold at the
  slow corner, so about 840 inputs need one or two delay cells each, about
  1,700 cells in the size estimate.
* Front end: 5.4 ns outside on each side leaves 2.9 ns inside, less
  uncertainty, so the port flops sit at the west edge.
* Symbol stream: 3.7 ns outside leaves 4.4 ns for ``sym_ready`` into the
  output register's load enable.
* AXI4-Lite: 8.3 ns of the 16.667 ns clk_cfg period outside.
* Port budgets count from the mean clock arrival at the registers, so port
  registers sit within 300 ps of that mean.

Clock trees
~~~~~~~~~~~

Each clock port drives a root buffer (``sg13g2_buf_16``) placed at the
port. Its net, the trunk, feeds the CLK pins of every clock gate and the
tap buffers (``sg13g2_buf_16``) of the ungated registers, and nothing else,
so no register hangs on a trunk net. The ungated sinks of a clock are split
into regions of about 150 by k-means on their places (started from the
sink farthest from their centroid, so the split repeats for the same
placement), and each region has a tap at its centre: ``PORT_tap`` for a
single region, ``PORT_rN_tap`` for each of several. clk_core's 924
ungated sinks make six regions; clk_cfg's 104 make one. The k-means
distance is the clock wire's: Manhattan, plus, for two points on the two
sides of an SRAM row whose span lies within one macro, twice the way from
the nearer end of that span to the nearest gap or row end, since the
macros block Metal1 to Metal4 and no wire crosses them. On the straight
distance, run 032's ``clk_core_r1_tap`` took sinks above the
``u_gram``/``u_sym`` row and ``u_sym``'s read registers and clock pin
below it; the tree hung those on leaf nets across the row, routed round
the macro (``clknet_5_3__leaf_clk_core_r1_leaves_regs``: 64.6 fF on the
placement estimate, 234.9 fF routed), and that tree's flops spread over
0.563 ns at slow on the final database against 0.253 ns on the tree
database, so that the skew over the flops read 0.684 ns. With the clock
wire's distance, the tree database of the same placement (trial tr29) has
no clock net across the row but two trunk nets, against 21 tree nets and
one trunk net before (``runs/trials/clock_crossings.tcl``). Run 034's first
ECO extraction, on that placement, read a spread of 0.456 ns on the
ECO's timer, where run 032's read 0.968 ns, and 0.434 ns of skew over the
flops at slow with derates out (``clk_core_r1_tap``'s tree 0.265 ns, the
widest, ``u_cg_solver``'s, 0.372 ns).
Both trunks are routed on Metal4 and Metal5 at 0.40 um width and 0.42 um
spacing. clk_cfg has no clock gate, so its trunk ends at its tap. The tree
builder then builds one tree under each gate and under each tap, with
clusters of at most 8 sinks and buffers every 400 um.

Up to run 023 clk_core had one tap for all its ungated sinks, and its tree
crossed the whole die over sinks that lie in three bands (the SRAM pin rows
at the top and bottom and the middle strip): in run 021 a level-5 buffer of
that tree drove two leaf buffers 881 um away above ``u_fact1`` (0.30 ns of
wire at slow), and the tree's flops spread over 0.646 ns on the final
database, against a skew limit of 0.6 ns for all flops. With six taps
(trial t2, run 023's placement) each tap's tree spread over 0.17 to
0.27 ns on global-route estimates, against 0.774 ns for the one tree of
run 021 on the same estimate.

A unit's registers at another unit's SRAM pins can lie across an SRAM row
from the rest of its gate's sinks, and the tree builder hangs them on a
branch over the row, which the route takes round the macros. In trial t4
(run 023's placement, six taps) nine of ``u_corr``'s write registers at
``u_sym``'s pins hung on two leaf buffers 269 and 313 um south of their
level-6 buffer, across the ``u_gram``/``u_sym`` row, with 0.39 ns of wire
to each on global-route estimates, and came at up to 2.777 ns, 0.31 ns
after the next latest clk_core flop (2.471 ns); without them the skew over
the flops on that estimate would have been 0.523 ns, with them it was
0.828 ns. The sinks of a gate whose column crosses an SRAM between
them and the median row of the gate's sinks are therefore grouped by that
row and side, split into regions of about 150 as the taps are, and each
region gets a copy of the gate (``sg13g2_slgcp_1`` on the same trunk,
enable and test enable, named after the gate with ``_cN``) at its centre.
On run 023's placement this copies ``u_cg_corr`` for 76 registers south of
the middle row and ``u_cg_solver`` for 162 registers north of it. A region
is further split until no sink lies more than 800 um (Manhattan) from its
centre: run 025's copy of ``u_cg_solver`` reached 1,368 um, and its two
farthest registers, ``u_solver.gram_addr[1]`` and ``[8]`` at ``u_gram``'s
pins, came latest of all clk_core flops on its final database (2.399 ns at
slow, 0.386 ns after their tree's mean), while the copy of ``u_cg_corr``
(at most 710 um) kept a spread of 0.195 ns. On the same placement the rule
gives those two registers a copy of their own and leaves the others as
they were. The copies are physical only: each passes the same clock under
the same enable as its gate, and ``scan_en`` still opens every gate.

The trees are built one at a time, so the flow balances them afterwards
(``flow/tree_balance.tcl``). It measures the mean arrival of each tree's
registers at the slow corner and delays every tree that lies more than
0.1 ns before the latest one at its root, clk_cfg included, because paths
between the two clocks are timed. The measure takes every clock net at
Metal4's wire figures, not at the platform's one clock wire model
(2.49 ohm/um, lighter in capacitance), since the trunks run on Metal4 and
Metal5 at 0.40 um: on run 021's
tree database the trees' mean arrivals then lay 0.072 to 0.207 ns after
those of its final database, against 0.314 to 0.503 ns with the
platform's model, which had taken the trees far out on the trunk for late.
With six taps the platform's model misjudged the trunk by more: trial t2,
balanced with it, had the two taps nearest the root 0.64 ns after the
earliest tap on global-route estimates, and Metal4's figures on the same
tree database followed that estimate to within 0.05 to 0.15 ns. The own
clock check (``make check-clock-tree``) reads the tree database on the
same model: with the platform's model, run 025's tree database read
3.155 ns of insertion and 1.028 ns of skew at slow, against 2.399 and
0.612 ns on its final database; with Metal4's figures it read 2.722 and
0.676 ns (0.505 ns at typical, 0.420 ns at fast), the latest flop being
``u_solver.gram_addr[1]``, one of the two registers that the copies'
800 um bound above takes off the solver copy's tree.

Each SRAM clock pin has a buffer of its own at the macro's pin edge,
to meet the pin's 0.38 ns slew limit. The macros' planned clock advance is
0.3 ns (at most 0.4 ns; ``SRAM_CLOCK_ADVANCE`` in the Makefile): each SRAM
clock pin's arrival, counted 0.3 ns later, is held within the clk_core
skew limit of the flops' earliest and latest arrival, as the own clock
check measures it. Once the trees' means are balanced, the tree balance
delays an SRAM clock by one buffer at a time while that sum lies more
than 0.05 ns before the middle of the flops' spread, and the ECO's clock trim weighs the SRAMs so counted with
the flops on the first extraction.

The builder hangs a register that lies apart from every cluster on an
upper net of its tree, up to 490 um from that net's driver (run 012, 22
registers over 100 um). The whole wire's slope then reaches the register's
clock pin (195.8 ps at typical on ``u_corr.sym_wdata[35]``, 255 um from its
driver, against the 150 ps limit). Each register clock pin more than 100 um
from its driver therefore moves, before the trees are balanced, to the
nearest leaf net of its own tree (below the same gate or tap) whose driver
lies within 100 um and that has room under the fanout limit of 8; a
register with no such leaf gets one ``sg13g2_buf_4`` halfway along the line
from its driver to the pin, which puts it about as deep as the leaves.

Run 014 gave each such register a chain of buffers, one for each 120 um.
``u_input.gram_addr[2]``, 376 um from its driver at ``u_gram``'s pins, took
three, and the legalizer moved the middle one out of the SRAM strip that
the line crosses, 219 um from the last: at slow that register's clock came
2.614 ns after the edge against a mean of 1.706 ns, and the skew over flops
was 1.136 ns on the final database (0.624 ns on the tree's), against
0.6 ns. On run 014's placement with the change (trial tc), 10 of 21 far
registers moved to a leaf and 11 took one buffer; the tree database then
read 0.483 ns of skew and 2.339 ns of insertion at slow, 0.392 and 1.691 ns
at typical and 0.348 and 1.307 ns at fast, and the worst register clock
pin slew at typical on placement estimates was 75 ps.

On the routed database the trees no longer stand where the tree step
balanced them. Run 020 at slow (``make clock-trees``,
``scripts/clock_trees.tcl``, derates out): on placement estimates each
tree's mean register arrival lay between 2.03 and 2.11 ns and the skew over
the flops was 0.439 ns; on the final database the means lay between 1.577
ns (``u_cg_output``) and 1.792 ns (``u_solver.g_lane[0]``), and the skew was
0.751 ns. The placement estimate takes every clock net at one wire model
(2.49 ohm/um), while the trunks run on Metal4 and Metal5 at 0.40 um, so a
tree whose gate hangs far out on a trunk is estimated late by most:
``u_solver.g_lane[1]``'s tree by 0.50 ns, 0.40 ns of it before the
gate's output (1.099 ns estimated, 0.700 ns extracted). Within the trees, long wires
between tree levels set the spread: ``u_fact1.rdata[*]``, the latest flops
(2.194 ns), hang on two leaf buffers that one level-5 buffer of the tap's
tree drives from 800 um away, above ``u_gram`` (322 fF of wire, a slope of
0.609 ns at the leaves' inputs), and the spread inside the tap's tree alone
is 0.645 ns, inside ``u_cg_corr``'s 0.589 ns. The global-route estimate of
run 021's database (``TREE_ESTIMATE=global_routing``) shows the same long
leaves, with 0.906 ns of skew. Three trials did not close it (the two
tree trials stand as patches in ``runs/trials``). Buffers every 200 um on
the tree's wires (``-distance_between_buffers 200`` in place of 400, trial
cd200, from run 021's placement) raised the global-route skew to 1.076 ns
and the latest arrival to 2.978 ns, and setup at global route to
-1.56 ns. Moving each tree buffer whose loads' centre lay more than 250 um
away to that centre (trial cr250, 42 buffers) raised them to 1.213 ns and
3.154 ns, and setup to -1.86 ns: the long wire then drives the moved
buffer's input instead of its loads, and the levels above it grow. An ECO step on the extracted parasitics (``runs/trials/ck1_eco_clock.tcl``,
trial ck1, one round on run 020's last ECO database) that buffers far leaf
nets halfway and delays early trees at their roots brought the skew to
0.638 ns, but its buffers on solver leaf nets made those flops the latest;
it is not in the flow. What remained was the tree's topology at its long
branches, which the tree builder sets. The taps by region, the balance on
Metal4's figures and the gate copies above answer it: on run 023's
placement the skew over the flops on global-route estimates went from
1.218 ns to 0.527 ns (trial t6), and run 025's routed database read
0.612 ns at slow before its ECO (runs/025_clock_trees.rst).

What remains is the balance's own estimate. The tree step balances the
trees' mean arrivals on placement estimates, and on the routed database
the largest tree comes earliest: in run 026 ``u_cg_corr``'s tree (2,644
flops) and its copy ``u_cg_corr.u_cell_c0`` (76 flops) had means of
2.246 and 2.236 ns on the tree step's estimate and 1.890 and 2.180 ns on
the first extraction, and the skew over the flops at slow ran from the
one to the other: 0.599 ns before the ECO and 0.618 ns on the final
database (run 025: 0.612 ns, the same two ends). The ECO's first round
therefore trims the trees on its extracted parasitics, before its timing
repair (``flow/eco_clock.tcl``, ``eco_trim_clock``): while the spread of
the clk_core registers' arrivals (the ECO's timer, derates in; each SRAM
clock pin counted later by the 0.3 ns advance, as the own clock check
counts it) is over 0.5 ns, it weighs two kinds of move on the arrivals so
predicted and takes the one that leaves the smallest spread: a root above
the latest register (a gate, a tap, or an SRAM's own clock buffer) loses
the first buffer of the delay chain that the balance put at it, if it has
one, and everything below it comes earlier by that buffer's extracted
delay, or the root nearest the earliest register gets one
``sg13g2_buf_8`` (``<root>_delay_liftN``, at most three on a root), and
comes later by the median extracted delay of the chain buffers. Each step must narrow the
predicted spread by 5 ps or more, and eight steps at most are taken. The
lift answers the trunk: the balance reads the trunks at Metal4's figures
for one track, and they run at 0.40 um, so run 032's final database had
the taps far along the trunk 0.11 to 0.30 ns earlier at their outputs
than its tree database (``clk_core_r1_tap`` at 0.657 against 0.953 ns at
slow), and the latest trees, ``u_cg_corr``'s among them, had no delay
buffer to take out. A removed buffer's
loads go to its input's net, which the round routes again with the
repair's nets, and the round's timing repair then works on the changed
trees. The buffer itself stays in place with its output unconnected (its
output net is destroyed, since the round's route session stops on a net of
one pin with DRT-0222), and the
trunk restore step takes it out and routes its input net again (below).
It was kept because a cell destroyed under the route step's router ended
run 031's round in the router's pin access (signal 11) while trial tr19
routed that round with the buffers kept; run 034's first round ended in
the same place with no trim at all, and the ECO now runs in a session
whose router has not run (below). The crash's cause is not read in the
router's code. On run 026's first ECO database the trim read 0.629 ns, removed
one buffer from the tree of ``u_cg_corr.u_cell_c0`` (0.177 ns) and one
from that of ``u_cg_solver.u_cell_c1`` (0.128 ns), and predicted
0.513 ns, with ``u_cg_output``'s tree (no chain) then latest.
In trial tr1 (``scripts/eco_trial.tcl``, that round with the trim on
run 026's first ECO database, routed and extracted, the port nets' parasitics
taken out as the trial requires) the skew over the flops at slow
(``make clock-trees``' script, derates out) read 0.504 ns, against
0.599 ns on the same database before the round and 0.618 ns on run 026's
final database; the copy's tree ran from 2.030 to 2.218 ns. The trial
stopped at its second extraction (a SPEF that the stored database's port
nets make unreadable, STA-1670, as the trial's notes say), so its setup
and hold after the round were not read. Run 027, the first whole run
with the trim, removed the same two buffers in its first ECO round and
ended at 0.524 ns at slow on its final database, with setup +0.075 ns and
hold +0.025 ns at sign-off (runs/027_clock_trim.rst).

Part of the copy's lateness came from a step after the balance. The
trunk step that puts a load pin under its trunk's run (below) moved the
cell of the pin nearest to any Metal3 jog of over 2.0 um, however far
that pin was: in runs 026 and 027 a 3.36 um jog in the middle of
``net16062`` at (1378.56, 726.60) um, 95 um from any pin, moved
``u_cg_corr.u_cell_c0`` 98.40 um east, away from its tree, whose first
buffer stayed at x 1295.04 um. On run 026's final database the gate then
drove 28 fF at a slope of 0.187 ns (0.287 ns through the gate at slow),
none of it in the balance's estimate. A jog now moves a cell only if one
end of the jog lies within 0.5 um of that cell's pin; any other jog is
reported (FLW-1030) and left to the second trunk route. In trial tr4 (the
global route step on run 026's tree database) the copy stayed in place,
the jog was gone after the second trunk route, and the global-route
database had no trunk piece outside pin access (51 stubs, the longest
1.16 um).

The trunks are exact only if nothing is added to them. Repair leaves the
trunks and the clock ports' nets alone (they are marked do-not-touch while
it runs), and each root buffer stands with its input pin under its port's
Metal4 track. A trunk may leave Metal4 and Metal5 only for pin access,
which is the via stack down to a pin and a stub of at most 2.0 um within
2.0 um of a pin of the net (about four Metal2 pitches, the step that the
router takes to clear a neighbour's pin). In run 010 a root centred on its
port took a 5.0 um Metal3 jog to its input, and a repair buffer on the
clk_core trunk in the 60 um channel left a 2.7 um Metal3 piece beside
``u_gram``.

The three pieces that run 012 left (5.96 to 7.40 um on Metal3) are not at
a buffer. Two are at the CLK pins of ``u_cg_corr`` and ``u_cg_output``,
where the gate's own output net (``corr_clk``) and other nets held the
Metal4 and Metal5 tracks above the pin, and the third is a 6.9 um jog where
the tap's first tree net held the trunk's Metal5 track. The router gives
the trunks no priority over other nets, and Metal5 leaves few places for a
0.40 um wire between the reserved tracks, so the rule holds only where the
trunk reaches a free track first. Trial r13f (run 013's global route) left
two: 4.04 um at the root's output and 9.32 um at ``max_length16034``, a
buffer that the tree builder's long-wire repair put on the clk_core trunk.

The trunks are therefore routed first (``flow/trunk_route.tcl``, at the end
of the global route step): every other signal net is marked special, which
the router leaves alone, their guides are kept aside, the router routes the
trunks on an empty level, and the marks and guides are then restored. The
clock ports' own nets, a via stack from each port to its root buffer, are
left to the main route: this pass runs without the router's pin access
analysis (with it, the router stopped with signal 11 while writing the
access points of the held nets), and in run 015 the port nets that it
routed named neither pin, so the extraction wrote them without
connections and the ECO stopped on that SPEF. The
route step starts with the trunks' wires and routes every other net around
them. On r13f's global route this left one piece: 5.0 um of Metal3 along
``max_length16034`` (``sg13g2_buf_16``), the same whether the trunk was
routed alone or among the other nets, so it comes from the buffer and not
from other nets. That buffer took its trunk from the west while its input
pin A lies at its east end, so the input wire crossed the cell over the
output pin, which then left on Metal3. Before global routing, each trunk
buffer is therefore mirrored in place where needed, so that A faces its
driver and X the loads of its output, and is made FIRM, since the
legalizer would turn it back to its row's orientation. With both changes,
trial tg (run 013's tree database) had no trunk piece outside pin access
on its global route database (longest stub 1.64 um, on ``clk_cfg`` at its
root), and run 015 had none after detailed routing and the router's
antenna round.

Runs 020 and 021 each left two Metal3 jogs over the limit, 2.60 um at
``u_cg_output``'s CLK pin and 2.12 um at ``u_cg_corr``'s. Both pins lay
inside a column of the grid's via stacks: where a TopMetal1 strap crosses
a row's Metal1 rails, the stack leaves a Metal4 pad 1.44 um wide at every
rail, every 3.78 um up the strap, and a trunk's Metal4 run at 0.40 um width
and 0.42 um spacing cannot pass through that column (``u_cg_output``'s pin
at x 1626.70 um, the column 1625.31 to 1626.75 um). The five trunk pins
clear of every column had no jog. Before the global route
(``flow/pre_global_route.tcl``), every gate, tap and trunk buffer whose
trunk pin lies within 1.0 um of a column's edge (half the trunk width, its
spacing and half a Metal4 pitch, rounded up) therefore moves along its row
by the fewest sites that clear it, off every fixed cell, and is made FIRM;
the root stays under its port.

The router also takes a trunk's Metal4 run straight from its driver and
meets a load pin beside the run by a Metal3 jog, since Metal5 leaves only
narrow places between the reserved lines. With six taps the clk_core trunk
gained branches, and on the global route of trial t2 two such jogs were
over the limit: 7.40 um at ``u_cg_solver``'s CLK pin and 5.96 um at the
input of a trunk buffer. After the trunks are routed, each Metal2 or
Metal3 jog whose box (with the segment's extensions, as ``make
check-rules`` measures it) is longer than 2.0 um along a row, with a pin
at one end (within 0.5 um), therefore moves the cell of that pin by the sites that put the pin
under the run at its other end (clear of the columns and of fixed cells, and FIRM), the moved
cells' nets are routed again by an incremental global route, and the
trunks are routed again, twice at most. On trial t2's global route
database this moved the two cells by 6.24 and 7.20 um, and the trunks
routed again had no piece outside pin access (longest stub 1.16 um).
Run 025's final database met the rule (52 pin-access stubs, longest
1.64 um, none outside pin access).

Routed among the other nets, a trunk can still lose its place: the router
treats the trunks' wires like any net's, and where one stands in a
violation it may take that end up and route it again. In runs 026 and 027
the main route (or its antenna round) routed again the end of net16061 at
``u_cg_solver.u_cell_c1``'s CLK pin, where net12387 had taken the Metal3
track of the trunk's via stack: the trunk's Metal5 run then ended 3.9 um
east and 1.68 um south of the pin, and a 4.04 um Metal3 piece went back to
it (57 of the trunk's 122 shapes changed; no cell had moved). A lock of the
trunks for every route (special nets, special wires, pins taken off) either
stopped the router or did not keep other nets off them (trials tr2 to tr7,
record 027). The route step therefore keeps each trunk's wires as the
trunk route left them, before the main route, in the results folder
(``flow/pre_detail_route.tcl``, ``trunk_saved.tcl``). After the ECO, in
the fill step's session before the fill, whose router has not run before
(``flow/trunk_restore_step.tcl``), a trunk with a shape that is not pin
access gets those wires back, if its pins are where they were, and every
other net with a shape on the same layer within 0.5 um of a shape that the
restore added (the trunk spacing of 0.42 um and a margin) loses its wires
and is routed again in an incremental route. Read from the stored
database, the router loses the point after a path's first point of
extension 0 (ECO, below) and writes the nets back as it read them, so
every net that was not routed again, and the restored trunk, get their
wires back as the ECO left them after that route. The restore's
antenna check reports a miss (FLW-1045) and leaves it to sign-off. The
restore and the trunk route's jog test read each path segment by its box
with its extensions, and each patch of the router's, through one decoding
of the wire (``trunk_wire_pieces``) that is the same as ``make
check-rules``'; ``make check-route-rules`` tests both on a small database
built from the LEFs. Until
run 035 the restore read path segments only, and passed a 0.57 um Metal3
patch of ``clock_split_0_016148`` 3.2 um from its pin, which the check
failed; with patches read too, the restore step on run 035's last ECO
database (trial tr39) restored that trunk with the two others, routed 10
nets again (96, 5, 1, then 0 violations), and ``make check-rules`` on the
result passed every rule (63 pin-access stubs, none outside; nearest
other shape 0.615 um). Not in a whole run yet.
In the same incremental route the step takes out what the ECO left in
place: an antenna diode that the router's or the ECO's
antenna repair put on a trunk, which feeds clock gates and taps only
(run 031's router put ``ANTENNA_6`` on ``net16139``, which read no
violation without it), whose trunk then gets its saved wires back; and
each buffer that the clock trim left with its output unconnected, whose input net is
routed again. The trim marks those buffers (the instance property
``eco_trimmed``); the tree's dummy loads (``clkload*``), whose outputs are
unconnected as well, balance the tree and stay. The cells go before the global route: with an incremental
global route started first, the diode's trunk got new guides, and the
route then routed that trunk again from them (trial tr23). A trunk's saved wire is
written back with a patch of the same metal on each segment of the
trunk's width that runs across its layer (a jog of one track on Metal4):
read back from the database, such a segment drew a same-net spacing
marker from the router, which then routed the trunk again off its layers
(trial tr24: ``net16138`` at ``clk_core_r5_tap``'s pin, ``net16139`` near
(1556.40, 489.60) um). The route step gives the trunks the same patches
before its main route (``flow/pre_detail_route.tcl``): on run 032's
global-route database (trial tr27, the main route and its antenna round)
``net16138`` then kept its layers, no antenna diode went on a trunk, and
``net16139`` left them only near its driver (Metal2 runs of up to
22.68 um at x 1071.84 um), against two trunks off their layers and a diode
on ``net16139`` in run 032's own route. On run 031's second ECO database (trial tr26) the
step took out ``ANTENNA_6`` and both trimmed buffers, restored three
trunks with three patches, routed 7 nets again (16 violations after the
first pass, none after the fourth), and ``make check-rules`` on the result
passed every rule (53 pin-access stubs, longest 1.88 um, none outside pin
access; no load on a trunk but its gates and taps).

In run 029 the restore ran inside the route step's own session, after the
main route's antenna round and after the ECO's last route (twice), and did not
hold: after each restore the router's next route left net16061 with the
same pieces as before it (the two Metal3 pieces of the antenna round
after the first, the 6.72 um piece of the ECO's rounds after the last).
The router keeps its design between routes in one session, so it is taken
to have routed or written back its own copy of the trunk; that is
inferred from the repeat, and the router's code was not read.
On run 027's last routed database, read in a session of its own (trial
tr9), the same restore held: it put back 57 shapes of net16061, routed 9
nets again (78 violations after the first pass, none after the second),
and ``make check-rules`` then passed the trunk rule (55 pin-access stubs,
longest 1.64 um, none outside pin access), with the spacing, reserved
lines and padding clean.

The restore step was then run on run 029's route-step database (trial
tr11, ``do-5_3_fillcell`` with the step): it put back 25 shapes of
net16061 (a 6.72 um Metal3 piece at ``u_cg_solver.u_cell_c1``'s CLK pin
had replaced its via stack), routed 4 nets again (4 violations after the
first pass, none after the second), wrote the wires of 5 other nets back,
and ``make check-rules`` on its fill database passed every rule (55
pin-access stubs, longest 1.64 um, none outside pin access; trunk spacing
nearest 0.613 um; reserved lines and padding clean). Against the route
step's database, only net16061 and net12463 had other wires there.

Run 030, the first whole run with the step, gave the same picture: the
route step's session left net16061 with a 3.84 um Metal3 piece at that
pin (FLW-1048), and the step put back 26 shapes, routed 7 nets again
(27 violations after the first pass, none after the fourth) and found no
antenna miss. Sign-off's setup and hold (+0.137 ns and +0.019 ns) equal
those of the ECO's last extraction within 1 ps, and ``make check-rules``
on the final database passes every rule.

SRAM registers
~~~~~~~~~~~~~~

The read budget above holds only with the capture register beside the
macro's pins, and the hold budget only with the delay cells there too.
Before global placement the flow fixes every wrapper's read-data register
and every register that drives a macro input directly in the rows facing
the macro's pin edge, in pin order, with a free site after each for a later
upsize. They are released before the clock tree, so that the tree and the
repairs can resize them. On the floorplan of run 010 these are 57 registers
at each ``u_chip`` macro, 140 at each factor macro, 128 at ``u_gram`` and 64
at ``u_sym`` (whose write data pass through logic first). In run 010, left
to the placer, the SRAM outputs carried up to 68.6 fF against their 64 fF
limit and ``u_sym.rdata[20]`` drove 401.9 fF.

Output registers
~~~~~~~~~~~~~~~~

``jd_output`` belongs at the solver band's east end, by the symbol store
and the east pins (floorplan above). Left free, the placer put 440 of its
746 registers, the 64 ``sym_data`` registers among them, in the band
above the middle strip, while ``sym_ready``, the handshake logic and the
east pins stayed below ``u_sym`` (runs 014 to 017, the same placement).
Each ``sym_data`` enable then went round the macro: that path was the
worst of the ECO's first extraction in runs 014, 016 and 017 (-0.85 to
-0.87 ns), and in trial tg7 a repair buffer that the repair had timed at
+0.107 ns on placement estimates drove 213 fF of routed wire round the
strip (-0.644 ns at the next extraction). Before global placement the flow
therefore also fixes the 66 registers that drive the ``sym_*`` output
ports directly (``flow/output_registers.tcl``): at the east end of the
band between the middle and south strips, centred on it, three to a row
in port order on every other row, 24 um from the rows' east end. The east
pins then follow them within their range, and the rest of ``jd_output``
follows its registers. They are released before the clock tree, as the
SRAM registers are.

Routing beside the macros
~~~~~~~~~~~~~~~~~~~~~~~~~

The strip between the core and the die edge (10.08 um west and east,
11.34 um south and north) has no rows. Beside the macros that stand at
the core's edge (the north strip, both factor macros) it is a channel
round the macro, and the global router used it: in run 019 the scan net
from ``u_solver.fact1_wdata[46]`` to ``seq_reset`` ran along the die's
south edge under ``u_fact1`` on Metal5, ``repair_design`` put a buffer on
that route at y = 3.6 um, outside the core, and the global router stopped
on the net (GRT-0183, heap underflow during 3D maze routing; the same stop
on the same net in trial tg9 from run 019's tree database). Before the
global route, each strip between the die edge and a macro at the core's
edge therefore gets a routing obstruction on Metal2 to Metal5
(``flow/macro_strips.tcl``), which stays for the detailed route and the
ECO. On run 019's tree database the net then runs above ``u_fact1``
(y = 208.8 to 223.2 um). A global routing region adjustment of 100% on
the same strips had left every route as it was. The pins stand beside no
macro, so their strips stay open. The reserved-track and abstract checks
count only obstructions that cross the die, so these do not change them.

Metal5 over the SRAMs
~~~~~~~~~~~~~~~~~~~~~

The SRAMs block Metal1 to Metal4, so a Metal5 track takes a Via4 down only
where the via's Metal4 landing (0.145 um from the track) keeps the SRAM
obstruction's Metal4 spacing (0.21 um): 0.355 um or more outside the
outline, taken as 0.5 um. From a track over an SRAM or nearer its edge
than that, the way to Metal4 runs on Metal5 against the track direction,
and crosses a reserved line wherever one lies between the track and the
nearest track that takes a via. Before the global route, each SRAM
therefore gets a Metal5 routing obstruction over its width, from the first
reserved line above the highest via-taking track below it to the last line
below the lowest via-taking track above it (``flow/reserved_lines.tcl``,
``no_metal5_over_macros``); the tracks between a via-taking track and that
line stay open.

Every route of the flow is then checked against the reserved lines with
``make check-rules``' measure (half the Metal5 width plus the shape's
spacing from each line): the route step's database when the fill step
reads it, and each of the ECO's and the restore step's routes
(``reserved_line_check``); a shape too near a line stops the flow
(FLW-1071). ``make check-route-rules`` tests the test and the
obstructions on six SRAMs at different heights against a count of the
tracks from which Metal4 is reached only across a line.

Parasitics and repair
~~~~~~~~~~~~~~~~~~~~~

Sign-off extracts with the kit's nominal rules, takes 20 ohm a cut on Via1
to Via4 from the technology LEF, and scales capacitance by 1.12 at the slow
corner and 0.88 at the fast one. The platform's wire figures are nominal
with 2 ohm vias. On run 009's database the flow's extraction read -0.51 ns
of setup where sign-off read -1.136 ns, so every repair aimed short. The
flow therefore uses sign-off's models at each corner rather than a repair
margin: the platform's per-layer figures with the LEF's via resistance and
the corner's capacitance scale, in every stage that estimates parasitics.
The ECO extracts the same way, and on run 010's database it read -1.17 ns
of setup and -0.23 ns of hold, as sign-off did (-1.174 and -0.225 ns).

ECO
~~~

The last violations are repaired on the routed database in the fill
step's session, before the fill and before the trunk restore
(``flow/eco_step.tcl`` runs ``flow/route_eco.tcl``, then the restore), so
``make signoff`` signs off the database that the ECO wrote. That session
runs no detailed route during the ECO: each of the ECO's detailed routes
runs in a session of its own (``flow/eco_route_session.tcl``) on the
database as the ECO's session leaves it, and the ECO's session then takes
over the wires of every net that the route made or changed, and any block
via that the router added. Until run 035 the ECO ran in the route step's
own session, whose router held its design from the main route, and the
first round ended there with signal 11 in the router's pin access
(``FlexPA::genInstRowPattern``, in a parallel region) in runs 031, 034
and 035: after a round that destroyed trimmed clock buffers (run 031),
after one that destroyed none (run 034), and in run 035 with the round's
route already in a session of its own, right after FLW-0970, that is in
the round's incremental global route. That the global router there asks
the router that holds a design to find the pin access of the changed
cells again is inferred from the log's order and the stack; the router's
code was not read. Each round writes the routed
database, extracts it in a session of its own as sign-off does
(``flow/eco_extract.tcl``) and reads those parasitics at slow and fast;
nets whose pins the repair changes get placement estimates until the next
extraction, and every other net keeps its extracted parasitics. The
tool's ``repair_timing`` takes the detailed route's parasitics instead
whenever every signal net has a wire, and then builds buffer trees and
estimates changed nets from the session's global routes, which do not
follow the repair's edits; on a wholly wired database it stops (RSZ-0074,
or signal 11 without a global route; trial tr42). The ECO's setup and
hold repairs therefore run through ``eco_repair_timing``
(``flow/eco_repair.tcl``), which has the tool see the database as not
wholly routed for the length of the repair, and which stops with FLW-1070
if the tool no longer makes that choice there; ``make check-eco-repair``
tests it. The
resizer estimates each net of a cell that it touches, resized cells too,
and on the worst paths those estimates fall far short of the routed nets
(trial tr21 on run 031's second ECO database: the heaviest nets on the 40
worst paths 2 to 3 times their estimate, worst setup -0.63 ns extracted
against -0.10 ns estimated). The setup repair therefore runs up to three
times, each time on the extracted parasitics read back for every net whose
pins are the same as at the extraction (``flow/spef_drop.py`` writes the
SPEF without the others). On that database one repair ended at +0.111 ns
on its own estimates and at -0.257 ns once the extracted parasitics were
read back; three passes ended at +0.111 ns read back. The constraints are then read again, because a port's budget
counts from the register of mean clock arrival, which they choose when they
are read: the route step reads those that the tree step wrote, chosen on
placement estimates, and on trial r13f's final database the path from
``sym_ready`` read +0.02 ns with them and -0.02 ns, as at sign-off, once
they were read again after the extraction. The round repairs slew,
capacitance (30% margin), setup (0.10 ns margin) and hold (0.05 ns
margin) there with the trunks held. The repair buffers a net on its
Steiner estimate, which fell short of the routed load: on trial r13f,
``u_sym.rdata[28]`` Q stood at 366 fF (limit 300 fF) after three rounds
that each found it, hence the capacitance margin. It does not upsize a
driver either, so each driver that the extraction still shows over its
limit after that repair takes the next drive strength of its kind: on
r13f's final database this took all seven (five SRAM capture registers to
``sg13g2_sdfrbpq_2``, whose limit is 600 fF, and two inverters). Slew is
handled the same way: run 020's ECO kept three nets over the slew limit
through its last two rounds, each an ``sg13g2_o21ai_1`` below ``u_sym``
driving one load above it through 180 to 196 fF of routed wire round the
macro (2.72 to 2.95 ns against 2.51 ns), which the repair found and did
not buffer, its Steiner estimate crossing the macro. Each driver of a net
that the extraction still shows over its slew limit therefore takes the
next drive strength of its kind, or, where there is none, gets an
``sg13g2_buf_4`` at its output, which the legalization then places; clock
and held nets are left to the tree. On run 020's third ECO database (trial
c20, a session of its own) this put one buffer on each of the three nets.
No full run has used it yet. The antenna rounds after
the last repair cost r13f 0.054 ns of setup, hence the setup margin. Setup is judged and repaired with ``scan_en``
at 0, as in the func mode, because the flow's constraints leave ``scan_en``
free for hold repair of the shift paths, and its buffer tree to the clock
gates' test enables then binds setup on paths that no sign-off mode times.
Hold is repaired with ``scan_en`` free. The cells are legalized with the
padding, and nothing is
locked, since a legalization with every untouched cell locked left four of
run 008's diodes without a place. Every net on a new, resized or moved
cell and every net whose pins changed loses its wires, a whole global
route gives them guides, and the router routes only those nets again, in
a session of its own. The global routes are whole: in the fill step's
session, run 035's first setup repair stopped with GRT-0703 (no segment
of the routing connects to the pin position) with an incremental global
route started, also after a whole global route first (trial tr36), and
went on without it (trial tr36b). Only nets without wires are routed in
detail, so the other nets' new guides are not used. In each route
session the trunks are held as routing obstructions of their shapes,
Metal4 and Metal5 widened to the trunk's spacing of 0.42 um, and taken
off their cells' pins (a port's net keeps its port with no wire or
guide): run 035's first round's route took parts of ``net16137`` and
``net16138`` up and routed them again, and the antenna route that read
that database stopped with DRT-0206 on ``net16137`` (5 pins not
visited), as trial tr30 had on ``net16138``. The same antenna route with
the trunks held went to 0 violations (trial tr37). So the trunks stay as
the route step left them through the ECO, and the restore step after it
puts back any that the main route or its antenna round took off their
layers. Up to five rounds of repair run (``ECO_ROUNDS``; run 014's second
round left one endpoint at -0.087 ns, behind a ``sg13g2_nand3_1`` driving
141 fF of routed wire, that its repair had timed at +0.010 ns on placement
estimates, and run 032's third repair, timed at +0.106 ns, ended at
-0.146 ns with no round left), and a round whose extraction shows no
violation ends the ECO. Each of the ECO's routes takes about five to
ten minutes however few nets it routes, since the router finds every
pin's access again. Each round then repairs the antennas that its routed
database shows, in an incremental route of its own after the round's
route, as run 014's antenna rounds did. Two other places failed: ahead of
the timing repair, the diodes left the parasitics that ``repair_design``
reads inconsistent (EST-0104; trial tg4 and run 016); after the timing
repair, in its incremental route, the router left 117 of the first
round's 148 new nets without a wire, the extractions read them as bare
pins, and the flow stopped after the ECO on an unrouted design (run 017).
Every detailed route of the ECO now checks that each signal net of two or
more pins has a wire, and stops with FLW-0984 if one has not. Run 022
stopped there in its first round: the incremental global route had given
one net of the repair no guide (``net17326``, from an ``sg13g2_buf_8``
that ``repair_design`` added for capacitance to three fanout buffers, two
of them new in the same round), so the detailed route never saw it. The
same round run again on its stored database (``scripts/eco_trial.tcl``)
left the same net, the only one of 88,278 without guides. After each
global route of the ECO, every signal net of two or more pins with
neither a wire nor guides therefore moves to a new net of the same name
and type, which a second global route routes, and a net
still without guides stops the ECO (FLW-1009). Taking the driver's pin
off and putting it back did not bring the net into the second route (trial
t22b); the same pins on a new net were routed at once (trial t22x, 22
guides). Run 014
repaired the antennas only after the last round: 52 nets were rerouted
there, and a path that the last repair had left at +0.160 ns ended at
-0.037 ns. What the last round's route breaks is repaired after it (three
times at most). The diodes go on every net within 20% of the limit, since
in run 014 each reroute broke the rule again on a few nets and one was
left, ``u_input.pair`` at a ratio of 282 against 200. A last extraction
then gives the final figures, which stand
in the fill step's log under "ECO ROUND".

Two traps of the router shaped the script:

* Read from a stored database, a path that starts with a point of
  extension 0 (written at pins on the die and SRAM edges) keeps only that
  point: a plain route of run 012's final database left ``clk_core``'s
  port net without its Metal4 segment, an open. Removing the wires of every
  net with such a point (1,982 nets) gave 626,641 violations in the first
  iteration, and routing the whole level again moved every net's
  parasitics (run 012: setup -0.46 ns after the repair, against -0.33 ns
  before it). A net whose wire comes back from the ECO's route session
  as the wire that was read, less some of its points, therefore keeps the
  route step's copy, as in the trunk restore step; the router did not see
  the points that it left out, so each shape that such a net keeps is
  checked against the wires taken over at the layer's minimum spacing, and
  one too near is reported (FLW-1063) and left to sign-off's drc check.
* Extraction in the same session reorders the nets' wires, and the router
  then stops on some of them as non-orthogonal (DRT-1010, 30 to 33 tie and
  port nets at the SRAM and die edges), so the parasitics come from a
  session of their own.

Cell area
~~~~~~~~~

``make area-report`` breaks the growth from the synthesized netlist to the
final database down by class. In run 010 it was +30.9% (994,979 to
1,302,850 um2): scan replacement 12.6%, tie cells on the flops' reset pins
7.0%, repair buffers 5.3%, the clock tree 4.5%, hold cells 1.2% (714 cells
against the estimate of about 1,700 above) and antenna diodes 0.2%.

Verification
------------

The testbench (``jd_tb``) drives the block at its ports only. It compares
every symbol word with the reference model's slot library and follows the
framing, register and reset rules of the interface document. Its twelve
runs (``power_up`` and ``reset_min`` from a random start in every flop and
memory word) are repeated by sign-off's bench, coverage, mutants and gate-level
checks.

Surviving mutants
~~~~~~~~~~~~~~~~~

Five of sign-off's mutants survive the twelve runs, within its bars
(``make test`` at 01bb8e0: 90.0% of all mutants and 90.0% of the control
ones caught). Bit 1 of the reset value of the correlator's ``stage7``
flags survived on the RTL of 7fba2bf, was caught by the random-start
``reset_min`` run from the reset distribution (d361e81) on, and survives
again at 01bb8e0; that the new flops of 01bb8e0 moved that run's random
start values is inferred, not traced. The RTL was read at each survivor,
and the twelve runs of each mutant were run with the bench's ``+trace``
plusarg, which prints every change of the outputs: no output differs from
the unmutated RTL in any clk_core cycle (for ``stage7``, at 01bb8e0). The
same trace of a caught mutant (a bit of the output unit's last address)
differs from the 323rd change on. None of the five can be seen at the
ports in operation (``scan_mode`` and ``scan_en`` low), so they are left
as survivors and not answered by a bench run.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the ports do not show it
     - What would show it
   * - test enable of the correlator's clock gate stuck at 1
     - The gate stays open. While its enable is low the correlator waits in
       its idle state with its memory requests low, so the extra clock
       edges change no register that an output depends on. With
       ``scan_en`` high every gate is open in both designs.
     - Power analysis of a workload (the correlator's clock tree toggles
       while it idles), or a scan capture pattern with ``scan_en`` low and
       the gate's enable low. Scan shift cannot, since it opens every gate.
   * - ``row_final`` stuck at 0 in the load of ``forward_place`` (solver)
     - ``forward_place`` also takes a new value after the last row of a
       pass. The first row of each pass takes a zero term and reads no
       factor through it, and every later row loads ``forward_place``
       before reading.
     - An assertion in the solver that ``forward_place`` holds after the
       last row, or an equivalence proof given more time than the mutants
       check allows.
   * - bit 1 of the reset value of the correlator's ``stage7`` flags
       inverted
     - Bit 1 is the matched-filter flag. Every use of the stage flags also
       needs the valid flag (bit 0), which the reset still clears.
     - An assertion on the reset value of the stage flags, or an
       equivalence proof.
   * - ``entry_place`` bit 7 stuck at 1 where the last row of a block
       enters ``DRAIN_WAIT`` (solver)
     - The last entry's writes have taken their places by then.
       ``entry_place`` is loaded again at the next block's first entry and
       at the next slot's start, before it is read.
     - An assertion that ``entry_place`` holds through the compare pass, or
       an equivalence proof.
   * - case match of ``FINISH`` inverted in the load of the solver's
       ``pivot`` output
     - ``pivot`` then follows ``pivot_flag`` in every state but ``FINISH``.
       The sequencer samples it only at the solver's done, and
       ``pivot_flag`` has not changed since ``FINISH``.
     - An assertion in the solver that ``pivot`` changes only in
       ``FINISH``, or an equivalence proof.
