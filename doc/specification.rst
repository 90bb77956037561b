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
each ring has two fixed ones, ten apart. Requests never use them, which leaves
responses and configuration packets a way onto the ring whatever the request
load. An end station may also send a slot on as response-only for the stretch
to the other end, as the arrival shaping under "End stations and top level"
gives.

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
       bits used) and one more in a flop head stage. With queue and head stage
       empty, a request goes from the port register straight into the lane
       output register.
   * - Response queue
     - 128 entries on three macros and one in a head stage, plus a two-entry
       bypass buffer on each lane that feeds the engine while the queue is
       empty.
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

A request moves through the station as follows. It is checked as it
transfers into the port register, against the tag table as it will be after
that edge, so in the next cycle it is either accepted or turned into an error
response. An accepted request is recorded in the scoreboard and written into
the request queue, or on cut-through goes straight into the output register of
its lane. A cut-through request that finds no slot goes into the head stage
and keeps its wait count. From the queue it reaches the head stage and waits
there for a slot. The wait counter runs while it is head, and at the threshold
the station claims a slot on that lane.

A response is taken from a lane into that lane's bypass buffer. While the
response queue, its head stage and its memory are all empty, the two bypass
buffers are offered to the ``eng_rsp`` register in turn. A buffer that is full
while the ``eng_rsp`` register is occupied spills its oldest entry into the
queue instead, and is not offered in that cycle, so that one entry cannot be
popped twice. Once anything is queued, both buffers spill into the queue, one
entry a cycle in turn, and ``eng_rsp`` is fed only from the queue head until
the queue is empty again. The queue has one write and one read a cycle, which
the 1R1W macros provide. Error responses wait in a two-entry buffer of their
own beside this path.

The scoreboard holds the station's hardest path. Looking up the tag, selecting
the context's count, testing it for one and then selecting a context to wake,
all in series, is about 28 gate levels, roughly 1.1 ns at the slow corner. So
the lookup and the wakeup select run side by side in one cycle. Select reads
only the registered wake bits, and a count-is-one flag kept beside each count
turns the zero test into a one-bit select. A wake set by a last response is
presented one cycle after that response.

``eng_rsp_ready`` arrives late, so it is kept to a few gates. The tag table is
read for a response as it is loaded into the ``eng_rsp`` register, and the
transfer only decodes a registered context. The counts take their events a
cycle late from registers, and the count-is-one flag adds those pending events
back in, so ``eng_rsp_ready`` reaches only the event and wake registers.


End stations and top level
==========================

``rsf_fabric`` holds the eight stations, the two end stations
(``rsf_end_station``, west and east), a reset register for each node
(``rsf_reset_pipe``) and the clock H-tree.

An end station has an input and an output register on each ring, a four-entry
request queue with a head register toward its coprocessor that both rings can
write in one cycle, a four-entry response queue from the coprocessor, a phase
counter and fairness pointer, the arrival shaping for the other end, and its
enable bit. The lane turnarounds are the end station's ring
connections. At the west end n0's westbound lane turns into s0's eastbound lane
and s0's westbound lane into n0's eastbound lane. The east end turns n3's
eastbound lane into s3's westbound lane and s3's eastbound lane into n3's
westbound lane.

The request queue is a head register, which drives ``cop_req_data``, and four
entries behind it, so it holds five requests, as a station's queues have a head
stage beside their entries. A request that finds the queue empty, or only the
head leaving, goes straight into the head and is offered in the cycle after it
leaves the lane input register. The rings bring an end up to two requests a
cycle in bursts, and a request that finds the queue full keeps its slot for a
lap and comes back at the same phase. The clusters offer exactly what the
coprocessors take, so while that request is away the queue can run empty, and
a cycle lost at ``cop_req`` is not made up later. The arrival shaping below
keeps the bursts short enough for the five places. The response queue gives each ring its own
oldest entry through a small age matrix, and a response reaches the output
register one cycle after its ``cop_rsp`` transfer at the earliest.

**Fairness pointer.** The phase counter is 0 in the first cycle after reset and
counts cycles modulo 20. A slot is numbered by its ring and by the phase at
which it reaches the end station's input register. The pointer starts at
clockwise phase 0 and steps to the next phase on the other ring, except from
phase 19, where it steps to phase 0 on the same ring, so it meets each of the
40 numbers once in 40 steps. The pointed slot is the one in that ring's input
register while the phase equals the pointer's phase. While the queue stays
full the pointed slot is served first, so the requests that go round again
fall on both rings in turn, and the runs of slots that they close to one
ring's responses stay short. A hold is set only when the pointed slot
brings a request for this end and every place stays occupied, and while it
is set every other slot sees one free place less. The pointer moves on as the
interface specification gives, whether the pointed request is written into the
held entry or into a free one. The cycle in which the phase meets the pointer
is marked by a register of its own, which keeps the compare off the take path.

A take counts the places free at the start of the cycle and the one that
``cop_req`` frees at its end. ``cop_req_ready`` arrives late, so the take, the
queue writes and the pointer's next state are worked out for both of its values
and it only selects.

**Arrival shaping.** Each cluster sends an end one request every eight
cycles, so an end's arrivals repeat with the beat, the cycle count modulo 8,
which is 0 in the first cycle after reset at every node. With the direction
table ``0x0001`` a request for the other end reaches an end station's input
register only after the other end turned it away, ten cycles earlier, at the
beat two less than the present one; with another table a request that goes
the long way is recorded as well. The end station records that beat for that
ring, at most two beats a ring and never two adjacent ones. From then on every slot
that it forwards on that ring and that will reach the other end at a recorded
beat leaves as a response-only slot, unless it carries a request or a
reservation. The stations between the ends put their requests for the other
end into the next general slot instead, so the runs of cycles in which both
rings bring that end a request get shorter and the requests move into cycles
in which neither ring brought one. The other end sets such a slot back to
general as it passes it on, and responses may use it meanwhile. An end station
recognises the two fixed response-only slots by phase (they are in its input
registers at phases 9 and 19) and keeps them response-only, and it never
closes a slot beside one of them, so a request still waits at most one cycle
for a general slot on an empty ring.

