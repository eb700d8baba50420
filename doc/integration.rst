Joint detection block integration
=================================

``jd_top`` is delivered as one flat hard block of 2,376.00 x 1,583.82 um
on IHP SG13G2. It uses Metal1 to Metal5 and TopMetal1, takes its supplies
on TopMetal1 straps that run the full height of the die, and leaves
TopMetal2 and every fourth Metal5 track to the chip. It runs clk_core at
120 MHz and clk_cfg at half that rate. These notes give what the chip team
needs to place, route, time and test the block. The behaviour at the ports
is given in the interface document (Joint detection block interface), and
the design in the specification (Joint detection block specification).

Views
-----

``make handoff`` writes the views into ``build/handoff`` from the final
database, which by default is the one ``make signoff`` ends on
(``HANDOFF_VARIANT`` and ``HANDOFF_STAGE`` name another, for example the
ECO variant). Sign-off must have run on the same database first, because
the parasitics are sign-off's own.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made by
   * - ``jd_top.gds``
     - routed layout with fill, the GDS that sign-off's drc and lvs read
     - copy of the flow's final GDS
   * - ``jd_top.lef``
     - abstract: size, pins as placed, obstructions
     - ``write_abstract_lef -bloat_occupied_layers``, Metal5 obstruction cut
       at the reserved tracks (``scripts/handoff_abstract.tcl``)
   * - ``jd_top_slow_1p08V_125C.lib``, ``jd_top_fast_1p32V_m40C.lib``,
       ``jd_top_typ_1p20V_25C.lib``
     - timing models of the func mode, library ``jd_top_<corner>``, cell
       ``jd_top``
     - ``write_timing_model``, one session per corner
       (``scripts/handoff_timing.tcl``)
   * - ``jd_top.v``, ``jd_top.pg.v``
     - final netlist without and with supply pins, fill cells left out
     - ``write_verilog``
   * - ``jd_top_<corner>.spef``
     - parasitics at each corner
     - copy of sign-off's extraction
   * - ``jd_top_func.sdc``, ``jd_top_shift.sdc``
     - constraints of each mode, as sign-off reads them
     - ``write_sdc`` after the project's constraints
   * - ``jd_top_scan_chains.txt``
     - scan chain order, from ``scan_in`` to ``scan_out``
     - copy of the flow's chain file
   * - ``abstract.rpt``
     - the abstract held against the final database
     - ``scripts/check_abstract.tcl``
   * - ``rules.rpt``
     - clock trunks, padding and reserved Metal5 tracks
     - ``make check-rules``

Every step runs even after one has failed, and the target fails if any
step does, including a failing rule check. The rule report keeps its
figures in that case.

How the views are made:

* Sign-off extracts once with the kit's OpenRCX rules and the via
  resistances of the technology LEF, and scales the capacitance by 1.12 at
  slow and 0.88 at fast in the SPEF's unit line. The hand-off copies those
  files and refuses any that is older than the database.
* Each timing model comes from its own session: the corner's libraries,
  the final database, the corner's SPEF and the project's constraints in
  func mode with the tree built (propagated clocks). The port drivers of
  the constraints are left out, because ``write_timing_model`` adds the
  clock port's driver to every arc. The models are therefore made with
  ideal slews at the inputs, so their constraints and the clock insertion
  delay do not grow with the slew that the chip delivers.
* The SDC views are written by ``write_sdc`` from a session at the slow
  corner with the SPEF read, as sign-off reads the constraints. Port delays
  count from a register clock pin inside the block (``-reference_pin``),
  the one nearest the mean clock arrival, so the files need the block's
  netlist. Sign-off picks that register again at each corner, and the views
  hold the slow corner's choice.
* The abstract blocks Metal1 to Metal5 and TopMetal1 over the whole die,
  except the bands around the reserved Metal5 tracks (see below).
  ``abstract.rpt`` compares it with the database: size equal to the die,
  every pin with the same layers and shapes, obstructions on all six
  layers, none on TopMetal2, and none within reach of a reserved track.

