rsf_station run 4: fanout trees before placement
================================================

Run 2 showed ``repair_design`` fixing the slew of nets of high fanout with
chains of buffers laid along the loads, up to fifteen in series. In the
meantime the RTL moved the scoreboard lookup ahead of the response register,
so both variants of run 4 were placed from one frozen copy of that RTL (the
SHA-256 of each file is in ``build/rsf_station/stamps/synth``), with the same
netlist, floorplan and grid.

The baseline is the flow of run 2. The candidate adds two steps before global
placement: the port buffers (LVT BUFx2), and ``repair_design -pre_placement
-buffer_gain 4.0``, which gives each net of high fanout a tree sized by gain.
The placer then sees the trees and places their buffers, and the repair after
placement has only the leftover slew to fix.

.. code-block:: text

   baseline   0* | ... | -1047.521 |  -50785.4 |  -404699.3 |   1520 | u_request_queue/u_queue/stored_below\[1\]$_SDFFE_PN1P_/D
              final | ... |  -27.271 |  -1259.8 |    -1665.3 |    146 | ...
              timing place: setup WNS -29.3 ps, TNS -1882.0 ps, hold WNS -51.3 ps
   candidate  [INFO RSZ-0038] Inserted 5328 buffers in 8989 nets.
               0* | ... |  -331.209 |  -11248.6 |   -59672.7 |    690 | u_request_queue/u_queue/stored_below\[1\]$_SDFFE_PN1P_/D
              final | ... |    0.130 |   -420.0 |        0.0 |      0 | u_scoreboard/held_ctx\[0\]$_SDFFE_PN0P_/D
              timing place: setup WNS -1.4 ps, TNS -3.1 ps, hold WNS -52.1 ps

Before timing repair the trees took the worst slack from -1048 ps to -331 ps
and the violating endpoints from 1,520 to 690, so ``repair_timing`` had far
less to do: the stage took 4.6 minutes against 6.8. The last legalization
cost 1.5 ps. The trees add 3,951 cells and 9% of standard-cell area, and
utilization after placement rises from 56.2% to 59.4%, which is still well
below what ASAP7 routes on M2 to M5. Their buffers are RVT, so RVT rises to
51% of the cells and SLVT falls to 1.1%.

Decision
--------

The station flow builds fanout trees before global placement.

======================  ===========  ===========
figure                  baseline     trees
======================  ===========  ===========
setup WNS (ss)          -29.3 ps     -1.4 ps
setup TNS (ss)          -1882 ps     -3.1 ps
hold WNS (ff, ideal)    -51.3 ps     -52.1 ps
standard cells          22,188       26,139
standard-cell area      3272 um2     3561 um2
utilization             56.2%        59.4%
SLVT share              5.7%         1.1%
place stage             6.8 min      4.6 min
======================  ===========  ===========

Hold is not repaired at placement, since the clock is still ideal. The
negative figure comes from the lane and descriptor inputs, whose minimum
input delay of -60 ps this station owns. Routing was not attempted.
