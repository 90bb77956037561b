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
