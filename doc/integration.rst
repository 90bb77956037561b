=======================
Cistern-RSF integration
=======================

The chip places ``rsf_fabric`` as one hard block of 632.448 x 201.960 um, with
the engine clusters to its north and south and the coprocessors to its west
and east. The block holds eight ``rsf_station`` partitions in two rows of four
(n0 to n3 placed R0, s0 to s3 placed MX), the two end stations, the reset
registers and the clock H-tree. It has one clock, ``clk``, at 840 ps in the
functional mode (``func``) and 10 ns in scan shift (``shift``).

Port behaviour, the configuration registers and the reset sequence are given
in the Cistern-RSF interface specification. The derivation of every budget
below is in the Cistern-RSF specification, Timing budgets. The fabric is not
signed off yet, and the open items are listed at the end.


Views
=====

Each view is built with ``make`` from the repository root and lands under
``build/``. The station is built first, because the top's floorplan, final
GDS and views read the station's.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 17 29 16 38

   * - View
     - Files
     - Target
     - How it was checked
   * - Station layout
     - ``build/rsf_station/6_final.gds``, with ``6_final.def`` and
       ``6_final.odb``
     - ``rsf_station-final``
     - In the sign-off of station run 19, DRC passes; LVS finds 1 shorted
       pair and the routing check 1 router marker, an M2 short in the
       scoreboard window above the macro row (x = 91.06 um, y = 68.16 um).
   * - Fabric layout, with the stations' layout merged in
     - ``build/rsf_fabric/6_final.gds``, with ``6_final.def`` and
       ``6_final.odb``
     - ``rsf_fabric-final``
     - LVS (every item), DRC (on the windows that sign-off samples) and the
       routing check pass in the sign-off of fabric run 13. The stations are
       traced to their pins and not checked inside there.
   * - Station abstract
     - ``build/rsf_station/views/rsf_station.lef``
     - ``rsf_station-views``
     - Pins and supply straps as drawn, with every obstruction widened to the
       whole outline. It agrees with the routed station's layout in the
       macros check of fabric run 13.
   * - Station Liberty at SS, TT and FF
     - ``build/rsf_station/views/rsf_station_ss.lib``, ``_tt.lib``,
       ``_ff.lib``
     - ``rsf_station-views``
     - Written from the routed database and its SPEF, one corner a session,
       in ``func`` with the clock propagated. Its pins agree with the
       abstract (fabric run 13, macros check), and the top's sign-off is timed
       over it. Against flat timing it is up to 206.8 ps optimistic for setup
       at SS at the station edges (``make check-model`` on station run 19 and
       fabric run 13), so it is no bound there.
   * - Station netlist
     - ``build/rsf_station/views/rsf_station.v``
     - ``rsf_station-views``
     - Equivalence (6 of 6 items) and the testbench on the final netlist
       (22 of 22 runs) pass in the sign-off of station run 19. Fill and tap
       cells are left out.
   * - Fabric netlist
     - ``build/rsf_fabric/views/rsf_fabric.v``
     - ``rsf_fabric-views``
     - Every equivalence and testbench item passes in the sign-off of fabric
       run 13. The database is the top's routed ECO (``6_eco.odb``). The stations are instances of ``rsf_station``.
   * - Station SPEF at SS, TT and FF
     - ``build/rsf_station/views/rsf_station_ss.spef``, ``_tt.spef``,
       ``_ff.spef``
     - ``rsf_station-views``
     - Every loaded net has parasitics at each corner (station run 19).
   * - Fabric SPEF at SS, TT and FF
     - ``build/rsf_fabric/views/rsf_fabric_ss.spef``, ``_tt.spef``,
       ``_ff.spef``
     - ``rsf_fabric-views``
     - The top level only, with the stations as blocks. Every loaded net has
       parasitics (fabric run 13).
   * - Station SDC, both modes
     - ``build/rsf_station/views/rsf_station.func.sdc``,
       ``rsf_station.shift.sdc``
     - ``rsf_station-views``
     - Copies of the sign-off constraints. The sdc check passes in both
       modes at three corners (station run 19).
   * - Fabric SDC, both modes
     - ``build/rsf_fabric/views/rsf_fabric.func.sdc``,
       ``rsf_fabric.shift.sdc``
     - ``rsf_fabric-views``
     - Copies of the sign-off constraints, checked as for the station
       (fabric run 13).
   * - Fabric timing reports
     - ``build/rsf_fabric/views/setup_ss.rpt``, ``hold_ss.rpt`` and the same
       for TT and FF
     - ``rsf_fabric-views``
     - The worst 20 paths a group at each corner, over the station's Liberty.
   * - Fabric bump points
     - ``build/rsf_fabric/reports/bumps.toml``
     - ``rsf_fabric-pdn``
     - The power sources of the top's IR check.
   * - Station feed points
     - ``signoff/rsf_station.feeds.toml``
     - ``station-feeds``
     - The M5-M6 vias that the top lands on a station, the power sources of
       the station's IR check. See Supply.

