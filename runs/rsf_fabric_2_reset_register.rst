rsf_fabric run 2: reset register at the die centre
==================================================

Run 2 took the RTL and station views of run 1 and added its fix: after global
placement the reset register and its inverter go to the die centre, and the
placer, ``repair_design`` and ``repair_timing`` build the reset tree from
there. The run was ``make rsf_fabric-place THREADS=4``, with the station's
views taken as built, and then ``make rsf_fabric-check``.

.. code-block:: text

   floorplan: die 632.448 x 161.460 um, stations 137.484 x 71.010 um
   2_floorplan: done in 36 s
   bumps: VDD 64 on M9
   3_pdn: done in 74 s
   scan swap: 3981 flops now SDFHx1_ASAP7_75t_R
   reset register: node_rst_n_reg (SDFHx1_ASAP7_75t_R) at the die centre
   scan stitch: chain 16, 995 flops
   [INFO RSZ-0094] Found 228 endpoints with setup violations.
       final | ... |    0.552 |     -420.0 |        0.0 |      0 | u_station_n0/eng_req_data[140]
   vt: RVT 52.2%, LVT 47.0%, SLVT 0.8% of 16382 cells
   timing place: setup WNS 0.6 ps, TNS 0.0 ps, hold WNS 8.6 ps
   4_place: done in 175 s
   floorplan check: all items pass

Diagnosis
---------

The reset now meets with room: the register's own input has 26 ps of slack,
and the ten nodes see the reset between 181 ps (``u_station_s2``) and 623 ps
(``u_station_s0``) after the clock, against a required time of 733 ps at the
station pins. Setup at placement is met everywhere.

The worst path is now an engine input. ``eng0_req_data[140]`` has the
336 ps budget, and its port buffer, a BUFx2, drives the station pin with
12 fF, so the top adds 67 ps where the plan allowed about 40. The station's
abstract asks for the bit 411 ps before the edge, which leaves 0.6 ps. The
tag bits of every engine port look the same. A larger port buffer, or less
load behind the station pin, is the margin for the routed top.

The scan chains' die crossings are timed in the functional mode too, the
worst at 23 ps of slack (``u_end_east.cw_slot_data[155]_reg/SI``).

Early sign-off
--------------

``make rsf_fabric-early`` fails before any timing check, because the
station's build writes no TT view and sign-off times a typical corner as
well:

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 2 s
           error run: corner TT: there is no file build/rsf_station/abstract/rsf_station_tt.lib
   PASS  placement    2 of 2 items passed, 8 s

With a TT view written by the station's own abstract step in a scratch copy
(the station's corner table extended by ``tt TT``, nothing else changed),
the same placed database gave:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 7 s
   PASS  exceptions   3 of 3 items passed, 88 s
   PASS  constrained  19 of 19 items passed, 89 s
   PASS  sdc          20 of 20 items passed, 98 s
   SIGNOFF PARTIAL rsf_fabric (not signed off): 4 passed; not applicable: lock

Not checked: hold with a built clock tree (the 8.6 ps is with ideal
clocks), routing, IR drop at the bump array, and every sign-off check after
the early ones. Timing inside the stations is the abstract's.

======================  ===========  ===========
figure                  run 1        run 2
======================  ===========  ===========
setup WNS (ss)          -117.4 ps    0.6 ps
setup TNS (ss)          -117.4 ps    0.0 ps
hold WNS (ff, ideal)    7.5 ps       8.6 ps
standard cells          16,400       16,382
standard-cell area      2602 um2     2601 um2
SLVT share              0.6%         0.8%
placement run time      203 s        175 s
======================  ===========  ===========
