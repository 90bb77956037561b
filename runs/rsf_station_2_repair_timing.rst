rsf_station run 2: timing repair after placement
================================================

Run 2 took the RTL of run 1 and added the fix from run 1: ABC's buffers are
removed at the floorplan, and ``repair_timing -setup`` runs after
legalization, with SLVT allowed there alone.

.. code-block:: text

   [INFO RSZ-0094] Found 1903 endpoints with setup violations.
       0* | ... | -1042.370 |  -243845.7 |  -864288.5 |   1903 | u_request_queue/u_queue/stored\[7\]$_SDFF_PN0_/D
    final | ... |  -147.357 |   -14299.6 |   -57613.1 |    964 | u_scoreboard/count\[0\]\[95\]$_SDFFCE_PN0P_/D
   vt: RVT 30.9%, LVT 57.9%, SLVT 11.2% of 22296 cells
   timing place: setup WNS -150.0 ps, TNS -58930.6 ps, hold WNS -51.4 ps

Diagnosis
---------

Repair took the worst slack from -1042 ps to -150 ps. What is left falls in
two groups.

The first is in the RTL. The worst path starts at the response port
register in ``u_engine_if`` (``eng_rsp_data[144]``, a tag bit), decodes the
tag in ``u_scoreboard``, reads the context of that tag out of 128 entries,
decodes the context and decrements that context's count
(``u_scoreboard/count``), all in one cycle. The same cone also starts at the
``eng_rsp_ready`` input, which arrives 380 ps into the cycle. A third path
goes from the request queue head (``u_request_queue/u_queue/head_valid``)
through the insert decision of ``u_wb_lane`` and back to the queue's
occupancy count, and misses by 138 ps.

The second group is the flow. ``repair_design`` fixed the slew of nets of
high fanout by stringing buffers along their loads instead of building a
tree. The read select of ``u_response_queue/u_wb_bypass`` passes fifteen
buffers in series (530 ps), and the insert select of ``u_wb_lane`` ten.

.. code-block:: text

        5    5.3   26.4   33.5  112.4 v load_slew3181/Y (BUFx2_ASAP7_75t_SL)
        6    6.9   26.9   34.9  147.3 v u_response_queue/u_wb_bypass/load_slew3180/Y (BUFx3_ASAP7_75t_L)
       ...
        9    8.2   30.8   40.4  612.0 v u_response_queue/u_wb_bypass/wire3160/Y (BUFx3_ASAP7_75t_L)

Port paths show the same: the registered reset (``reset_n``) reaches
``eng_req_ready`` through six buffers, 123 ps late, and the lane output
registers sit far from the east edge, so an INVx1 drives 23 fF to the port
buffer.

The stage ran for 10.5 minutes, most of it in ``repair_timing`` over 1,903
violating endpoints, which is too long for CI.

Fix
---

Flat synthesis was tried next (run 3). The chains of buffers are taken up in
run 4.

======================  ===========  ===========
figure                  run 1        run 2
======================  ===========  ===========
setup WNS (ss)          -912.8 ps    -150.0 ps
setup TNS (ss)          -667507 ps   -58931 ps
hold WNS (ff, ideal)    -54.2 ps     -51.4 ps
standard cells          not recorded 22,296
standard-cell area      3223 um2     3287 um2
SLVT share              0%           11.2%
======================  ===========  ===========
