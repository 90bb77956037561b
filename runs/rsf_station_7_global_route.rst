rsf_station run 7: global routing does not converge
===================================================

Global routing of the run 6 database (``make rsf_station-global-route``,
M2 to M5, layer adjustment 0.25) was still removing overflow at extra
iteration 6 of 50 after four minutes, and was stopped. Two diagnostic global
routes with congestion allowed and five extra iterations gave these totals:

.. code-block:: text

   adjustment 0.25
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              206346        163853           79.41%             7 /  2 / 18508
   M3              268072        188653           70.37%             1 /  7 / 877
   M4              214701        172520           80.35%             6 /  1 / 17221
   M5              194957         64491           33.08%             0 /  3 / 161
   Total           884076        589517           66.68%            14 / 13 / 36767

   adjustment 0.05
   M2              261674        168539           64.41%             5 /  1 / 6147
   M4              264236        170235           64.43%             5 /  1 / 4278
   Total          1102504        612796           55.58%            12 /  9 / 10740

A third, at 0.25 with 20 extra iterations, ran all 20 and began a second
round without clearing the overflow, and was stopped after ten minutes.

Cause
-----

The overflow is horizontal (M2 and M4) and lies in the columns of the
register files, x = 19 to 99 um. Nearly half of it (5,128 of 10,740 at 0.05)
is in cells over the macros, where the router has no horizontal track at all,
because the macros block M1 to M4 and leave only M5, which is vertical. The
most frequent nets in the overflowing cells are the boundary buses and the
queue data: ``desc_in``, ``wb_out_data``, ``accept_data``, ``eb_in_data``,
``desc_out``, ``eb_out_data`` and the response queue's ``read_data``.

A count of the nets that cross each vertical cut of the placed design shows
that no placement can fix it:

===========  =============  ===============================
cut (x, um)  nets across    horizontal tracks at the cut
===========  =============  ===============================
15           1,501          about 2,950 (full height)
30           1,443          about 1,470 (above the macros)
45           1,398          about 1,470
60           1,427          about 1,470
75           1,216          about 1,470
95           1,646          about 1,470
105          1,651          about 2,950
120          1,501          about 2,950
===========  =============  ===============================

Above the macros 33 um of core height is left, which holds about 790 M2
tracks (after the rails) and 690 M4 tracks. Every cut through the macro row
needs 83% to 112% of them, before any local wiring, and the lanes and the
descriptor bus alone cross every cut with about 590 nets. The station's
two horizontal layers cannot carry its east-west traffic past a macro row
that spans 80 of its 133 um.

What follows
------------

Detailed routing was not started. The fix is in the floorplan and needs a
decision above the station flow, since it changes the partition's outline or
its layers:

* a core at least 85 um tall (about 50 um free above the macros), with the
  same macro row, or
* M6 for the station's signals, which the top now uses for straps over the
  stations, or
* a macro arrangement that leaves most of the height free at every cut, such
  as the six macros lying flat in two rows at one end, which changes their
  pin side and their supply straps.

To check the first of these, the floorplan was run again with the core
86.94 um tall and everything else unchanged (same width, macro row, pin
order and grid). Its placement, routed globally the same way with ten extra
iterations, left an overflow of 642 (533 of it on M2) against 36,767. That
variant is carried on in run 8.

The stages after global routing (detailed routing, fill and GDS, the views
and the ECO) are written and wait for a routable database. Fill and the GDS
merge were run once on a copy of the run 6 database to exercise the script,
and the views script ran as far as extraction, which found nothing to extract
on an unrouted design. No SPEF, Liberty or routed picture was made.

======================  ================  ==============================
figure                  run 6 (tree)      run 7 (global route)
======================  ================  ==============================
setup WNS (ss)          -15.4 ps          not reached
hold WNS (ff)           5.9 ps            not reached
overflow                not routed        36,767 (0.25), 10,740 (0.05)
DRC                     not routed        not routed
cells                   29,259            29,259
======================  ================  ==============================