The records must follow the traffic, since the beats that a coprocessor stall
or an earlier pattern leaves behind close slots that the next pattern needs
open, and can keep out the beat that it needs closed. So once no request has
passed the end station for 15 cycles, every record is cleared at the end of
each cycle up to and including the first with a request again, whose requests
for the other end are neither recorded nor counted as blocked; at full load
that happens only when the traffic has stopped. And a request that can
be neither recorded nor matched to a record (two beats already held, or one
beside it) is counted as blocked, and the fourth blocked request on a ring
replaces that ring's records by its own beat. For example, after a stall of
``cop_w_req_ready`` the east end may hold clockwise beats 0 and 6 when the
traffic that follows needs beat 5; the drain clears them, and without a drain
the fourth blocked request at beat 5 would replace them. ``rsf_end_shaping``
holds the beat counter, the recorded beats, the blocked counts and the idle
counter.

**Slots.** A slot emptied by a take is refilled in the same cycle when a
response or configuration packet waits for that ring, also when the take uses
the entry that ``cop_req`` frees in that cycle. The lane works out its pass,
its insert and its output register's inputs for both values of
``cop_req_ready``, which only selects, as for the take. Every slot that is neither taken nor refilled passes with
``rsv`` and ``rsv_id`` unchanged and with the class that the shaping gives it,
including requests for the other end, responses and slots with opcode 0 or 14. No configuration slot passes an end
station.

The descriptor buses ``desc_n`` and ``desc_s`` run west to east through the
flop stage of each station of their row, so each takes exactly four cycles. The
top adds no flop to them.

``rst_n`` is registered at the top by ten registers, one placed beside each
node (``u_reset_pipe_n0`` to ``u_reset_pipe_s3``, ``u_reset_pipe_west`` and
``u_reset_pipe_east``), and once more inside every station and end station.
All ten sample ``rst_n`` on the same edge, so every node leaves reset on the
same edge and no response-only slot is lost at reset. One register at the die
centre could not reach nodes 600 um apart within the station's ``rst_n``
budget.


Latency
=======

Without contention, a request from n0 reaches the east coprocessor port in 10
cycles against a limit of 11. Cut-through saves the head stage, and because
the fixed response-only slots are ten apart and the shaping never closes a slot
beside one of them or two slots in a row, a request waits at most one cycle for
a general slot on an empty ring. The step-by-step count is
in the interface specification.


Memories
========

The fabric uses 48 ``fakeregfile_128x64`` macros, six a station. Three side by
side make one 128 x 192 queue behind ``rsf_queue_ram`` (``u_bank0`` to
``u_bank2``). The macro is 1R1W, 128 x 64, 8.36 x 33.6 um, with all its pins on
the west edge on M4 and blockages on M1 to M4. ``ren_in`` and ``wen_in`` are
active high, and a ``wmask_in`` bit of 1 writes. Row bits 191 to 160 are
written with a mask of 0 and never read.

Read data is registered inside the macro and holds while ``ren_in`` is low.
The design does not rely on the hold. It reads the waiting entry again in every
cycle until the head stage takes it. A read and a write of the same address in
one cycle return the old word, and the design never relies on this either.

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

The tree's seven buffers are BUFx16f in SLVT, with a root buffer in the port
strip just below the port, so that the port drives no long wire. With RVT
buffers and the port driving the trunk, the taps came 360 ps after the port at
the slow corner, which put the stations' latest flops over the insertion
limit. As built they come at 226 ps on placement estimates and at 164.9 to
166.4 ps extracted at SS (the flat check of fabric run 13 over station run
19). The top's register trees are balanced to the stations' flops with that
difference taken into account (fabric run 7).

Inside the station the tree builder's tree comes from the ``clk`` pin at the
centre. Sign-off holds the registers on port paths within 5% of the period
(42 ps) of the mean arrival from which every budget counts, so a port register
whose clock comes more than 25 ps early gets a chain of up to four buffers on
its clock pin. A flop that misses setup because its clock comes early, and
whose own outputs have slack, gets the same, up to 25 ps past the mean: the
engine request check (``port_legal``) is the case, with 370 ps of SLVT logic
behind a flop that was clocked 40 ps before the mean (station run 10).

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
banks of 32 bits or more that load under one enable, and there is no other
logic on a clock. A station at ``TAGS`` = 128 has 26 of them:

* the port register (160 bits and a 64-bit one-hot of the context),
* the ``eng_rsp`` register,
* the two error-buffer entries and the four bypass entries,
* the head stages of the request and response queues,
* sixteen tag-table groups, each holding the contexts of eight tags.

Each end station gates its request-queue head, the four entries behind it and
its four response entries. The RTL declares the scan ports only (outputs tied
low) and the flow inserts the scan flops.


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

**Outline as built.** The first synthesis gave 2,577 um\ :sup:`2` of cells,
and a 2:1 core at 48% came to 133.16 x 66.69 um. That core did not route
(design review row F1): every lane and descriptor bit crosses the station
above the macro row, where M2 and M4 are the only horizontal layers, and
1,216 to 1,646 nets crossed each cut there against 83 to 112% of the tracks.
The core therefore keeps the 2:1 width and is 322 rows tall. The width is
fixed at 2,466 sites, so that it no longer moves with synthesis. Three
floorplans at the 9,800 um\ :sup:`2` goal outline, one with the upright row
and two with the register files lying on their side, did not route (station
runs 7 and 12), so the die misses the goal (``rsf_station:goals`` in the
pending list):

.. list-table:: Station outline
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Core
     - 133.164 x 86.94 um (2,466 sites x 322 rows), margin 2.16 um
   * - Die
     - 137.484 x 91.26 um, about 1.5:1
   * - Utilization at floorplan
     - 36.8% (cells from synthesis and macros over the core)
   * - Free height above the macros and their 1.08 um halo
     - 52.3 um, 1,088 M4 and 1,161 usable M2 tracks (one M2 track of each
       row lies under a rail)
   * - Macro row
     - x = 55.13 to 135.04 um, ending at the core's east edge; the first
       pin channel faces 47 um of rows to its west