The models hold setup and hold arcs on 75 inputs, setup only on the two
reset inputs, and clock-to-output arcs on 114 outputs. The inputs that the
block never reads (``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``,
``s_axi_wdata[31:16]``, ``s_axi_wstrb``), the constant outputs
``s_axi_bresp[0]`` and ``s_axi_rresp[0]``, and ``scan_mode`` and
``scan_en``, which func mode holds at 0, have no arc.

Ports
-----

Pins sit on three edges. The positions below are those of run 030's
final database (commit 9e433bf), read from the abstract that ``make
handoff`` wrote in that run (``make handoff-figures`` prints them). No pin
has moved since release 1.0 (run 021).

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Edge
     - Layer
     - Position (um)
   * - front-end stream
     - ``fe_data[31:0]``, ``fe_valid``, ``fe_ready``
     - clk_core
     - west
     - Metal3
     - y 1,213.80 to 1,360.80
   * - symbol stream
     - ``sym_data[63:0]``, ``sym_valid``, ``sym_last``, ``sym_ready``
     - clk_core
     - east
     - Metal3
     - y 405.72 to 727.44
   * - AXI4-Lite
     - ``s_axi_*`` (98 ports)
     - clk_cfg
     - south
     - Metal2
     - x 815.04 to 921.60
   * - resets
     - ``rst_core_n``, ``rst_cfg_n``
     - asynchronous
     - south
     - Metal2
     - x 864.96 (``rst_core_n``), 897.60 (``rst_cfg_n``)
   * - test
     - ``scan_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - see Scan
     - south
     - Metal2
     - x 818.88 to 1,074.24
   * - clocks
     - ``clk_core``, ``clk_cfg``
     -
     - south
     - Metal4
     - x 924.48 and 964.80, 0.40 x 1.00 um each
   * - supplies
     - ``VDD``, ``VSS``
     -
     - full height
     - TopMetal1
     - see Supplies

The signal pins on Metal2 and Metal3 are 0.20 x 0.72 um, at least two
tracks apart. The south pins lie in the gap between ``u_fact0`` and
``u_fact1``, so the chip should bring the AXI4-Lite bus, the clocks and the
test signals in from the south.

Port budgets
~~~~~~~~~~~~

Each interface gives the logic outside a share of its clock's period. An
input delay is the latest time at which the chip's data reaches the pin,
and an output delay is the time that the chip needs after the pin. Both
count from the clock edge at the block's registers (the mean arrival of the
port's clock), not from the clock pin, so the chip's flops on these paths
should be clocked at about the same insertion delay as the block's. The
minimum delay is 0 ns on every port, so the block holds with data that
changes right at the edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Share
     - Outside, func
     - Outside, shift (40 ns)
   * - ``fe_*``
     - 65% of clk_core
     - 5.42 ns
     - 26 ns
   * - ``sym_*``
     - 45% of clk_core
     - 3.75 ns
     - 18 ns
   * - ``s_axi_*``
     - 50% of clk_cfg
     - 8.33 ns
     - 20 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - 50% of clk_core
     - 4.17 ns
     - 20 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - 50% of clk_cfg
     - 8.33 ns
     - 20 ns

Every input is timed with an ``sg13g2_buf_4`` driving it, and every output
with a 20 fF load. The chip must drive each input at least that strongly
and load each output with no more.

Clocks
------

``clk_core`` has a period of 8.333 ns. ``clk_cfg`` is ``clk_core``
divided by two outside the block, from the same source, with rising edges
aligned, so its period is 16.667 ns. Paths between the two domains are
timed as synchronous and carry no synchronizer. The block's constraints
give both clocks an uncertainty of 0.25 ns for setup and 0.05 ns for hold,
and derate cell and net delays by 5% either way. Sign-off timed the block
with these margins, so the jitter of the chip's clocks at the pins must fit
within them.

