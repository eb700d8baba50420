Joint detection block interface
===============================

``jd_top`` has a 32-bit input stream from the front end, a 64-bit output
stream of soft symbols to the demodulator, an AXI4-Lite slave for its
registers, two clocks with their resets, and scan ports. Everything in this
document can be seen at the ports. The arithmetic that relates outputs to
inputs is given in the specification (Joint detection block specification,
section Arithmetic), and the Python reference model computes it bit for bit.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - 120 MHz core clock
   * - ``clk_cfg``
     - in
     - 1
     -
     - 60 MHz register clock, ``clk_core`` divided by two, rising edges
       aligned
   * - ``rst_core_n``
     - in
     - 1
     -
     - core reset, active low
   * - ``rst_cfg_n``
     - in
     - 1
     -
     - register reset, active low
   * - ``fe_data``
     - in
     - 32
     - clk_core
     - front-end word
   * - ``fe_valid``
     - in
     - 1
     - clk_core
     - ``fe_data`` holds a word
   * - ``fe_ready``
     - out
     - 1
     - clk_core
     - the block takes a word in this cycle if ``fe_valid`` is high
   * - ``sym_data``
     - out
     - 64
     - clk_core
     - symbol word
   * - ``sym_valid``
     - out
     - 1
     - clk_core
     - ``sym_data`` and ``sym_last`` hold a word
   * - ``sym_last``
     - out
     - 1
     - clk_core
     - last word of a slot
   * - ``sym_ready``
     - in
     - 1
     - clk_core
     - the demodulator takes the word
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``,
       ``s_axi_r*``
     -
     -
     - clk_cfg
     - AXI4-Lite slave: ``awaddr`` and ``araddr`` 8 bits, ``wdata`` and
       ``rdata`` 32 bits, ``wstrb`` 4 bits, ``bresp`` and ``rresp`` 2 bits;
       no ``awprot`` or ``arprot``
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode: bypasses the reset synchronizers; 0 in operation
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; 0 in operation
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs, low in the RTL

Both streams follow the AXI4-Stream rule: a word moves in a cycle in which
valid and ready are both high at the rising edge of ``clk_core``. Once valid
is high, the sender holds the word and valid until it moves. The block never
waits for ``fe_valid`` before raising ``fe_ready``, and never waits for
``sym_ready`` before raising ``sym_valid``. Every output of the block comes
from a flop, and no path runs from an input port to an output port without
a flop.

Front-end stream
----------------

Word formats
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bit 31
     - Bits 30:24
     - Bits 23:12
     - Bits 11:0
   * - chip
     - slot mark
     - 0
     - I, 12-bit two's complement
     - Q, 12-bit two's complement

.. list-table::
   :header-rows: 1

   * - Word
     - Bit 31
     - Bits 30:16
     - Bit 15
     - Bits 14:0
   * - response tap
     - 0
     - I, 15-bit two's complement
     - 0
     - Q, 15-bit two's complement

The bits shown as 0 must be sent as 0. The block stores chip and response
words as received and uses only the fields above, except bit 31, which
always acts as the slot mark.

Slot
~~~~

A slot is ``704 + 31 K`` words: chips 0 to 351 of field 1, chips 0 to 351 of
field 2, then taps 0 to 30 of code 0, code 1 and so on to code ``K - 1``.
Bit 31 is set on the first word and on no other. ``K`` is the code count of
the parameter set that the slot captures (see Parameter set).

The block is not obliged to take a word in any given cycle. It holds
``fe_ready`` low when both chip-buffer pairs are in use, while the responses
of a slot wait for the previous slot's factorization, and while the core is
in reset. ``fe_ready`` may fall in a cycle in which ``fe_valid`` is high, and
the word offered then is not taken. In an empty block out of reset
``fe_ready`` is high, so a word offered there moves at the next clk_core
edge.

Framing
~~~~~~~

* A marked word always starts a new slot. It is taken as chip 0 of field 1,
  and the slot captures the committed parameter set one clk_core cycle
  after this word moves at the port.
* If a marked word arrives before the current slot's last word, the current
  slot is dropped with its words, nothing of it reaches the output, and the
  framing error bit is set.