The macro row ends at the core's east edge. With rows east of it, logic that
the placer put there reached the last macro's west-side pins straight through
the macro, and global routing left 271 overflows there (station run 9).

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
horizontal layer, M4 (48 nm pitch), since M5 runs north-south. On the built
outline they lie above the macro row and its halo, from y = 37.3 um to 88.1 um:
600 pins at about 87 nm, each on its own M4 track (one or two tracks apart),
58% of the tracks there. No lane or descriptor net then has to turn north
through the strip beside the macros. The east and west pins are in the same
order and level with their partners, so that every lane and descriptor hop is
a straight M4 wire across the channel. The north edge needs less than a tenth of its M5 tracks,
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

**Outline as built.** With the station outline of 137.484 x 91.26 um, columns
of 25 um, channels of 10.8 um and port strips of 4.32 um, the die is
632.448 x 201.960 um (2 x 25 + 4 x 137.484 + 3 x 10.8 = 632.336 um, rounded up
to 0.432 um; 2 x 4.32 + 2 x 91.26 + 10.8 = 201.96 um). The stations move by a
few sites and rows so that their engine and lane pins fall on the top's
tracks.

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

Station port budgets
--------------------

The eight stations are one block, so every station has the same budgets. The
table gives each port group's budgets, where they come from, and the worst
slack that sign-off measured on each side of the station pin in ``func``.
The station side is the station's whole sign-off run on station run 19
(``make signoff`` from a clean checkout, with ``--record``), timed against
these budgets. The top side is the fabric's whole sign-off run on fabric run
13 over the views of station run 19, from the same ``make signoff``, which
times the real path from the other end to the station pin. Each figure is the worst
endpoint of the group in sign-off's own slack table
(``timing/MODE/CORNER/sta.tsv`` of each run, read by
``doc/tools/port_group_slack.py``), so a negative figure is a miss.
Top-side figures come from the station's Liberty views, which can be
optimistic at the station edges (the model check), and are estimates.

.. list-table:: Station port budgets and worst slack at sign-off, ``func``
   :header-rows: 1
   :widths: 15 5 9 9 22 20 20

   * - Ports
     - Dir
     - ``func`` max / min (ps)
     - ``shift`` max / min (ps)
     - Derivation
     - Station side, setup SS / hold FF (station run 19)
     - Top side, setup SS / hold FF (fabric run 13)
   * - ``eng_req_valid``, ``eng_req_data``, ``eng_rsp_ready``
     - in
     - 380 / 0
     - 4,000 / 0
     - The fabric's 336 ps at its engine ports and about 40 ps of top wire
       and port buffer, rounded up. The station keeps 840 - 380 - 25 = 435 ps.
     - -72.9 ps (``eng_rsp_ready`` into the response head clock gate) /
       +4.9 ps
     - -55.2 ps (``eng2_rsp_ready`` to ``u_station_n2``) / +30.4 ps
   * - ``eng_req_ready``, ``eng_rsp_valid``, ``eng_rsp_data``,
       ``eng_wake_*``
     - out
     - 380 / 0
     - 4,000 / 0
     - As for the engine inputs.
     - +96.0 ps / +63.2 ps
     - +65.2 ps / +87.2 ps
   * - ``eb_in_*``, ``wb_in_*``
     - in
     - 340 / -60
     - 4,000 / 0
     - The driver's 300 ps share of the hop and 40 ps of channel. The
       minimum is the most a neighbour's clock can lead, 20 ps of tap spread
       and 40 ps of OCV.
     - -2.1 ps (``eb_in_data[119]``) / -0.3 ps (``eb_in_data[130]``)
     - +86.0 ps / +161.2 ps
   * - ``eb_out_*``, ``wb_out_*``
     - out
     - 540 / 0
     - 4,000 / 0
     - 40 ps of channel and the receiver's 500 ps share. The driver keeps
       840 - 540 - 25 = 275 ps.
     - -20.6 ps (``eb_out_data[59]``) / +56.2 ps
     - +86.0 ps / +36.5 ps
   * - ``desc_in``
     - in
     - 420 / -60
     - 4,000 / 0
     - The fabric's 378 ps at its descriptor ports and 40 ps of top, rounded
       up. The minimum is that of the lanes.
     - -21.9 ps (``desc_in[240]``) / +8.2 ps
     - -7.3 ps (``u_station_n0/desc_in[247]``) / +87.5 ps
   * - ``desc_out``
     - out
     - 420 / 0
     - 4,000 / 0
     - As for ``desc_in``.
     - +13.7 ps / +47.1 ps
     - +4.9 ps (``u_station_n3/desc_out[104]`` to ``desc_n_out[104]``) /
       +73.0 ps
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - in
     - 420 / 0
     - 4,000 / 0
     - The fabric's 420 ps for its other ports. ``scan_en`` is 0 in
       ``func``.
     - +139.7 ps / +14.2 ps
     - +86.6 ps / +34.9 ps
   * - ``scan_out``
     - out
     - 420 / 0
     - 4,000 / 0
     - As for ``scan_in``.
     - +36.8 ps / +37.4 ps
     - -2.8 ps (``u_station_s3/scan_out[0]`` to ``scan_out[8]``) /
       +60.7 ps

The ``shift`` budgets are 40% of 10 ns with a minimum of 0. In ``shift``
every port group of both runs has over 5 ns of setup slack at SS, and hold
in ``shift`` equals the ``func`` figures except at the lane and descriptor
inputs, whose minimum is 0 there. Drivers are ``BUFx4_ASAP7_75t_R`` and loads
5 fF at both levels. A figure on a path through a register file rests on its
typical-only view and is an estimate.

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
are left as margin. The driving station owes only a minimum output delay of 0.
Where an end station receives, the top owns the hold, and the fabric's
sign-off met it at SS and FF (fabric run 13). As built, the taps are closer
than the budget assumes, 1.5 ps apart at SS and 1.1 ps at FF with extracted
parasitics (the flat check of fabric run 13 over station run 19).

