Fabric runs 27 and 28: select trees built at placement, and a hold window round
================================================================================

Fabric run 26 read -25.8 ps at SS at sign-off, and the later clock of its
fanout round broke the port registers' clock window, flat hold at FF and
flat skew (``runs/rsf_fabric_26_select_skew.rst``). Its trace pointed at the
cause of the select paths' loss: each lane output register sat at the station
pin that it drives, up to 129 um from the ``cop_*_req_ready`` select gate in
front of it, and the resizer's trees to the select gates grew to 14 levels.
Fabric run 27 is the top laid out again from placement with the mend that the
trace proposed and no later clock; fabric run 28 is run 27 with one more
routed round for hold. Both hold the RTL of ``0c843c7`` and run over station
run 33's views, and both are finished with station run 33's GDS.

The change (commit ``a5f5573``)
-------------------------------

``flow/fabric/select_trees.tcl`` holds three steps, which placement and the
later stages call:

* After global placement and before the scan chains are stitched, each
  register whose D pin a select gate drives alone is put beside that gate:
  648 registers, the four lane output banks of the two end stations, moved
  from a median 72.9 um and at most 133.2 um away. Their outgoing paths to
  the station pins had over 190 ps of setup slack on run 25.
* After the ports are buffered, every buffer inside the two trees is taken
  out (74, the port buffers and inverters stay) and each tree is built again
  bottom up: the loads of a net are cut by place into groups of at most 12,
  each group gets a BUFx12f (SLVT) at its centre, and the new buffers are
  grouped the same way (144 buffers under the 4 roots, 1,348 loads).
* Every later electrical repair (placement, clock tree repair, global route,
  both ECO rounds and the fanout round) runs with the trees' nets and
  repeaters dont_touch; setup and hold repair may still size and buffer
  them. The HB delay cells are barred until each stage's hold repair.

The fanout round gives no later clock any more. Its version of fabric run 26
is kept, outside the flow, under ``runs/probes/fanout_later_clock/``; it
runs at commit ``5ff2406``.

Stages of run 27
----------------

Built from placement on the floorplan and grid of run 25 (the same RTL and
stage inputs; 8 threads, detailed route 6), on station run 33's clock-tree
views up to detailed routing and its final views from the ECO on. Figures
at SS unless named, from the stage logs.

========================================  ==========================  ==========================
stage                                     fabric run 25               fabric run 27
========================================  ==========================  ==========================
placement (ideal clock)                   -15.6 ps, TNS -67.7 ps      -12.9 ps, TNS -52.0 ps
clock tree and repair                     -21.9 ps, TNS -1,836.5 ps   -15.2 ps, TNS -851.4 ps
global route (route estimates)            -90.9 ps, TNS -6,349.5 ps   -86.8 ps, TNS -3,537.5 ps
detailed route                            0 violations                0 violations (42 min)
extracted, before the ECO                 -52.8 ps, TNS -3,618.8 ps   -45.2 ps, TNS -647.0 ps
ECO round 1, extracted                    -45.7 ps, TNS -1,919.7 ps   -4.0 ps, TNS -39.5 ps
ECO round 2, extracted                    -40.9 ps, TNS -3,124.5 ps   -13.7 ps, TNS -267.6 ps
                                          (106 markers left)          (0 markers)
fanout round, extracted                   -73.6 ps, TNS -13,862.5 ps  -4.7 ps, TNS -32.6 ps
hold at FF after the fanout round         +10.3 ps                    +0.4 ps
cells, cell area after the fanout round   24,189, 3,577.7 um2         24,817, 3,633.5 um2
========================================  ==========================  ==========================

At global route the worst paths are the reset registers' and the stations'
input feed-throughs, as on run 25, and no select path is among the 20 worst
before the ECO. The paths that lead before the ECO are the station outputs
``desc_s_out[202]`` and ``desc_n_out[202]`` (-45.2 ps, a BUFx2 port buffer
that the ECO sizes) and, inside the east end station, the class bit
``u_end_east.cw_slot_data[155]`` into the ``east_cw_data`` and
``east_ccw_data`` registers (-14.9 ps), over a chain of small synthesis
buffers with many loads. After the ECO's first round the worst path read
-4.0 ps extracted; its second round added 30 cells, and once routed the
class bit's paths led at -13.7 ps (the first round's worst path was not
kept). The fanout round, which gives every net over 20 loads a buffer (180
buffers in 165 nets) and repairs setup on the extraction, took the worst to
-4.7 ps.

What is left after the fanout round is the eight engine response inputs into
their stations, ``eng0_rsp_ready`` to ``eng7_rsp_ready`` (-3.4 to -4.7 ps).
On ``eng2_rsp_ready`` the top's part is 26.4 ps (the port, a BUFx12f port
buffer 4.2 um from the station pin, and the pin), against a station setup
arc of 186.8 ps: the station's own path from ``eng_rsp_ready`` into its
response head clock gate, which the station's sign-off lists at -15.1 ps. A
probe on run 27's fanout database without the eight port buffers read -0.8
to +0.5 ps on estimates, so no change at the top alone meets these eight.

