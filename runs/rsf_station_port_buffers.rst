Station port buffers and the optimism of the station's Liberty views
======================================================================

``make check-model`` finds the station's Liberty views up to 206.8 ps
optimistic for setup at SS against flat timing (station run 18 with fabric
run 12, and again on the release runs 19 and 13). This record traces that
miss to its cause on the release databases (``/var/cache`` copies of
station run 19 and fabric run 13), and records two placement probes that
tried to remove the cause. Neither went into the flow.

The worst pin
-------------

The worst pin is ``u_station_s3/eb_out_data[52]`` into the east end
station's ``ccw_slot_data[52]_reg``. The two reports of ``make
check-model`` at SS (slack 411.0 ps over the Liberty, 204.2 ps flat) differ
in two lines:

.. code-block:: text

   over the Liberty
   540.7  706.6 ^ u_station_s3/eb_out_data[52] (rsf_station)
    23.3  729.9 ^ u_end_east.ccw_slot_data[52]_reg/D (SDFHx1_ASAP7_75t_R)
   -53.8 1140.9   library setup time

   flat
    26.8  558.1 ^ u_station_s3/output1581/Y (BUFx10_ASAP7_75t_SL)
   283.0  841.1 ^ u_end_east.ccw_slot_data[52]_reg/D (SDFHx1_ASAP7_75t_R)
  -149.4 1045.3   library setup time

Flat, the port buffer's output reaches the end station's register 283 ps
later, with an 850 ps transition at the D pin (read in a separate sta
session over the same netlists and SPEF), so the register also wants
149.4 ps of setup instead of 53.8 ps.

The port buffer ``output1581`` stands at (12.42, 14.85) um in the routed
station, and the pin ``eb_out_data[52]`` at (137.24, 78.24) um on the east
edge: 187.8 um apart, Manhattan. Its net in the station's SPEF carries
38.2 fF over 148 resistors that add up to 7,654 ohm; the top's net from the
pin to the register adds 25.9 fF and 1,452 ohm. The Liberty model lumps the
station side into its arc and gives the top a transition at the pin that
does not show the 7.7 kohm behind it.

How far the port buffers stand from their pins
----------------------------------------------

Every station port except ``clk`` and ``scan_en`` has a port buffer
(``buffer_ports`` ahead of global placement). A port net with one cell pin
is a port buffer's net; the distance is Manhattan, from the pin's centre to
the buffer's centre.

.. list-table::
   :header-rows: 1

   * - Database
     - Port nets
     - Mean
     - Over 20 um
     - Worst
   * - Station run 19, placement (``4_place.odb``)
     - 1,526
     - 96.4 um
     - 1,473
     - 196.2 um, ``eb_out_data[55]``
   * - Station run 19, final (``6_final.odb``)
     - 1,534
     - 75.5 um
     - 1,277
     - 196.1 um, ``eb_out_data[55]``

The global placer places each port buffer on its two-pin nets between the
pin and the register, and it pulled most of them to the register. Most
of the eastbound lane's 160 output registers sit in the west half (x from
6.3 to 123.0 um, median 42.1 um, on run 19's final database), so the
east-edge lane outputs carry the longest wires behind their pins.

The optimism follows that distance on outputs. Over all 12,192 buffered
station pins of ``make check-model`` at SS on runs 19 and 13, with the
distances of run 19's final database (setup difference: the Liberty's slack
less the flat slack, positive when the model is optimistic):

.. list-table::
   :header-rows: 1

   * - Distance
     - Outputs
     - Mean difference
     - Largest
     - Inputs
     - Mean difference
   * - 0 to 20 um
     - 184
     - -2.7 ps
     - 8.4 ps
     - 1,856
     - 57.0 ps
   * - 20 to 50 um
     - 440
     - -2.6 ps
     - 14.5 ps
     - 2,168
     - 33.9 ps
   * - 50 to 100 um
     - 2,088
     - 13.7 ps
     - 66.2 ps
     - 1,616
     - 10.2 ps
   * - 100 to 150 um
     - 2,224
     - 39.9 ps
     - 164.4 ps
     - 136
     - -18.0 ps
   * - 150 to 250 um
     - 1,200
     - 71.9 ps
     - 206.8 ps
     - 280
     - -13.1 ps