The project's flat check over both routed levels (station run 19 with fabric
run 13) times the hops with the real clocks of both stations. Its worst setup
through a station edge is -51.0 ps at SS, into ``u_station_n2``'s response
head clock gate, and its worst hold through a station edge is +10.2 ps at SS
and +6.9 ps at FF. Over every path of the design, hold is +10.2 ps at SS and
+3.9 ps at FF.

.. list-table:: Hold on the boundary hops, ``func``
   :header-rows: 1
   :widths: 22 22 22 34

   * - Hop
     - Launched by
     - Owned by
     - Measured
   * - Eastbound lane, ``eb_out`` to ``eb_in``
     - The station or end station to the west
     - The receiving station, -60 ps
     - +25.8 ps at SS and -0.3 ps at FF on the station side (station run 19)
   * - Westbound lane, ``wb_out`` to ``wb_in``
     - The station or end station to the east
     - The receiving station, -60 ps
     - +58.8 ps at SS and +14.9 ps at FF on the station side (station run 19)
   * - Descriptor, ``desc_out`` to ``desc_in``
     - The station to the west, or the chip for n0 and s0
     - The receiving station, -60 ps
     - +48.7 ps at SS and +8.2 ps at FF on the station side (station run 19)
   * - Scan, ``scan_out[k]`` to ``scan_in[k]``, ``shift`` only
     - The station to the west, or the chip for n0 and s0
     - Neither side, the minimum is 0
     - Not measured across the boundary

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
a minimum of 0. The flat check reads only the functional constraints, so their
hold against an early neighbour is not checked yet.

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
self-checking and is written from the interface specification, independently of
the RTL. A transaction-level reference of the fabric follows every transfer at
the ports and checks each response, error response and wake against it. Its
checks make no assumption on response order at an engine port or request order
at a coprocessor port. The coprocessor models drop their current offer at a
fabric reset and keep their queued work.

Some checks apply in every cycle of every run:

* every valid and ready sender holds its offer until the transfer, except
  across a reset and at the disabling of an end station,
* no port transfers while the logic behind it is in reset, and each row's
  descriptor bus is exactly four stages,
* the reference runs the two-level wakeup select exactly as the interface
  specification gives it, with the skip of the context in the port register,
  and the wake port must show the same context in the same cycle,
* ``eng_req_ready`` is low before configuration, at the cap of 128, and while
  the error responses waiting and the request in the port register number more
  than one, and it must rise in the cycle after a response leaves the cap,
* ``cop_req_valid`` is low until its end station is enabled,
* at the end of a run every request has reached its coprocessor, every
  response its engine and every completed context has been woken.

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
.. |run-fairness| replace:: ``+test=fairness``
.. |run-shaped-latency| replace:: ``+test=shaped_latency``

