=========================
Cistern-RSF specification
=========================

Cistern-RSF is the ring fabric between the eight engine clusters and the two
coprocessors of a network processor, built in ASAP7. Each of the chip's two
fabrics serves 800 Gb/s of ports, and its clock is that rate's packet rate for
64-byte packets. With preamble and gap a packet takes 84 bytes, or 672 bits, so
the rate is 800 Gb/s / 672 b = 1.19 G packets a second and the period is
840 ps.

What is seen at the ports and registers, with every rule the testbench checks,
is given in the Cistern-RSF interface specification.


The fabric
==========

Two rings of 160-bit slots run in opposite directions through eight identical
stations and two end stations. The stations sit in two rows of four (n0 to n3
in the north row, s0 to s3 in the south row), and each has an eastbound and a
westbound lane. The clockwise ring runs east along the north row's eastbound
lanes, turns at the east end station into the south row's westbound lanes and
turns at the west end station back into the north row. The counter-clockwise
ring uses the south row's eastbound lanes and the north row's westbound lanes.
Every node holds an input and an output register on each ring, so a ring holds
20 slots and a slot goes round in 20 cycles.

A station puts its engine's requests into empty slots and takes the responses
addressed to it. An end station takes the requests addressed to it, hands them
to its coprocessor, and puts the coprocessor's responses back on the ring
toward the destination's row. This slot discipline, in which a node fills an
empty slot or takes one addressed to it as the ring passes through, comes from
the ring interconnect described in *Beehive, a Multi-core Platform for
Low-level Systems Research*, section "Interconnect: the Ring". Nothing of that
processor is used here.

A slot is a 32-bit header (opcode, destination, source, tag, context and an
auxiliary field) and a 128-bit payload. Beside it a lane carries ``valid``,
``cls``, ``rsv`` and ``rsv_id``, 167 bits in all. ``cls`` marks a response-only
slot and ``rsv`` with ``rsv_id`` marks a slot reserved by one station. Each end
station resets its output register on each ring to a response-only slot, so
each ring has two of them, ten apart. Requests never use them, which leaves
responses and configuration packets a way onto the ring whatever the request
load.

Each station has three rules, applied between its lane input and output
registers:

#. **Take.** A response addressed to the station is taken into the lane's
   bypass buffer if it has room. Otherwise the response goes round again.
#. **Insert.** The head request goes into an empty general slot on the lane
   that the direction table gives for its destination, unless another station
   has reserved that slot.
#. **Claim.** Once the head request has waited the reservation threshold, the
   station reserves the next passing unreserved general slot. When that slot
   comes back to it empty, the station fills it or releases it.

The claim bounds how long a station can be kept off a busy ring. The end
stations add a fairness pointer so that a request cannot be passed over
forever when a coprocessor's queue is full.

Each cluster offers one request every four cycles, so the eight clusters need
two requests a cycle and get two responses a cycle back. A station can insert
one request and take two responses a cycle, and an end station can take two
requests a cycle from its two rings.

The fabric cannot deadlock through the coprocessors. A station holds
``eng_req_ready`` low once 128 requests are outstanding, which is the depth of
its response queue, whatever ``TAGS`` is. It can therefore always take its
responses in the end, and the response-only slots keep the coprocessors' output
moving even when every general slot holds a request that waits for a full
coprocessor.

Stations are configured in band. Configuration packets enter at the west
coprocessor port and are addressed by hop count, because a station has no
position until it is configured. They set each station's position and
generation, reservation threshold and direction table, and enable the end
stations. The engine port returns an error response for any request it cannot
route, and responses that arrive from an earlier configuration (another
generation) or for a tag that is not outstanding are dropped at the take. This
lets a fabric reset in mid-traffic end cleanly, with software reconfiguring and
choosing a new generation.


Station
=======

