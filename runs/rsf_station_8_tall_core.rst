rsf_station run 8: a taller core
================================

Run 7 showed that the two horizontal layers above the macro row cannot carry
the nets that cross it. This run repeats the station flow with the core
86.94 um tall instead of 66.69 um, which leaves about 52 um above the
macros. The width, the macro row, the pin order along each edge, the grid
and every stage script are as in runs 6 and 7. It is a trial of the
floorplan change, built under ``build/rsf_station/tall_core`` with its own
copy of the floorplan script, and it does not replace the station's
database, whose outline the top uses.

.. code-block:: text

   floorplan: cells 2577.4 um2, macros 1685.4 um2, core 133.16 x 86.94 um, utilization 36.8%
   timing place: setup WNS -3.2 ps, TNS -5.6 ps, hold WNS -48.4 ps
   cells place: 26123 standard cells, 3560.6 um2, utilization 45.7% with macros and taps
   clock ss: insertion 191.2 to 273.0 ps, mean 228.3 ps, skew 81.9 ps over 4308 registers
   clock ff: insertion 102.5 to 156.6 ps, mean 124.0 ps, skew 54.1 ps over 4308 registers
   timing cts: setup WNS -53.8 ps, TNS -109.5 ps, hold WNS 2.6 ps

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              282756        157301           55.63%             1 /  0 /  6
   M3              360300        224705           62.37%             0 /  1 / 23
   M4              287476        161602           56.21%             1 /  0 /  5
   M5              262610         88546           33.72%             0 /  1 /  7
   Total          1193142        632154           52.98%             2 /  2 / 41
   [ERROR GRT-0116] Global routing finished with congestion.

Global routing ran all 50 extra iterations (23 minutes) and left 41 cells
over by one track each, so the stage stopped before its repair and detailed
routing was not started. All but two lie in a band at y = 34 to 39 um,
across the west strip and over the north-west corner of the first request
queue macro, where the descriptor and lane wires from the west pins beside
the macros turn north into the logic.

The worst setup paths after the tree are the engine request check
(``eng_req_data[143]`` to ``u_engine_if/port_legal``, -53.8 ps, through the
scoreboard's tag lookup) and descriptor inputs (-22.7 ps), whose hold
buffers drive the long wire from the west edge to the descriptor flops. The
taller die adds 8 ps of mean insertion and 16 ps of skew at ss.

==========================  ================  ================
figure                      run 6 and 7       run 8
==========================  ================  ================
core                        133.16 x 66.69    133.16 x 86.94
utilization after the tree  63.2%             48.4%
mean insertion (ss)         220.3 ps          228.3 ps
skew (ss)                   65.5 ps           81.9 ps
setup WNS (ss), tree        -15.4 ps          -53.8 ps
hold WNS (ff), tree         5.9 ps            2.6 ps
hold buffers                164 um2 (4.2%)    156 um2 (4.0%)
SLVT share                  2.2%              1.8%
global route overflow       36,767 (5 iter.)  41 (50 iter.)
==========================  ================  ================

Not done: repair at global route, detailed routing, fill, GDS, views and
sign-off on this variant. The remaining overflow points at the west strip
(10.8 um) as the next thing to widen, or at moving the descriptor pins above
the macros, before the outline is settled with the top.
