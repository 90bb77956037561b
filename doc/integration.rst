=======================
Cistern-RSF integration
=======================

The chip integrates ``rsf_fabric`` as one hard block of 632.448 x 201.960 um. It
holds eight ``rsf_station`` partitions in two rows, the two end stations, the
reset registers and the clock H-tree, and it is placed like a macro with the
engine clusters to its north and south and the coprocessors to its west and
east. Port behaviour and the configuration registers are given in the
Cistern-RSF interface specification, and the derivation of the budgets below in
the Cistern-RSF specification.


Views
=====

Each level is built with ``make`` from the repository root, and every file lands
under ``build/``. The fabric's flow reads the station's views, so the station
is built first.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 12 26 40 22

   * - Level
     - Target
     - Files
     - State
   * - Station
     - ``rsf_station-abstract``
     - ``build/rsf_station/abstract/rsf_station.lef``,
       ``rsf_station_ss.lib``, ``rsf_station_ff.lib``, from the placed
       database
     - Built. No clock tree and no internal latency, for floorplanning only.
   * - Station
     - ``rsf_station-final``
     - ``build/rsf_station/6_final.gds``, ``6_final.def``, ``6_final.v``
     - Not built.
   * - Station
     - ``rsf_station-views``
     - ``build/rsf_station/views/rsf_station_ss.lib``, ``_tt.lib``,
       ``_ff.lib`` and the SPEF of each corner, ``rsf_station.lef``,
       ``rsf_station.v`` and ``rsf_station.func.sdc``
     - Not built.
   * - Fabric
     - ``rsf_fabric-final``
     - ``build/rsf_fabric/6_final.gds`` with the stations' GDS merged,
       ``6_final.def``, ``6_final.v``
     - Not built.
   * - Fabric
     - ``rsf_fabric-views``
     - ``build/rsf_fabric/views/rsf_fabric_ss.spef``, ``_tt.spef``,
       ``_ff.spef``, ``rsf_fabric.v``, ``rsf_fabric.func.sdc``,
       ``rsf_fabric.shift.sdc``, and setup and hold reports for each corner
     - Not built.

Note that the flow writes no LEF or Liberty model of the fabric itself. At
the chip the fabric is timed flat from its netlist, its SPEF and the stations'
views, or abstracted by the chip's own tools. At present the station
reaches its clock tree and the fabric its global route. Until the routed
station exists, the fabric is timed on a stand-in view of the station
written from the station's clock-tree database
(``build/rsf_fabric/station_cts/``).

The RTL is listed in ``design.json`` (top ``rsf_fabric``). For simulation the
register-file macro needs the behavioural model
``tb/models/fakeregfile_128x64.sv``, and the clock gates need the kit's
sequential cell models.


Ports
=====

Engine ports 0 to 3 are on the north edge and 4 to 7 on the south edge, each
in west-to-east order. Each engine port group serves the station in front of it.

.. list-table:: ``rsf_fabric`` ports
   :header-rows: 1
   :widths: 34 10 14 42

   * - Ports
     - Bits
     - Side
     - Use
   * - ``clk``
     - 1
     - north, middle
     - Clock.
   * - ``rst_n``
     - 1
     - west
     - Synchronous reset, active low.
   * - ``scan_en``, ``scan_in[19:0]``
     - 21
     - west
     - Scan shift enable and chain inputs.
   * - ``scan_out[19:0]``
     - 20
     - east
     - Chain outputs.
   * - ``eng0_*`` to ``eng3_*``
     - 331 each
     - north
     - Request, response and wakeup ports of engines 0 to 3.
   * - ``eng4_*`` to ``eng7_*``
     - 331 each
     - south
     - The same for engines 4 to 7.
   * - ``cop_w_*``
     - 324
     - west
     - West coprocessor request and response ports. Configuration enters
       here.
   * - ``cop_e_*``
     - 324
     - east
     - East coprocessor request and response ports.
   * - ``desc_n_in``, ``desc_s_in``
     - 256 each
     - west
     - Descriptor buses of the two rows.
   * - ``desc_n_out``, ``desc_s_out``
     - 256 each
     - east
     - The same buses, four cycles later.

Every output comes from a register, and there is no combinational path from
an input to an output.


Timing at the ports
===================

The clock is 840 ps in functional operation and 10 ns in scan shift. Every
budget counts from the mean clock arrival at the fabric's own registers, which
are balanced to the stations' flops, and not from the clock pin. The chip's
clock must therefore reach ``clk`` early by the fabric's insertion delay, as
for any block with a clock tree of its own. The limit is 595 ps at the slow
corner, and after the fabric's clock tree the mean was 547.6 ps.

