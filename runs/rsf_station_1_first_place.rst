rsf_station run 1: first placement
==================================

This was the first run of the station flow on the full station RTL, from
synthesis through detailed placement with scan. Synthesis kept the unit
hierarchy and mapped the logic to LVT at the slow corner. Placement swapped
4,198 flops to SDFHx1, stitched eight chains and ran ``repair_design``, with
no timing repair.

.. code-block:: text

   floorplan: cells 2622.5 um2, macros 1685.4 um2, core 134.03 x 66.96 um, utilization 48.0%
   scan swap: 4198 flops now SDFHx1_ASAP7_75t_R
   [INFO RSZ-0034] Found 323 slew violations.
   [INFO RSZ-0038] Inserted 730 buffers in 323 nets.
   timing place: setup WNS -912.8 ps, TNS -667506.8 ps, hold WNS -54.2 ps

Diagnosis
---------

The worst path ran from ``u_request_queue/u_queue/head_valid`` through the
insert decision of ``u_wb_lane`` back to the occupancy count
``u_request_queue/u_queue/stored``. Its gates were still at the sizes ABC
chose without wires: an INVx1 drove 16 fF with a 168 ps slew, and ABC's
BUFx2 trees of fanout ten added about 170 ps. Nothing after placement sized
a gate for timing, so these figures say little about the RTL.

.. code-block:: text

       10   16.3  167.6  102.1 1032.2 v u_wb_lane/_1090_/Y (INVx1_ASAP7_75t_L)
       10   21.6  104.4   94.9 1127.0 v u_wb_lane/_1091_/Y (BUFx2_ASAP7_75t_L)
       10    8.0   43.1   64.8 1191.9 v u_wb_lane/_1092_/Y (BUFx2_ASAP7_75t_L)

Fix
---

ABC's buffers are removed at the floorplan, and ``repair_timing -setup``
runs after legalization, followed by a second legalization. Timing repair is
the only step allowed to use SLVT, and the stage stops if SLVT reaches 28% of
the cells. Run 2 has the result.

======================  ===========
figure                  run 1
======================  ===========
setup WNS (ss)          -912.8 ps
setup TNS (ss)          -667507 ps
hold WNS (ff, ideal)    -54.2 ps
standard-cell area      3223 um2
======================  ===========

The standard-cell count was not recorded in this run, and no routing was
attempted.
