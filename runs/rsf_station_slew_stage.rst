rsf_station: slew repair on the extracted routes (slew stage)
=============================================================

Station run 24 misses the slew limit (320 ps) at 72 pins at SS, 31 at TT
and 31 at FF in sign-off's electrical check. The global route stage repairs
slew twice, on its own estimates, and on run 24's global route database
those estimates put every pin under 320 ps.

Estimates against extraction
----------------------------

Probes on run 24's databases (scripts in ``runs/probes/slew/``, run by hand),
one OpenROAD session each, the station's SDC
with the scan enable's case lifted and a 150 ps limit set on the design so
that every slew above it is listed:

* ``6_1_global_route.odb``, global routes drawn again in the probe,
  ``estimate_parasitics -global_routing``;
* ``6_final.odb`` with sign-off's SS SPEF.

.. list-table:: Slew at SS, estimated at global route against extracted
   :header-rows: 1

   * - Pin
     - Estimated
     - Extracted
   * - ``u_engine_if/u_errors/g_entry[0].u_gate.u_icg_clone1/SE``
     - 225.0 ps
     - 394.7 ps
   * - ``u_response_queue/u_queue/_1344_/A``
     - 173.5 ps
     - 374.1 ps
   * - ``u_scoreboard/_17592_/A1`` (``accept_data[135]``, 23 loads)
     - under 150 ps
     - 351.1 ps
   * - ``desc_out[158]`` (an output port)
     - 207.7 ps
     - 589.8 ps

Over the 979 pins and ports above 200 ps extracted the extracted slew was 1.22 times
the estimate at the median and 1.68 times at the 90th percentile. Of the 72
pins over the limit, 5 read under 150 ps at global route and the highest
297.0 ps (``input534/A``).

Where the difference comes from, read from run 24's DEF and sign-off's SS
SPEF (a least-squares fit of each net's extracted wire capacitance and
resistance on its routed length per layer and its via count, 10,453 nets
over 3 um):

* Per um of wire the kit's estimates hold: M2 to M5 fit 0.147 to 0.211 fF/um
  (the kit's 0.154 to 0.189) and 18.0 to 31.3 ohm/um (the kit's 19.3 to
  46.2).
* The routes carry 0.88 vias per um of wire, at 17.5 ohm a via (V1 to V3)
  and 12.3 ohm (V4). How many vias the global route estimate counts was not
  read. The scan
  enable net ``net7379`` (56 loads, 237 um) has 385 vias, which add about as
  much resistance as its wire.
* Nets of the response queue's register-file corner detour: 2-pin nets as a
  whole route at 1.05 times their half-perimeter, but
  ``u_response_queue/u_queue/read_data[26]`` took 122.9 um for 59.9 um, and
  ``u_response_queue/u_queue/_0352_`` (``head_data[7]`` to a gain buffer
  51 um west) 102 um with 59 V2 and 38 V3 vias, 21.4 fF against 10.0 fF
  estimated.

So the misses most likely come from the routes' topology (vias and
detours) rather than from the per-layer figures, and a margin on the global route stage's repair would
have to be over 40% for the scan enable's clock-gate pins and could still
miss ``accept_data[135]``.

The slew stage
--------------

``flow/station/slew.tcl`` (with ``flow/station/slew_extract.tcl``, which
writes the SPEF in a session of its own) reads the marker stage's database,
repairs slew and capacitance with ``repair_design`` on the extracted
parasitics of every net that it does not change (the changed nets on
placement estimates, as the ECO stage does), legalizes only the new and
resized cells, clears and routes the changed nets (``route_edits``), and
extracts the written database. It keeps the result only if the route is
clean, setup at SS is no worse, hold at SS and FF stays at or above zero (or
no worse than before), and fewer pins miss their slew or capacitance limit;
otherwise it writes the marker stage's database under its own name.

Five settings ran on station run 24's marker-stage database (``make
rsf_station-final`` with the stage in the flow, 8 threads; before: setup
-27.3 ps, TNS -334.0 ps, hold +21.5 ps at SS and +1.2 ps at FF, 72 slew
misses at SS and FF together, all extracted by the flow's own extraction):

