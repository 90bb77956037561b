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

Sign-off's figures for this database are in the record of its sign-off run.