.. list-table:: Station units
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Contents
   * - Engine interface
     - Request, response and wakeup port registers, the request check and a
       two-entry buffer for error responses.
   * - Request queue
     - 128 entries on three ``fakeregfile_128x64`` macros (192-bit rows, 160
       bits used) and a flop head stage. With queue and head stage empty, a
       request goes from the port register straight into the lane output
       register.
   * - Response queue
     - 128 entries on three macros and a head stage, plus a two-entry bypass
       buffer on each lane that feeds the engine while the queue is empty.
   * - Lanes (two)
     - Input register, configuration take, response take, insert and claim
       logic, output register.
   * - Reservation
     - Wait counter, threshold compare and reservation state for each lane.
   * - Scoreboard
     - Tag table (``TAGS`` entries of in-use bit and context), 64 context
       counts each with a count-is-one flag, wake bits and wakeup select.
   * - Configuration
     - Position, generation, threshold, direction table and the hop-count
       decode.
   * - Descriptor pipe
     - One 256-bit flop stage, placed mid-station.
   * - Wrappers
     - ``rsf_queue_ram`` for the macros and ``rsf_clock_gate`` for the
       integrated clock gates.

A request moves through the station as follows. It transfers into the port
register and is checked in the next cycle. If legal, it is recorded in the
scoreboard and written into the request queue, or on cut-through goes straight
into the output register of its lane. From the queue it reaches the head stage
and waits there for a slot. The wait counter runs while it is head, and at the
threshold the station claims a slot on that lane.

A response is taken from a lane into that lane's bypass buffer. While the
response queue is empty, the bypass buffers feed ``eng_rsp`` directly.
Otherwise responses are written into the queue, one a cycle, alternating
between the lanes. The queue has one write and one read a cycle, which the
1R1W macros provide.

The scoreboard holds the station's hardest path. Looking up the tag, selecting
the context's count, testing it for one and then selecting a context to wake,
all in series, is about 28 gate levels, roughly 1.1 ns at the slow corner. So the lookup and the wakeup select run side by side in one
cycle. Select reads only the registered wake bits, and a count-is-one flag kept
beside each count turns the zero test into a one-bit select. A wake set by a
last response is presented one cycle after that response.


End stations and top level
==========================

``rsf_fabric`` holds the eight stations, the two end stations
(``rsf_end_station``, west and east), the reset pipeline ``rsf_reset_pipe`` and
the clock H-tree.

An end station has an input and an output register on each ring, a four-entry
request queue toward its coprocessor that both rings can write in one cycle, a
four-entry response queue from the coprocessor, a phase counter and fairness
pointer, and its enable bit. The lane turnarounds are the end station's ring
connections. At the west end n0's westbound lane turns into s0's eastbound lane
and s0's westbound lane into n0's eastbound lane. The east end turns n3's
eastbound lane into s3's westbound lane and s3's eastbound lane into n3's
westbound lane.

The descriptor buses ``desc_n`` and ``desc_s`` run west to east through the
flop stage of each station of their row, so each takes exactly four cycles. The
top adds no flop to them.

``rst_n`` is registered once at the top and once more inside every station and
end station, so every node leaves reset on the same edge and no response-only
slot is lost at reset.


Latency
=======

Without contention, a request from n0 reaches the east coprocessor port in 10
cycles against a limit of 11. Cut-through saves the head stage, and because
only one register of each end station is response-only, a request waits at
most one cycle for a general slot on an empty ring. The step-by-step count is
in the interface specification.


Memories
========

The fabric uses 48 ``fakeregfile_128x64`` macros, six a station. Three side by
side make one 128 x 192 queue behind ``rsf_queue_ram`` (``u_bank0`` to
``u_bank2``). The macro is 1R1W, 128 x 64, 8.36 x 33.6 um, with all its pins on
the west edge on M4 and blockages on M1 to M4. Read data is registered inside
the macro. A read and a write of the same address in one cycle return the old
data, and the design never relies on this.

The macro's Liberty is typical only, so its timing is derated by 10% and every
figure that depends on it is an estimate. Read data arrives about 220 ps after
the read edge at the slow corner, and the setup time is 50 ps. For power and IR
each macro is taken at 3 mW, also an estimate. The project keeps its own
behavioural model of the macro, with the LEF's pins, for simulation.


Clocks
======

There is one clock, ``clk``, with a period of 840 ps in ``func`` and 10 ns in
``shift``. The clock port is at the middle of the fabric's north edge.

A scripted H-tree on M6 (horizontal) and M7 (vertical) runs from the port down
to the fabric centre, then to the centres of the west and east halves, the two
rows and each station pair, and ends on each station's ``clk`` pin at the
station centre. Its buffers sit in the channels. The end stations are fed from
the tree and balanced to the stations' internal latency.