.. bench runs: end

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it does
   * - |run-workload|
     - Every cluster offers one request every four cycles, alternating between
       the ends, and the coprocessors are always ready and answer each request
       after a fixed latency, oldest first. A pattern sets each cluster's cycle
       of the four and first end, the latency, the generation, and the cycle of
       the first offers, which falls 40 to 79 cycles after reset so that it
       can meet any point of the fairness pointer's period. Each pattern starts
       from its own reset and configuration, warms up for 2,000 cycles and is
       then counted over 16,000. The run plays the engines' default phases,
       all clusters in step, the rows offset by 0, 3, 2 and 1 cycles from n0
       and s0 with every cluster starting west, patterns A, B and C below,
       cases W and E below, the same two cases without the drain, and six
       patterns drawn from ``+seed``. The counts must meet the throughput rule
       of the interface specification, section "Latency and throughput",
       which the run checks with bounds on the offers an engine owes, the
       requests a station has outstanding and the answers a coprocessor
       holds. Without the drain the clusters offer through the stall up to
       cycle 296, and pattern A starts 240 cycles later than in the table (at
       cycles 301 to 304) while the stalled requests are still queued. These
       two cases are held to the counts and to backlog growth but not to the
       bounds, and the fabric misses both. Each pattern's result line ends
       with the plusargs that replay it alone. The run prints the first 4,000
       cycles of the third pattern's window for the power analysis.
   * - |run-latency|
     - Every station sends alone to its far coprocessor at all 20 ring phases,
       and the worst latency must be at most 11 cycles. Then, for each station
       and lane, a stale response for the station meets its request at the lane
       input at five offsets, and the request must keep the latency it has
       alone. Last, with threshold 1, a train of requests on one lane must not
       change the timing of the next station's requests on the other lane, so
       claims stay on the head's lane. The pass with the train and the pass
       without it each start from a reset, at the same cycle modulo 40, so
       that both meet the end stations with the same recorded beats.
   * - |run-shaped-latency|
     - Pattern B of the workload run, 2,000 cycles of warm-up and 2,000
       counted under its throughput check, then every offer stops and the
       traffic drains. Without a reset, every station then sends alone to its
       far coprocessor at 40 successive start cycles (every ring phase at both
       of its beats), and the worst latency must be at most 10 cycles, the
       worst case of the interface specification. The drain clears the end
       stations' records, so these requests meet no closed slot. No run
       measures a request's latency past a closed slot, and the bench reads
       ports only, so no run sees slot classes; the slot protocol model
       checks both.
   * - |run-reset|
     - Resets in mid-traffic, with coprocessors that keep answering old work:
       five cycles low with the engines sending for 150 cycles before the end
       stations are enabled, a single edge low, and a reset between station
       configuration and enable. Each time the stations' configuration waits
       at ``cop_w_rsp`` and must transfer at the first edge after reset, with
       a new generation. After the first two resets responses must flow
       again.
   * - |run-position-write|
     - A position write to each station in turn under load. It must take
       effect within 1,500 cycles with nothing outstanding, no request may
       carry the old generation after one with the new, and the other
       stations must keep their rate. Then each row in turn takes an end
       station's id (0, then 5) as its position while the other row sends to
       that end past it, and every request must still arrive.
   * - |run-illegal|
     - A quarter of the requests are illegal (bad ``dest``, opcode, tag out of
       range, tag in use), and the coprocessors give 30% of their responses a
       random ``src``. Junk and foreign packets go in at both ``cop_rsp``
       ports, among them configuration for hops 6 to 15, responses for no
       station or of an old generation, and responses for tags not in use or
       beyond ``TAGS``. Then the same tag on consecutive edges, and probes
       that send a second request of a context at each edge from two before to
       two after its last response (R-2 to R+2), with the same tag and with
       another one. Four phases follow. Nine responses wait behind a held
       ``eng_rsp`` and two error responses join them, and once released the
       two kinds must take turns. Two last responses of contexts 17 and 50 are
       taken at consecutive edges while an illegal request of context 17 is in
       the port register, so both wake bits meet in select. Responses of the
       right generation for tags that are not in use must all be dropped at the
       take. Last, with the fabric drained and both end stations enabled, 25
       responses for each id that names no station (0, 5 and 10 to 15) go
       back to back into both ``cop_rsp`` ports, and ``cop_rsp_ready`` must
       stay high throughout. A kept one would go round its ring, and a ring
       (20 slots) and the response queue (4 entries) cannot hold 25.
   * - |run-stall-cap|
     - n1 sends every cycle and holds ``eng_rsp_ready`` low for 2,000 cycles,
       and its responses come back in one burst on both lanes. It must reach
       the cap with ``eng_req_ready`` low. Configuration is sent through and
       into it, n2 and n3 while its bypass buffers fill, and the other
       stations must keep their rate. Then every station reaches its cap with
       its responses held for 1,400 cycles while the coprocessors send every
       eighth response twice. With ``TAGS`` of 128 or more a station must hold
       more responses than its response queue and buffers, so the queue runs
       from its memory at the cap, and the second copies must free nothing.
   * - |run-starve|
     - Each station has its own threshold (17 + 2i for engine i), and the
       stations upstream of a target fill every slot toward its end. With
       threshold T and b stations between the target and the end, each of
       the target's requests must reach the coprocessor after T + 23 + 2b to
       T + 29 + 2b cycles, so the claim is seen to start at the station's own
       threshold. Every station is a target once, two at a time, one in each
       row.
   * - |run-flood|
     - Both coprocessors hold their request ports not ready for 1,000 cycles
       while requests flood the rings, once after configuration and once
       after a reset. Each response must reach its engine within 200 cycles of
       its ``cop_rsp`` transfer.
   * - |run-out-of-order|
     - Random settings (generation, threshold, direction tables, the wait
       before enable), coprocessors of random latency and readiness that give
       20% of their responses a random ``src``, and four rounds of random engine traffic, illegal
       requests and ``eng_rsp_ready``. Run with ``+seed=1`` and ``+seed=2``.
   * - |run-fairness|
     - Each coprocessor takes one request every four cycles while every engine
       sends, the rows toward opposite ends and then swapped. Every request
       must reach its coprocessor within twice the fairness bound of the
       interface specification plus the threshold (24) and 100 cycles. Then,
       at each end, a request that finds the queue full waits for its held
       entry, and two requests that arrive on both rings in one cycle with
       ``cop_req_ready`` low must still fit beside the held entry. The order at
       the coprocessor is checked.

``make sim-tags64`` and ``make sim-tags160`` build and run the whole set with
``TAGS`` at 64 and 160.

In patterns A, B and C the first offers fall 61 to 64 cycles after reset,
counted from the first cycle after reset (cycle 0, in which the end stations'
phase counts read 0 and the first configuration packet transfers). Every other
setting is as in the rest of the workload run.

.. list-table:: Workload patterns A, B and C (cycle of the first offer and its end)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Cluster
     - A
     - B
     - C
   * - n0
     - 61, east
     - 63, west
     - 64, west
   * - n1
     - 61, west
     - 64, east
     - 62, west
   * - n2
     - 62, west
     - 64, east
     - 61, east
   * - n3
     - 61, east
     - 63, west
     - 61, east
   * - s0
     - 62, east
     - 62, west
     - 63, east
   * - s1
     - 61, west
     - 62, west
     - 61, west
   * - s2
     - 64, east
     - 61, west
     - 64, east
   * - s3
     - 62, east
     - 64, west
     - 63, east
   * - Latency
     - 7
     - 13
     - 30
   * - Generation
     - 2
     - 3
     - 0

A latency of L cycles means that a request that transfers in cycle c is
answered from cycle c + L + 1.

Cases W and E play pattern A after earlier traffic with a coprocessor stall,
without a reset in between. After configuration every cluster offers one
request in each cycle that is a multiple of four from cycle 64, starting west
and alternating, with the coprocessors answering after 4 cycles. In case W the
offers end at cycle 264 and ``cop_w_req_ready`` is low in cycles 267 to 296;
in case E they end at cycle 260 and ``cop_e_req_ready`` is low in cycles 262 to
291. The fabric drains (by cycle 332 and 329), and pattern A then runs 280
cycles later than in the table, a multiple of 40, so that every counter stands
where it stands in pattern A from reset. The cases are counted over cycles
2,341 to 50,340, and the whole window and each of its three 16,000-cycle
thirds must meet the throughput rule.

Without the drain the clusters go on offering through the stall up to cycle
296 (the coprocessors answer after 4 cycles until then), and pattern A starts
240 cycles later than in the table, with its first offers at cycles 301 to 304
while the stalled requests are still queued. The pattern's
latency of 7 applies from the requests that transfer at ``cop_req`` in cycle
300. These cases are counted over cycles 2,301 to 50,300 in the same way.

