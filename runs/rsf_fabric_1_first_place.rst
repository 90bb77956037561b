rsf_fabric run 1: first placement
=================================

This was the first run of the top-level flow on the full RTL of the top, with
the eight stations as hardened blocks from the station's SS and FF Liberty
abstracts and its LEF (137.484 x 71.010 um). Synthesis flattened the end
stations and the reset register and mapped them to LVT logic and RVT flops.
The floorplan placed both rows of stations, the pins and the taps, and the
placement stage swapped 3,981 flops to SDFHx1, stitched chains 16 to 19,
buffered the ports and ran ``repair_design`` and ``repair_timing``. The
global placer was free to put the reset register anywhere.

.. code-block:: text

   floorplan: die 632.448 x 161.460 um, stations 137.484 x 71.010 um
   [INFO RSZ-0094] Found 274 endpoints with setup violations.
          0* | ... |  -258.950 |    -2134.8 |   -12331.7 |    274 | u_station_n0/rst_n
       final | ... |  -117.412 |     -537.4 |     -117.4 |      1 | node_rst_n_reg/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   timing place: setup WNS -117.4 ps, TNS -117.4 ps, hold WNS 7.5 ps

Diagnosis
---------

Every miss was on the reset. The reset register ``node_rst_n_reg`` feeds the
``rst_n`` pin of all eight stations and the node reset registers of both end
stations, and the placer pulled it into the east column, at (609.8, 38.9) um
on a die 632 um wide. Before timing repair the west stations saw their reset
259 ps late. Repair buffered that side into time and moved the miss to the
register's own input, which now came 600 um from the ``rst_n`` pin on the
west edge:

.. code-block:: text

      420.0  420.0 v input external delay
       20.5  443.1 v input2136/Y (BUFx6f_ASAP7_75t_SL)
      109.6  581.2 v wire4627/Y (BUFx16f_ASAP7_75t_SL)
       ...
       56.9  876.9 v node_rst_n_reg/D (SDFHx1_ASAP7_75t_R)
     -117.4   slack (VIOLATED)

The scan flops' SI paths are also timed in the functional mode, because the
SDFH setup check on SI holds whatever SE is. Chains 16 to 19 each cross the
die once, from the last flop of the west column to the first of the east
column, about 585 um. In this run the worst of them met by 47 ps, so no
exception was put on them.

Fix
---

The placement stage now moves the reset register, with the inverter that
synthesis put after its QN, to the die centre after global placement, so
that no node is more than about 320 um from it. Run 2 has the result.

Not checked here: hold with a built clock tree, routing, and the sign-off
checks beyond the early ones. The run used a copy of the work tree in which
the placement script left out only the reset step; the RTL, the scripts
otherwise and the station views (same SHA-256) were those of run 2.

======================  ===========
figure                  run 1
======================  ===========
setup WNS (ss)          -117.4 ps
setup TNS (ss)          -117.4 ps
hold WNS (ff, ideal)    7.5 ps
standard cells          16,400
standard-cell area      2602 um2
SLVT share              0.6%
======================  ===========