With the floorplan below the legs are easy to place. The port is above the
channel between n1 and n2, so the trunk runs 87.5 um down that channel to the
centre. The half legs run 168 um along the centre channel, the row legs 45 um
up and down the channels between n0 and n1 (and n2 and n3), and the last legs
84 um over the stations on M6 to the taps. A tap is therefore 384.5 um of tree
from the port.

.. list-table:: Clock targets
   :header-rows: 1
   :widths: 40 20 40

   * - Quantity
     - Limit
     - Plan
   * - Insertion delay, slow corner
     - 595 ps
     - 450 ps (about 200 ps in the H-tree and 250 ps in the station), 145 ps
       below the limit
   * - Skew, fabric-wide
     - 100 ps
     -
   * - H-tree tap spread
     - 20 ps
     - measured by the H-tree script
   * - Uncertainty
     - 25 ps setup, 8 ps hold
     -
   * - OCV derate, cells and nets
     - 5% early and late
     - 10% on the SRAM macros

**OCV between the two halves.** Stations n1 and n2 (and s1 and s2) sit on
either side of the centre and share only the trunk from the port to the
centre. Taking the H-tree's 200 ps in proportion to wire length, the trunk's
87.5 um of the 384.5 um is about 45 ps, so each side has about 405 ps of
latency that the other does not share. A 5% derate on each side costs
2 x 0.05 x 405 = about 40 ps on every path between them. Neighbours that share
the tree down to their pair node (n0 and n1) have about 294 ps of latency that
is not common, which costs about 29 ps. The n1 to n2 boundary therefore pays about
11 ps more than any other, at the slow corner. At the fast corner the latencies
are shorter and the cost is lower.


Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Mode
     - Period
     - Use
   * - ``func``
     - 840 ps
     - Functional operation. ``scan_en`` is held at 0 by case analysis.
   * - ``shift``
     - 10 ns
     - Scan shift at 100 MHz with ``scan_en`` at 1. Every port has 40% of the
       period as its budget and 0 as its minimum.

Both modes are timed for setup and hold at the slow corner (SS, 0.63 V,
100 C) and at the fast corner (FF). There are no other clocks and no
asynchronous domains.


Test
====

The design has full scan with clock gating. Each station has eight chains, and
the chains run west to east through each row (``scan_in[7:0]`` through n0 to
n3, ``scan_in[15:8]`` through s0 to s3). The top has four chains of its own
(16 to 19), stitched after placement. Scan flops have no asynchronous reset, so
the reset is synchronous throughout.

Clock gates are the kit's ``ICGx1_ASAP7_75t_R`` behind ``rsf_clock_gate``, with
the test enable on ``scan_en``, so shift clocks every flop. They gate register
banks of 32 bits or more that load under one enable (bypass entries, head
stages, port registers, queue entries and tag-table groups). There is no other
logic on a clock. The RTL declares the scan ports only (outputs tied low) and
the flow inserts the scan flops.


Floorplan
=========

Station outline
---------------

The station outline is a rectangle of about 2:1, long east to west, starting at
48% utilization (standard cells and macros over the core area) because the
station is wire-bound. From the estimates:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - Standard cells, 26,000 at about 0.15 um\ :sup:`2`
     - 3,900 um\ :sup:`2`
   * - Macros, 6 x 8.36 um x 33.6 um
     - 1,685 um\ :sup:`2`
   * - Total
     - 5,585 um\ :sup:`2`
   * - Core at 48%, 5,585 / 0.48
     - 11,636 um\ :sup:`2`

A 2:1 rectangle of 11,636 um\ :sup:`2` is 152.6 x 76.3 um. We round up to a
first estimate of about 156 x 78 um (12,168 um\ :sup:`2`, 45.9% on the
estimates). The first synthesis sets the outline.

The six macros stand upright along the station's south edge, the request queue
to the west, each with a pin channel of about 6 um on its west side. The row
takes 6 x (8.36 + 6) = 86.2 um of the 156 um edge and 33.6 um of the 78 um
height. The lane registers sit toward the east and west edges, the engine
interface along the north edge, and the scoreboard between the engine interface
and the queues. The descriptor flop sits mid-station.

**Pins.** Counted from the port list:

