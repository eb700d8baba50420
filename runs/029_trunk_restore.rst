Run 029: the trunk restore, from a clean checkout
=================================================

Before the run: trials tr8 and tr9
----------------------------------

Both trials ran at seven and four threads beside the runs; neither
database is a flow result.

* tr9 (``scripts/eco_trial.tcl``, ``ECO_ROUNDS=0``, 4 threads): the route
  step's closing hook with the trunk restore of 201f080
  (``flow/trunk_restore.tcl``) on run 027's last routed database
  (``eco_final/routed.odb``), with the trunks' wires as run 027's
  ``5_1_grt.odb`` has them (``scripts/trunk_save.tcl``). The restore found
  the one trunk off its layers and put its wires back::

     [INFO FLW-1037] Trunk restore: net16061 restored (1 shapes broke the rule, first Metal3 3.84 um at (2062.56, 1060.50); 57 shapes added back).
     [INFO FLW-1038] Trunk restore: 1 trunks restored (net16061), 9 nets in the way routed again (first net12387 _011365_ _036306_ net17705 net12463 _065484_ {sym_rdata\[11\]} {sym_rdata\[2\]} {u_solver.g_lane\[0\].u_lane.im_im_high\[8\]}).

  The incremental route left 78 violations after its first pass and none
  after its second (12 minutes). The trial then stopped in its first
  extraction (STA-1670 in the SPEF: a trial on a stored database loses
  the port nets' first points, specification, ECO), so its antenna rounds
  did not run. ``make check-rules`` on the routed database that the hook
  wrote before that extraction passes every rule: 55 pin-access stubs,
  the longest 1.64 um (``clk_cfg`` at its root), none outside pin access;
  trunk spacing (nearest 0.527 um), the reserved Metal5 lines and the
  padding (1,656 cells) clean.
* tr8 and tr8b: the main route alone (no antenna round, no ECO) of
  trial tr4's global-route database (run 026's tree database with
  82b0bac's jog rule; its trunks are run 029's, shape for shape), at 7
  threads, tr8 with every routed trunk net marked do-not-touch before the
  route and tr8b without. Both gave the same violation counts as run
  029's main route, iteration by iteration (15,883, 2,720, 1,759, 25,
  then 2), and in both all five trunks' wires came out of the route
  exactly as they went in (only the clock ports' own nets, routed in this
  pass, changed). So the mark made no difference, and with the jog rule
  this main route takes no trunk up. ``make check-rules`` on tr8's
  database passes the trunk rule (55 stubs, none outside pin access,
  nearest other shape 0.615 um) and fails only on one Metal5 segment of
  ``_106067_`` across the reserved line at y 203.28 um, the router's one
  violation left at the end of the main route (as in trials tr2 and tr6;
  run 027's final database had no shape on a reserved line). The mark is
  not in the flow.