.. list-table::
   :header-rows: 1

   * - Setting
     - Edits
     - Route
     - Setup SS
     - Hold FF
     - Slew misses
     - Kept
   * - 10% margins, no guard
     - 19 buffers, 29 resized, 77 nets
     - clean
     - -25.7 ps (TNS -303.7)
     - -6.5 ps
     - 33
     - no (hold)
   * - dont_touch on the cells of paths under 25 ps of hold slack
     - stopped: RSZ-3006 at the scan enable (a load pin is dont_touch)
     -
     -
     -
     -
     - no
   * - those cells put back on their masters, 25% and 20% margins
     - 49 buffers, 54 resized, 157 nets
     - 2 markers (M4 spacing to a register file)
     - -49.4 ps (TNS -513.5)
     - -9.3 ps
     - 43
     - no
   * - 10% margins, then a hold repair (55 delay cells)
     - 74 cells, 29 resized, 99 nets
     - clean
     - -192.5 ps (TNS -1159.3)
     - +4.8 ps
     - 52
     - no (setup)
   * - 10% margins, every hold* cell and every cell under 25 ps of hold slack put back
     - 19 buffers, 29 resized and put back, 77 nets
     - clean
     - -28.1 ps (TNS -329.1)
     - -11.4 ps
     - 59
     - no

A sixth setting, ``set_dont_touch`` on the nets of paths with under 10 ps of
hold slack, made the same edits as the first (the repair did not leave
those nets), and was stopped before its route.

What each showed:

* The lane input ports are both hold- and setup-critical: their hold delay
  cells stand between the port and the port buffer, and any repair that
  speeds such a net takes hold (first, third and fifth rows: the buffers on
  ``eb_in_data[156]`` and ``eb_in_data[80]``), while a hold repair after it
  puts delay cells at the port, where they drive the wire across the station
  (fourth row: ``wb_in_data[1]``, an HB2xp67 at 250.9 ps).
* Repairs made on placement estimates read low again once routed: with 10%
  margins a new repeater's input read 460.4 ps extracted, and the response
  queue's head-register nets read about 30 ps worse than before.
* ``repair_design`` did not repair ``accept_data[135]`` in any setting
  (351 ps at its far loads).

The stage stays in the flow but out of the default build (``make
STATION_SLEW=1`` runs it), since none of its settings was kept; the
station's hand-off views still come from the marker stage. Its committed
form is the last row. The cause that remains is the placement: the lane
slot registers and the port buffers stand across the station from the input
ports (``runs/rsf_station_port_buffers.rst``), so the same long wires carry
the hold delay and the setup path.

Clock slew at TT (probe)
------------------------

The same kind of probe, on ``6_final.odb`` of run 24 with sign-off's TT
SPEF and the functional SDC: 77 register clock pins over 60 ps (worst
74.7 ps at ``u_wb_lane/out_data[95]``, as sign-off counts), behind 22
drivers (18 BUFx12 tree buffers and 4 ICGx5 clones). With those drivers
sized up in the timer only (BUFx12 to BUFx16f, ICGx5 to ICGx8DC, no wire
changed, so an estimate), 2 register clock pins stayed over 60 ps (worst
64.1 ps), and hold at TT went from +12.1 to -2.9 ps
(``u_response_queue/u_wb_bypass/g_entry[1].value[3]`` into
``u_engine_if/eng_rsp_data[2]``). FF was not timed.

A routed probe followed (``runs/probes/clock_slew/clock_drivers.tcl``, on
run 24's marker-stage database and the slew stage's extraction, 8 threads,
with TT loaded beside SS and FF). It sized up the 9 drivers of the register
clock pins themselves (5 leaf BUFx12 to BUFx16f, 4 ICGx5 clones to
ICGx8DC; the level-4 tree buffers, which drive clock gates and leaf
buffers, were left), repaired hold on the extracted parasitics (65 delay
cells), and routed the 88 changed nets again (clean):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup SS
     - Hold SS / TT / FF
     - Register clock pins over 60 ps at TT
   * - Before
     - -27.3 ps
     - +21.5 / +11.9 / +1.2 ps
     - 77, worst 74.7 ps
   * - Sized, same parasitics
     - -53.6 ps
     - +9.0 / +4.8 / -2.5 ps
     -
   * - Hold repaired, estimates on changed nets
     - -53.6 ps
     - +22.4 / +16.4 / +5.0 ps
     -
   * - Routed and extracted
     - -113.5 ps
     - -65.8 / -108.4 / -131.7 ps
     - 61, worst 191.2 ps

Extracted, the registers behind the sized ``u_scoreboard/g_group[8]``
clone took their clock at 305.9 ps at FF against about 114 ps for their
neighbours, so the rerouted gated clock nets (or the ICGx8DC cell on them;
which was not separated) broke the tree. Sizing clock drivers on the routed
database is not taken further; the cause stays the tree stage's clock wire
estimate (``runs/rsf_station_clock_estimates.rst``).