.. list-table:: Port budgets, ``func``
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Input and output max
     - Min
   * - ``eng*``
     - 336 ps
     - 0
   * - ``cop*``
     - 420 ps
     - 0
   * - ``desc*``
     - 378 ps
     - 0
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 420 ps
     - 0

A maximum input delay is the time after the mean arrival at which the chip
delivers the bit, and a maximum output delay is the time before the next mean
arrival at which the chip needs it. The budgets assume a ``BUFx4_ASAP7_75t_R``
driver and a 5 fF load. In ``shift`` every port has 40% of 10 ns and a minimum
of 0. ``scan_en`` is held at 0 by case analysis in ``func``.


Clock
=====

``clk`` enters at the middle of the north edge. The top builds an H-tree on M6
and M7 from the port to the fabric centre, the centres of the two halves, the
channel between each station pair, and each station's ``clk`` pin at the
station centre on M5. Its buffers sit in the channels. The top's own flops,
most of them in the end-station columns, hang on register trees fed from the
H-tree and balanced to the stations' internal latency. There is one clock and
no asynchronous crossing.

.. list-table:: Clock targets, slow corner
   :header-rows: 1
   :widths: 40 20 40

   * - Quantity
     - Limit
     - After the clock tree
   * - Insertion delay
     - 595 ps
     - 585.4 ps at the latest top register
   * - Spread at the eight station taps
     - 20 ps
     - 1.7 ps
   * - Skew over every flop of both levels
     - 100 ps
     - not measured flat yet


Reset
=====

``rst_n`` is synchronous and active low. The top registers it in ten
registers, one beside each node, and every station and end station registers
it once more. All ten sample ``rst_n`` on the same edge, so every node enters
and leaves reset on the same edge. A single edge with ``rst_n`` low is a full
reset, and it drops every packet in the fabric. The descriptor buses are not
reset.

After reset every ``eng<i>_req_ready`` is low and both end stations are
disabled. Software must then:

#. configure every station through ``cop_w_rsp`` with its node id as position,
   a generation that differs from the one used before the reset, its threshold
   and the direction table (normally ``0x0001``),
#. enable both end stations, the west end at hop 0 and the east end at hop 5.

Engines treat every request outstanding at the reset as lost. Responses to
that work are discarded by a disabled end station or, later, by their old
generation.


Power
=====

The fabric's supply pins are on M9 only. It is fed from a bump array over the
block at a 40 um pitch for each rail, with the VSS bumps 20 um east of the VDD
bumps, and the flow writes the bump points to
``build/rsf_fabric/reports/bumps.toml``. M9 has a strap of each rail every
40 um under the bumps and M8 one every 20 um. An M6 and M7 mesh crosses the
stations and lands on their M5 straps.

The static IR drop may be at most 3% per rail at 0.7 V, split as below. The
drops are not measured yet.

.. list-table:: IR budget
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Share
     - Drop
   * - Station
     - 0.8%
     - 5.6 mV
   * - Top
     - 2.2%
     - 15.4 mV


Scan
====

The fabric has 20 scan chains, shifted at up to 100 MHz with ``scan_en`` high.
``scan_en`` is also the test enable of every clock gate, so shift clocks every
flop. Chains 0 to 7 run west to east through n0 to n3 and chains 8 to 15
through s0 to s3, using chain k mod 8 of each station. Chains 16 to 19 hold the
top's own flops. Scan flops have no asynchronous reset.

The scan flop is ``SDFHx1_ASAP7_75t_R``, which has only an inverting output,
so every stage inverts. A chain's output is its input delayed by the chain's
length and inverted when that length is odd. The lengths below are from the
placed databases and change with each placement. ``make check-scan_shift``
traces every chain for its length and polarity and shifts a pattern through
it.

.. list-table:: Chain lengths after placement
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Flops
     - Made of
   * - 0 to 15, even
     - 2,152
     - four station chains of 538
   * - 0 to 15, odd
     - 2,156
     - four station chains of 539
   * - 16 and 18
     - 997
     - the top's flops
   * - 17 and 19
     - 998
     - the top's flops


Register-file macro
===================

Each station has six ``fakeregfile_128x64`` macros. The kit gives the macro a
Liberty at the typical corner only, so the flow derates its timing by 10% and
takes 3 mW for each macro in power and IR. Every figure that rests on the
macro (its paths, power and the IR drop) is an estimate.


Open items
==========

The fabric is not signed off. Each check that cannot pass yet is listed, with
its reason, in ``signoff/pending``, and the project README gives the status
and the measured figures under "Targets and results". The largest open item
is the station's global routing, which overflows across its macro row, so no
routed station exists yet. At the fabric's global route, setup misses by
26.4 ps on the engine inputs, and hold by 48.3 ps at the slow corner and
35.9 ps at the fast one on the coprocessor response inputs.
