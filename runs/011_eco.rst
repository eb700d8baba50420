Run 011: first ECO on a routed database (stopped in detailed routing)
=====================================================================

Run 011 is ``make eco`` on run 009's final database, copied into a flow
variant of its own (``r9``), written as variant ``r9eco``, on 4 threads
beside two sign-off runs. It did not reach GDS: it was stopped in the third
iteration of its detailed route so that the sign-off runs could finish
in the time left. What it shows is the repair and the router's
start.

First attempt: changed nets only
--------------------------------

The first version (the script of commit 2d673f9, run without ``ECO_SPEF``)
extracted the database itself, repaired, and removed the wires of the
changed nets and of every net on an SRAM pin or a port (2,180 nets). Its
own extraction read -0.51 ns of setup and -0.33 ns of hold, against
sign-off's -1.136 ns and -0.295 ns on the same database. The router's first
iteration stood at 318,871 violations at 60%, and the attempt was stopped.
That version also routed without the flow's routing layers and capacity
adjustments; which of the two caused the violations was not isolated.

Second attempt: sign-off's parasitics, whole level routed again
---------------------------------------------------------------

With ``ECO_SPEF`` naming run 009's sign-off parasitics, the figures before
the repair equal sign-off's::

   ECO BEFORE
   worst slack max -1.14
   worst slack min -0.30
   tns max -18.07

The repair found 16 slew, 16 fanout and 19 capacitance violations (35
buffers, 5 cells resized), 95 setup endpoints (49 cells sized up, 8 pin
swaps, worst slack 0.050 ns in memory, the margin) and 69 hold endpoints
(69 hold buffers, 0.049 ns, one short of the 0.05 ns margin: RSZ-0064).
156 cells were new, resized or moved, all placed with the untouched cells
locked. Every one of the 87,978 signal nets then lost its wires, and the
level was routed again from the incremental global route::

   iteration 0: 15,806 violations, 18.8 minutes
   iteration 1:  3,917 violations, 18.0 minutes

The run was stopped in iteration 2. Run 009's own detailed route had gone
15,500, 3,738, 2,934 and then to 0 on 8 threads, so the ECO route follows
the same course at half the threads. Not run: the rest of the detailed
route, antenna repair, fill, the final report, GDS and sign-off of the
repaired database. The slack figures after the repair are the resizer's in
memory, with estimated parasitics on the new nets (EST-0027), not a
sign-off figure.
