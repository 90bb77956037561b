rsf_station ECO stage on the routed database
============================================

The ECO stage (``flow/station/eco.tcl``) reads the routed station
(``6_route.odb``), extracts it, repairs setup and hold on the extracted
parasitics, legalizes the new and resized cells, reroutes the nets it changed
and, once the route is clean, writes ``6_eco.odb`` for the finish stage. It was run on a copy of run 11's
routed database in ``build/eco_dev`` with 4 threads. The top's stage
(``flow/fabric/eco.tcl``) was given the same structure.

Why the stage stopped
---------------------

The stage stopped at the first move of the setup repair:

.. code-block:: text

   0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -135.510 | -3148.6 | -7285.8 | 423 | u_response_queue/u_queue/head_data\[155\]$_DFF_P_/D
   [WARNING RSZ-0075] makeBufferedNet failed for driver u_engine_if/_2042_/Y
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_response_queue/u_queue/_1457_/Y' and net 'u_response_queue/u_queue/head_load' at grid (115425, 51585): found route to 1 pins, expected 2

``repair_timing`` switches the estimator itself once the design is routed:

.. code-block:: tcl

   if { [design_is_routed] } {
     est::set_parasitics_src "detailed_routing"
   }

With that source the resizer builds the tree of every net it works on from
the global routes, and it re-estimates each changed net from them too. A
routed database has no global routes in a new session, so the router reads
them back from the guides stored with the nets (31,467 of 31,531 nets have
them). We think the pins are now placed at the detailed router's access
points, and for some nets those fall in a gcell that the old guides do not
cover, which would give "found route to 1 pins, expected 2". This was read
from the tool's source and was not traced further. Three ways round it
failed:

* ``global_route`` before the repair does not help, because it leaves every
  net with wires alone (``Routed nets: 0``).
* Setup repair limited to sizing, Vt and pin swaps and buffer removal
  (``-sequence "unbuffer,vt_swap,sizeup,swap"``) stops with the same
  RSZ-0074 on the same net, so the tree is built whatever the move.
* Once the repair was moved onto placement estimates (below), keeping
  ``global_route -start_incremental`` around it stopped the repair with
  ``[ERROR GRT-0703] No segment was found in the routing that connects to the
  pin position``, again from the stored guides.

Fix
---

The repair now runs with ``design_is_routed`` answering no, after
``est::set_parasitics_src placement``. The resizer then builds its trees from
Steiner estimates and re-estimates only the nets it changes from placement,
while every other net keeps the extracted parasitics that were read from the
SPEF. The tool's own ``design_is_routed`` is put back as soon as
``repair_timing`` returns, whether it succeeded or not. There is no
incremental global route. The stage records each cell's master and place and
each net's pins before the repair, and after legalization it destroys the
wires of every net whose pins changed or which touches a new, resized or moved
cell. A plain ``global_route`` then routes only those nets, since it leaves
nets with wires alone, and ``detailed_route`` follows. The stage fails if
``drt::detailed_route_num_drvs`` is not zero.

Three smaller changes came with it:

* The clock nets that share a name with their driver (``skew_*``) are given
  the ``_net`` suffix before extraction, as the finish stage does. Without it
  the SPEF read gave over 1,000 ``STA-1652`` warnings (``pin skew_75_1:10 not
  found``) and those clock nets were timed without their inner nodes. With
  the rename the warnings are gone, and hold at ss moves from 18.2 ps to
  17.5 ps.
* Only the cells whose master and place are unchanged are locked around
  ``detailed_placement``. The old script also locked the resized cells.
* ``global_connect`` runs before routing, so the new cells have their
  supplies joined when the router sees them.

No margin or limit changed. Setup repair keeps ``-setup_margin 2``, and hold
repair keeps ``-hold_margin 8 -max_buffer_percent 5`` (5 and 3 at the top).
The SLVT cap is still 28%.

Results
-------

