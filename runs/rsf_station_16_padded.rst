rsf_station run 16: pin-dense cells padded, incremental routes that may overflow
================================================================================

This run carries two changes against run 15 (commit ``f6f259a``): every
OA222x2, AO222x2 and OA22x2 keeps one free site at each side through every
legalization (``flow/station/padding.tcl``), because run 15's last M2 shorts
sat in a scoreboard column with 25 OA222x2 and 14 OA22x2 cells in 20 um2;
and the incremental global routes after each repair at the global route
stage run 50 congestion iterations and may end with overflow. It was built
stage by stage from placement in the development build folder, not from a
clean checkout, with the route at 14 threads as pinned in the make flow.

Placement and clock tree
------------------------

Placement took 107 s and ended at setup -1.1 ps, 46.0% utilization. The tree
stage gave setup -38.3 ps, hold +9.3 ps and 29,428 cells, against -37.9 ps,
+9.8 ps and 29,410 cells in run 15, so the padding cost almost nothing
there.

Global route
------------

The first try stopped at the incremental route after hold repair:

.. code-block:: text

   [INFO RSZ-0032] Inserted 612 hold buffers.
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The whole route before it had no overflow. With 50 congestion iterations and
``-allow_congestion`` on both incremental routes, the stage finished in
526 s (run 15: 2,124 s) and wrote no congestion report, so the incremental
routes ended without overflow:

.. code-block:: text

   timing global_route_before_repair: setup WNS -105.1 ps, TNS -6203.6 ps, hold WNS -15.6 ps
   timing global_route_after_hold: setup WNS -121.8 ps, TNS -1417.1 ps, hold WNS 9.3 ps
   timing global_route: setup WNS -70.2 ps, TNS -421.1 ps, hold WNS 9.3 ps
   cells global_route: 30147 standard cells, 3983.0 um2, utilization 49.3% with macros and taps

Run 15 ended this stage at -170.9 ps and hold -40.3 ps. Both changes were in
this run, and which of them gave the gain was not separated.

Detailed route
--------------

The route took 10,015 s at 14 threads, against 104 minutes in run 15. The
violations by iteration:

.. code-block:: text

   19845 6836 7117 2281 1349 827 655 585 518 504 308 254 212 207 199 178 174
   174 149 130 129 108 83 76 69 73 58 57 57 31 31 30 30 35 30 30 27 27 26

After 38 iterations the stage cleared the 18 nets named at the 26 markers
left and routed them again. That made it worse: 426, 140 and 114 markers in
the first iterations of the second route, and 102 at its end. The 102
markers are 51 on M2, 24 on M3, 19 on M4 and 8 on vias; 30 are shorts. 84 of
them lie in the 20 x 10 um window at x = 80 to 100 um, y = 60 to 70 um, the
same scoreboard window as run 15's last markers. So the padding did not
remove the hot spot. Cell and pin counts per 10 x 10 um window from the
global-route database put 421 cells and 1,690 signal pins at x = 90 to
100 um, y = 60 to 70 um, and 512 cells and 1,700 pins at x = 50 to 60 um,
which routed clean, so the pins alone do not explain the window; the
strap pairs' via stacks at x = 85 to 88 um above the macro row are the
other load there (run 14's global route overflowed in those columns). This
was not traced further.

The stage's second route should keep the better of the two results; as
run here it kept the last one. After this run the stage was changed to
write the first route before the reroute and to keep it unless the reroute
ends with fewer markers (``flow/station/route.tcl``). That version has not
been run: every figure of this run comes from the stage as it stood at
commit ``f6f259a``, and a rebuild from the later commit routes the station
again.

Views
-----

.. code-block:: text

   views ss: setup WNS -75.9 ps, hold WNS 12.0 ps, mean clock arrival 224.5 ps
   views tt: setup WNS 25.7 ps, hold WNS 11.1 ps, mean clock arrival 161.2 ps
   views ff: setup WNS 48.3 ps, hold WNS -7.5 ps, mean clock arrival 125.8 ps

Run 15's views read setup -178.9 ps at ss, hold -13.7 ps at tt and -30.7 ps
at ff.

Sign-off
--------

``signoff run`` on the whole station with ``--record``
(``runs/rsf_station_16_signoff.txt``) ended ``SIGNOFF FAIL``: 21 checks
passed; ``drc`` and ``slack`` failed; ``routing``, ``lvs``, ``clocks``,
``electrical`` and ``goals`` stayed open under their pending rows.

* ``slack`` failed only on the pending row for hold at TT, since nothing
  fails there any more; the row is removed. Setup misses by 77.6 ps at SS
  (217 endpoints), led by ``eng_rsp_ready`` into the response head clock
  gate's enable; output setup by 21.8 ps (``u_eb_lane/out_data[85]`` to
  ``eb_out_data[85]``); hold by 7.5 ps at FF on 24 scan paths inside the
  scoreboard. Run 15 missed by 178.9, 21.0 and 30.7 ps.
* ``drc`` failed on 2 M4 and 2 V4 spacing errors at the router's markers in
  the scoreboard window; they are now pending rows.
* ``routing`` holds the 102 markers, ``lvs`` 7 shorted groups from them.
* ``electrical``: 78 pins over the slew limit at SS and 34 at TT and FF
  (run 15: 123 and 80 to 83). ``clocks``: clock slew 80.7 ps at TT at 169
  pins, the same branch as run 15.
* ``ir``, ``power``, ``rtl``, ``equiv``, ``bench``, ``gatesim``,
  ``mutants`` and ``coverage`` pass.

The routed picture (``runs/rsf_station_routed.png``) is of this run.

After the pending rows were updated for this run, partial runs
(``--only slack,drc,routing,lvs,clocks,electrical`` and, after the clock slew
row was traced, ``--only slack,clocks,electrical``, each with its own output
folder) found every miss open under its row and no row without a miss.
