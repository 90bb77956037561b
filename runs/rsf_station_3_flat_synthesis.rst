rsf_station run 3: flat synthesis
=================================

The worst paths of run 2 cross module boundaries (``u_engine_if`` into
``u_scoreboard``, and ``u_request_queue`` through ``u_wb_lane`` and back), and
with the hierarchy kept ABC cannot restructure logic across them. Run 3
repeated run 2 with every module flattened before mapping, on the same RTL and
with the same floorplan and placement scripts.

.. code-block:: text

   hierarchical:  0* | ... | -1042.370 | ...
                  timing place: setup WNS -150.0 ps, TNS -58930.6 ps, hold WNS -51.4 ps
   flat:          0* | ... |  -827.382 | ...
                  timing place: setup WNS -170.3 ps, TNS -58817.7 ps, hold WNS -53.3 ps

Flattening helped the netlist before repair (-827 ps against -1042 ps) but
left the repaired result 20 ps worse at the same TNS. The worst endpoint was
again a scoreboard count. The flat netlist also loses the module names of
its gates, which the cell counts by module and the path reports rely on.

Decision
--------

Synthesis keeps the unit hierarchy, and only the clock gate and SRAM
wrappers are dissolved into their parents.

======================  ============  ============
figure                  hierarchical  flat
======================  ============  ============
synthesized cells       19,437        19,356
setup WNS (ss)          -150.0 ps     -170.3 ps
setup TNS (ss)          -58931 ps     -58818 ps
hold WNS (ff, ideal)    -51.4 ps      -53.3 ps
standard cells placed   22,296        22,051
standard-cell area      3287 um2      3221 um2
======================  ============  ============