Each clock pin drives a root buffer at the pin and a trunk on Metal4 and
Metal5, and the trees hang on the trunks. The models give the insertion
delay from the pin to the registers as their minimum and maximum clock
tree paths, with the 5% derates:

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_core, min to max (ns)
     - clk_cfg, min to max (ns)
   * - slow
     - 1.64 to 2.15
     - 2.08 to 2.09
   * - typical
     - 1.08 to 1.38
     - 1.31 to 1.32
   * - fast
     - 0.74 to 0.98
     - 0.90 to 0.91

These are rising-edge figures of the models that ``make handoff`` wrote
from run 030's final database. The paths between the domains lie inside the
block and are not in the models. The block was timed with the two clock
pins' edges aligned, so any skew between them at the chip adds to those
paths. To check them, the chip must time the block flat, with the netlist,
the SPEF and the SDC, and its own skew between the two pins.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are active low and asynchronous. Each
reaches only the two-flop synchronizer of its own domain, which asserts
and releases the domain's reset on the domain's clock. The chip may assert
and release them at any time relative to the clocks, but without glitches.
Inside the
block, the wire from each reset pin to the first synchronizer stage is
bounded at 2.0 ns, and it has no hold check.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``rst_core_n``
     - 4 clk_core cycles
     - ``fe_ready`` and ``sym_valid`` go low and the slots in the block are
       lost. A slot being output ends without ``sym_last``. After release
       the input waits for the next slot mark. The registers keep their
       values and ``BUSY`` reads 0.
   * - ``rst_cfg_n``
     - 4 clk_cfg cycles
     - the AXI4-Lite outputs go low and a transfer under way is dropped
       without a response. Registers, the committed parameter set and the
       status return to their reset values, and slots in the block keep
       their parameter sets and complete.
   * - both
     - 4 clk_cfg cycles
     - both of the above

After power-up both resets must be held low together for at least
4 clk_cfg cycles before either is released. A reset of one domain alone is
defined only after that first common reset.

Counting edge 1 as the first rising edge of the domain's clock that sees
the pin's new level, the input, sequencer, output and register logic is in
reset from edge 4 after the pin falls to edge 3 after it rises, and the
correlator and solver one edge later. The port outputs take their reset
values at edge 4 after the fall. A word or AXI4-Lite transfer that moves at
that edge is dropped, and an AXI4-Lite write taken there gets no response.
``fe_ready`` rises at edge 4 after ``rst_core_n`` rises, and the AXI4-Lite
ready outputs can rise from edge 4 after ``rst_cfg_n`` rises. A reset of
either domain can lose a status event that is under way between the
domains, and never creates one. Every flop takes its reset through its
data input, so a reset acts only while its domain's clock runs.

Scan
----

Every flop is a scan flop, stitched in eight chains by location. In
operation ``scan_mode`` and ``scan_en`` must be 0, and ``scan_in`` is
ignored.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Ports
     - Flops (run 030)
   * - 0 to 6
     - clk_core
     - ``scan_in[0..6]``, ``scan_out[0..6]``
     - 1,225, 1,224, 1,221, 1,224, 1,224, 1,225, 1,225
   * - 7
     - clk_cfg
     - ``scan_in[7]``, ``scan_out[7]``
     - 104

The order of each chain is in ``jd_top_scan_chains.txt``. For shift, the
tester runs both clocks at 40 ns (25 MHz) and sets ``scan_mode`` and
``scan_en`` to 1, with both clocks idle while they change. ``scan_mode``
bypasses both reset synchronizers, so both resets must be held at 1
(released) during shift. ``scan_en`` also opens every clock gate. The shift
SDC gives each scan port 20 ns outside.

Supplies
--------

``VDD`` and ``VSS`` are straps of TopMetal1, 3.6 um wide, from the south
edge to the north edge. They alternate every 18.9 um: 63 ``VDD`` straps
from x = 19.53 um and 62 ``VSS`` straps from x = 38.43 um (strap centres,
run 030). Every strap is a pin. The block has no TopMetal2, so the chip's
TopMetal2 grid can cross the block and land on the straps with TopVia2.