.. list-table:: Station pins by edge
   :header-rows: 1
   :widths: 12 48 10 30

   * - Edge
     - Ports
     - Pins
     - Pitch needed
   * - North
     - ``eng_req_*`` (162), ``eng_rsp_*`` (162), ``eng_wake_*`` (7)
     - 331
     - 156 um / 331 = 471 nm on M5, 9.8 tracks
   * - West
     - ``eb_in_*`` (167), ``wb_out_*`` (167), ``desc_in`` (256),
       ``scan_in`` (8), ``rst_n``, ``scan_en``
     - 600
     - 78 um / 600 = 130 nm on M4, 2.7 tracks
   * - East
     - ``eb_out_*`` (167), ``wb_in_*`` (167), ``desc_out`` (256),
       ``scan_out`` (8)
     - 598
     - 78 um / 598 = 130 nm on M4, 2.7 tracks
   * - Centre
     - ``clk``
     - 1
     -

The west and east edges are the tight ones. Their pins must be on the
horizontal layer, M4 (48 nm pitch), since M5 runs north-south. 600 pins at 130
nm use 37% of the 1,625 M4 tracks along the edge, so they fit on one layer
with room between pins. Packed on every second track (96 nm) they would need
57.6 um. We spread them over the whole edge and place the east and west pins in
the same order, so that every lane and descriptor hop is a straight M4 wire
across the channel. The north edge needs less than a tenth of its M5 tracks,
which leaves room for the M5 supply straps.

Fabric outline
--------------

The fabric has two rows of four stations. The north row is placed R0 and the
south row MX (mirrored about X), so the macros of both rows line the fabric's
centre line and the engine ports lie on the north and south edges. Channels
between instances are at most 12 um. The end stations fill columns of about
25 um, channel included, at the west and east edges.

The width is 4 stations x 156 um + 3 channels x 12 um + 2 columns x 25 um = 710
um. The height is 2 rows x 78 um, plus a 12 um channel on the centre line and
about 3.5 um at the north and south edges for the engine port buffers, which
gives 175 um. The first estimate is therefore 710 x 175 um. The top's own
16,000 cells (about 2,400 um\ :sup:`2`) fill about 27% of the two end-station
columns (8,750 um\ :sup:`2`), and the H-tree and port buffers take the
channels.

Stations route M1 to M5 with their supply pins on M5. The top routes M1 to M7
and uses M8 and M9 for power, with via stacks down to the stations' M5
straps.

.. list-table:: Fabric pins by edge
   :header-rows: 1
   :widths: 12 48 10 30

   * - Edge
     - Ports
     - Pins
     - Pitch needed
   * - North
     - ``eng0_*`` to ``eng3_*`` (4 x 331), ``clk``
     - 1,325
     - 710 um / 1,325 = 536 nm on M5
   * - South
     - ``eng4_*`` to ``eng7_*``
     - 1,324
     - 536 nm on M5
   * - West
     - ``cop_w_*`` (324), ``desc_n_in``, ``desc_s_in`` (512), ``rst_n``,
       ``scan_en``, ``scan_in`` (20)
     - 858
     - 175 um / 858 = 204 nm on M4, 4.3 tracks
   * - East
     - ``cop_e_*`` (324), ``desc_n_out``, ``desc_s_out`` (512), ``scan_out``
       (20)
     - 856
     - 204 nm on M4

All 4,363 fabric pins fit on one layer per edge.


Timing budgets
==============

Every budget counts from the mean clock arrival at the registers of its own
level, at each corner, so clock insertion is not part of it. At the top, that
mean is over the top's own registers, which are balanced to the stations'
flops. The fabric's budgets are fixed by the specification's limits. The
station's are derived from them and from the boundary paths.

.. list-table:: Fabric budgets, ``func``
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
   * - other ports
     - 420 ps
     - 0

.. list-table:: Station budgets, ``func``
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Ports
     - Input max
     - Input min
     - Output max
     - Output min
   * - ``eng_req_valid``, ``eng_req_data``, ``eng_rsp_ready``
     - 380
     - 0
     -
     -
   * - ``eng_req_ready``, ``eng_rsp_valid``, ``eng_rsp_data``, ``eng_wake_*``
     -
     -
     - 380
     - 0
   * - ``eb_in_*``, ``wb_in_*``
     - 340
     - -60
     -
     -
   * - ``eb_out_*``, ``wb_out_*``
     -
     -
     - 540
     - 0
   * - ``desc_in``
     - 420
     - -60
     -
     -
   * - ``desc_out``
     -
     -
     - 420
     - 0
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - 420
     - 0
     -
     -
   * - ``scan_out``
     -
     -
     - 420
     - 0