Figures are in ps and come from the first run that got through the repair.
"Before" is the extracted routed database of run 11 as this stage reads it. "After repair" is what the resizer saw when it finished,
with the changed nets on placement estimates, so it is not an extracted
figure.

.. list-table::
   :header-rows: 1

   * - Timing
     - Sign-off, run 11
     - Before
     - After repair
     - After ECO, extracted
   * - Setup WNS at ss
     - -135.5
     - -135.5
     - -62.5
     - not measured
   * - Setup TNS at ss
     -
     - -7,248.9
     - -3,347.6
     - not measured
   * - Hold WNS at ss
     - -1.9
     - 17.5
     - 17.5
     - not measured
   * - Hold TNS at ss
     -
     - 0.0
     - 0.0
     - not measured
   * - Hold WNS at ff
     - -16.4
     - 3.0
     - 8.0
     - not measured
   * - Hold TNS at ff
     -
     - 0.0
     - 0.0
     - not measured

Setup repair found 424 endpoints within its 2 ps margin and left 268 of
them. Hold repair found 43 endpoints inside its 8 ps margin, all at ff since
ss hold was 17.5 ps, and cleared all of them, so no endpoint was left for a delay cell
(RSZ-0064 did not appear).

.. code-block:: text

   final |  26 |  414 |  50 |  4 |  132 | +0.1% | -62.541 | -1184.1 | -3347.6 | 268 | u_response_queue/u_queue/u_head_gate.u_icg_clone1/ENA
   [INFO RSZ-0051] Resized 414 instances: 141 up, 0 up match, 0 down, 273 VT
   [INFO RSZ-0032] Inserted 42 hold buffers.
   eco edits: 95 cells added, 271 resized, 916 nets to reroute

Legalization placed the 366 new and resized cells, none more than 1.6 um
from where the repair left it. Reading and extracting the database took
48 s, and reading the SPEF into both corners with the first report another
39 s. The global route of the 916 nets took 40 s and ended without overflow.
The detailed router's pin access took 4 min 24 s. The repair itself was not
timed on its own.

The detailed route did not finish. Its 0th iteration works through the whole
die, not only the cleared nets, at about the pace of the route stage. Both
runs of the edited database reported 685,549 violations at 30% of it. The
first run reached 1,109,221 at 60% and was stopped at 70%, about 3 minutes
per 10%. The second run, with ``global_connect`` ahead of routing (the
version in the repository), took 6 min 18 s to reach 30% and was stopped at
40% with its memory at 14.5 GB. The same command on the untouched
``6_route.odb`` (no rename, no edits) had 1 violation at 30%, at about
1 minute per 10%. The violation markers printed in the log name mostly nets
that the repair created (``net7519``, ``net7551``, ``net7556``) and a few
port nets (``wb_slot_data[143]``). The original route of run 11 took
1 h 20 min on 8 threads.

.. code-block:: text

   Completing 20% with 0 violations.
   elapsed time = 00:04:16, memory = 12202.21 (MB).
   Completing 30% with 685549 violations.
   elapsed time = 00:06:18, memory = 14550.29 (MB).

What failed or went unchecked
-----------------------------

* No ``6_eco.odb`` was written, so there are no extracted figures after the
  ECO and the zero-violation check was never reached. The cause of the
  violations in the 0th iteration was not found. Joining the supplies
  before routing did not change the count. New cells over existing wires of
  other nets and the renamed clock nets are still to be ruled out, and the
  DRC report of an iteration (``-drc_report_iter_step``) would show where
  the violations are.
* A route that redraws the whole die costs about as much as the route stage
  itself, so the stage needs an incremental detailed route before it can run
  in the flow. DRT-1231 was not seen.
* ``drt::detailed_route_num_drvs`` is assumed to return the count of the
  last ``detailed_route`` and has not been seen to do so.
* Setup repair cloned the response head clock gate
  (``u_head_gate.u_icg_clone1``). Its effect on the clock skew was not
  checked. ``-skip_gate_cloning`` would keep the clock gates as built.
