rsf_station run 15: the second repair pass at global route, and a route that ends
==================================================================================

This run carries the second slew and setup pass at global route (commit
``deb0b6b``) and routes with 14 threads and a marker report every four
iterations. Synthesis to the clock tree repeated run 14 exactly (tree at
setup -37.9 ps, hold +9.8 ps, 2,582 hold buffers, 29,410 cells).

Global route
------------

The stage converged without overflow and took 2,124 s. The second pass did
what the run 14 probe showed, but legalization and the final incremental
route after it cost about 100 ps again:

.. code-block:: text

   timing global_route_before_repair: setup WNS -146.2 ps, TNS -9209.3 ps, hold WNS -23.1 ps
   final | 31 | 273 | 81 | 2 | 38 | +0.1% | -71.235 | -841.3 | -379.2 | 21 | u_response_queue/u_queue/u_head_gate.u_icg/ENA
   [INFO RSZ-0032] Inserted 708 hold buffers.
   timing global_route_after_hold: setup WNS -245.1 ps, TNS -1965.6 ps, hold WNS -40.5 ps
   [INFO RSZ-0038] Inserted 37 buffers in 25 nets.
   final | 31 | 74 | 10 | 0 | 14 | +0.0% | -71.317 | -975.1 | -461.3 | 22 | u_response_queue/u_queue/u_head_gate.u_icg/ENA
   timing global_route: setup WNS -170.9 ps, TNS -1185.4 ps, hold WNS -40.3 ps
   cells global_route: 30242 standard cells, 3990.7 um2, utilization 49.3% with macros and taps

The worst path at the end of the stage is the response queue's head select
again (``stored_none`` to ``head_data[77]``): ``_1125_`` (AO21x2) drives
47.5 fF at a 218 ps slew into ``wire11514``, a buffer that the second pass
put on that long net, and the wire adds 327 ps. Next is ``eng_rsp_ready`` into
the head clock gate (-116.8 ps).

The hold figure comes from the clock, not the data. The worst hold path
(-40.3 ps at ff, ``u_engine_if/accept_data[135]`` to
``u_scoreboard/g_group[8].ctx[0][1]``) is captured at 247.2 ps at ff, where
the tree stage put that gate's flops at about 160 ps. A probe on the stage's
database with a fresh global route (one thread, same layers and adjustments)
timed the same path at 186.4 ps of capture clock and +28.2 ps of hold. The
tree's nets as the fresh route drew them:

.. code-block:: text

   Net clknet_4_7_0_clk global route wire length: 204.06um   (M4 116.85, M5 87.21)
   Net u_scoreboard/g_group[8].group_clk_clone1 global route wire length: 79.80um   (M2 45.03, M3 30.78)

So the incremental routes drawn at the end of the stage for the tree's nets
read about 60 ps slower at ff than a fresh route of the same placement. The
gated clock nets below the clock gates are routed on M2 and M3, since only
the nets that the tree builder made count as clock nets for the layer
setting. Neither point was changed in this run.

Detailed route
--------------

At 14 threads the route fell to 43 markers by iteration 18 and to 2 by
iteration 36, each iteration taking one to four minutes. The marker reports
show where the router worked hardest. At iteration 8, 384 of the 498 markers
lay between x = 80 and 100 um and y = 60 and 80 um, above the macro row and
around the strap columns at x = 85.8 and 88.1 um (M3 spacing to the straps'
via stacks, M2 shorts in the scoreboard). The two that stayed were M2 shorts
in the scoreboard:

.. code-block:: text

   18953 6905 6840 2337 1411 1026 821 628 498 430 291 232 139 90 79 64 59 62
   43 43 43 12 12 11 11 12 12 10 10 9 9 9 5 6 5 5 2 2 2 2 2 2 2 2 2 2 2
   Short  net:u_scoreboard/net5644 net:u_scoreboard/net5652  (91.111, 66.294) on M2
   Short  net:u_scoreboard/_03700_ net:u_scoreboard/net5607  (90.967, 68.994) on M2

From iteration 36 on, the router worked on one thread, and iteration 45
alone took 22 minutes. The run was stopped in iteration 46. The stage now
ends the route after 38 iterations, takes the wires off the nets named at
each marker that is left, and routes them again from their guides (commit
``a1c772a``). Run again that way on the same global-route database, the
first 38 iterations repeated the markers above exactly. The second route of
the four nets worked over the whole die in its first two iterations and
ended with 7 markers, all on M2 at the same two places:

.. code-block:: text

   route: 4 nets at the markers rerouted: u_scoreboard/_03700_ u_scoreboard/net5607 u_scoreboard/net5644 u_scoreboard/net5652
   65 24 11 11 7 7 7 7 7 7 7 7 7 7 7 7
   3 Short, 1 Lef58SpacingEndOfLine, 3 Lef58EolKeepOut
   u_scoreboard/net5644, net5652 at (91.1, 66.3) um; net5607, net5615 at (91.0, 69.0) um