The Liberty files are written without a driving cell on ``clk``, because
``write_timing_model`` would otherwise add the driver's delay to every arc.
Each corner has its own session, since with several corners loaded every
model takes the slow corner's clock-to-output and hides hold at the top. The
kit has one set of extraction rules, so the three SPEF files of a level hold
the same parasitics and differ only in name.

Both SDC files of each level source the sign-off tool's helper
(``/opt/signoff/sdc.tcl``) and call ``at_mean_arrival clk``, which counts every
budget from the mean clock arrival at the level's own registers. A chip flow
without that helper must set the same reference itself, from the arrivals
given under Clock.

The flow writes no LEF or Liberty of the fabric itself. The chip times the
fabric flat from its netlist and SPEF with the stations' Liberty, or makes
its own abstract. ``make rsf_station-abstract`` also writes a LEF and SS and
FF Liberty from the placed station under ``build/rsf_station/abstract/``. They
serve the top's floorplan and carry no clock tree, so they are not for
hand-off.

The RTL is listed in ``design.json`` (top ``rsf_fabric``). Simulation needs
the behavioural register-file model ``tb/models/fakeregfile_128x64.sv`` and
the kit's sequential cell models for the clock gates.

The checks above are those of station run 19 and fabric run 13, which
``make signoff`` built from a clean checkout of commit ``e310f77``. The
station's views come from its detailed route (``6_route.odb``), since its
routed ECO is not in the flow, and the fabric's from its routed ECO
(``6_eco.odb``). From station run 22 on, the flow builds the station's views
from its routed ECO as well (``6_eco.odb``), a setup repair by Vt swaps that
keeps every cell's place and every wire, and from fabric run 21 on the
fabric's views come from the fanout round after its routed ECO
(``6_eco_fanout.odb``); the checks in this section were not run again on
those views.


Pins
====

Pins sit on the die edge they face, on M5 on the north and south edges and on
M4 on the west and east edges. Every fabric port that is wired to a single
station pin is placed level with that pin, so the engine, descriptor and
station scan ports line up with the stations behind them. The fabric's pins
are 0.024 x 0.192 um and at least two tracks apart.

.. list-table:: ``rsf_fabric`` pins
   :header-rows: 1
   :widths: 10 8 62 20

   * - Edge
     - Layer
     - Ports, in order
     - Pins
   * - North
     - M5
     - West to east, ``eng0_*`` to ``eng3_*`` above n0 to n3, each group in
       the station's order below. ``clk`` at the middle of the edge, between
       ``eng1_*`` and ``eng2_*``.
     - 1,325
   * - South
     - M5
     - West to east, ``eng4_*`` to ``eng7_*`` below s0 to s3, in the same
       order.
     - 1,324
   * - West
     - M4
     - ``desc_s_in`` level with s0's ``desc_in`` and ``desc_n_in`` level
       with n0's, bit 0 nearest the centre line in both rows, with
       ``scan_in[15:8]`` and ``scan_in[7:0]`` at the stations' own scan pins.
       ``cop_w_*``, ``rst_n``, ``scan_en`` and ``scan_in[19:16]`` fill the
       middle of the edge in name order.
     - 858
   * - East
     - M4
     - ``desc_s_out``, ``desc_n_out`` and ``scan_out[15:0]`` level with the
       pins of s3 and n3, as on the west edge. ``cop_e_*`` and
       ``scan_out[19:16]`` fill the middle.
     - 856
   * - Supply
     - M9
     - ``VDD`` and ``VSS``, on the M9 straps under the bumps.
     -