* This stage reads hold at ff as 3.0 ps on run 11's routed database, where
  sign-off found -16.4 ps (``desc_in[122]`` to ``u_desc_pipe/desc_out[122]``).
  The difference was not looked into.
* ``flow/fabric/eco.tcl`` was changed the same way but was not run.

Second attempt: the stage on station run 15's routed database
-------------------------------------------------------------

The stage was run again, with 4 threads, on a copy of station run 15's
``6_route.odb`` in a scratch build folder, with the master padding of
``flow/station/padding.tcl`` left out (run 15 was placed without it, so
``check_placement`` stopped on 444 cells whose neighbours sit in their
padding, DPL-0011 and DPL-0033).

The cause of the 685,549 violations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first attempt extracted the routed database in the session that then
routed the edits. ``extract_parasitics`` reorders every wire of the block
(``odb::orderWires``), and that rewrite is reported not to keep the geometry
(OpenROAD issue 11471, "extract_parasitics corrupts the routing it
measures", 0 to 599 DRC violations on a clean routed block). The stage now
takes its SPEF from an extraction stage of its own
(``flow/station/eco_extract.tcl``, ``build/rsf_station/reports/eco_before.spef``),
which writes no database, and extracts in its own session only after
``6_eco.odb`` is written. With that change the detailed route of the edits
started at 2,006 violations at 30% of the 0th iteration, where the first
attempt had 685,549.

Three more changes came from this run:

* The incremental global route of the cleared nets counts the routed nets'
  wires as blockages and ended with 149 gcell overflows on M2 to M4 after 50
  iterations for 882 nets (GRT-0116). It now runs with
  ``-allow_congestion`` and leaves the overflow to the detailed router.
* The detailed route stopped in its second iteration with
  ``[ERROR DRT-1231] Pin u_scoreboard/count\[7\]\[1\]$_SDFFCE_PN0P_/SI
  does not have access point``. The stage now clears the wires of every net
  of the named cell and routes again, at most four times
  (``detailed_route_clearing_pins`` in ``flow/routed.tcl``). One retry
  (five nets, one of them the leaf clock net ``clknet_leaf_81_clk``) got past
  it.
* Slew and capacitance are repaired first (``repair_design``, 38 nets, 20
  buffers), clock gates are not cloned (``-skip_gate_cloning``), and the
  cells within 0.5 um of the route's last markers (23 cells, from
  ``route_drc_final.rpt``, which the route stage now writes) get two more
  free sites at each side and are legalized with the new cells.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Timing (ps)
     - Extracted, before
     - After slew repair
     - After setup repair
     - After hold repair
   * - Setup WNS at ss
     - -178.9
     - -178.9
     - -57.9
     - -57.9
   * - Setup TNS at ss
     - -2,685.3
     - -2,665.0
     - -205.6
     - -327.9
   * - Hold WNS at ss
     - 2.0
     - 2.0
     - 2.0
     - 10.1
   * - Hold WNS at ff
     - -30.7
     - -30.7
     - -30.7
     - 8.0

The extracted figures before the edits equal sign-off's for run 15 (setup
-178.9 ps at SS, hold -30.7 ps at FF). The repair figures have the changed
nets on placement estimates. Setup repair left 8 endpoints, led by the
response head clock gate's enable (``u_head_gate.u_icg/ENA``). Hold repair
inserted 243 hold buffers, most on scan paths into ``u_scoreboard``.
The edits were 295 new cells, 86 resized and 13 moved; 585 routed nets lost
their wires.

The route did not converge. The detailed router's violations by iteration
were 7,127 and 786, then DRT-1231; after the retry 7,956, 1,592, 1,451,
1,134, 1,007, 941 and then 883 to 792 from the 10th to the 38th iteration.
The 792 markers lay in the scoreboard's routing hot spot, 318 of them in the
20 x 10 um window at x = 80 to 100 um, y = 60 to 70 um, where run 15's own
route had left its last markers. The reroute of the 484 nets named at them
(clock nets and port nets among them) rose to 8,817 violations in its first
iteration and 1,617 in its third, and the run was stopped there, 107
minutes after it started. No ``6_eco.odb`` was written, so there are no extracted figures
after the ECO.

