rsf_fabric run 10: the top over station run 16, with the routed ECO in the flow
===============================================================================

The top was built again over views of station run 16's clock-tree database
(commit ``f6f259a``), stage by stage in the development build folder, not
from a clean checkout. Synthesis to detailed route came out close to run 9:
the tree stage ended at setup -59.6 ps and hold -19.9 ps at SS,
global route at -80.6 ps with no overflow (run 9: -80.2 ps), and the
detailed route at 6 threads ended with 0 violations in 1,989 s.

The routed ECO
--------------

The ECO stage (``flow/fabric/eco.tcl``) now takes its SPEF from an
extraction stage of its own (``flow/fabric/eco_extract.tcl``), as the
station's does, repairs slew and capacitance first, then setup and hold on
the extracted routes with the routed station's final views, and routes its
edits. It was first run on a copy of fabric run 9's routed database over
station run 15's views (6 threads): 113 cells added, 80 resized and 308
nets cleared; the route went 3,601, 130, 98 and 0 violations, took 22
minutes, and setup at SS went from -99.4 ps to -99.1 ps with TNS from
-5,218.5 ps to -1,020.6 ps and hold +2.0 ps at SS and +0.5 ps at FF after
extraction. On that result it became the top's default final stage
(``FABRIC_ECO ?= 1`` in ``mk/fabric.mk``).

In run 10, at its pinned 8 threads:

.. code-block:: text

   timing eco_before ss: setup WNS -85.1 ps, TNS -4890.0 ps, hold WNS 21.1 ps, TNS 0.0 ps
   timing eco_before ff: setup WNS 131.9 ps, TNS 0.0 ps, hold WNS 7.2 ps, TNS 0.0 ps
   [INFO RSZ-0034] Found 45 slew violations.
   [INFO RSZ-0036] Found 92 capacitance violations.
   [INFO RSZ-0038] Inserted 104 buffers in 96 nets.
   final | 6 | 108 | 4 | 0 | 1 | +0.0% | -58.715 | -1323.0 | -492.6 | 46 | u_station_n2/eng_rsp_ready
   [INFO RSZ-0032] Inserted 5 hold buffers.
   eco edits: 113 cells added, 91 resized, 0 moved, 330 routed nets cleared
   eco route: 0 violations left
   timing eco_after ss: setup WNS -58.4 ps, TNS -605.0 ps, hold WNS 14.6 ps, TNS 0.0 ps
   timing eco_after ff: setup WNS 141.4 ps, TNS 0.0 ps, hold WNS 7.4 ps, TNS 0.0 ps

The route of the edits went 3,672, 106, 87 and 0 violations by iteration and
took 24 min 32 s. The views then read setup -58.2 ps at SS, hold +14.8 ps
at SS and +7.4 ps at FF.

Sign-off
--------

``signoff run`` on the whole top with ``--record``
(``runs/rsf_fabric_10_signoff.txt``) ended ``SIGNOFF OPEN``: 23 checks
passed, none failed, and ``ir``, ``slack``, ``clocks``, ``electrical``,
``levels`` and ``goals`` stayed open under their pending rows.

* ``slack``: setup -58.2 ps at SS on 38 endpoints (run 9: -98.3 ps on 196),
  led by ``eng2_rsp_ready`` into ``u_station_n2``, a path the top cannot
  reach inside the station; output setup -0.9 ps on 2 endpoints
  (``desc_n_out[189]``; run 9: -90.4 ps on 26). Hold passes at every corner.
* ``electrical``: 4 slew overs at SS (up to 0.347 ns) and 3 capacitance overs
  a corner (up to 26.6 fF), against 85 and 61 to 65 in run 9. They are on
  nets that the ECO changed and estimated from placement.
* ``clocks``: port skew 48.4 ps against 42 ps on ``reset_east_n_reg`` and
  clock slew 105.9 ps at TT at the three middle-tree reset registers, as in
  run 9; nothing in this run touched the middle register tree.
* ``ir``: 11.9% on VDD and 7.3% on VSS, as in run 9.
* ``drc`` passes on 269 of the 1,344 windows that sign-off samples,
  ``routing`` and ``lvs`` pass, and ``levels`` stays open because the station
  does not pass.

The project's checks (``make checks``) on station run 16 and this run: every
scan chain shifts with 0 bits wrong; the four-state reset leaves no control
output unknown; flat setup is -57.9 ps at SS (to ``desc_n_out[36]``) and
+85.0 ps at FF, flat hold +10.2 ps at SS and -7.5 ps at FF (the station's
scan paths); insertion 500.6 and 330.4 ps; skew 119.3 ps at SS (missed) and
99.1 ps at FF; tap spread 1.5 and 1.1 ps; hold buffers 6.48% of the
station's cell area and 1.98% of the top's; SLVT 2.91% and 4.33%;
utilization 49.3% and 81.4%. ``make check-model`` found the station's
Liberty up to 194.5 ps optimistic for setup at SS at the station edges.

The pending rows were rewritten for this run while the whole run went on. A
partial run afterwards (``--only slack,clocks,electrical,ir,levels,goals``,
its own output folder) found every miss open under the new rows and no row
without a miss.
