rsf_station run 9: the taller core with every east and west pin above the macros
=================================================================================

Design review row F1 sets the station core at 322 rows (133.16 x 86.94 um) and
moves every east and west pin above the macro row and its halo, one M4 track
each, so that no lane or descriptor net turns north through the strip beside
the macros, where run 8 left its overflows. The macro row, the west strip of
10.8 um and every stage script were as in run 8. The main run was stopped in
its extra global-routing iterations (37 of 50 after 33 minutes); a copy of the
stage with 10 extra iterations and ``-allow_congestion``, under
``build/grt_trial``, gave the congestion map.

.. code-block:: text

   floorplan: cells 2577.4 um2, macros 1685.4 um2, core 133.16 x 86.94 um, utilization 36.8%
   PASS  pins above macros: 0 east or west pins below y 36.84 um (macro top and halo)
   timing place: setup WNS -6.5 ps, TNS -7.2 ps, hold WNS -52.4 ps
   cells place: 26144 standard cells, 3562.4 um2, utilization 45.7% with macros and taps
   clock ff: insertion 101.7 to 156.4 ps, mean 122.7 ps, skew 54.7 ps over 4308 registers
   timing cts: setup WNS -59.8 ps, TNS -81.8 ps, hold WNS -6.6 ps
   cells cts: 29265 standard cells, 3896.0 um2, utilization 48.6% with macros and taps

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              282782        154919           54.78%             3 /  0 / 305
   M3              360300        200810           55.73%             1 /  2 / 23
   M4              287476        161009           56.01%             1 /  0 / 52
   M5              262610         71110           27.08%             1 /  3 / 12
   Total          1193168        587848           49.27%             6 /  5 / 392

Of the 362 congested cells in the map, 271 have no capacity at all: they lie
over the easternmost response macro (x = 90.8 to 99.1 um, y = 2 to 36 um),
which the routes crossed on M2 and M4. Their nets (``accept_data``, the
response queue's write data, and buffers on them) join logic that the placer
put in the rows east of the macro row to that macro's pins, which are all on
its west side; the way round over the macros was full. The strip above the
macros, where run 7 failed, now carries its nets: the other 91 cells are
single overflows spread over it.

The worst setup path after the tree is the engine request check
(``eng_req_data[141]`` to ``u_engine_if/port_legal``, -59.8 ps): 370 ps of
SLVT logic through the scoreboard's tag lookup, captured by a flop whose clock
arrives 60 ps before the mean against which the input budget counts.

Decided: the macro row ends at the core's east edge (run 10), so that no rows
lie east of it; the west of the row faces the first macro's pin channel.
