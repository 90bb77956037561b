Fabric run 26: the select trees kept and a later clock for the select endpoints
===============================================================================

Fabric run 25 (RTL of ``0c843c7``, flow of ``42fe6e3``, over station run 32's
views) read -40.9 ps at SS after its routed ECO and -73.6 ps after the fanout
round, where run 23 read -23.4 and -28.3 ps. Run 26 is run 25's ECO database
through a new fanout round, finished with station run 33's GDS and signed off
over station run 33's views. This record gives the cause as traced and the
change.

Cause, as traced
----------------

Every figure is at SS, from OpenROAD sessions with one corner loaded, on run
25's databases and their SPEF.

=================================  ==========  ==============  =============
database                           WNS (ps)    TNS (ps)        endpoints < 0
=================================  ==========  ==============  =============
detailed route, extracted          -52.8       -3,620.5        262
ECO, both rounds                   -40.9       -3,124.7        244
fanout round                       -73.6       -13,862.7       593
=================================  ==========  ==============  =============

The worst paths run from ``cop_w_req_ready`` through its repeater tree into
the select gate (an AO21x2) in front of a lane output register. Placement put
the select gate beside its data sources and the register beside the station
pin that it drives, 125.6 um away on ``u_end_west.ccw_out_data[89]``, so the
gate drives 66.5 ps of wire into D at a 252 ps slew (74.7 ps of setup time).
AO21x2 is the kit's largest AO21, so no repair can size it up. At placement
the path read +0.9 ps with ideal clocks. About 41 ps of the step to the
clock tree is the 5% derate on some 390 ps of clock: the budget's reference
register launches late (412.7 ps) and the lane register captures early
(372.1 ps), with no common-path credit on a port path. The east end's
registers sit the same way, 63 to 67 um from their gates at the median.

The fanout round then split eight select tree nets of 25 to 91 loads. Its
electrical repair used 25 HB delay cells as fanout buffers (two HB3xp67 in
series read -310.5 ps on estimates), and its setup repair, to mend that, put
two buffers right behind each port buffer (``rebuffer6416`` and
``rebuffer6410`` on the west, ``rebuffer6419`` and ``rebuffer6413`` on the
east), which are on all 40 worst paths. On ``ccw_out_data[89]`` the round
cost 33.3 ps. A replay of its repairs on the ECO's database reproduced the
log (-310.5 and -76.4 ps on estimates), and either keeping the HB cells
barred or keeping the select trees out of the electrical repair gave -45.6
and -46.2 ps instead.

Run 23's databases are gone. Its worst path was on the east end
(``east_cw_data[92]``, -27.4 ps at sign-off), which reads +9.5 ps on run 25,
while run 25's west end misses from the tree stage on. We infer, and did not
measure, that the two runs differ in where placement put the west end's
select gates. The RTL between them differs in the shaping module only.

The change
----------

The fanout round (``flow/fabric/eco_fanout.tcl``) now keeps the select trees
out of its electrical repair, keeps the HB cells barred until the hold
repair, and after its setup repair gives a later clock to the select
endpoints that still miss. Each such lane output register or request-queue
clock gate hangs, in groups of at most eight by place, on a BUFx2 between its
leaf net and its clock pin. The lane registers' outgoing paths had at least
+191 ps (west) and +208 ps (east) of setup slack, and the delayed clock gates'
flops +79.3 ps. A scan input of a delayed flop that an undelayed cell drives
gets an HB1xp67, since shift mode times that pin and the functional hold
repair does not see it. Placing the registers beside their select gates and
building the select trees as clustered trees at placement gave +9.0 ps on
estimates in a trial on the ECO's database, but that needs the top laid out
again from placement, which was not run.

Runs of the round
-----------------

The round ran four times on run 25's ECO database (8 threads), the last of
which is fabric run 26. The first two choices of sinks were made on the
round's own placement estimates and read the select paths 20 ps or more
better than their extraction, so the later ones choose on the ECO's
extraction before any repair.

=======================================  =====================  ============  ==============
sinks given a later clock                 after setup repair     extracted     hold at FF
                                          (estimates)            (round)       (round)
