rsf_fabric run 4: H-tree, register trees and routing
====================================================

Run 4 takes the placed top of run 3 through the clock stage, global and
detailed routing. The routed station's views did not exist yet, and the
placed abstract gives the station's ``clk`` pin 1.19 pF (its unbuffered
clock net) and no internal latency, which made the first H-tree reach the
stations 2.8 ns after the port. Run 4 therefore times the stations with a
stand-in written from the station's clock-tree database
(``build/rsf_station/5_cts.odb``) by ``write_timing_model``, one corner a
session, into ``build/rsf_fabric/station_cts/``: 1.59 fF on ``clk``, and a
clock tree path of 177.9 to 257.7 ps at SS and 93.2 to 154.6 ps at FF. The
stages were run by hand with ``FABRIC_STATION_DIR`` pointing there. Every
figure below rests on that stand-in and is an estimate until the station's
final views replace it.

Clock stage
-----------

``flow/fabric/cts.tcl`` finds the eight stations and their ``clk`` pins by
query, sorts them into rows and pairs, and puts a BUFx16f at each node of the
H-tree: the fabric centre, the centres of the two halves, and the channel
between the stations of each pair at the height of their clock pins.

.. code-block:: text

   H-tree: clock_tree_centre at (315.6, 80.3) um drives clock_tree_east clock_tree_west
   H-tree: clock_tree_west at (167.3, 80.3) um drives clock_tree_west_south clock_tree_west_north
   H-tree: clock_tree_west_north at (167.3, 121.8) um drives u_station_n1 u_station_n0
   ...

The top's own flops got three register trees from ``clock_tree_synthesis
-clk_nets``: one for each end-station column, rooted at the column's centre
and fed from the H-tree's half node on its side, and one for the seven reset
registers between the columns, fed from the port. Each tree is then delayed
by BUFx4 stages at its root until its mean arrival comes within 15 ps of the
stations' flops (tap plus the midpoint of the Liberty clock tree path).

Three tries were needed:

- One tree over all the top's flops, rooted at the centre, spread them from
  447 to 833 ps at SS. The builder balanced the two columns, 600 um apart,
  poorly.
- Trees per column with the clock gates hung on leaves or on the nets above
  them spread the west column from 512 to 620 ps, because gates that found
  no room on a near net went to a far one. Hold repair then met 2,317
  endpoints at up to -101 ps and could not close them.
- With the gates left to the tree builder as ordinary sinks (each clone
  drives at most 16 flops directly), the columns spread 53 and 36 ps.

.. code-block:: text

   clock ss: taps 325.5 to 327.2 ps (spread 1.7 ps), top registers 505.8 to 585.4 ps, mean 547.6 ps over 3990
   clock ss, top only with stations from their Liberty: insertion 585.4 ps, skew 82.0 ps
   clock ff: taps 203.6 to 205.2 ps (spread 1.6 ps), top registers 301.1 to 351.5 ps, mean 330.7 ps over 3990
   clock ff, top only with stations from their Liberty: insertion 359.8 ps, skew 63.0 ps

These are placement estimates with the kit's clock wire on M5, from the
top's own STA and the station's Liberty. The project's flat check of the
clock tree needs the routed station's netlist and SPEF, and was not run.

Repair and routing
------------------

The repair after the tree stopped once at ``stop_unless_supplies_connected``:
the tree buffers are ``dont_touch``, and ``global_connect`` passes over such
instances, so their supply pins were loose. The repair script now runs
``global_connect`` before it marks them.

Global routing had no overflow (8.7% of the resources used, 333,076 um of
wire). The H-tree nets then get their own route guides, straight runs on M6
and M7 through the tree's points with via stacks down to the pins:

.. code-block:: text

   H-tree guides: 8 nets, clk M7, clock_tree_centre M6, clock_tree_west M6, ...

Two kinds of miss remained at global route:

- Engine inputs at SS, up to -26.4 ps (``eng3_req_data[140]`` into
  ``u_station_n3``). The port buffer and its wire take 27 ps, and the
  station's view asks for the bit 190 ps before its tap edge, which is more
  than the 336 ps budget plus our own 40 ps leave.
- Hold into the end stations' response queues from the coprocessor inputs,
  up to -48.3 ps at SS and -35.9 ps at FF. The inputs count from a reset
  register near the mean, and the gated queue entries see the clock 60 ps
  later. Hold repair inserted almost no buffers there (RSZ-0064).

Detailed routing on M1 to M7 (``-bottom_routing_layer`` is refused by this
OpenROAD, DRT-0509, so the layers come from ``set_routing_layers``) took
30 minutes on six threads for its first pass and left 9,229 markers, most of
them on M2 to M5:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    543      0    280      0     53      0     32      0
   Metal Spacing        1      0    163      0    270      0    135      0     34      0     14      0      1
   Short                0      1    450     22    288      8    555      5    652      7     68      0      4
   eolKeepOut           0      0   1623      0    289      0    374      0    261      0      6      0      3
   Total wire length = 293099 um.

The later passes were still running when this record was written, so the
routed database, fill, GDS and the extracted views do not exist yet.

==========================  ==============  ==============  ==============
figure                      clock stage     global route    detailed route
==========================  ==============  ==============  ==============
setup WNS / TNS (ss)        -42.5 / -1188   -26.4 / -601    not extracted
hold WNS / TNS (ss)         -38.1 / -286    -48.3 / -535    not extracted
setup WNS / TNS (ff)        +35.3 / 0       +79.3 / 0       not extracted
hold WNS / TNS (ff)         -19.7 / -163    -35.9 / -439    not extracted
overflow                                    0
router markers                                              9,229 (pass 1)
standard cells              17,531          17,646
cell area                   2807.2 um2      2819.1 um2
hold buffers                563, 2.0%
SLVT share                  2.8%            2.9%
==========================  ==============  ==============  ==============

Slack in ps. Not checked: extracted timing, the flat clock figures, the GDS
(the station has none yet), and every sign-off check beyond the bench.

Next
----

The hold misses at the coprocessor inputs come from the gated entries' late
clock against a reference register near the mean. Hold repair with
``-allow_setup_violations``, or the gate clones one tree level higher with a
bounded distance to their net, are the next things to try. The engine-input
setup miss needs the station's routed view before it is judged.
