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

against the same stage without the move, run earlier on this machine from
the same database (the flow of run 16): setup WNS -64.4 ps, TNS -9627.1 ps,
hold -0.7 ps at FF. The worst setup paths at this stage are
the engine ``rsp_ready`` and ``req_data[141]`` inputs into the stations
through the stations' tree-stage views, as on run 16; the coprocessor
response inputs are no longer among the 20 worst setup paths.

Route, ECO and sign-off
-----------------------

Fabric run 17 is the flow of commit ``a67308a`` from an empty build folder on
a new machine, over station run 24 (the station's flow is unchanged from run
23, and run 24's sign-off equals run 23's line for line,
``runs/rsf_station_24_signoff.txt``). The top's stages up to its global route
were first built with the flow of run 16; the global route stage was then
rebuilt with the move, and every later stage ran once.

- Detailed route (6 threads): 2,281 s, 0 violations. Setup on the extraction
  before the ECO, over the station's tree-stage views: -56.7 ps at SS, now
  on ``u_end_west.ccw_out_data[28]`` behind an AOI21x1 that drives 31.4 fF
  at a 397 ps transition; the coprocessor inputs read +45.0 ps
  (``cop_w_rsp_data[155]``, hold5452 148.2 ps) and +70.4 ps
  (``cop_e_rsp_data[156]``).
- Routed ECO (8 threads), over station run 24's views:

  .. code-block:: text

     timing eco_before ss: setup WNS -56.7 ps, TNS -3268.1 ps, hold WNS 30.3 ps
     timing eco_setup_repair ss: setup WNS -22.7 ps, TNS -494.5 ps
     hold cells: 1 moved beside their loads
     eco edits: 328 cells added, 17 resized, 38 swapped in place, 0 moved, 262 routed nets cleared
     eco route: 172 violations after the first route
     eco route: 121 nets at the markers rerouted
     eco route: 172 violations after the reroute
     timing eco_after ss: setup WNS -23.6 ps, TNS -589.4 ps, hold WNS 30.9 ps
     timing eco_after ff: setup WNS 147.9 ps, hold WNS 9.5 ps

  The ECO's route stopped converging at 172 markers from its seventh
  iteration and took 4,410 s (run 16's: 23 minutes, clean). The markers are
  56 shorts, 45 metal spacing, 39 V6 cut spacing, 26 end-of-line keep-out,
  5 end-of-line spacing and 1 cut short, on M2 (71), M3 (48), V6 (30) and
  others, all but three of them in the end stations' columns (x under 40 um
  and over 600 um), 41 of them naming VDD or VSS. The moved hold cells stand
  in those columns beside the end stations' queues; whether they crowd the
  ECO's new cells there was not measured.
- ``signoff run --only slack,routing,electrical,clocks,lvs,ir`` on the
  finished database (``build/signoff/fabric17_probe``): routing PASS, lvs
  PASS, electrical PASS; setup -22.2 ps at SS on ``eng2_rsp_ready`` into
  ``u_station_n2`` (59 endpoints, 528.4 ps in all; run 16: -57.0 ps, 70,
  1034 ps); output setup passes (run 16: -0.2 ps), so its pending row was
  removed; ir open as before. The router's own markers are therefore not
  seen by sign-off's routing and lvs checks; the kit's DRC deck runs in the
  whole sign-off run below.

The whole sign-off run with ``--record`` on the same database
(``runs/rsf_fabric_17_signoff.txt``): ``SIGNOFF OPEN rsf_fabric (not signed
off): 25 passed; open: ir, slack, levels, goals``. drc passes with the kit's
deck (2,592 s into the run), as do routing and lvs, although the ECO's route
ended with the 172 markers above; why the router's markers and the sign-off
checks disagree was not traced. Setup -22.2 ps at SS (59 endpoints), hold
+9.5 ps at FF.

A later probe (``runs/probes/fabric_markers/check_drc.tcl``, the router's
own checker, ``drt::check_drc``, on the written ``6_eco.odb`` of this run)
listed 499 markers: 358 end-of-line keep-out, 98 metal spacing, 24
end-of-line spacing, 13 corner spacing and 6 minimum width, 246 of them at
x = 150 to 200 um, 138 under 50 um and 94 over 600 um. None lies at any of
the 172 places that the ECO's route reported, and none is a short. So the
written database does not hold the route's 56 shorts; which of the bare
checker's markers are the tile-edge markers that sign-off's routing check
leaves out was not read, and why the route's own count and the written
database differ was not traced further.

make checks on station run 24 and fabric run 17: flat setup -42.1 ps at SS
through a station edge (runs 23 and 16: -54.5 ps on ``cop_w_rsp_data[155]``),
flat hold +2.5 ps at SS and +1.9 ps at FF (runs 23 and 16: -2.4 and -4.1 ps on
``cop_e_rsp_data`` inputs), flat setup at FF +116.4 ps; skew 109.6 ps at SS
(miss) and 84.7 ps at FF; hold buffers 2.01% of the top's cell area, SLVT
4.74%; scan shift and reset pass.
