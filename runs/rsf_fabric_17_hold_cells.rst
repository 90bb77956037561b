rsf_fabric run 17: hold delay cells beside their loads
=====================================================

Fabric run 16 missed setup by 57.0 ps at SS on ``cop_w_rsp_data[155]`` into
``u_end_west.u_response_queue.g_entry[2].stored[160]``: an HB4xp67 delay cell
of the routed ECO's hold repair stood at (1.4, 138.0) um, half-way between the
port buffer at (0.6, 169.8) um and its loads at (1.8, 105.8) um, drove 32 um of
wire at a 215.7 ps transition, and took 219.6 ps extracted.

Cause
-----

The hold repair inserts a delay cell on the net that it repairs and leaves it
part-way along that net, so that the weakest cell of the path drives the long
half of the wire. A probe on this run's global route database
(``6_1_global_route.odb`` before the change, the same netlist and placement as
run 16's, station views of the tree stage, placement estimates) counted the
tree stage's and the global route stage's hold cells by the Manhattan distance
from each cell to the middle of the pins that it drives:

.. code-block:: text

   holdcells: 563
   holdcells: output span over 5 um: 84
   holdcells: output span over 10 um: 33
   holdcells: output span over 20 um: 19
   holdcells: output span over 30 um: 16
   hc hold5456       HB4xp67_ASAP7_75t_R    in 17.9 out 54.4 loads 1
   hc hold5458       HB4xp67_ASAP7_75t_R    in 39.0 out 40.7 loads 4
   hc hold4942       HB4xp67_ASAP7_75t_R    in 38.7 out 38.3 loads 4
   hc hold5452       HB4xp67_ASAP7_75t_R    in 32.7 out 33.5 loads 5

Most of the far ones are HB4xp67 cells on the coprocessor response inputs,
each with up to five loads in the end stations' response queues.

Fix
---

``flow/fabric/hold_cells.tcl`` moves every hold cell that stands more than
10 um from the middle of its loads, where those loads lie within 20 um of each
other, to that middle; the pass repeats so that a chain follows its last
cell. The global route stage runs it after its hold repair, legalizes, repairs
hold again for what the move took back, and moves again; the routed ECO does
the same after its hold repair and legalizes the moved cells with its own.

The probe, before and after the move on the same database (placement
estimates, setup at SS and hold at FF):

.. code-block:: text

   timing before ss: setup WNS -55.3 ps, TNS -5091.1 ps, hold WNS 25.8 ps
   timing before ff: setup WNS 55.1 ps, hold WNS 7.0 ps
   moved 33
   timing after_move ss: setup WNS -44.7 ps, TNS -3749.7 ps, hold WNS 27.8 ps
   timing after_move ff: setup WNS 54.7 ps, hold WNS 1.5 ps
   cop_w_rsp_data[155]: -55.3 ps to +15.0 ps (hold5452 205.3 to 158.0 ps)
   cop_e_rsp_data[156]: -40.3 ps to +48.3 ps (hold5458 228.5 to 169.2 ps)

The worst path after the move (-44.7 ps) is ``eng_rsp_ready`` into a station,
the station's own miss seen through its view.

The global route stage with the move (commit of this record; log
``6_1_global_route.log``):

.. code-block:: text

   hold cells: 33 moved beside their loads
   hold cells: 0 moved beside their loads after the second hold repair
   timing global_route ss: setup WNS -64.4 ps, TNS -8402.2 ps, hold WNS 18.5 ps
   timing global_route ff: setup WNS 14.5 ps, hold WNS -0.7 ps

against run 16's stage on global route parasitics: setup WNS -64.4 ps,
TNS -9627.1 ps, hold -0.7 ps at FF. The worst setup paths at this stage are
the engine ``rsp_ready`` and ``req_data[141]`` inputs into the stations
through the stations' tree-stage views, as on run 16; the coprocessor
response inputs are no longer among the 20 worst setup paths.