=======================================  =====================  ============  ==============
select endpoints under 0 after the        -6.4 ps                -19.8 ps      +7.5 ps
setup repair, one BUFx2 a group (217      (TNS -104.2)           (unchosen
endpoints, 613 flops)                                            east lanes)
under 20 ps on the extraction, head       -15.4 ps (stopped)     not routed    not routed
gates among them (549)
the same without the head gates, one      -15.4 ps (stopped)     not routed    not routed
BUFx2 a group (528, 26 ps at SS)
the same, two BUFx2 where a group         -6.1 ps                -5.7 ps       -0.3 ps on 2
misses by over 15 ps (528 endpoints,      (TNS -44.6)            (TNS -40.9)   endpoints
184 delay buffers, 1,653 flops; run 26)
=======================================  =====================  ============  ==============

Run 26's round added 1,426 cells (184 delay buffers, 643 scan-input hold
cells and the hold repair's cells) and routed 1,078 nets with no violation
left. Its worst path in the round's session is ``eng2_rsp_ready`` into
``u_station_n2`` (-5.7 ps), which the round does not change, and the select
paths read +5.9 ps or better.

The views (``write_views.tcl``, one corner a session) read -25.8 ps at SS
on the same database and SPEF. The SDC counts every port budget from the
mean clock arrival at the top's registers, and the 1,653 delayed flops, about
45 ps later each, took that mean from the round's reference to 408.2 ps. The
round reads the SDC before it inserts the delay buffers, so it kept the old
reference. With the later mean the engine response inputs into the stations
lose about 20 ps (-25.8 to -24.5 ps on the eight of them), and the paths
from ``cop_*_req_ready`` read -14.2 ps at worst (into
``u_end_west.u_response_queue.ready_reg``), since a later mean is a later
launch for every input.
A later clock on this many of the top's registers therefore pays for itself
only in part, and the fix that needs no skew is the one the trial points to:
each lane register beside its select gate and clustered select trees, built
at placement.

Results
-------

Sign-off with ``--record`` over station run 33's views ends ``SIGNOFF FAIL``,
20 passed (``runs/rsf_fabric_26_signoff.txt``):

==============================  =======================  ============================
figure                          fabric run 23            fabric run 26
==============================  =======================  ============================
setup at SS                     -27.4 ps, 100 endpoints  -25.8 ps, 126 endpoints
setup TNS at SS                 -923.5 ps                -734.1 ps
worst setup path                ``cop_e_req_ready`` into  ``eng2_rsp_ready`` into
                                ``east_cw_data[92]``      ``u_station_n2``
hold                            passes                   passes (+3.5 ps)
port registers' clock window    passes                   60.7 ps at SS against 42 ps,
                                                         185 of 2,332 registers
cells, cell area                24,296, 3,569.0 um2      25,372, 3,655.1 um2
flat setup at SS (make checks)  -67.1 ps                 -61.7 ps
flat hold at FF                 +0.5 ps                  -2.3 ps
flat skew at SS                 115.1 ps                 131.4 ps
M1 to M3 gaps in the final GDS  not measured             0
==============================  =======================  ============================

The later clock moved the lane output registers, which are port registers of
``cop_*_req_ready``, up to 60.7 ps past the mean clock arrival, where the
window allows 42 ps, and the entry flops behind the delayed gates set the
fabric-wide skew. The round chose each delay by setup slack alone and did
not bound it by the register's place in that window. The flat hold miss is
``cop_w_req_ready`` into ``u_end_west.cw_out_data[126]``, a delayed lane
register: the round's hold repair, on placement estimates, left -0.3 ps at
FF on two such registers. ``make check-metal_spacing`` finds no gap on M1 to
M3 in either final GDS, so the top no longer carries the station's spacing
faults.

So the round improves the setup figure only a little and breaks the port
registers' window, the flat hold at FF and the skew target. The setup loss
of run 25 is traced, and the mend that the trial supports needs the top laid
out again from placement.

Not checked
-----------

* The ECO's two rounds were not run again over station run 33's views; the
  round, the views and sign-off read them.
* The round's choice of delays was not bounded by the port registers'
  window, and no variant with such a bound was run.
* The placement-stage mend (registers beside their select gates, clustered
  select trees) was tried on estimates only, on run 25's ECO database.
* The round's 643 scan-input hold cells are named ``hold_scan`` and do not
  match the pattern that ``make checks`` counts as hold buffers; with them
  the top's hold cells are 3.61% of cell area (2.59% counted).