In fabric run 6 the descriptor pins ran from y = 36.9 to 61.7 um (south row)
and 143.2 to 168.0 um (north row), and the ``cop_w_*`` pins from 61.8 to
170.1 um. Those positions were not read again from fabric run 9.

The station's own pins are given in its own orientation. In the south row
the station is mirrored about the X axis, so its north edge faces the
fabric's south edge and its west and east pins run north to south.

.. list-table:: ``rsf_station`` pins
   :header-rows: 1
   :widths: 10 8 62 20

   * - Edge
     - Layer
     - Ports, in order
     - Pins
   * - North
     - M5
     - West to east, ``eng_req_ready``, ``eng_req_valid``,
       ``eng_req_data[0]`` to ``[159]``, ``eng_rsp_ready``,
       ``eng_rsp_valid``, ``eng_rsp_data[0]`` to ``[159]``,
       ``eng_wake_valid``, ``eng_wake_ctx[0]`` to ``[5]``. Each pin is on a
       free M5 track, its centre at least 0.112 um from any strap, and the
       pins are spread evenly over the edge.
     - 331
   * - West
     - M4
     - South to north, above the register files and their halo (y = 37.3 to
       88.1 um): ``desc_in[0]`` to ``[255]``, then ``wb_out`` and ``eb_in``,
       each as ``data[0]`` to ``[159]``, ``rsv_id[0]`` to ``[3]``, ``rsv``,
       ``cls``, ``valid``. ``scan_in[k]`` sits in the middle of the k-th
       eighth of the edge, and ``rst_n`` and ``scan_en`` in the middle.
     - 600
   * - East
     - M4
     - ``desc_out``, ``wb_in`` and ``eb_out``, each level with its west
       partner, and ``scan_out[k]`` level with ``scan_in[k]``.
     - 598
   * - Centre
     - M5
     - ``clk``, 0.024 x 0.48 um at the station's centre, midway between two
       strap pairs.
     - 1
   * - Supply
     - M5
     - ``VDD`` and ``VSS``, the station's M5 straps. See Supply.
     -

Every east pin shares its y with its west partner, so each lane and
descriptor hop between neighbours is a straight M4 wire across the 10.8 um
channel. The station's pdn stage moves the engine pins onto their tracks after
drawing its grid, because the top continues each station strap column up
through its port strip between the engine wires. The fabric's engine pins
therefore lie between those continued columns as well.

Every output of both blocks comes from a register, and there is no
combinational path from an input to an output.


Timing at the ports
===================

The fabric's budgets count from the mean clock arrival at the top's own
registers at each corner. A maximum input delay is the time after that mean
arrival at which the chip delivers the bit, and a maximum output delay is the
time before the next mean arrival at which the chip needs it. The drivers are
taken as ``BUFx4_ASAP7_75t_R`` and the loads as 5 fF.

.. list-table:: ``rsf_fabric`` budgets
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - ``func`` max / min (ps)
     - ``shift`` max / min (ps)
   * - ``eng*``
     - 336 / 0
     - 4,000 / 0
   * - ``cop*``
     - 420 / 0
     - 4,000 / 0
   * - ``desc*``
     - 378 / 0
     - 4,000 / 0
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 420 / 0
     - 4,000 / 0

Both modes set ``scan_en`` by case analysis, to 0 in ``func`` and to 1 in
``shift``. The setup uncertainty is 25 ps, the hold uncertainty 8 ps and the
OCV derate 5% early and late on cells and nets, with 10% on the register
files.

In the sign-off of fabric run 13, the outputs missed setup at SS by up to
2.8 ps, on ``scan_out[8]`` (from ``u_station_s3/scan_out[0]``), 2 of 2,208
output endpoints. Setup at FF and hold at SS, TT and FF were met on every
output.