What this leaves
~~~~~~~~~~~~~~~~

The stage now repairs on sign-off's parasitics and routes its edits, but in
the scoreboard's hot spot the router cannot place the hold buffers that the
scan paths there need on top of a finished route. The hold misses there come
from the clock: the scoreboard's gated clock nets reach their flops later on
their routes than at the tree stage. The stage is therefore not in the
default flow (``make STATION_ECO=1`` selects it). Not tried: a reroute of the
whole block from the new guides, which the closing notes report at about 20
minutes on a smaller block and which took 104 minutes for run 15's own
route; and keeping the repair out of the hot spot.

Third attempt: the stage on station run 16's routed database
------------------------------------------------------------

Run with 8 threads on a copy of run 16's ``6_route.odb`` (102 router
markers) in a scratch build folder, with the master padding in place, since
run 16 was placed with it.

.. code-block:: text

   timing eco_before: setup ss WNS -77.3 ps, TNS -3954.7 ps, hold ss WNS 11.3 ps, TNS 0.0 ps, hold ff WNS -7.5 ps, TNS -58.3 ps
   timing eco_design_repair: setup ss WNS -77.3 ps, TNS -3937.9 ps, hold ss WNS 11.3 ps, TNS 0.0 ps, hold ff WNS -15.5 ps, TNS -99.3 ps
   timing eco_setup_repair: setup ss WNS -69.9 ps, TNS -541.5 ps, hold ss WNS 11.3 ps, TNS 0.0 ps, hold ff WNS -15.5 ps, TNS -99.3 ps
   timing eco_hold_repair: setup ss WNS -69.9 ps, TNS -541.5 ps, hold ss WNS 11.3 ps, TNS 0.0 ps, hold ff WNS 8.0 ps, TNS 0.0 ps
   eco edits: 194 cells added, 96 resized, 58 moved, 639 routed nets cleared

The extracted figures before the edits agree with sign-off's for run 16
(setup -77.6 ps, hold -7.5 ps at FF) to 0.3 ps. The cells within 0.5 um of
the 102 markers were 115. The route stopped once with DRT-1231
(``u_scoreboard/count[62][2]/SE``), and after the retry the violations by
iteration were 13,661, 5,741, 5,357, 4,764 and 4,595. The run was stopped
there, about 25 minutes into the route, to give its threads to the top's
ECO: at that pace it would not have reached run 16's own 102 markers. The
worst setup path that the repair leaves, ``eng_rsp_ready`` into the head
clock gate (-69.9 ps on estimates), is not one that sizing or buffering
reaches.

Fourth attempt: why the rerouted nets came out slow (station run 19)
--------------------------------------------------------------------

On run 18 the stage routed its edits clean but setup came out at -304.9 ps
extracted. We ran the stage as committed once more, at 4 threads, on a copy
of run 19's ``6_route.odb`` in a scratch folder, and it reproduced run 18's
first try exactly (98 cells added, 107 resized, 437 nets cleared, -62.3 ps on
estimates, -304.9 ps extracted after the route, worst path from
``wb_in_data[1]`` through the hold buffer ``hold11662``). Comparing the net
capacitance in the SPEF before and after the edits, the largest growths were
nets that the stage had cleared: new buffer nets of up to 55.6 fF, and
``u_response_queue/queue_push_data[85]`` from 19.3 to 41.2 fF.

``net11662`` has two pins, ``hold11662/Y`` at (112.3, 55.9) um and
``hold8602/A`` at (86.5, 52.4) um, 29.3 um apart. Its route runs from the
driver south on M5 and M3 to y = 0.7 um at the station's south edge, west
along M2, and north again to the load, about 150 um of wire with 4.6 kohm
(22.1 fF), so the HB2xp67 takes 251.6 ps. The stage's global route had
made that detour. It runs on a database where every other net keeps its
wires, which it counts as blockages, and on top of that it derates the
layers by the adjustments of the global route stage (24.6% to 29.2% of the
tracks), so the area between the pins reads as full.

