rsf_station run 18: no rail vias on the wide straps above the macros, and a last hold pass at global route
========================================================================================================

Runs 15 to 17 left their last router markers in one scoreboard window at
x = 80 to 100 um, y = 60 to 72 um (run 17: 26 markers after 38 iterations,
25 of them there). Run 17's record found the window beside the strap
columns at x = 85 to 88.3 um: the wide strap pair over the request queue's
third register file (x = 85.2 to 86.3 um) and a narrow pair at x = 87.97 to
88.28 um, and its global route with those columns kept clear overflowed
there (GRT-0116). This run carries one change for that and one for hold.
It was built stage by stage from the power grid in the development build
folder, not from a clean checkout, with the flow of this commit.

Power grid: the wide pairs lose their rail vias above the macro row
-------------------------------------------------------------------

The wide pairs (0.504 um straps, one pair over each register file) belong to
the core grid and run its full height, so pdngen dropped a via stack to the
M2 rails on each of them at every rail above the macro row: a 14-cut
M2-M3, a 9-cut M3-M4 and an 8-cut M4-M5 via with their M3 and M4 landings,
about 97 stacks a strap. They block M3 and most M4 tracks over 1.08 um in
six columns of the logic area, while the rows there are fed by the narrow
pairs 2 um to either side. The wide pairs serve the macros' M4 supply bars,
which they still reach. ``flow/station/pdn.tcl`` now removes every via and
M3 or M4 landing on a wide strap outside the macros' outlines; the straps
keep their M5 metal, where the top lands its via stacks, so the station's
feed points do not change.

.. code-block:: text

   pdn: removed 4656 via and landing shapes from 12 wide M5 straps above the register files
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The global router's M3 resources rose from 485,653 to 501,661 (after its
reduction, 359,908 to 372,423) and M4's from 385,934 to 387,158. The
placement did not change: all 27,189 instance locations of the new
``4_place.odb`` equal run 17's, and the clock tree stage gave the same
figures (setup -38.3 ps, hold +9.3 ps, 29,428 cells). The station's abstract
and the top's stand-in views written from the new databases are byte for
byte those of run 17.

Global route: a last hold pass
------------------------------

The global route stage ended with setup -62.7 ps (run 16: -70.2 ps) but hold
-8.6 ps at FF (run 16: +9.3 ps), on the descriptor inputs
(``desc_in[155]`` to ``u_desc_pipe/desc_out[155]``): the second repair pass,
which repairs slew and setup on the global routes after the hold buffers are
in, had swapped a hold buffer there for a BUFx2 on SLVT. The stage now ends
with one more hold pass, timed as the first (changed nets on placement
estimates, 10 ps margin), and a last incremental route:

.. code-block:: text

   timing global_route_before_repair: setup WNS -119.7 ps, TNS -6685.3 ps, hold WNS -39.1 ps
   timing global_route_after_hold: setup WNS -62.7 ps, TNS -850.2 ps, hold WNS 4.7 ps
   timing global_route_after_setup: setup WNS -62.7 ps, TNS -367.1 ps, hold WNS -8.6 ps
   [INFO RSZ-0032] Inserted 12 hold buffers.
   timing global_route: setup WNS -62.7 ps, TNS -367.1 ps, hold WNS 10.0 ps
   cells global_route: 30298 standard cells, 3989.6 um2, utilization 49.3% with macros and taps

No global route of the stage ended with overflow.

Detailed route
--------------

The route took 3,556 s at 14 threads (run 16: 10,015 s). The violations by
iteration:

.. code-block:: text

   17015 5387 5105 1391 743 475 357 326 300 276 240 210 182 148 118 90 90 90
   50 39 31 24 23 23 18 21 16 16 2 2 2 2 2 2 2 1 1 1 1

Run 16 had 19,845, 6,836 and 7,117 in its first iterations, 504 at the
tenth and 26 at the end. At the eighth iteration 210 of the 300 markers
still lay in the 10 x 10 um square at x = 90 to 100 um, y = 60 to 70 um, so
the window stayed the hardest place, but the router cleared it down to one
marker:

.. code-block:: text

   violation type: Short
   	srcs: net:u_scoreboard/net5533 net:u_scoreboard/net5647
   	bbox = (91.0390, 68.1480) - (91.0850, 68.1660) on Layer M2

This is the column of OA222x2 and OA22x2 cells at x = 90.8 to 91.3 um that
run 15 left its shorts in.

Views
-----

.. code-block:: text

   views ss: setup WNS -71.2 ps, hold WNS 12.4 ps, mean clock arrival 223.3 ps
   views tt: setup WNS 20.1 ps, hold WNS 11.2 ps, mean clock arrival 160.8 ps
   views ff: setup WNS 42.6 ps, hold WNS 0.4 ps, mean clock arrival 125.8 ps