Each station owns the hold on every lane and descriptor hop into it. Its
``eb_in_*``, ``wb_in_*`` and ``desc_in`` inputs carry a minimum input delay of
-60 ps, which covers a neighbour whose clock leads by up to 20 ps of tap
spread and 40 ps of OCV, and the sending station owes only a minimum output
delay of 0. A chip that places stations itself must keep the clocks of
neighbouring stations within that 60 ps, or add the missing hold at the
receiving pin. The station's full budget table, with the slack that each side
used at sign-off, is in the Cistern-RSF specification, Station port budgets.


Clock
=====

``clk`` enters on M5 at the middle of the fabric's north edge. A root buffer in
the port strip drives an H-tree on M6 and M7, with a buffer at the fabric
centre, at the centres of the two halves and in the channel between each
station pair (all SLVT ``BUFx16f``), which ends on each station's ``clk`` pin. The top's own
flops, most of them in the end-station columns, hang on register trees fed
from the H-tree and balanced to the stations' internal latency. There is one
clock domain.

.. list-table:: Clock arrivals after the fabric's ``clk`` port
   :header-rows: 1
   :widths: 40 36 24

   * - Quantity
     - Measured
     - Run
   * - Station taps (each station's ``clk`` pin)
     - 164.9 to 166.4 ps at SS, 117.2 to 118.3 ps at FF, extracted, both
       levels routed
     - fabric run 13 with station run 19, flat check
   * - Spread over the eight taps
     - 1.5 ps at SS and 1.1 ps at FF, against 20 ps
     - fabric run 13 with station run 19, flat check
   * - Mean at the top's registers, from which the fabric's budgets count
     - 384.0 ps at SS, 294.3 ps at TT, 243.5 ps at FF
     - fabric run 13, views
   * - Latest flop of both levels
     - 513.9 ps at SS and 344.0 ps at FF, against 595 ps
     - fabric run 13 with station run 19, flat check
   * - Skew over every flop of both levels
     - 132.0 ps at SS and 113.0 ps at FF, against 100 ps (both missed)
     - fabric run 13 with station run 19, flat check
   * - Skew between the stations on either side of the centre
     - n1 to n2 130.1 ps, s1 to s2 130.3 ps at SS; 111.9 and 112.0 ps at FF
     - fabric run 13 with station run 19, flat check

The chip treats ``clk`` as the pin of a block with its own clock tree. Its
clock must reach the pin early by the mean arrival above, so that the
fabric's registers see the edge when the chip's own registers do.

Inside a station the clock runs from the tap through the station's own tree.
The mean arrival from which the station's budgets count is 223.3 ps after
its ``clk`` pin at SS, 160.8 ps at TT and 125.8 ps at FF in the views of
station run 19. On placement estimates the taps came at 224.7 to 226.3 ps at
SS (fabric run 10, clock tree), and the top's registers were balanced to
that. The skew miss comes from inside the stations. Within each station the
flat check spreads the flops over about 130 ps at SS (n1: 382.4 to 512.0 ps),
where the station's tree stage put them within 71.6 ps on placement
estimates. The latest flops of both levels are in the stations' scoreboards
(``u_station_s1/u_scoreboard/g_group[9].ctx[6][3]`` at 513.9 ps at SS), whose
gated clock nets read about 60 ps later on their routes than at the
station's tree stage, and the earliest are station port registers near
382 ps (``u_station_n3/u_scoreboard/tag_valid[73]``). The tree stage
estimates clock wires as M5, which a gated leaf net with its via stacks to
every flop does not bear out (``runs/rsf_station_clock_estimates.rst``).


Reset
=====

``rst_n`` is synchronous and active low, and it is timed as an ordinary input
with the 420 ps budget, so the chip drives it from a register on ``clk``. The
top registers it in ten flops (``u_reset_pipe_n0`` to ``u_reset_pipe_s3``,
``u_reset_pipe_west`` and ``u_reset_pipe_east``), each placed beside its node,
and every station and end station registers it once more. All ten sample
``rst_n`` on the same edge, so every node enters and leaves reset together.
One rising edge with ``rst_n`` low is a full reset. No flop in the fabric has
an asynchronous reset.

.. list-table:: Reset sequence at the fabric's ports
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Event
   * - R
     - ``rst_n`` is first sampled low.
   * - R+1
     - Every node's reset register is asserted. From the next cycle every
       valid and ready output of the engine and coprocessor ports is low.
   * - R+2
     - Every lane register holds an empty slot, with the two response-only
       slots of each ring in the end stations' output registers. Queues,
       bypass buffers and scoreboards are empty, positions are unset,
       generations 0, thresholds 40 and direction tables 0, and both end
       stations are disabled. Every packet in the fabric is lost.
   * - X
     - ``rst_n`` is first sampled high.
   * - X+1
     - Every reset register is released. In the next cycle ``cop_w_rsp_ready``
       and ``cop_e_rsp_ready`` are high, every ``eng<i>_req_ready`` is low
       until its station is configured, and both ``cop_*_req_valid`` are low
       until their end station is enabled.
   * - X+2
     - The first transfer can take place, a configuration packet offered at
       ``cop_w_rsp`` in the cycle after X+1.

After the reset, software configures every station through ``cop_w_rsp`` with
its node id as position, a generation that differs from the one used before,
its threshold and its direction table (normally ``0x0001``). It then enables
the west end at hop 0 and the east end at hop 5. An engine's first request
transfers once ``eng<i>_req_ready`` rises, after its station's position write
has taken effect.

Engines treat every request outstanding at the reset as lost. Responses to
that work are discarded by a disabled end station, or later at the take by
their old generation. The descriptor buses are not reset and keep running.
Their outputs are unknown until four cycles of known inputs have passed.


Supply
======

The fabric's supply pins are on M9 only. It is fed from a bump array over the
block with one bump of each rail every 40 um in both directions, the VSS bumps
20 um east of the VDD bumps, in rows from y = 20 um. The top's pdn stage writes
the bump points, and the top's IR check takes its sources there.

.. list-table:: Top power grid
   :header-rows: 1
   :widths: 12 28 60

   * - Layer
     - Straps
     - Where
   * - M9
     - 1.6 um, one of each rail every 8 um
     - Over the whole block; every fifth strap of each rail lies under a
       bump column.
   * - M8
     - 1.6 um, one of each rail every 5.6 um
     - Over the whole block.
   * - M7
     - 0.544 um pairs every 10.8 um
     - Over the whole block.
   * - M6
     - 0.288 um pairs every 5.4 um
     - Over the whole block, but kept off the 2.66 um at each station's
       north and south edges and 1 um around each station's ``clk`` pin.
   * - M5
     - 0.12 um pairs every 5.4 um, and each station's strap columns
     - The pairs in the channels and end-station columns. The station
       columns go on through the port strips above and below the stations.
   * - M1, M2
     - Rails on every row
     - The top's own rows.

A station's supply pins are its M5 straps, which run north to south over the
station's core. There is a pair of 0.12 um straps every 4.32 um and a pair of
0.504 um straps over each register file, whose six macros draw their current
through M5 alone. The wide pairs run the core's full height, but they reach
down to the rails only over the macros: above the macro row they carry no
via stack, so that M3 and M4 stay free for signals there.

The level above a station must land an M5-M6 via stack on every station M5
strap wherever one of its M6 straps of the same rail crosses it. The top does
this with its M6 pairs every 5.4 um. It keeps M6 off within 2.66 um of a
station's north and south edges, where the station's straps end and its pin
wires run, because a via array on a strap end there reached onto the
station's signal wires. ``make station-feeds`` reads the top's grid and writes
these via points, in the station's coordinates, as the sources of the
station's IR check. This is an integration requirement. A chip that lands
fewer via stacks on a station, or lands them further apart, does not get the
station's IR figure and must repeat the station's IR analysis with its own
via points.

The static IR drop may be at most 3% a rail at 0.7 V, split between the two
levels as given in the Cistern-RSF specification, Power. The station, fed
at the via points above, meets its 0.8% with 0.52% (3.6 mV) in the sign-off
of station run 25.
Sign-off reads the top at 4.32% on VDD and 4.13% on VSS (fabric run 18),
worst at n1's own supply node, because its analysis draws each station's
current at the middle of the station's supply straps. With each station's
current shared over the points where the top lands on its straps, the same
analysis reads 1.77% and 1.56% (``make check-top_ir`` on fabric run 18;
``runs/rsf_fabric_ir_landing.rst`` traces the difference on run 17). All these figures take 3 mW for
each register file and are estimates.


Scan
====

The fabric has 20 scan chains and shifts at up to 100 MHz with ``scan_en``
high. ``scan_en`` is also the test enable of every clock gate, so every flop
is clocked in shift. The scan flop is ``SDFHx1_ASAP7_75t_R``, which has only
an inverting output, so every stage inverts. A chain's output is its input
delayed by the chain's length and inverted when that length is odd.

Inside a station, the flop nearest each ``scan_out[k]`` pin is set aside
as chain k's last flop, since the scan outputs are timed outputs in the
functional mode too; the other flops are cut into eight horizontal bands of
equal count, band k from the south for chain k, and each band is chained
west to east from ``scan_in[k]`` to that last flop and ``scan_out[k]``,
which has a port buffer at its pin. Before station run 26 chain 0 ended at
the east end of its band, 122 um from its pin, which missed the top's output
budget at ``scan_out[8]`` by 3.0 ps in fabric run 18. In the
fabric, chains 0 to 7 run through n0 to n3 and chains 8 to 15 through s0 to s3,
using chain k mod 8 of each station. Chains 16 to 19 hold the top's own flops.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 26 22 18 34

   * - Chains
     - Flops
     - Output
     - Run
   * - Station, even
     - 538
     - as shifted in
     - station run 19 (4,308 flops)
   * - Station, odd
     - 539
     - inverted
     - station run 19
   * - Fabric 0 to 15, even
     - 2,152 (4 x 538)
     - as shifted in
     - fabric run 13
   * - Fabric 0 to 15, odd
     - 2,156 (4 x 539)
     - as shifted in
     - fabric run 13
   * - Fabric 16 and 18
     - 997
     - inverted
     - fabric run 13 (3,990 top flops)
   * - Fabric 17 and 19
     - 998
     - as shifted in
     - fabric run 13

The lengths change whenever a level's flop count does. ``make check-scan_shift``
traces every chain of the netlist for its length and polarity and shifts a
pattern through it. It found 0 bits wrong on the station's 8 chains (station
run 19) and the fabric's 20 chains with the station netlists inside (fabric
run 13). This is a logic simulation without delays.