The input rows do not follow the input's own distance. A hop from one
station to the next, or to an end station, shows at both of its pins, and
the inputs with the largest differences are those of the lane and
descriptor hops (``eb_in_data`` 48.9 ps, ``desc_in`` 41.7 ps on average),
whose driving station's output buffer stands far from its pin. The engine
ports, which end at the top's own ports, read within 10 ps on average
(``eng_rsp_data`` 1.0 ps at a mean distance of 92.2 um), since the top
buffers them next to the station's pin and the load behind the station's
wire stays small.

The same wires explain the station's own output setup miss: its worst
output path is ``u_eb_lane/out_data[52]`` to ``eb_out_data[52]``, the net
above.

Probes: port buffers at their pins
----------------------------------

Four probes copied ``flow/station/place.tcl`` into a scratch folder, ran
from run 19's power grid (``3_pdn.odb``, the same content as run 21's), and
then ran the committed tree and global route stages at 4 threads. Each
buffer was put on the row nearest its pin, inside the core, and set
``PLACED``, so that repair and the detailed placer treat it as any other
cell.

* A, every port buffer (1,512) at its pin, held ``FIRM`` through global
  placement.
* B, only the output buffers (759) at their pins, held ``FIRM`` through
  global placement.
* C, only the output buffers, moved to their pins after global placement,
  so that the placer put every other cell as in run 21.
* D, as C, and with each output buffer its driving chain, the inverters or
  buffers and the register that feed it, each with a single load, moved to
  the buffer's place after global placement (2,232 cells, 742 of them
  registers), so that the wire across the station falls ahead of the lane
  register.

Run 21, the reference column, is the flow at this commit; its placement is
run 19's database, byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21
     - A
     - B
     - C
     - D
   * - Port buffers after placement: mean, worst
     - 96.4 um, 196.2 um
     - 2.9 um, 9.0 um
     - 54.0 um, 154.1 um (inputs only left far)
     - 44.7 um, 184.7 um (inputs only left far)
     - 46.8 um, 184.7 um (inputs only left far)
   * - Placement: setup WNS / TNS, hold WNS
     - -1.1 / -1.6, -53.3 ps
     - -0.8 / -1.7, -54.6 ps
     - -0.4 / -0.4, -45.5 ps
     - -1.4 / -3.7, -53.3 ps
     - -0.9 / -8.3, -43.6 ps
   * - Cells after placement
     - 25,986
     - 26,363
     - 25,983
     - 26,465
     - 26,201
   * - Tree stage: setup WNS / TNS, hold WNS
     - -4.4 / -5.4, -13.3 ps
     - -45.7 / -820.7, -21.8 ps
     - -26.3 / -29.1, -8.4 ps
     - +4.1 / 0.0, +9.9 ps
     - +1.4 / 0.0, +9.3 ps
   * - Hold buffers after the tree stage
     - 2,693
     - 3,485
     - 2,528
     - 2,439
     - 2,145
   * - Global route
     - no overflow after 15 extra iterations; setup -104.3 ps before repair, -25.8 ps after
     - setup -249.2 ps (TNS -41,552 ps) before repair; repair stopped with GRT-0183
     - overflow left after 71 extra iterations; the router dropped the clock root's
       non-default rule (GRT-0273), ran 100 more and stopped with GRT-0116 (congestion),
       166 overflowing gcell edges (98 on M2, 61 on M4), 400,003 um of wire
       against 379,464 um
     - no overflow after 15 extra iterations, 385,514 um of wire; setup -188.0 ps before
       repair, -37.3 ps (TNS -428.0 ps) after, hold +10.0 ps, 30,382 cells
     - as B: GRT-0273 after 71 extra iterations, GRT-0116 after 100 more; 186 overflowing
       edges (77 on M2, 93 on M4), 430,274 um of wire