All figures are in ps. In ``shift`` every station and fabric port has 40% of
10 ns as its maximum and 0 as its minimum. Drivers are ``BUFx4_ASAP7_75t_R``
and loads 5 fF at both levels.

**Engine ports.** Between a fabric engine port and the station pin the top
adds about 40 ps of wire and buffering. An input arriving 336 ps after the
clock at the fabric pin reaches the station at about 376 ps, and an output that
must reach the fabric pin 336 ps before the edge must leave the station about
376 ps before it. Both round up to 380 ps, which leaves the station
840 - 380 - 25 = 435 ps inside. The minimum stays 0 because the top's wire only
adds delay.

**Lane hops.** A lane hop runs from an output register in one station across a
channel of at most 12 um to an input register in the next, with no logic. We
split the 840 ps as 300 ps for the driving station, 40 ps for the channel and
500 ps for the receiving station. The receiver gets the longer share because it
owns hold on the path and its hold buffers sit there. Each budget is the other
side's share plus the channel, so the input maximum is 300 + 40 = 340 ps and
the output maximum is 40 + 500 = 540 ps. After uncertainty the driver has
840 - 540 - 25 = 275 ps for its clock-to-output and a buffer, and the receiver
has 840 - 340 - 25 = 475 ps from pin to register.

If both stations used their budgets in full, the hop would leave
840 - 25 - 275 - 40 - 475 = 25 ps for the clock difference between the two
stations. That is less than the 60 ps (20 ps of tap spread and 40 ps of OCV)
at the n1 to n2 boundary. The budgets are loose on purpose, because the real paths are
short. The driving side is a register next to the edge (a clock-to-output of
about 70 ps at the slow corner and a buffer), and the receiving side a wire and
its hold buffers, about 170 ps with six of them. That is about 300 ps of the
840 ps (an estimate before placement). Flat timing across both levels is what
signs the hop off.

**Descriptor hops.** The descriptor budgets come from the fabric's own
``desc*`` ports, 378 ps plus the top's 40 ps, rounded to 420 ps. n0 and n3 face
those ports, and since all stations are one block, every station gets the same
figures. Between two stations the two budgets add up to the full period with
nothing for the channel, so here too the real paths carry the hop. The flop is
mid-station, about 78 um of buffered wire from each edge, which is roughly
100 to 150 ps at the slow corner on each side against the 395 ps that each
budget allows.

**Reset and scan.** The station's ``rst_n`` is driven by the top's reset
register, so its 420 ps is a path inside the fabric that the top must meet,
and the station only registers it. In ``func``, ``scan_en`` is 0, so
``scan_in`` and ``scan_out`` carry no timed path there. Their figures repeat
the fabric's 420 ps for other ports, and the ``shift`` budget governs them.

**Minimum input delay.** The receiving station owns hold on every logic-free
boundary path through a minimum input delay of -60 ps. That is the amount by
which a neighbour's registers can lead this station's mean clock arrival, 20 ps
of tap spread plus about 40 ps of OCV at the n1 to n2 boundary. The launching
flop's clock-to-output (about 34 ps at the fast corner) and the channel wire
are left as margin.

Hold plan
---------

Each boundary between two stations carries 167 eastbound and 167 westbound
lane bits and 256 descriptor bits, 590 logic-free paths, and 8 scan hops in
``shift``. Each station receives 590 of them (``eb_in``, ``wb_in`` and
``desc_in``). With the -60 ps minimum, the 8 ps hold uncertainty and the flop's
hold time, each input needs about 70 ps of delay inside the receiving station
at the fast corner. Registers at the two ends of a boundary path are kept about
30 um apart by placement before any hold buffer is added, and the rest comes
from hold buffers. ``HB1xp67_ASAP7_75t_R`` is 0.058 um\ :sup:`2` and about
12 ps at the fast corner, so six of them on each of the 590 inputs take
590 x 6 x 0.058 = 206 um\ :sup:`2`, 5.3% of the station's estimated
3,900 um\ :sup:`2` of cells. That is under the 8% limit, and placement
distance should lower it. The project's hold-buffer share script checks the
figure after the clock tree and at sign-off.

The 8 scan hops at each boundary are also flop to flop, but their budget keeps
a minimum of 0. Their hold against an early neighbour is checked by flat timing
in ``shift``.

SLVT cells are limited to 28% of the cells at each level.