The block's share of static IR drop is 3% of the supply on each rail,
counted from its TopMetal1 pins. Sign-off's IR analysis takes the pins as
ideal supplies and found 0.057% on ``VDD`` and 0.063% on ``VSS`` in
run 030.
The drop of the chip's own grid down to the pins must be budgeted by the
chip on top of the block's share.

Reserved Metal5 tracks
----------------------

Every fourth Metal5 track is left to the chip for routes across the block.
The reserved tracks are horizontal centre lines at y = 1.68 k um from the
die's south edge (k = 0 to 942), across the whole width. The layout keeps
every Metal5 shape at least half the minimum width plus its own spacing
from each line, which ``make check-rules`` checks on the final database.
On run 030's final database (``build/handoff/rules.rpt``) all 221,531
Metal5 shapes are clear of the 943 lines (the closest 0.320 um from its
line, where 0.310 um is needed); the same report finds the padding met on
all 1,656 padded cells and every clock trunk on Metal4 and Metal5 apart
from pin access.

In the abstract the Metal5 obstruction is cut into bands that stay
0.34 um from each line (0.10 um half width plus 0.24 um, the spacing of a
wide shape), so each band is 1.00 um high. A minimum-width (0.20 um) wire
centred on a line is legal against the bands, and nothing wider or off the
line is. Narrow shapes of the layout may lie 0.31 um from a line, inside
the cut, which still leaves the 0.21 um minimum spacing to such a wire.
Metal4 and TopMetal1 are blocked over the whole die, so a route on a
reserved track crosses the block on Metal5 alone, without vias.

SRAM test pins
--------------

The eight SRAM macros are reached only through their wrappers, which tie
every BIST pin (``A_BIST_CLK``, ``A_BIST_EN``, ``A_BIST_MEN``,
``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN``,
``A_BIST_BM``) to 0 and ``A_DLY`` to 1. The block has no memory test port,
and the macros are not in the scan chains, so a memory test from the chip
has to go through the functional ports.

Status
------

The views are those of run 030, ``make signoff`` in a clean clone of
commit 9e433bf. Its sign-off verdict is SIGNOFF PASS in both modes at
every corner (setup +0.137 ns, hold +0.019 ns), with slew, capacitance,
antennas, drc (the kit's main rules), lvs, routing, IR drop, power, the
bench and the gate-level runs passing, and every own check of the project
passes on the same final database, the clock trees (skew over the flops
0.510 ns at slow) and the trunk rule included. Run 030 was not a release
run (``make signoff RELEASE=1``). It carries the RTL before 01bb8e0, with
two faults seen at the ports: a slot whose mark waits in the input's skid
buffer takes a parameter set committed after its mark moved, and
``BUSY`` reads 0 for one cycle after a slot's last input word. No layout
of the RTL at HEAD has passed sign-off and every own check on one final
database (README, Status), so no views of it are given here.
Release 1.0 (commit 2dabc75, run 021) is the last release, and its
verdict was SIGNOFF FAIL on one port register's clock skew (0.522 ns
against 0.5 ns at slow), with the clock skew over flops (0.749 ns) and two
trunk pieces on Metal3 failing the own checks.

On the views themselves:

* The timing models were not compared with flat timing of the block in a
  test harness.
* No chip-level place and route, LVS or DRC has used the abstract, the
  netlists or the GDS.
* The SDC views of run 010's database were compared with sign-off's
  effective SDC of that run. They differ only in the load unit (pF
  against fF) and, in func, in the ``scan_in[7]`` and ``scan_out[7]``
  budgets, which changed in the constraints after the run.
* ``make handoff`` has run on run 010's database, on run 012's flow
  database, and on the final (ECO) databases of runs 014, 020, 021, 029
  and 030; the views described here are run 030's.
* Two runs of ``write_timing_model`` (slow) and of
  ``write_abstract_lef`` with the netlists on the same database gave
  identical files.
* Capture with ``scan_mode`` at 1 is timed by neither mode.