``make sim-sweep`` plays 4,096 patterns drawn from other seeds in parallel runs
of the workload (``SWEEP_PATTERNS`` and ``SWEEP_JOBS``, eight runs at a time by
default). Each pattern follows earlier traffic from its own reset: random
cluster offsets, first ends and latency, 100 to 800 cycles of offers and a
30-cycle stall of either ``cop_req_ready`` among them. Half the patterns start
after the fabric has drained, the other half right after the last earlier
offer, and each starts a multiple of 40 cycles later than from reset. A
backlog carried in at full load cannot drain, so the patterns that start
before the drain are held to the counts and to backlog growth but not to the
bounds from reset. ``SWEEP_FROM_RESET=1`` plays the patterns from reset
instead.

The fabric misses the throughput rule in cases W and E without the drain
(95,975 and 95,978 requests and 95,895 and 95,927 responses at the
coprocessors in 48,000 cycles, against 95,992) and in many of the sweep's
patterns that start before the drain (1,251 of 2,088 in the default sweep,
``runs/rsf_fabric_sweep_0c843c7.txt``). These are listed misses. The stall
leaves a backlog that the clusters, which offer exactly what the coprocessors
take, never let drain. With it queued in the stations every general slot that
passes one takes a request, so each end receives about 1.2 requests a cycle,
its five places stay full and about one request in five is turned away. Each
turned-away request holds its slot for a lap and takes the place of a
response at both ends, and the coprocessors' answers are then held off. The
shaping rules probed against it are in ``runs/rsf_fabric_backlog_probes.rst``.
A mask that closes every even beat but those beside the fixed slots met the
counts in both cases, but the stations' outstanding counts still drift by up
to 21 in a third, and it fails patterns A and B from reset, so the design
keeps the shaping described above.

The sweep prints the worst counts and the replay of every failing
pattern, and it fails if any pattern fails or any run ends without all its
results.