In A, a descriptor input now reaches its pipeline register over a few
microns from the buffer at the pin, so hold repair at the tree stage put
four HB2 delay cells on each such path (``desc_in[252]`` to
``u_desc_pipe/desc_out[252]``: 356 ps of data path at SS, -45.7 ps of
setup). The wire between the pin and a far buffer had given that delay
before. Global route then started 145 ps further from closure than run 21
(``u_config/position[1]`` and the descriptor ports led), and the repair
stopped on ``[ERROR GRT-0183] Net u_request_queue/u_queue/net12349: heap
underflow during 3D maze routing``.

B kept the input buffers where the placer put them, and the tree stage
came within 22 ps of run 21. Global route, however, could not remove its
overflow, which stayed on the horizontal layers M2 and M4. Its congestion
report (``congestion.rpt``) lists 160 gcells, 157 of them horizontal, and
158 of them lie between x = 65 and 80 um, the middle of the station: not at
the edges but at the cut that every east-west net crosses. Moving a buffer
along its own net does not change how many nets cross that cut, but the
placement of the rest changed with it (global placement ran with the
buffers held); the congestion map was not drawn, and why the cut routed in
run 21 and not here was not traced.

C routes like run 21, but ends global route 11.5 ps further from closure.
Its worst paths are now the lane outputs inside the station
(``u_eb_lane/out_data[53]`` to ``eb_out_data[53]``, -37.3 ps, against
-17.9 ps for the worst lane output of run 21, ``eb_out_data[60]``): the wire across the station
now lies ahead of the port buffer and is driven by the lane's own cells and
the repeaters that repair added, where before the port buffer, sized up to
BUFx10 beside the register, drove it; either way it counts inside the
about 275 ps that the lane output budget (540 ps outside, 25 ps of
uncertainty) leaves the station. C was not routed in detail, so the top
was not timed over it.

D passes the tree stage with positive slack and 548 fewer hold buffers than
run 21, though a port register (``u_eb_lane/slot_data[98]``) ends 71.9 ps
after the mean clock arrival, where sign-off allows 42 ps. Global route
fails like B, and here the congestion report
places the overflow at the east edge: 104 of its 135 gcells lie between
x = 120 and 137.5 um, where the eastbound lane's output registers, their
inverters and their buffers now stand together beside the pins.

Outcome
-------

The flow is unchanged. The cause of the Liberty views' optimism is the
distance between the station's output buffers and their pins, with a wire
of up to 7.7 kohm behind the pin that the model does not show the top. A fix
has to keep hold on the short input paths (A fails there) and let the
middle cut route with the output buffers beside the pins (B fails there).
Moving the output buffers after global placement (C) keeps the route, but
leaves the wire across the station in the lane outputs' 275 ps. Moving the
lane output registers to their pins as well (D) puts the crossing ahead of
the register and passes the tree stage, but packs the east edge until it
does not route. A fifth probe, E (below), spread the lane registers over a
band along their edge. A station outline with room at the lane edges was not
tried. The ``model_check`` and station ``output_setup`` rows of
``signoff/pending`` carry this cause.

Probe E: lane registers in a band along their edge
---------------------------------------------------