A probe with the adjustments set to zero for the stage's global route only
(a copy of the script, same database) cut the edits' global wire length from
25,938 um to 17,852 um with no overflow (30 gcells over before), but the
detailed route then stayed at 48 violations from its eighth iteration on,
where the committed stage goes to 0. The probe was killed by the kernel for
memory at that point, while the station's route and both sign-off runs were
running beside it, so it has no extracted figures. The stage stays out of
the flow. The next thing to try is the incremental global route that the
closing notes describe for ECOs (``global_route -start_incremental`` before
the edits and ``-end_incremental`` after them), which keeps the full routing
demand of the untouched nets instead of their wires as blockages.

Fifth attempt: zero adjustments on station run 21
-------------------------------------------------

The zero-adjustment probe ran again, alone beside the top's sign-off, on a
copy of station run 21's ``6_route.odb`` (the flow at this commit; run 21
reproduced run 20's route and sign-off) in a scratch folder, at the stage's
pinned 8 threads. Run 21's route had left 5 markers, so the stage padded 15
scoreboard cells around them.

.. code-block:: text

   timing eco_before: setup ss WNS -45.3 ps, TNS -2649.6 ps, hold ss WNS 21.5 ps, hold ff WNS 1.2 ps
   timing eco_design_repair: setup ss WNS -45.3 ps, TNS -2492.6 ps, hold ff WNS -25.8 ps
   timing eco_setup_repair: setup ss WNS -26.6 ps, TNS -76.7 ps, hold ff WNS -25.8 ps
   timing eco_hold_repair: setup ss WNS -26.6 ps, TNS -76.7 ps, hold ff WNS 8.0 ps
   eco edits: 126 cells added, 112 resized, 8 moved, 519 routed nets cleared
   [INFO GRT-0018] Total wirelength: 18809 um
   eco route: DRT-1231 at u_scoreboard/g_group\[15\].ctx\[3\]\[5\]$_DFFE_PP_/SE, attempt 1; ...
   eco route: 0 violations after the first route

The global route of the 645 nets had no overflow, and the detailed route
went from 6,579 violations to 0 in 22 iterations, so the 5 scoreboard
markers were gone as well. The kernel then killed the session for memory
while it extracted the result (the top's sign-off and ``make checks`` ran
beside it), after ``6_eco.odb`` was written. A separate session extracted
that database and timed it with the station's SDC:

.. code-block:: text

   eco after: setup ss WNS -88.7 ps TNS -1927.8 ps, hold ss 21.7, hold ff 3.1

The worst path is ``desc_in[247]`` into ``u_desc_pipe/desc_out[247]``. On
it, the stage's electrical repair put a wire buffer (``wire11428``, BUFx3
SLVT), after which hold at FF read -25.8 ps (whether on this path was not
read), and its hold repair added ``hold11498`` (HB2xp67) ahead of the
tree stage's hold buffer ``hold8668``. Extracted, the two delay cells take
119.2 and 155.1 ps at SS. Both repairs judged the path on placement estimates of the
changed nets. The next worst paths are the bypass count into the response
head registers (-68.3 ps) and ``eng_req_data[143]`` (-48.3 ps).

So with zero adjustments the stage routes clean and removes the route's
markers, but its repair, on estimates, leaves setup worse than the routed
database it started from. The stage stays out of the flow. Not tried: the
electrical repair kept off the port paths that hold binds, or a second
repair round on the extracted result of the first.

Sixth attempt: zero adjustments, no electrical repair (station run 21)
---------------------------------------------------------------------

The same probe without the stage's electrical repair, so that no wire
buffer lands on a port path, on a fresh copy of run 21's database at 8
threads:

.. code-block:: text

   timing eco_setup_repair: setup ss WNS -26.6 ps, TNS -76.7 ps, hold ss WNS 7.7 ps, hold ff WNS -17.3 ps
   timing eco_hold_repair: setup ss WNS -26.6 ps, TNS -76.7 ps, hold ss WNS 21.5 ps, hold ff WNS 8.0 ps
   eco edits: 105 cells added, 103 resized, 8 moved, 495 routed nets cleared
   eco route: 0 violations after the first route
   timing eco_after: setup ss WNS -95.1 ps, TNS -4575.2 ps, hold ss WNS 21.8 ps, hold ff WNS 6.7 ps

The route was clean again after 28 iterations, and the extracted setup
worse again: the worst path now runs from the bypass count
``u_response_queue/u_eb_bypass/count[1]`` into the response head register
``head_data[151]``, through four BUFx6f gain buffers whose stages read 91.2,
73.6, 110.9 and 137.0 ps extracted. Setup repair had sized cells on that
path, so their nets were cleared and routed again. Here too the repair's
figures (-26.6 ps) came from placement estimates of the changed nets, and
the extracted ones are 68.5 ps worse; the nets' new routes were not
measured against their old ones. The stage stays out of the flow.

Seventh and eighth attempts: the markers alone (station run 21)
---------------------------------------------------------------

Two probes on fresh copies of run 21's ``6_route.odb`` at 7 threads each,
side by side, both with the stage's global route at zero layer adjustments.
The seventh padded the 15 cells at the route's 5 markers and rerouted their
nets with no timing repair at all; the eighth did the same after a setup
repair limited to Vt swaps (``-sequence "vt_swap"``).

.. code-block:: text

   seventh: eco edits: 0 cells added, 0 resized, 0 swapped in place, 8 moved, 39 routed nets cleared
   seventh: timing eco_after: setup ss WNS -164.0 ps, TNS -4982.8 ps, hold ss WNS 21.5 ps, hold ff WNS 1.6 ps
   eighth:  timing eco_setup_repair: setup ss WNS -38.4 ps, TNS -85.4 ps, hold ss WNS 7.7 ps, hold ff WNS -17.3 ps
   eighth:  eco edits: 0 cells added, 21 resized, 92 swapped in place, 8 moved, 84 routed nets cleared
   eighth:  timing eco_after: setup ss WNS -189.9 ps, TNS -3084.2 ps, hold ss WNS 21.6 ps, hold ff WNS 1.4 ps

Both routes ended clean, so the markers can be routed away, but the nets
that are drawn again in the scoreboard's hot spot come out far slower. On
the seventh probe the worst path, ``u_wb_lane/slot_data[141]`` into the
clock gate ``u_response_queue/u_wb_bypass/g_entry[1].u_gate.u_icg``, runs
through two of the padded cells, whose stages read 164.0 ps
(``u_scoreboard/_18258_``, OR3x1) and 153.3 ps (``u_scoreboard/_18323_``,
OA222x2) extracted. Rerouting in the hot spot is therefore left out of the
stage, and the markers stay as the route drew them.

Ninth attempt: Vt swaps that keep every wire (in the flow from station run 22)
------------------------------------------------------------------------------

A swap between the kit's Vt flavours of one cell keeps the cell's size and
pin shapes, so the cell keeps its place and every net keeps its wires; the
extracted parasitics that the repair reads then stay those of the result,
and no net has to be routed again. The stage (``flow/station/eco.tcl``) was
rewritten around that:

* ``repair_timing -setup -sequence "vt_swap" -skip_pin_swap
  -skip_gate_cloning -skip_last_gasp`` on the extracted database, still on
  placement estimates of the nets at each swapped cell, since the repair
  stopped with a segmentation fault when run on the routed database as it
  is. The estimates read faster than the extracted nets (round one: TNS
  -174.8 ps on estimates, -509.5 ps once the SPEF was read again), so the
  repair runs three rounds and reads the SPEF again after each.