Power
=====

Power comes from the testbench's sustained workload run at 840 ps, with 3 mW
for each SRAM macro. The static IR drop may be at most 3% per rail. The two
levels' drops add, so the limit is split between them.

.. list-table:: IR drop budget at 0.7 V nominal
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
   * - Total, per rail
     - 3.0%
     - 21.0 mV

A macro at 3 mW and 0.7 V draws 4.3 mA, 25.7 mA for the six in a station, and
that current comes through the station's M5 alone. The station's M5 straps are
therefore wide and dense over the macros. The station's drop is checked with
its sources at the points where the top's via stacks land on its M5 straps,
not along the whole strap, because a check from the block pins hides the drop
between via stacks.

**Bump pitch.** The top is fed on M9 from a bump array over the fabric, and we
start at a 40 um pitch for each rail. A first estimate of the fabric's power,
before the workload run gives the real one:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Estimate
   * - Cells, 224,000 at about 1 uW each at 840 ps
     - 224 mW
   * - SRAM macros, 48 x 3 mW
     - 144 mW
   * - Total
     - 368 mW, 0.53 A at 0.7 V
   * - One station, 26 mW of cells and 18 mW of macros
     - 44 mW, 63 mA
   * - Station current density, 63 mA / 12,168 um\ :sup:`2`
     - 5.2 uA/um\ :sup:`2`

The 1 uW a cell is about 1.7 fF switched every cycle at 0.7 V and 1.19 GHz,
which covers the clock tree and the lanes, whose slots move every cycle. At a
40 um pitch each bump feeds 1,600 um\ :sup:`2`, 8.3 mA at the station's
density, and the fabric needs about 78 bumps a rail.

For the drop across M8 and M9 we model each bump's area as a disc of radius
40 / sqrt(pi) = 22.6 um fed at its centre through a via stack about 1 um
across. The kit's extraction settings give about 0.4 ohm/sq for M7 and nothing
for M8 and M9, so we take 0.4 ohm/sq for them too, with 40% of each layer given
to each rail. That is an effective sheet of 1.0 ohm/sq per rail, and the drop
is

   I x R\ :sub:`sheet` / (2 pi) x (ln(22.6 / 1) - 0.5) = 8.3 mA x 1.0 / 6.28
   x 2.62 = 3.4 mV.

That leaves about 12 mV of the top's 15.4 mV for the via stacks and the top's
lower layers. Since the drop grows roughly with the square of the pitch, the M8
and M9 mesh alone would use the whole top share at about 75 um, so we keep 40 um.
All of this is an estimate resting on the typical-only SRAM power. The
sign-off IR check measures the real drop at the workload's power.


Verification
============

The testbench drives all eight engine ports and models both coprocessors. It is
self-checking and is written from the interface specification by someone other
than the RTL's author, with a reference model of the fabric against which every
response, error and wake is checked. Its checks make no assumption on response
order at an engine port or request order at a coprocessor port.

.. bench runs: start

.. |run-workload| replace:: ``+test=workload``
.. |run-latency| replace:: ``+test=latency``
.. |run-reset| replace:: ``+test=reset``
.. |run-position-write| replace:: ``+test=position_write``
.. |run-illegal| replace:: ``+test=illegal``
.. |run-stall-cap| replace:: ``+test=stall_cap``
.. |run-starve| replace:: ``+test=starve``
.. |run-flood| replace:: ``+test=flood``
.. |run-out-of-order| replace:: ``+test=out_of_order``
.. |run-review-cases| replace:: ``+test=review_cases``

.. bench runs: end

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 25 75

   * - Run
     - What it does
   * - |run-workload|
     - Sustained workload. Prints the throughput figures and gives the
       activity for power.
   * - |run-latency|
     - No contention. Every station to its far coprocessor at all 20 ring
       phases. Prints the far latency.
   * - |run-reset|
     - Fabric reset in mid-traffic, with coprocessor models that keep their
       queued work, then reconfiguration with a new generation and traffic.
       Accesses in the first cycle after reset ends.
   * - |run-position-write|
     - Position write under the full workload.
   * - |run-illegal|
     - Illegal requests (bad ``dest``, opcode, tag out of range, tag in use)
       mixed into traffic.
   * - |run-stall-cap|
     - One engine holds ``eng_rsp_ready`` low for 2,000 cycles at its cap
       while the others run at full rate. Also built with ``TAGS`` at 64 and
       160.
   * - |run-starve|
     - An end-station queue kept full while requests and heavy response
       traffic compete for slots. Checks the reservation and the fairness
       bound.
   * - |run-flood|
     - After each reset, both coprocessors hold their request ports not ready
       while requests flood the rings. Responses must still arrive.
   * - |run-out-of-order|
     - Coprocessors of different latency answer out of order. Responses are
       matched by tag.
   * - |run-review-cases|
     - The five cases of the second review, each as a directed sequence.