``scan_en`` is not timed as a signal, since both modes hold it constant. The
chip must change it only while ``clk`` is stopped or allow it several cycles
to settle. At the top it reaches every SE pin through a buffer tree within
the 0.32 ns slew limit (fabric run 13). Inside the station, 22 of the 95
slew overs at SS are clock gates' SE pins, on the gates of
``u_engine_if/u_errors`` and the response queue, worst 0.351 ns against
0.32 ns (station run 19, the sign-off's slew report). In ``shift`` the
station met hold at SS, TT and FF (station run 19), and so did the top
(fabric run 13). The scan hops between neighbouring stations keep a minimum
input delay of 0, and their hold across the boundary is checked only in the
flat check, which times ``func``.


Register file
=============

Each station has six ``fakeregfile_128x64`` macros. The kit gives the macro a
Liberty at the typical corner only, so the flow derates its timing by 10% and
takes 3 mW for each macro in power and IR. Every figure that rests on the
macro, its paths, the power and the IR drop, is an estimate. The kit has no
layout for the macro, so its cells are empty in both GDS files, and the chip
must supply the macro's layout when it streams out.


Open items
==========

Neither level is signed off. The station of run 19 misses setup by
72.9 ps at SS on ``eng_rsp_ready`` into the response head clock gate, misses
hold by 0.3 ps at FF on one lane input, and keeps 1 router marker, an M2
short. The fabric of run 13 misses setup on the engine response inputs into
the stations (55.2 ps) and on its outputs (2.8 ps), misses skew and IR drop
(4.30%) as above, and cannot pass while the station is open. Each miss stands with its cause in the sign-off
pending list, and the Cistern-RSF README, Targets and results, gives the
measured figures.