Sign-off of run 27
------------------

``signoff run`` with ``--record`` over station run 33's views
(``runs/rsf_fabric_27_signoff.txt``) ends ``SIGNOFF FAIL``, 20 passed. The
one failure is the pending row of run 26's port-register window, which
nothing failed under (0 of 2,332 port registers over; 24.0 ps at SS against
42 ps); the row was removed. Setup reads -4.7 ps at SS on 8 endpoints,
32.6 ps in all; hold, electrical, routing, lvs and drc pass; power 588.1 mW.
The flat checks (``make checks`` on station run 33 and fabric run 27) read
setup -62.8 ps at SS through a station edge (run 26: -61.7 ps), skew
115.4 ps at SS (run 26: 131.4 ps, run 23: 115.1 ps), and hold -3.9 ps at FF
(run 26: -2.3 ps, run 23: +0.5 ps), on ``cop_e_rsp_data[157]`` into
``u_end_east.u_response_queue.entry[157]``.

That hold path has 199.6 ps of setup slack, and the ECO's hold repair had
left it at +0.5 ps at FF against its 10 ps margin (RSZ-0064, four entries of
bit 157 and four of bit 158). The flat check counts the port budgets from the
mean clock arrival over both levels' registers, 4.4 ps earlier at FF than the
top's own, so the top's +0.5 ps reads -3.9 ps there.

Run 28: the hold window round
-----------------------------

``flow/fabric/eco_hold.tcl`` reads the fanout round's database and
extraction, gives every register input with under 10 ps of hold slack at any
corner and at least 50 ps of setup slack an HB1xp67 of its own beside the
register, routes the new nets and writes ``6_eco_hold.odb``, from which the
top is finished. On run 27 it found the eight response queue entries above
(hold -2.3 to +3.4 ps, setup 189.5 to 206.4 ps) and no input left for lack of
setup slack.

The round added 8 cells and routed the changed nets with no violation left
(about 33 minutes on 8 threads, extraction included). Extracted in the round's session, setup reads
-4.8 ps at SS and hold +9.5 ps at FF (run 27: -4.7 and +0.4 ps); the views
read -4.9 ps at SS and +9.8 ps at FF.

Sign-off of run 28 (``runs/rsf_fabric_28_signoff.txt``) ends ``SIGNOFF OPEN``, 21 passed.
Setup reads -4.9 ps at SS on the same 8 engine response inputs, 34.1 ps in
all; clocks (port registers 0 of 2,332 over the window), hold, electrical,
routing, lvs and power pass (588.1 mW). The flat checks on station run 33
and fabric run 28 (``runs/rsf_checks_33_28.txt``):

==============================  ================  ================  ================
figure                          fabric run 26     fabric run 27     fabric run 28
==============================  ================  ================  ================
setup at SS, top (sign-off)     -25.8 ps, 126     -4.7 ps, 8        -4.9 ps, 8
port registers' clock window    60.7 ps (fails)   24.0 ps           23.9 ps
flat setup at SS                -61.7 ps          -62.8 ps          -62.8 ps
flat hold at SS                 +6.8 ps           +3.9 ps           +10.2 ps
flat hold at FF                 -2.3 ps           -3.9 ps           +0.5 ps
flat skew at SS                 131.4 ps          115.4 ps          115.4 ps
top cells, cell area            25,372,           24,817,           24,825,
                                3,655.1 um2       3,633.5 um2       3,634.0 um2
SLVT share, top                 8.06%             3.39%             3.39%
make check-top_ir, VDD / VSS    1.98% / 1.84%     1.88% / 1.65%     1.88% / 1.65%
M1 to M3 gaps, final GDS        0                 0                 0
==============================  ================  ================  ================

Flat hold at FF is now met, its worst path inside station s2's scoreboard
(+0.5 ps). Flat setup at SS is the station edge into
``u_station_s2/u_desc_pipe/desc_out[202]``, as since fabric run 19, and the
skew is the station's scoreboard clock against its engine interface, as on
runs 19 to 23; neither is a path of the top's own cells.

Not checked
-----------

* The ECO's guard in ``delay_cells_at_hold_misses`` compared a setup slack
  that it had scaled twice to ps, so it never left an input for lack of
  setup slack; fixed with this change. On runs 27 and 28 that procedure
  added no cell, so their results do not depend on it.
* The select trees' SLVT buffers are counted in the SLVT share (3.39% of the
  top's cells on run 27); their power was not looked at apart.
* The congestion map and the placement picture of the moved registers were
  not compared with run 25's; global route ended without overflow.
* The eight engine response inputs were not traced further into the
  station than its own sign-off row.