Run 17's views read -75.9 ps at SS and hold -7.4 ps at FF.

Rejected in this run: clock gate groups bounded by spread
----------------------------------------------------------

The clock slew miss of runs 16 and 17 comes from a clock gate clone whose
20 flops spread over 31 x 43 um. A first version of this run halved each
gate's group also while its flops spread over more than 40 um (half the
perimeter of their box) and it held more than 8. On run 17's placement the
count-only groups reached 89 um (the response head gate's), and 13 groups
exceeded 40 um. The tree stage then stopped once (``hung clock pins: no room
left for u_scoreboard/g_group[3].u_gate.u_icg_clone1``: 136 gates and clones
for 16 branch nets of 8 each) and, with 10 a branch net, gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Count-bounded groups (run 17)
     - Count- and spread-bounded groups
   * - Clones
     - 94
     - 110
   * - Register skew after alignment, SS / FF
     - 71.6 / 55.2 ps
     - 59.4 / 43.0 ps
   * - Setup and hold after the tree stage
     - -38.3 / +9.3 ps
     - -42.1 / +9.8 ps
   * - Setup at global route, before repair
     - -105.1 ps (run 16)
     - -184.9 ps (``head_valid`` to ``head_data[29]``)
   * - Setup and hold at the end of global route
     - -70.2 / +9.3 ps (run 16)
     - -102.7 / -3.9 ps

The worst setup paths became ``eng_rsp_ready`` into the response head gate
and three of its new clones (-96.5 to -102.7 ps): their enable net now
reaches more gates spread further, through a chain of three wire buffers.
Hold fell on register-file write data at FF, where a register file hung on
a leaf now saw its clock 61 ps after its source flop. The change was taken
out before routing, and the run went on with the count-bounded groups. The
clock slew miss is therefore still expected.

The routed ECO stage on this run
--------------------------------

With one marker left, the routed ECO stage (``make STATION_ECO=1``) was run
twice on this run's ``6_route.odb`` in the development build folder, at its
pinned 8 threads. Both times it routed its edits clean, which it never did
on runs 15 and 16, and both times it broke setup:

.. list-table::
   :header-rows: 1

   * - Figure
     - First try (stage as committed)
     - Second try (HB1xp67 and HB2xp67 kept out)
   * - Extracted before the edits: setup SS / hold FF
     - -73.4 / -1.6 ps
     - -73.4 / -1.6 ps
   * - Repair on estimates: setup SS / hold FF
     - -62.3 / +8.1 ps
     - -62.3 / +8.0 ps
   * - Edits
     - 98 cells added, 107 resized, 5 moved, 437 nets cleared
     - 99 added, 107 resized, 5 moved, 438 nets cleared
   * - Violations by iteration
     - 5,070 at 90% of the first, then down to 3 and 0
     - 7126 669 399 178 95 64 52 37 35 35 27 26 24 20 20 15 15 15 15 1 1 0
   * - Extracted after the route: setup SS / hold FF
     - -304.9 / +7.3 ps
     - -335.1 / +6.7 ps

In the first try the worst path ran from ``wb_in_data[1]`` through a new
HB2xp67 hold buffer at the port (x = 112 um) that drove 26 um of the net
(251.6 ps) and an older HB1xp67 (273.1 ps) to the lane's flop at x = 35 um.
Keeping those cells out of the repair moved the worst path elsewhere:
``stored_none`` to ``head_data[19]`` in the response queue, through a
BUFx12f (``gain2730``, 299.4 ps) and an AND2x2 (216.1 ps) whose nets had
been cleared and routed again. The views written from the second try's
database (in their own sessions) read the same -335.1 ps at SS, so the
figure is not the in-session extraction. Why the rerouted nets came out so
slow was not traced. Neither ECO database is used: the run's final database
is its detailed route, and the stage stays out of the default flow.

Sign-off
--------

``make rsf_station-signoff SIGNOFF_ARGS=--record`` on the route's final
database, after the pending rows were brought to this run
(``runs/rsf_station_18_signoff.txt``), ended:

.. code-block:: text

   SIGNOFF OPEN rsf_station (not signed off): 22 passed; open: routing, lvs, slack, clocks, electrical, goals

A first whole run without ``--record``, on the old rows, had failed only on
the M4.S.2 row, since no M4 spacing error is left (the row is removed).
``drc``, ``ir`` (with the unchanged feed points) and the port-register skew
pass. Open, each under its row: setup -72.9 ps at SS (172 endpoints; run
17: -77.6 ps, 217), output setup -20.6 ps (14), hold -0.3 ps at FF on one
lane input (run 17: -7.5 ps on 24 scan paths), slew 95 pins at SS and 59
to 61 at TT and FF (run 17: 78 and 34), clock slew 75.9 ps at TT at 127
pins (run 17: 80.7 ps at 169), the one short in ``routing`` and ``lvs``,
and the die-area goal.