* A guard. The same swaps without one took hold at FF from +1.2 to
  -17.3 ps (worst path ``desc_in[247]`` into ``u_desc_pipe/desc_out[247]``).
  ``set_dont_touch`` on the guarded cells did not stop the Vt swap move, so
  after each round every guarded cell that was swapped is put back on its
  own master. The guard holds the cells on every path with under 25 ps of
  hold slack at SS or FF (6,333 cells) and every cell that drives a clock
  net (316: clock buffers and gates). Cells swapped to a master of another
  footprint (9 in each round) are put back too. With both put back, hold
  stayed at +1.2 ps; which of the two had cost the hold was not isolated.
* A register pass. The repair does not swap registers, and the flow keeps
  them on RVT. Each register that still ends a failing path is offered its
  LVT and SLVT flavours of the same footprint, and a swap stays only if its
  endpoint gains, every path that it launches or ends keeps 5 ps of hold
  slack at SS and FF, and no met setup check from it fails.
* The stage stops if any cell changed footprint or place, and it writes the
  database with its wires untouched.

The probe on a copy of run 21's routed database at 8 threads:

.. code-block:: text

   timing eco_before: setup ss WNS -45.3 ps, TNS -2649.6 ps, hold ss WNS 21.5 ps, hold ff WNS 1.2 ps
   timing eco_setup_repair_3_extracted: setup ss WNS -39.0 ps, TNS -351.9 ps, hold ss WNS 21.5 ps, hold ff WNS 1.2 ps
   eco registers: u_engine_if/port_legal$_SDFF_PN0_ SDFHx1_ASAP7_75t_R -> SDFHx1_ASAP7_75t_SL, setup slack -39.0 -> -23.9 ps
   eco edits: 124 cells swapped in place, no net rerouted
   timing eco_after: setup ss WNS -27.3 ps, TNS -336.8 ps, hold ss WNS 21.5 ps, hold ff WNS 1.2 ps

The extraction made after the database was written gives the same figures
as the session's last reading, so the stage's figures are extracted ones.
What it leaves, worst first: ``wb_in_data[82]`` into
``u_wb_lane/slot_data[82]`` (-27.3 ps, a logic-free lane input whose cells
the guard holds), ``eng_rsp_ready`` into the response head clock gate
(-27.0 ps; clock gates are guarded), the lane output
``u_eb_lane/out_data[52]`` to its port (-23.9 ps) and ``eng_req_data[142]``
into ``port_legal`` (-23.9 ps, after its register went to SLVT). The
route's 5 markers stay. The stage is in the default flow from station run
22 (``make STATION_ECO=`` takes the routed database as before).

Tenth attempt: the markers rerouted on their own guides (in the flow from station run 23)
----------------------------------------------------------------------------------------

The seventh and eighth probes routed the nets at the markers clean, but
their stage's global route drew new guides for them around the hot spot.
A routed database keeps each net's guide from the global route stage, so
this probe gave the detailed router those instead: on a copy of station run
22's ``6_eco.odb`` at 6 threads it padded the same 15 cells, legalized them
(8 moved), cleared the 39 nets that touch them and ran ``detailed_route``
with no global route. All 39 nets still held their guides.

.. code-block:: text

   probe guides: 39 of 39 unrouted nets keep their stored guides
   violations by iteration: 596, 281, 274, 223, 223, 191, 191, 182, 177, 163, 114, 93, 44, 32, 32, 32, ... 0
   probe route: 0 violations
   probe timing: setup ss -27.3 ps TNS -334.0, hold ss 21.5, hold ff 1.2

The route ended clean and the extracted timing equals the ECO's (setup
-27.3 ps, hold +21.5 ps at SS and +1.2 ps at FF). A first run of the same
probe was stopped at the 16th iteration with 32 violations (about 33
minutes); the second ran to the end in about 46 minutes.

This is a stage of its own after the ECO (``flow/station/markers.tcl``,
``6_markers.odb``, 6 threads pinned), so that its input is the ECO's written
database. It keeps its result only if the route is clean and the extracted
setup and hold are no worse than the ECO's, and otherwise writes the ECO's
database under its name and says so.
