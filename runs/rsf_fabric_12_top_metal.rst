rsf_fabric run 12: M8 and M9 at the specification's share, and an ECO that keeps the clock nets
================================================================================================

This run builds the top again from its power grid over station run 18. It
was built stage by stage in the development build folder, not from a clean
checkout, with the flow of commit ``2985133``. It carries three changes
against run 11:

* **Top grid.** The specification's drop estimate (Floorplan, Bump pitch)
  takes about 40% of M8 and of M9 for each rail. The grid had one 1.6 um
  strap of each rail every 20 um on M8 and every 40 um on M9, 8% and 4% a
  rail, and run 11's IR map read 27 to 33 mV of drop in the top's own grid
  even in the bump row at the die's north edge, 41 to 57 mV in the middle
  and south, and 83.1 mV (11.9%) at the stations' pins. The straps are now
  a pair every 5.6 um on M8 and every 8 um on M9, still 1.6 um wide (29%
  and 20% a rail; the layers' widest strap is 2 um, and 8 um is the widest
  M9 pitch below 40 um that keeps each rail's straps under its bumps). The
  bump points are unchanged: the pdn stage now writes them from the 40 um
  array and stops if a bump finds no strap of its rail
  (``flow/fabric/pdn.tcl``).
* **ECO route.** The ECO's route no longer clears clock nets: a DRT-1231
  retry clears the cell's clock net only when the same pin fails again, and
  the reroute of the nets at the markers leaves clock nets alone
  (``flow/routed.tcl``). Run 11's retry and reroute had redrawn a leaf net
  and the register trees' root nets, and its hold at FF went from +5.7 ps
  on estimates to -3.4 ps extracted.
* **ECO margins.** Hold takes 10 ps of margin (was 5), and slew and
  capacitance 15% (were none), from run 11's gaps between the repair's
  estimates and sign-off (``flow/fabric/eco.tcl``).

Placement to detailed route
---------------------------

M8 and M9 carry no signals, and the stages up to global route gave run 11's
figures to the digit:

.. code-block:: text

   bumps: VDD 80 on M9
   bumps: VSS 80 on M9
   timing place: setup WNS -13.1 ps, TNS -52.4 ps, hold WNS -4.0 ps
   timing global_route ss: setup WNS -79.6 ps, TNS -4920.7 ps, hold WNS 11.9 ps, TNS 0.0 ps
   timing global_route ff: setup WNS 19.5 ps, TNS 0.0 ps, hold WNS 5.0 ps, TNS 0.0 ps
   cells global_route: 17529 standard cells, 2863.2 um2, utilization 81.4% with macros and taps

The bump file equals run 11's line for line. Detailed routing took 2,109 s
at 6 threads and ended with no violation (run 11: 1,869 s, no violation).
The stand-in station views that these stages read were written from
station run 18's tree database and are byte for byte run 17's.

ECO over station run 18's views
-------------------------------

.. code-block:: text

   timing eco_before ss: setup WNS -66.4 ps, TNS -4237.2 ps, hold WNS 22.4 ps, TNS 0.0 ps
   timing eco_before ff: setup WNS 146.7 ps, TNS 0.0 ps, hold WNS 8.0 ps, TNS 0.0 ps
   [INFO RSZ-0038] Inserted 325 buffers in 250 nets.
   timing eco_setup_repair ss: setup WNS -55.4 ps, TNS -463.8 ps, hold WNS -8.3 ps, TNS -31.8 ps
   [INFO RSZ-0032] Inserted 17 hold buffers.
   timing eco_hold_repair ff: setup WNS 146.7 ps, TNS 0.0 ps, hold WNS 10.0 ps, TNS 0.0 ps
   eco edits: 347 cells added, 63 resized, 0 moved, 396 routed nets cleared
   eco route: 0 violations after the first route
   timing eco_after ss: setup WNS -55.6 ps, TNS -872.9 ps, hold WNS 18.4 ps, TNS 0.0 ps
   timing eco_after ff: setup WNS 146.6 ps, TNS 0.0 ps, hold WNS 9.9 ps, TNS 0.0 ps

The route of the edits went 5,377, 315, 147, 1 and 0 violations, with no
DRT-1231 and no reroute; run 11's stopped at 80 markers for 60 iterations
and then redrew clock nets. Hold at FF extracted after the route is 9.9 ps,
against 10.0 ps on the repair's estimates (run 11: +5.7 and -3.4 ps).
The design repair inserted 325 buffers on 250 nets for its 15% margins
(run 11: 97 cells added in all).

Views
-----

.. code-block:: text

   views ss: setup WNS -55.2 ps, TNS -859.2 ps, hold WNS 18.2 ps, TNS 0.0 ps, mean clock arrival 384.0 ps
   views tt: setup WNS 82.5 ps, TNS 0.0 ps, hold WNS 15.2 ps, TNS 0.0 ps, mean clock arrival 294.3 ps
   views ff: setup WNS 146.0 ps, TNS 0.0 ps, hold WNS 9.9 ps, TNS 0.0 ps, mean clock arrival 243.5 ps

Sign-off
--------

``make rsf_fabric-signoff SIGNOFF_ARGS=--record`` over station run 18's
views (``runs/rsf_fabric_12_signoff.txt``) ended:

.. code-block:: text

   SIGNOFF OPEN rsf_fabric (not signed off): 23 passed; open: ir, slack, clocks, electrical, levels, goals

``drc``, ``lvs``, ``routing`` and hold at every corner pass (run 11: hold
-2.7 ps at FF). Open under their rows: setup -55.2 ps at SS (39 endpoints,
the engine response ready inputs into the stations), output setup -2.8 ps
(2 endpoints, ``u_station_s3/scan_out[0]`` to ``scan_out[8]``), slew at one
pin (0.330 ns) and capacitance at one pin (23.33 fF), clock slew 72.9 ps at
TT at the two middle-tree reset registers, IR drop 4.30% on VDD and 4.10%
on VSS (run 11: 11.9% and 7.3%), the station's level and the die-area goal.
The pending rows for IR and electrical were brought to these figures while
the run went on; the run reported each miss as open under its row.

Flat checks
-----------

``make checks`` on station run 18 and fabric run 12: setup -51.0 ps at SS
(to u_station_n2's response head gate enable), hold +10.2 ps at SS and
+3.9 ps at FF (runs 17 and 11: -7.4 ps at FF), setup +111.5 ps at FF;
insertion 513.9 and 344.0 ps; tap spread 1.5 and 1.1 ps; skew 132.0 ps at
SS and 113.0 ps at FF against 100 ps (runs 17 and 11: 119.2 and 99.0 ps),
from u_station_n3's scoreboard to u_station_s1's
``g_group[9].ctx[6][3]``; hold buffers 6.83% and 2.03%; SLVT 2.66% and
4.12%; scan shift and four-state reset pass at both levels. The skew grew
with the station's new route and was not traced. ``make check-model``: the
station's Liberty views are up to 206.8 ps optimistic for setup at SS
against flat timing (pending row ``model_check``).