Probe E ran on station run 24's power grid (``3_pdn.odb``) with a copy of
``flow/station/place.tcl`` that, right after global placement, moves each
lane port's chain (its port buffer, the inverters or buffers with a single
load between them, and the lane register) towards the port's edge, and then
ran the committed tree and global route stages, all at 4 threads. The
register of each chain goes 3 to 20.5 um inside the edge, in eight columns
2.5 um apart taken in turn along the pins, and the chain's other cells stand
between it and the pin, at the pin's height. E1 moves the lane outputs
(``eb_out_*``, ``wb_out_*``: 334 chains, 1,336 cells), E2 the lane inputs as
well (654 chains, 1,976 cells; 14 input ports that reach their register
through logic stay), and E3 the lane inputs alone (320 chains, 640 cells). ``runs/probes/lane_band/run.sh`` repeats both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24
     - E1
     - E2
     - E3
   * - Placement: setup WNS / TNS, hold WNS
     - -1.1 / -1.6, -53.3 ps
     - -0.8 / -3.6, -53.3 ps
     - -0.6 / -2.3, -53.7 ps
     - -1.2 / -4.1, -53.9 ps
   * - Tree stage: setup WNS / TNS, hold WNS
     - -4.4 / -5.4, -13.3 ps
     - +4.1 / 0.0, +9.2 ps
     - -12.7 / -12.7, +10.0 ps
     - +1.1 / 0.0, +9.6 ps
   * - Port registers at SS, furthest from the mean
     - +28.9 ps
     - +37.4 ps
     - +32.9 ps
     - +31.9 ps
   * - Hold buffers after the tree stage
     - 2,693
     - 2,710
     - 2,959
     - 3,111
   * - Global route: overflow, wire
     - none, 379,464 um
     - none, 379,846 um
     - none, 384,933 um
     - none, 382,339 um
   * - Global route: setup before repair, after repair, hold
     - -104.3, -25.8 ps (TNS -150.0 ps), +10.0 ps
     - -178.5, -82.5 ps (TNS -4,175.2 ps), +10.0 ps
     - -173.5, -84.0 ps (TNS -4,560.9 ps), +10.0 ps
     - -118.3, -24.7 ps (TNS -79.5 ps), +6.1 ps

Both routed without overflow, unlike D, and no lane output port is among
E1's 40 worst paths after repair. They now lead with the lane registers
themselves: ``u_engine_if/accept_data[154]`` to ``u_wb_lane/out_data[115]``
(-82.5 ps) runs through the request queue's selection logic and the lane's
insertion select, whose buffer tree fans out to 160 output registers, and
ends on 26 fF of wire into a register now at the west edge (65.6 ps of wire,
197 ps transition at its D pin), with the launching register's clock 87 ps
later than the capturing one's (284.2 against 196.7 ps). The wire across
the station moved from the lane output's budget into the insertion path,
which has no room for it. E2 adds the input side and its worst path moves
to the response queue's head (``stored_none`` to ``head_data[19]``,
-84.0 ps). Neither was routed in detail.

E3 ends the global route stage 1.1 ps closer to closure than run 24, with
half its TNS, and its worst paths are the eastbound lane outputs
(``u_eb_lane/out_data[57]`` to its port, -24.7 ps), which run 24 also
misses; no lane input and no path from ``eng_rsp_ready`` is among its 20
worst (``eng_rsp_ready`` +5.4 ps), where run 24 ended sign-off with
``wb_in_data[82]`` at -27.5 ps and ``eng_rsp_ready`` at -27.2 ps. Its hold
at the end of the stage is +6.1 ps on estimates, against +10.0 ps. The
station's placement stage does E3's move from commit ``246ff12``
(``flow/station/lane_inputs.tcl``), and station run 25 is the first built
with it. Its global route stage gave E3's figures line for line, detailed
routing left no marker, and sign-off read setup -26.0 ps on 2 endpoints (30.3
ps in all, both descriptor inputs) against run 24's -27.5 ps on 31 (275.6 ps),
output setup -17.0 ps on 4 endpoints against -23.7 ps on 7, and hold +0.5 ps
at FF (``runs/rsf_station_25_signoff.txt``). The clock slew misses at TT rose
from 77 to 107 pins and the views' optimism from 175.9 to 204.4 ps, which
were not traced.

Probe G: a transition bound on the outputs
------------------------------------------

A copy of the global route stage with ``set_max_transition 100
[all_outputs]`` after the SDC, run on run 24's tree database at 6 threads,
ended the stage with run 24's figures and cell count line for line
(-25.8 ps, TNS -150.0 ps, 29,962 cells): on the stage's estimates no output
reached the bound, so the repair changed nothing. It was not taken further.