The stage took 104 minutes, about ten of them shared with the stopped first
run. The reroute made both places worse, so the cause is more likely the
cells' pin access there than the order of routing. Both places are pins of
one OA222x2 in a dense scoreboard patch: ``_18088_`` (A1 on ``net5652``, B2
on ``net5644``) and ``_18327_`` (B2 on ``net5607``, C2 on ``net5615``), with
other OA222x2 and OA22x2 cells abutting in the rows above and below. A
placement padding on those masters before the last legalization is the fix
to try next; it was not tried in this run. The database goes on to fill,
views and sign-off with these 7 markers.

Sign-off
--------

``make rsf_station-signoff SIGNOFF_ARGS=--record`` on the filled database
(8 jobs, 10 minutes), with the pending list as it stood for run 11. The
excerpt is in ``runs/rsf_station_15_signoff.txt``.

.. code-block:: text

   SIGNOFF FAIL rsf_station (not signed off): 22 passed; failed: routing, lvs, slack, clocks, electrical; open: goals
   fail setup/func/SS: -0.17893 ns, stored_none to head_data[77]; 216 of 9144 endpoints miss
   fail hold/func/FF: -0.03073 ns, g_group[12].ctx[1][3] to g_group[4].ctx[4][2]/SI; 115 of 9144 endpoints miss
   fail slew/func/SS: 123 pins over; worst wire11514/A 0.7291 ns
   fail shorts: 1 shorts: u_scoreboard/_03700_ to u_scoreboard/net5615 on M2 at 91.017 68.931 um

.. list-table::
   :header-rows: 1

   * - Item
     - Run 11 (sign-off)
     - Run 15 (sign-off)
   * - setup, func, SS
     - -135.5 ps, 156 endpoints
     - -178.9 ps, 216 endpoints
   * - output setup, func, SS
     - -69.8 ps, 49 endpoints
     - -21.0 ps, 19 endpoints
   * - hold, SS / TT / FF
     - -1.9 / -0.9 / -16.4 ps
     - met / -13.7 / -30.7 ps
   * - port skew, SS
     - 60.6 ps against 42 ps
     - met
   * - signal slew
     - up to 0.60 ns, 57 to 104 pins
     - up to 0.73 ns, 80 to 123 pins
   * - clock slew, TT
     - 88.6 ps at 94 pins
     - 79.9 ps at 165 pins
   * - rtl
     - 169 of 3,696 registers differ
     - pass
   * - IR drop
     - 72.7% VDD, 37.0% VSS
     - pass
   * - routing and lvs
     - pass
     - 5 router markers, 1 short

Six rows of the pending list had nothing left under them (hold at SS in
both modes, port skew at each corner, the ``scan_out`` port buffers) and were
removed; the list now holds this run's figures. Hold at FF and TT is on scan
paths inside the scoreboard and rests on clock nets that read later on their
routes than at placement. The routed ECO stage, which would repair setup,
hold and slew on the extracted database, is still not in the flow; its last
attempt is in ``runs/rsf_station_eco_stage.rst``.

Probe: padding at the two cells
-------------------------------

On a copy of the routed database, the two OA222x2 cells got
``set_placement_padding -left 1 -right 1``, ``detailed_placement`` moved the
one neighbour that the padding needed (``u_scoreboard/_18326_``), the wires
of its five nets were taken off, and ``detailed_route`` ran up to 20
iterations at 14 threads (22 minutes). It ended with 4 M2 shorts, all in the
same column:

.. code-block:: text

   133 49 49 40 40 6 5 5 5 5 ... 4 4
   Short  u_scoreboard/_03709_ and net8303       (91.27, 63.59) on M2
   Short  u_scoreboard/_03700_ and net5609       (90.97, 68.99) on M2
   Short  u_scoreboard/net2777 and net5646       (90.82, 66.76) on M2
   Short  u_scoreboard/_03553_ and net5646       (91.08, 66.76) on M2

So the shorts follow a column of the scoreboard at x = 90.8 to 91.3 um and
y = 63 to 69 um, not the two cells. That column lies between the strap pair
at x = 88.2 um and the next one at x = 92.5 um, in the patch where 384 of the
498 markers of iteration 8 sat. Its cause (pin density of the OA222x2 and
OA22x2 cluster, or the M2 tracks that the straps' via stacks leave there) was
not settled in this session. A count of cells over the routed database
points at pin density rather than area:

.. code-block:: text

   x 90.0-92.5, y 62-70 um     50% of the area in cells, 85 cells: OA222x2 25, OA22x2 14, BUFx2 8, AND4x1 6
   x 80-100,   y 55-80 um      56%, 2,215 cells (OA222x2 132)
   x 20-40,    y 55-80 um      54%, 2,225 cells (OA222x2 0 among the top six masters)

The shorts' column holds 25 OA222x2 and 14 OA22x2 in 20 um2, at no more
area than elsewhere. Padding on those masters at placement, so that the
placer spreads them, is the next fix to judge at global route.

What went unchecked
-------------------

* The figures at global route come from the stage's incremental routes, and
  the fresh-route probe was made on one path only.
* Why the clone nets under the scoreboard's clock gates route on M2 and M3
  was not traced.
* The markers' cells were found, and no fix was run.