* Unmarked words that arrive with no slot open are dropped, and the framing
  error bit is set once for the run of dropped words. This is the case after
  a core reset that falls inside a slot, until the next mark.
* The framing error bit is set when the framing takes the first word of a
  dropped run, or the mark that drops a slot. The framing takes a word in
  the clk_core cycle after it moves at the port, or later while the skid
  buffer ahead of it waits (for response words that wait for the previous
  slot's factorization).
* The word after a slot's last word must be a mark. An unmarked word there
  is dropped as above.

Slot order
~~~~~~~~~~

Slots are processed and output in the order of their marks. The block holds
at most three slots: one being processed, one received whole and waiting,
and one being received, whose responses wait for the factorization of the
slot ahead.

Symbol output stream
--------------------

Each slot gives ``22 K`` words. Word ``r = n K + k`` (``n`` = 0 to 21,
``k`` = 0 to ``K - 1``) carries symbol ``n`` of code ``k`` of both fields.

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 63:48
     - field 2, I (16-bit two's complement)
   * - 47:32
     - field 2, Q
   * - 31:16
     - field 1, I
   * - 15:0
     - field 1, Q

``sym_last`` is high with word ``22 K - 1`` and low with every other word.
With ``sym_ready`` held high, a slot's words move one a cycle. A slot cut
short by a core reset ends without ``sym_last``.

Registers
---------

AXI4-Lite transfers
~~~~~~~~~~~~~~~~~~~

* A write is taken when ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high
  and no write response is waiting. ``s_axi_awready`` and ``s_axi_wready``
  are then high together for one cycle, and low in every other cycle. The
  write is taken at the clk_cfg edge after the first edge at which both
  valids are high and no write response is waiting, and ``s_axi_bvalid``
  rises at that edge and is held until ``s_axi_bready``. The address and
  data channels can arrive in any order.
* A write acts at the clk_cfg edge at which it is taken, so a read taken at
  a later edge returns the new value.
* A read is taken when ``s_axi_arvalid`` is high and no read data is
  waiting. ``s_axi_arready`` is high for one cycle, and low in every other
  cycle. The read is taken at the clk_cfg edge after the first edge at which
  ``s_axi_arvalid`` is high and no read data is waiting, and
  ``s_axi_rvalid`` rises with the data at that edge and is held until
  ``s_axi_rready``.
* The two lower address bits are ignored. ``s_axi_wstrb`` is ignored, and
  every write writes the whole register.
* A read and a write taken in the same cycle are independent. The read
  returns the value from before the write.
* All ready and valid outputs are low while clk_cfg is in reset. A transfer
  under way at a clk_cfg reset is dropped without a response.

Responses are OKAY (``2'b00``) or SLVERR (``2'b10``).

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CONTROL``
     - W
     - 0
     - bit 0 ``COMMIT``: writing 1 copies the staged set to the committed
       set. Reads as 0.
   * - 0x04
     - ``CODES``
     - RW
     - 16
     - bits 4:0: staged code count, legal 1 to 16
   * - 0x08
     - ``THRESHOLD``
     - RW
     - 0
     - bits 15:0: staged convergence threshold, in LSB of the factor
   * - 0x0C
     - ``ROW_LIMIT``
     - RW
     - 5
     - bits 2:0: staged row limit, legal 2 to 5
   * - 0x10
     - ``STATUS``
     - R, W1C
     - 0
     - bit 0 ``BUSY`` (R): a slot is held in the block; bit 1
       ``FRAME_ERROR`` (W1C); bit 2 ``ILLEGAL`` (W1C); bit 3 ``PIVOT``
       (W1C); bits 15:8 ``SLOTS`` (R): slots output in full, modulo 256;
       bits 18:16 ``FROZEN`` (R): frozen row of the last slot output
   * - 0x14
     - ``ACTIVE``
     - R
     - see fields
     - the committed set: bits 4:0 code count (16), bits 10:8 row limit
       (5), bits 31:16 threshold (0)
   * - 0x18
     - ``ID``
     - R
     - 0x4A440100
     - block identifier

Unused bits read as 0. The written value of an unused bit has no effect.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Access
     - Effect
     - Response
   * - write ``CONTROL``
     - bit 0 set: commit; else nothing
     - OKAY
   * - write ``CODES`` with bits 4:0 in 1..16
     - staged value replaced
     - OKAY
   * - write ``CODES`` with bits 4:0 of 0 or 17..31
     - value kept, ``ILLEGAL`` set
     - SLVERR
   * - write ``THRESHOLD``
     - staged value replaced (bits 15:0)
     - OKAY
   * - write ``ROW_LIMIT`` with bits 2:0 in 2..5
     - staged value replaced
     - OKAY
   * - write ``ROW_LIMIT`` with bits 2:0 of 0, 1, 6 or 7
     - value kept, ``ILLEGAL`` set
     - SLVERR
   * - write ``STATUS``
     - each of bits 3:1 written as 1 is cleared
     - OKAY
   * - write ``ACTIVE``, ``ID`` or an unmapped offset (0x1C to 0xFC)
     - nothing
     - SLVERR
   * - read any mapped offset
     - value
     - OKAY
   * - read an unmapped offset
     - reads 0
     - SLVERR

Parameter set
~~~~~~~~~~~~~

Software writes the staged ``CODES``, ``THRESHOLD`` and ``ROW_LIMIT`` and
then sets ``COMMIT``. The committed set changes only at a commit, as a whole.
A slot captures the committed set one clk_core cycle after its marked word
moves at the port, and uses it to the end: its word count, its processing and its
output. A commit taken by clk_cfg more than one clk_core cycle after the mark
moved never reaches that slot. The staged
registers hold legal values only, since an illegal write is refused.

Status
~~~~~~

``FRAME_ERROR`` is set when the input drops words or a slot (see Framing).
``ILLEGAL`` is set by a refused write. ``PIVOT`` is set once for each slot
whose factorization clamps a diagonal to 1 (specification, section
Factorization), when that slot's substitution ends. The three bits stay set
until software writes 1 to them. If an event sets a bit in the same cycle in
which software clears it, the bit stays set. ``SLOTS`` and ``FROZEN`` change
when a slot's last word has moved on the output.

A ``STATUS`` read returns the levels of the clk_core cycle before the
clk_cfg edge at which it is taken. Counted in clk_core edges from the event
to that edge, a read shows:

.. list-table::
   :header-rows: 1

   * - Event
     - Read taken at or after
   * - ``FRAME_ERROR``: the framing takes the dropped word, or the mark that
       drops a slot, in the cycle after it moved at the port (Framing)
     - 5 edges after the move
   * - ``SLOTS`` and ``FROZEN``: a slot's last symbol word moves
     - 4 edges after the move
   * - ``PIVOT``: the slot's substitution ends
     - the edge at which ``sym_valid`` rises with the slot's first word
   * - ``ILLEGAL``: a refused write is taken
     - the next clk_cfg edge
   * - ``BUSY`` rises: a slot's mark moves at the port into an empty block
     - 3 edges after the move
   * - ``BUSY`` falls: the last symbol word of the last slot held moves
     - 3 edges after the move
   * - ``BUSY`` falls: core reset (Resets)
     - edge 5 after ``rst_core_n`` falls

Reads taken before those edges may return the old value. ``BUSY`` stays 1 from
its rise to its fall, through every hand-over between the units; a slot
that a mark drops is replaced by the new slot, so ``BUSY`` stays 1 there.

Collisions and order
--------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - commit taken at a clk_cfg edge from one clk_core edge before to one
       after the edge at which a marked word moves
     - the slot takes either the old set or the new one, whole; which one is
       free. A commit taken earlier reaches the slot, a later one does not
   * - write of a staged register after a commit, before the mark
     - the slot takes the committed set; the write waits for the next
       commit
   * - ``STATUS`` clear in the cycle of the event
     - the bit stays set
   * - two events of one kind within two clk_core cycles
     - they may count as one (``SLOTS`` counts slots, which are never that
       close)
   * - mark while a slot is incomplete
     - the old slot is dropped, the new one starts (Framing)
   * - read and write in the same cycle
     - the read returns the old value
   * - core reset while a slot is output
     - the output stops, ``sym_valid`` falls, no ``sym_last``
   * - ``rst_core_n`` falls after clk_core edge ``m - 4`` and before edge
       ``m - 1``, where edge ``m`` is the one at which a slot's last word
       moves
     - the slot's status event may be lost: ``SLOTS`` and ``FROZEN`` then
       keep their old values
   * - clk_cfg reset while a status event is in flight
     - the event is lost; a reset never sets a status bit
   * - a slot's set is captured near clk_cfg edge 4 after ``rst_cfg_n``
       falls, where the committed set takes its reset values
     - a capture at that edge or before takes the old set, a later one the
       reset set; the set is always taken whole

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect at the ports
   * - ``rst_core_n`` low
     - 4 clk_core cycles
     - ``fe_ready`` and ``sym_valid`` low; slots in the block are lost; after
       release the input hunts for a mark; registers keep their values;
       ``BUSY`` reads 0
   * - ``rst_cfg_n`` low
     - 4 clk_cfg cycles
     - AXI4-Lite outputs low; registers, committed set and status return
       to reset values; slots in the block keep their parameter sets and
       complete
   * - both low
     - 4 clk_cfg cycles
     - both of the above

Both reset ports are asynchronous to the clocks. Each is synchronized in
its own domain by two flops and then registered once or twice more on its
way to the logic. Edges below are rising edges of the domain's own clock,
counted from the first edge that samples the port's new level (edge 1).

.. list-table::
   :header-rows: 1

   * - Event
     - ``rst_core_n``, clk_core edges
     - ``rst_cfg_n``, clk_cfg edges
   * - input, sequencer and output units (clk_core) and registers
       (clk_cfg) take the reset
     - 4 after the fall to 3 after the rise
     - 4 after the fall to 3 after the rise
   * - correlator and solver take the reset
     - 5 after the fall to 4 after the rise
     -
   * - port outputs take their reset values: ``fe_ready``, ``sym_valid``
       and ``sym_last`` low, ``BUSY`` 0 (read from edge 5); AXI4-Lite ready and valid
       outputs low
     - 4 after the fall
     - 4 after the fall
   * - ``fe_ready`` rises; AXI4-Lite ready outputs can rise
     - 4 after the rise
     - 4 after the rise
   * - last edge at which a word or transfer can move; it is dropped
     - 4 after the fall
     - 4 after the fall
   * - first edge at which a word or transfer can move
     - 5 after the rise
     - 5 after the rise

A unit in reset loads its reset values at every edge of its range. An idle
output unit already holds ``sym_valid`` low, so the port is low from edge 4
whether the unit was running or not. ``fe_ready`` and the AXI4-Lite ready
outputs are still high in the cycle before edge 4, so a word or transfer
can move at that edge. It is dropped with everything else in flight, and
an AXI4-Lite write taken there gets no response.

After power-up both reset ports must be held low together for at least
4 clk_cfg cycles, counted from the first edges of both clocks, before
either is released. A reset of one domain alone is defined only after that
first common reset. Alone, a core reset would leave the registers' arbitrary
set to the next slot, and a clk_cfg reset would let arbitrary core events
set status bits. From power-up, when every flop may hold any value, the
clock gates' enable flops take the reset at edge 4, so ``sym_valid`` takes
it by edge 5 of the first reset and ``fe_ready`` by edge 4. Every clk_core
flop that has a reset value holds it from edge 5 of the first reset, and
the memory requests, which have none, are idle from edge 6. Every clk_cfg
flop holds its reset value from clk_cfg edge 4. A transfer offered in the
first cycle after a reset ends is held by its sender until taken.

With ``scan_mode`` high the synchronizers pass the ports straight through,
so every edge number above is two lower: ``fe_ready`` is low from edge 2
after ``rst_core_n`` falls and rises at edge 2 after it rises.

Scan
----

In operation ``scan_mode`` and ``scan_en`` are 0 and ``scan_in`` is
ignored. In the RTL ``scan_out`` is tied low. The flow stitches eight chains
from ``scan_in[i]`` to ``scan_out[i]``, with chain 7 on clk_cfg and the rest
on clk_core, and shifts them at 25 MHz.