The runs print ``FIGURE requests_per_cycle X``, ``FIGURE responses_per_cycle X``
and ``FIGURE far_latency_cycles N``, which sign-off holds to the goals given in
the interface specification, section "Latency and throughput".

Sign-off runs the testbench on the RTL and on the netlists, with coverage and
mutants, and checks equivalence, timing in both modes at both corners with
extracted parasitics and 5% OCV, port budgets, the power grid and the IR drop.
The project's own scripts cover the rest: a scan shift simulation through every
chain, a short four-state simulation in which no control output is unknown
after reset, flat timing across both levels, the hold-buffer and SLVT shares,
and the H-tree's measured tap spread.


Protocol models
===============

Two small Murphi models check the fabric's protocols beside the RTL. ``make model`` runs them, outside CI.

**Slot protocol.** The slots of a ring, the stations' take, insert and claim
with their reservations, and an end station's request queue with its fairness
pointer, at the smallest size at which requests collide. A slot that arrives in
a state that does not expect it is an error. The model checks that no packet
is lost or duplicated, that both response-only slots survive reset, that a
reservation is always filled or released, and that the rings cannot deadlock
while a coprocessor waits on its response output.

**Scoreboard pipeline.** The engine interface cycle by cycle, with the port
register, tag table, context counts and count-is-one flags, wake bits and
select, and only the stalls and bypasses stated here (a tag accepted at the
edge before counts as in use, an accept cancels a pending wake, select skips
the context in the port register). It checks the engine's wake rule and that
no wake comes before its context's last response.

Model findings
--------------

The models' findings, what each leaves out, and the choices made in writing
them are listed here once they are run. Each counterexample becomes a directed
testbench case.


Decisions taken in this specification
=====================================

The architecture as first set down left the points below open. They are
settled here and given in full in the interface specification.

* **Configuration format.** A configuration packet is addressed by hop count
  in ``dest`` on the ring chosen by ``aux[0]``. Hop 0 is the west end, which
  handles the packet itself at its transfer, and hop 5 the east end. The payload holds write
  flags for position and generation, threshold, direction table and enable,
  and their values. Threshold and direction table apply on the next cycle, and
  a position waits until the station has no outstanding request and no
  reservation. A later position write replaces a pending one.
* **Configuration by hop count, without the bypass buffer.** A station takes a
  configuration slot with ``dest`` = 1 into its registers directly, whatever
  its position or bypass room, and otherwise passes it with ``dest`` lowered by
  one. Configuration never goes through the response take, so a full bypass
  buffer cannot send it on to the wrong station.
* **Wake rule.** Accepting a request of a context clears that context's
  pending wake and stops a response in the same cycle from setting it, and
  select skips the context in the port register. A wake presented after edge W
  covers every legal request of its context that transferred before W. Error
  responses are outside the rule.
* **Fairness pointer.** Each end station keeps a phase count and a pointer
  over the 40 slots of both rings, and holds the next free queue entry for the
  pointed slot, so a request cannot be passed over forever at a full queue.
* **Enable gates** ``cop_req_valid``. An end station offers no request to its
  coprocessor until it is enabled, so no request is handed over whose response
  would then be discarded.
* **Reserved slots are closed to end stations.** End stations put responses
  and configuration only into response-only or unreserved general slots, so
  response traffic cannot keep a station's reserved slot full.
* **Error responses have their own buffer.** An illegal request counts
  toward the cap of 128 only while it is in the port register. Its error
  response waits in a two-entry buffer beside the response queue, and the
  station stops accepting requests while that buffer is full.
* **Disabling an end station** lowers ``cop_req_valid`` at once, so software
  does it only when no request can be waiting for that end.
* **Scan ports in** ``func``. ``scan_en`` is held at 0 by case analysis, so
  ``scan_in`` and ``scan_out`` carry no timed path in that mode.