The runs print ``FIGURE requests_per_cycle X``, ``FIGURE responses_per_cycle X``
(the worst of the workload's patterns) and ``FIGURE far_latency_cycles N``,
which sign-off holds to the goals given in the interface specification, section
"Latency and throughput".

Sign-off runs the testbench on the RTL and on the netlists, with coverage and
mutants, and checks equivalence, timing in both modes at both corners with
extracted parasitics and 5% OCV, port budgets, the power grid and the IR drop.
The project's own scripts cover the rest: a scan shift simulation through every
chain, a short four-state simulation in which no control output is unknown
after reset, flat timing across both levels, the hold-buffer and SLVT shares,
and the H-tree's measured tap spread. The top's IR drop is also measured
with each station's current drawn where the top lands on it, since sign-off
draws it at one node a station. Every M1, M2 and M3 gap under the kit's
smallest spacing of 18 nm is counted over the whole GDS of each level, since
sign-off's DRC reads windows of the die and its deck misses a gap between a
long edge and one of 36 nm or less.

The RTL reaches 100% of lines and branches at both levels. Sign-off's draw of
mutants is caught as follows.

.. list-table:: Mutants caught
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - All
     - Control
   * - ``rsf_fabric``
     - 25 of 30 (the bar is 85%)
     - 17 of 20
   * - ``rsf_station``
     - 29 of 30
     - 17 of 20

The survivors are weaknesses of the testbench. None of them shows at a port
in any run, for the reasons below, which come from reading the RTL and are
not proved. With five survivors the top misses the bar for all mutants. The
top's figures are from sign-off's function checks on the RTL of commit
``0c843c7``, whose draw holds the end stations' shaping with its idle clear
and blocked-request replacement, with the bench of commit ``c667a23``. The
mutant check needs every run to pass with no mutant on, so it cannot run
while the workload run fails on cases W and E without the drain, and these
are the last figures it gave.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 16 34 50

   * - Mutant
     - Change
     - Why no port shows it
   * - Top 6
     - The limit of two recorded beats removed on the east end's
       counter-clockwise ring.
     - No run was read for a third record on that ring. The bench has no run
       that fills the records and then needs the full rate; with four closed
       beats of eight a ring has fewer general slots toward an end than its
       stations need, which that run would show. Cases W and E fill the
       records, but the drain clears them before pattern A, and the two
       cases without the drain fail with or without the mutant.
   * - Top 15
     - ``rst_n`` stuck at 1 for ``out_rsv`` of the east end's
       counter-clockwise lane output register.
     - That register resets to a response-only slot, and nothing reads
       ``rsv`` of a response-only slot. A station whose position is still 0
       after reset clears the stale bit as its own returned reservation.
   * - Top 22
     - ``rsf_scoreboard.sv:220``, the late-lower bit of a count-is-one flag
       stuck at 0.
     - The flag differs only when a context's count is 0 while an accept and
       a release of it are both pending, which needs a tag released at the
       edge after its accept. A tag is released at least two cycles after its
       accept, so the state never occurs.
   * - Top 24
     - An opcode bit inverted in the west end's response filter.
     - Equivalent for all 16 opcodes, but not proved within the time limit.
   * - Top 25
     - ``opcode >= 1`` stuck at 1 in the west end's counter-clockwise request
       decode.
     - Visible only for a valid slot with opcode 0, and nothing puts one on
       a ring.
   * - Top 100 (control)
     - The class bit of the west end's clockwise input register stuck at 1.
     - The end station may then put a response into a reserved general slot,
       which only delays the reserving station by a lap; no run bounds that
       delay tightly enough to fail.
   * - Top 103 (control)
     - The request term of the west end's counter-clockwise slot class stuck
       at 0, so a slot that carries a passing request may leave
       response-only.
     - Nothing at a port shows a slot's class: stations never insert into a
       full slot, and the far end takes a request whatever the class. The
       slot protocol model checks that no request is in a response-only
       slot.
   * - Top 109 (control)
     - ``opcode >= 1`` stuck at 1 in the east end's clockwise slot class.
     - Visible only for a valid slot with opcode 0, and nothing puts one on
       a ring.
   * - Station 29
     - Bit 4 of the direction table inverted on write.
     - The table is read only at ``dest`` 0 and 5.
   * - Station 92 and 99
     - Which bypass buffer spills first.
     - This changes only the order of responses at ``eng_rsp``, which is
       free.
   * - Station 94
     - No direct push into the response queue's head stage.
     - Every response takes the memory path, which adds a few cycles that no
       rule bounds.


Protocol models
===============

Two small Murphi models check the slot protocol and the scoreboard pipeline.
``make model`` turns each into a verifier with rumur, compiles it into
``build/model/`` and runs it with four threads. The target fails on a failed
invariant or assertion, a liveness violation, a deadlock, a cover that is never
reached, or a run longer than 300 s. CI does not run it.

Both models are clocked. One rule computes every register of the next cycle
from the current ones, and small environment rules stand for what the engines
and coprocessors transfer at the edge just passed. Fields that hold nothing
(an empty slot's header, a free tag's context) are left undefined, so idle
registers add no states and a read of one is an error.

Slot protocol
-------------

The slot model runs both rings with stations n0 and n1 and both end stations,
so a ring has eight registers (W, n0, n1, E clockwise and W, E, n1, n0
counter-clockwise). It starts at a fabric reset with one response of the
previous generation waiting at the west coprocessor. Software then sends the
positions of n0 and n1 with a new generation, the east enable by hop count and
the west enable at hop 0. Once configuration is complete and the west
coprocessor has returned the old response, each engine sends requests to the
east end on either lane, so a request goes either the short way or round
through the west end. The coprocessors take and answer requests whenever they
choose, and a bypass buffer may be full in any cycle after the old response
has gone. Each end station shapes the other end's arrivals on the clockwise
ring as the design does, except that it records the position of a slot of the
8-register ring (its phase at the end station's input register) instead of a
beat modulo 8, so a record closes the same slot on each later lap. A request
is recorded when fewer than two positions are held and neither neighbour is
held. A request at a new position that cannot be recorded is blocked, and the
blocked request that reaches the limit replaces the records by its own
position. Positions beside a fixed slot are recorded, as in the design, and
those slots still leave general. The idle counter is not modelled. The idle
clear may be taken in any cycle that follows one without a request in either
of the end station's input registers, and it removes every record and the
blocked count ahead of any record in that cycle. The design clears only after
a run of such cycles, and then in every cycle up to and including the first
one with a request again, so each of its clears is also one of the model's.

.. list-table:: Slot model size
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Model
     - Design
   * - Stations
     - 2
     - 8
   * - Registers a ring
     - 8
     - 20
   * - Tags a station
     - 1
     - 128
   * - End-station request and response queues
     - 1 entry each
     - 4 entries each
   * - Reservation threshold
     - 1 cycle
     - 40 after reset
   * - Fairness pointer
     - 16 slots
     - 40 slots
   * - Shaping records a ring
     - 2 positions of 8, clockwise only
     - 2 beats of 8
   * - Blocked-request limit
     - 2
     - 4
   * - Quiet cycles before a clear
     - 1 or more
     - 15

Every request and response is tracked from the engine that issued it. The
model checks that:

* each request and response exists exactly once and keeps its ``dest``,
  ``src``, generation and payload,
* no request is ever in a response-only slot,
* the fixed response-only slots are response-only in every state, and the
  phases at which the end stations take them for fixed agree with the reset
  state,
* an end station holds at most two records, never two adjacent ones and none
  at a fixed response-only slot, the slots beside the fixed ones are always
  general, and no slot is both response-only and reserved,
* a station holds at most one reservation a lane, carried by exactly one slot,
* no station fills a slot reserved by another, and no end station puts a
  response or configuration packet into a reserved general slot,
* no node meets a packet it does not expect, such as a request addressed to a
  station or a current-generation response for a free tag,
* an end station accepts a waiting request after at most two requests of the
  other station,
* configuration completes, every request reaches its coprocessor and every
  response its engine (liveness).

Covers show that the runs reach claims, releases, fills of a station's own
reserved slot, held queue entries, responses sent round again, stale responses
dropped by a station and by a disabled end station, and two requests meeting
one free entry. For the shaping they reach a record, a request blocked by two
records and one blocked beside a single record, the records replaced by a
blocked request, the records and the blocked count removed by the idle clear,
a request passed over in the cycle of a clear, a position recorded again after
a clear removed it, a closed slot, a closed slot set back to general at the
other end and a head request kept out of a closed empty slot.

The model is cut down to finish within 300 s. The west end keeps records for
the clockwise ring only, because the counter-clockwise slots it would close
meet no station before the east end sets them back, and the engines start
only after the whole configuration and the old response's return, with no
bypass buffer full while that response is out. The model therefore never
checks traffic during configuration, an old response that goes round for laps,
counter-clockwise records or a response put into a closed slot.

The model sends every request to the east end, so the west end's request queue
and pointer are not modelled, and the east end never records a position (only
the west end sees requests for the other end). With one tag a station the two
rings never write the queue in one cycle. Threshold and direction-table writes
are not modelled (the lane is chosen freely for each request), and no station
is reconfigured under traffic, so the wait of a position write is not
exercised. The payload is one bit a station, illegal requests never reach the
rings, and the bypass buffers and response queue are one register that may be
full. Because transfers act at the edge just passed, a coprocessor can take a
request one cycle sooner than the design allows, which adds behaviour and
hides none.

Scoreboard pipeline
-------------------

The scoreboard model follows one station from the engine ports to the wakeup
port. It holds the port register with the request check, the tag table, the
counts with their count-is-one flags, the wake bits with round-robin select,
and the ``eng_wake`` and ``eng_rsp`` registers. The engine sends well-formed
or malformed requests with any tag and context, reused tags included, and takes
responses whenever it likes. Responses of outstanding tags return in any order
through one entry that stands for the bypass buffers and the response queue.
The model starts with the position set and has no generation, request queue or
lane logic.

.. list-table:: Scoreboard model size
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Model
     - Design
   * - Tags
     - 4
     - 64 to 160
   * - Contexts
     - 3
     - 64
   * - Outstanding cap
     - 3
     - 128

The cap is below the tag count, as it is for ``TAGS`` above 128. The model
checks that:

* no wake of context c is presented while a tag of c accepted before the
  wake's edge is outstanding, nor for the context of the request in the port
  register,
* every wake answers a last response, and a due wake is presented within one
  cycle for each context unless a request of that context is accepted first or
  the engine's own traffic of it holds the wake up,
* a last response followed by an accepted request still gets its wake later
  (liveness),
* each count equals the number of outstanding tags of its context, and the
  count-is-one flag equals ``count = 1``,
* no response waits or transfers for a free tag, outstanding tags never exceed
  the cap, and no request is transferred into a busy port register.

Where the models differ from the design
---------------------------------------

* The scoreboard model holds a rejected request in the port register until
  ``eng_rsp`` is free, and loads error responses ahead of ordinary ones. The
  design keeps error responses in a two-entry buffer, takes turns at
  ``eng_rsp`` and lowers ``eng_req_ready`` by the rule in the interface
  specification. That buffer and its ready rule are left to the testbench.
* The scoreboard model's select is a single round robin from the context after
  the last one woken. With three contexts, all in one group, the design's
  two-level round robin gives the same order.
* The scoreboard model writes the tag table, counts, flags and wake bits at the
  edge that ends the cycle of the accept or transfer. The design takes count
  events a cycle later and adds them back into the count-is-one flag, which
  gives the same flags.
* The slot model decides an end station's take against the entries free at the
  start of the cycle. The design also counts the entry that ``cop_req`` frees
  at the end of the cycle, so it can take a request in a cycle in which the
  model could not. The bound of two overtaking requests is therefore shown for
  the model only, and the testbench's ``fairness`` run checks the design's
  bound.
* The fairness pointer numbers slots and advances as in the design.

Results
-------

.. list-table:: ``make model`` runs
   :header-rows: 1
   :widths: 25 20 15 40

   * - Model
     - States
     - Time
     - Result
   * - Slot protocol
     - 1,199,026
     - 143 s
     - No error. The last 77 s prove liveness.
   * - Scoreboard pipeline
     - 1,163,166
     - 17 s
     - No error.

The first version of the scoreboard model found a case that the wake rule had
left open. Request A (context 0, tag 0) is accepted. At the edge that loads A's
response into ``eng_rsp``, the engine sends request B with the same context
and tag, which is rejected because tag 0 is still in use. In the same cycle
the engine takes A's response, which sets the wake bit of context 0 and moves
B's error response toward ``eng_rsp``. In the next cycle the port register is
empty, so select picks context 0, and the wake is presented while B's error
response still waits. This was settled by stating that a wake covers accepted
requests only, which is what the design does, and the model's property now
says so. The testbench's ``illegal`` run exercises the case with its probes.

The slot model found no fault in the protocol. At this size a request waiting
for the east end was overtaken by at most two requests of the other station,
and a limit of one fails with a trace in which n1's requests on the short way
twice take the only free entry while n0's request goes the long way.

Each check was shown to fail once on a copy of the model with one fault
injected, thirty-seven faults in all, from an end station filling a reserved
slot to a wake bit that is never set. Rumur's deadlock check is on in both
models. In the slot model it cannot fire, because the phase counter changes
every cycle, so progress there rests on the liveness properties.


Decisions taken in this specification
=====================================

The architecture as first set down left the points below open. They are
settled here and given in full in the interface specification.

* **Configuration format.** A configuration packet is addressed by hop count
  in ``dest`` on the ring chosen by ``aux[0]``. Hop 0 is the west end, which
  handles the packet itself at its transfer, and hop 5 the east end. The
  payload holds write flags for position and generation, threshold, direction
  table and enable, and their values. Threshold and direction table apply on
  the next cycle, and a position waits until the station has no outstanding
  request, an empty port register and no reservation. A later position write
  replaces a pending one.
* **Configuration by hop count, without the bypass buffer.** A station takes a
  configuration slot with ``dest`` = 1 into its registers directly, whatever
  its position or bypass room, and otherwise passes it with ``dest`` lowered by
  one. Configuration never goes through the response take, so a full bypass
  buffer cannot send it on to the wrong station.
* **Wake rule.** Accepting a request of a context clears that context's
  pending wake and stops a response in the same cycle from setting it, and
  select skips the context in the port register. A wake presented after edge W
  covers every legal request of its context that transferred before W. A wake
  covers accepted requests only, so an error response of the same context may
  still wait when it is presented.
* **Fairness pointer.** Each end station keeps a phase count and a pointer
  over the 40 slots of both rings, and holds the next free queue entry for the
  pointed slot, so a request cannot be passed over forever at a full queue.
* **Arrival shaping.** Each end station records the beats (cycle count modulo
  8) at which the other end turned requests away, at most two a ring, and
  closes to requests the slots that would reach the other end at those beats,
  so the stations hold those requests for the next general slot instead of the
  rings carrying them round. Without it, patterns A, B and C of the workload
  run fall short of two requests and two responses a cycle.
* **Enable gates** ``cop_req_valid``. An end station offers no request to its
  coprocessor until it is enabled, so no request is handed over whose response
  would then be discarded.
* **Reserved slots are closed to end stations.** End stations put responses
  and configuration only into response-only or unreserved general slots, so
  response traffic cannot keep a station's reserved slot full.
* **Error responses have their own buffer.** An illegal request counts
  toward the cap of 128 only while it is in the port register. Its error
  response waits in a two-entry buffer beside the response queue, and
  ``eng_req_ready`` is low while that buffer could not take the error response
  of the request in the port register.
* **Disabling an end station** lowers ``cop_req_valid`` in the cycle after the
  edge that writes enable = 0, with no further delay, even for a request
  already offered, so software disables an end station only at the point
  that the interface specification, section "End stations", gives.
* **Scan ports in** ``func``. ``scan_en`` is held at 0 by case analysis, so
  ``scan_in`` and ``scan_out`` carry no timed path in that mode.
