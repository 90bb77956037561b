rsf_fabric run 6: the first routed top
======================================

The fabric of run 5 over the stand-in views written from the clock-tree
database of station run 11 (register trees LVT, H-tree SLVT with its root
buffer). Every stage from the floorplan ran again, as the stand-in changed.

.. code-block:: text

   floorplan: die 632.448 x 201.960 um, stations 137.484 x 91.260 um
   cells place: 16240 standard cells, 2586.6 um2, utilization 81.2% with macros and taps
   station latency ss: 225.5 ps (clock tree path 185.0 to 266.0 ps)
   balance middle: 7 delay buffers, mean 440.0 ps, target 450.7 ps
   clock ss: taps 224.6 to 226.1 ps (spread 1.5 ps), top registers 420.8 to 462.6 ps, mean 440.9 ps over 3990
   clock ss, top only with stations from their Liberty: insertion 492.0 ps, skew 82.4 ps
   clock ff: taps 170.1 to 171.6 ps (spread 1.5 ps), top registers 257.2 to 317.1 ps, mean 299.5 ps over 3990
   hold buffers: 535 cells, 54.6 um2, 2.0% of the cell area
   timing cts ss: setup WNS 2.3 ps, TNS 0.0 ps, hold WNS -21.4 ps, TNS -103.0 ps
   timing cts ff: setup WNS 56.6 ps, TNS 0.0 ps, hold WNS -17.4 ps, TNS -216.1 ps
   M2..M7 global route: 0 overflow, 8.5% of the resources
   timing global_route ss: setup WNS -52.4 ps, TNS -1064.3 ps, hold WNS 14.5 ps, TNS 0.0 ps
   timing global_route ff: setup WNS 7.9 ps, TNS 0.0 ps, hold WNS 5.6 ps, TNS 0.0 ps

After the global route, the worst setup paths run from ``cop_w_rsp_data[155]``
into the west end station's queue entries (-52.4 ps) and from ``rst_n`` into
the east nodes' reset registers (-43.7 ps); the engine inputs into the
stations no longer lead.

Detailed routing at 6 threads took 1 hour 49 minutes and ended clean:

.. code-block:: text

   violations after each pass: 8866, 990, 544, 39, 10, 4, 0
   first pass (34 minutes): 8866, mostly eolKeepOut and shorts on M2 to M5

The views were written from the routed database in a session a corner over
the routed station's views:

.. code-block:: text

   views ff: setup WNS 78.7 ps, TNS 0.0 ps, hold WNS 6.1 ps, TNS 0.0 ps, mean clock arrival 226.5 ps
   views tt: setup WNS 14.8 ps, TNS 0.0 ps, hold WNS 7.4 ps, TNS 0.0 ps, mean clock arrival 271.5 ps
   views ss: setup WNS -102.5 ps, TNS -6952.5 ps, hold WNS 13.2 ps, TNS 0.0 ps, mean clock arrival 351.2 ps

The project's own checks on both routed levels (``make checks`` targets):

.. code-block:: text

   CHECK flat_setup_ss -135.5 0 FAIL (ps)
   CHECK flat_hold_ss 11.0 0 PASS (ps)
   CHECK flat_boundary_setup_ss -131.4 0 FAIL (ps, worst path through a station edge, to desc_s_out[68])
   CHECK flat_setup_ff 39.9 0 PASS (ps)
   CHECK flat_hold_ff 1.8 0 PASS (ps)
   CHECK clock_insertion_ss 499.2 595 PASS (ps, latest of 38454 flops)
   CHECK clock_skew_ss 145.8 100 FAIL (ps, u_end_west.u_request_queue.read_pointer[0]_reg/CLK to u_station_s1/u_scoreboard/g_group[12].ctx[0][19]$_DFFE_PP_/CLK)
   CHECK clock_tap_spread_ss 3.0 20 PASS (ps, taps 162.8 to 165.8 ps)
   CHECK shares_hold_buffers_rsf_fabric 2.03 8 PASS
   CHECK shares_slvt_rsf_fabric 1.45 28 PASS
   FIGURE shares_utilization_rsf_fabric 81.4 % (stations as macros)
   scan_shift: 20 chains of the fabric, station netlists inside, 0 bits wrong; 3990 of 3990 top flops on a chain

With extracted parasitics the taps come at 163 to 166 ps, against 226 ps on
the placement estimate from which the top's registers were balanced, so the
earliest top registers now lead the stations' latest flops by 145.8 ps.

The whole sign-off run of this database is in
``runs/rsf_fabric_6_signoff.txt``; its misses stand in ``signoff/pending``.
