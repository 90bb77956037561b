rsf_fabric run 5: the fabric over the 91.26 um station, and a faster H-tree
=========================================================================

The station outline of design review row F1 (137.484 x 91.26 um) makes the
die 632.448 x 201.960 um; channels, columns, strips and pin order are as in
run 4. The station views are the stand-in written from the clock-tree
database of station run 9. The run went twice through the tree stage.

First tree, with the RVT BUFx16f H-tree of run 4 and the port driving the
100 um trunk:

.. code-block:: text

   timing place: setup WNS -13.4 ps, TNS -53.6 ps, hold WNS 5.1 ps
   cells place: 16241 standard cells, 2587.3 um2, utilization 81.2% with macros and taps
   station latency ss: 226.3 ps (clock tree path 181.6 to 271.0 ps)
   clock ss: taps 360.4 to 362.3 ps (spread 2.0 ps), top registers 576.3 to 635.8 ps, mean 602.1 ps over 3990
   clock ss, top only with stations from their Liberty: insertion 635.8 ps, skew 93.8 ps

The clock path to ``u_station_n0/clk`` at ss: port 97.2 ps (31.5 fF of
trunk), ``clock_tree_centre`` 90.4 ps, ``clock_tree_west`` 115.4 ps,
``clock_tree_west_north`` 63.5 ps, wire 17.8 ps. With the stations' latest
flops 271 ps past the tap, insertion came to 635.8 ps against 595.

Second tree, with SLVT BUFx16f at every node and a root buffer in the port
strip below the port:

.. code-block:: text

   H-tree: clock_tree_root at (315.6, 199.1) um drives clock_tree_centre
   clock ss: taps 225.6 to 227.1 ps (spread 1.5 ps), top registers 443.3 to 509.8 ps, mean 476.2 ps over 3990
   clock ss, top only with stations from their Liberty: insertion 509.8 ps, skew 102.6 ps
   clock ff: taps 171.0 to 172.6 ps (spread 1.5 ps), top registers 263.2 to 332.4 ps, mean 311.0 ps over 3990
   timing cts: setup WNS -67.9 ps, TNS -2366.7 ps, hold WNS -18.9 ps
   timing global_route ss: setup WNS -92.8 ps, TNS -4561.2 ps, hold WNS 11.1 ps, TNS 0.0 ps
   timing global_route ff: setup WNS 19.6 ps, TNS 0.0 ps, hold WNS -2.5 ps, TNS -3.5 ps
   M2..M7 global route: 0 overflow, 8.5% of the resources

The worst setup paths run from ``eng*_req_data[141]`` into a station: the
top's part is 31 ps (port buffer and wire), the station view asks 229.9 ps of
setup from its pin, which holds the engine request check that station run 9
left at -59.8 ps, and the budget counts from the top registers' mean, 24 ps
after the stations' flops with no delay buffer added. Not routed: the station
views change with station run 10, which the top follows.

Decided: H-tree SLVT with a root buffer (kept); register trees LVT, so that
the balance reaches the stations' flops from beneath; the station delays its
early port registers and the engine request check's flop (station run 10).
