=====================
Cistern-RSF interface
=====================

The fabric ``rsf_fabric`` connects eight engine clusters to two coprocessors
over two counter-rotating rings of 160-bit slots. Eight identical stations
(``rsf_station``) each serve one cluster. Two end stations
(``rsf_end_station``), one at the west edge and one at the east edge, each serve
one coprocessor. A station puts its cluster's requests into empty slots and
takes the responses addressed to it. An end station takes the requests
addressed to it, hands them to its coprocessor and puts the coprocessor's
responses back on a ring.

This document gives what is seen at the ports and configuration registers of
``rsf_fabric`` and ``rsf_station``. The testbench is written from it.


Clock and transfers
===================

There is one clock, ``clk``, and every port is sampled and driven on its rising
edge. The period is 840 ps in the functional mode and 10 ns in scan shift. In
the examples, edges are numbered and "the cycle after edge t" is the time
between edges t and t+1.

Every output of ``rsf_fabric`` and ``rsf_station`` depends only on registers,
and there is no combinational path from an input to an output. Lane outputs,
``eng_rsp_data`` and ``cop_req_data`` come straight from flops, and lane inputs
go straight into flops, so a lane hop between two nodes holds no logic. The
valid and ready outputs of the engine and coprocessor ports are registers
gated by the node's own reset register.

The engine and coprocessor ports use valid and ready:

* A transfer happens at an edge where valid and ready are both high.
* Once a sender raises valid, it holds valid and data unchanged until the
  transfer. The only exceptions are a fabric reset, across which either side
  may drop its offer, and the disabling of an end station (both described
  below).
* Ready may rise and fall in any cycle, with or without a transfer.

The wakeup port ``eng_wake_*`` has no ready. A wake is presented for exactly
one cycle.

The testbench must drive inputs away from the rising edge of ``clk`` (at the
falling edge, or 1 ps after the rising edge). The design contains gated clocks,
which in simulation change a delta after ``clk``, and an input that changes
exactly at the edge races them.


Slots and lanes
===============

A lane moves one slot a cycle. On a port it is a bundle of five fields, 167
bits in all.

.. list-table:: Lane bundle
   :header-rows: 1
   :widths: 14 8 78

   * - Field
     - Width
     - Meaning
   * - ``valid``
     - 1
     - The slot carries a packet.
   * - ``cls``
     - 1
     - 1 for a response-only slot, 0 for a general slot.
   * - ``rsv``
     - 1
     - The slot is reserved by the station named in ``rsv_id``.
   * - ``rsv_id``
     - 4
     - Position of the reserving station.
   * - ``data``
     - 160
     - The packet, with the header in bits 159 to 128 and the payload in bits
       127 to 0.

``cls``, ``rsv`` and ``rsv_id`` belong to the slot and travel with it whether
or not it is valid, so an empty slot is still response-only or reserved. Taking
a packet out of a slot clears ``valid`` and leaves these three fields as they
were. The ``data`` bits of an empty slot are unspecified.

.. list-table:: Packet header
   :header-rows: 1
   :widths: 12 16 16 56

   * - Field
     - Slot bits
     - Header bits
     - Meaning
   * - ``opcode``
     - 159:156
     - 31:28
     - Packet kind (table below).
   * - ``dest``
     - 155:152
     - 27:24
     - Destination node id. In a configuration packet, the hop count.
   * - ``src``
     - 151:148
     - 23:20
     - Source node id. Written by the station into every request.
   * - ``tag``
     - 147:140
     - 19:12
     - Request tag, chosen by the engine.
   * - ``ctx``
     - 139:134
     - 11:6
     - Context (thread) of the request, chosen by the engine.
   * - ``aux``
     - 133:128
     - 5:0
     - ``aux[5:2]`` is the engine's. ``aux[1:0]`` carries the configuration
       generation, written by the station. In a configuration packet
       ``aux[0]`` selects the ring.

The payload, ``data[127:0]``, is never changed by the fabric.

.. list-table:: Opcodes
   :header-rows: 1
   :widths: 14 86

   * - Opcode
     - Kind
   * - 0
     - Illegal.
   * - 1 to 7
     - Request, from an engine to a coprocessor.
   * - 8 to 13
     - Response, from a coprocessor to an engine.
   * - 14
     - Error response. Made only by a station, toward its own engine, and
       never put on a ring.
   * - 15
     - Configuration packet.


Nodes and ring order
====================

.. list-table:: Node ids
   :header-rows: 1
   :widths: 10 30 30 30

   * - Id
     - Node
     - Instance
     - Fabric port prefix
   * - 0
     - West end station
     - ``u_end_west``
     - ``cop_w_``
   * - 1 to 4
     - Stations n0 to n3 (north row, west to east)
     - ``u_station_n0`` to ``u_station_n3``
     - ``eng0_`` to ``eng3_``
   * - 5
     - East end station
     - ``u_end_east``
     - ``cop_e_``
   * - 6
     - Station s3
     - ``u_station_s3``
     - ``eng7_``
   * - 7
     - Station s2
     - ``u_station_s2``
     - ``eng6_``
   * - 8
     - Station s1
     - ``u_station_s1``
     - ``eng5_``
   * - 9
     - Station s0
     - ``u_station_s0``
     - ``eng4_``

Ids 10 to 15 name no node. A station has no id of its own in hardware. It
takes its position from configuration, and software gives every station the
id in this table, because the end stations route responses by it.

Each station has an eastbound lane (``eb``), which always runs west to east,
and a westbound lane (``wb``), which runs east to west. The two rings are::

   clockwise          W -> n0.eb -> n1.eb -> n2.eb -> n3.eb -> E -> s3.wb -> s2.wb -> s1.wb -> s0.wb -> W
   counter-clockwise  W -> s0.eb -> s1.eb -> s2.eb -> s3.eb -> E -> n3.wb -> n2.wb -> n1.wb -> n0.wb -> W

Every node has an input register and an output register on each ring, so a ring
holds 20 slots and a slot goes round in 20 cycles. A node works on the slot in
its input register and writes the result into its output register.


Fabric ports
============

The Edge column gives the side of the outline on which the pin is placed.
Ports named ``eng<i>_`` exist for i = 0 to 7. Engines 0 to 3 are on the north
edge and 4 to 7 on the south edge, each in west-to-east order.

.. list-table:: ``rsf_fabric`` ports
   :header-rows: 1
   :widths: 24 8 7 10 51

   * - Name
     - Width
     - Dir
     - Edge
     - Meaning
   * - ``clk``
     - 1
     - in
     - north
     - Clock, at the middle of the edge.
   * - ``rst_n``
     - 1
     - in
     - west
     - Synchronous reset, active low.
   * - ``scan_en``
     - 1
     - in
     - west
     - Scan shift enable. Low in functional operation.
   * - ``scan_in``
     - 20
     - in
     - west
     - Scan chain inputs. Chains 0 to 7 run through the north row, 8 to 15
       through the south row, 16 to 19 through the top's own flops.
   * - ``scan_out``
     - 20
     - out
     - east
     - Scan chain outputs. Tied low in RTL, where scan is not yet inserted.
   * - ``eng<i>_req_valid``
     - 1
     - in
     - north, south
     - Request offered by engine i.
   * - ``eng<i>_req_ready``
     - 1
     - out
     - north, south
     - Station accepts a request.
   * - ``eng<i>_req_data``
     - 160
     - in
     - north, south
     - Request packet.
   * - ``eng<i>_rsp_valid``
     - 1
     - out
     - north, south
     - Response or error response offered to engine i.
   * - ``eng<i>_rsp_ready``
     - 1
     - in
     - north, south
     - Engine accepts a response.
   * - ``eng<i>_rsp_data``
     - 160
     - out
     - north, south
     - Response packet.
   * - ``eng<i>_wake_valid``
     - 1
     - out
     - north, south
     - A wake is presented in this cycle.
   * - ``eng<i>_wake_ctx``
     - 6
     - out
     - north, south
     - Context woken. Keeps its last value while ``eng<i>_wake_valid`` is low
       (0 after reset).
   * - ``cop_w_req_valid``
     - 1
     - out
     - west
     - Request offered to the west coprocessor.
   * - ``cop_w_req_ready``
     - 1
     - in
     - west
     - West coprocessor accepts a request.
   * - ``cop_w_req_data``
     - 160
     - out
     - west
     - Request packet.
   * - ``cop_w_rsp_valid``
     - 1
     - in
     - west
     - Response or configuration packet offered by the west coprocessor.
   * - ``cop_w_rsp_ready``
     - 1
     - out
     - west
     - West end station accepts a packet.
   * - ``cop_w_rsp_data``
     - 160
     - in
     - west
     - Response or configuration packet.
   * - ``cop_e_*``
     - as ``cop_w_*``
     - as ``cop_w_*``
     - east
     - The same six ports for the east coprocessor. Configuration packets
       have no effect here.
   * - ``desc_n_in``, ``desc_s_in``
     - 256
     - in
     - west
     - Descriptor buses of the north and south rows.
   * - ``desc_n_out``, ``desc_s_out``
     - 256
     - out
     - east
     - The same buses, four cycles later.

Inside the fabric, the top registers ``rst_n`` once for each node (``u_reset_pipe_n0``
to ``u_reset_pipe_s3``, ``u_reset_pipe_west`` and ``u_reset_pipe_east``, each placed
beside its node), so every node still leaves reset on the same edge. It wires the
nodes as follows. Station lanes join neighbours in a row
(``n(i).eb_out`` to ``n(i+1).eb_in`` and ``n(i+1).wb_out`` to ``n(i).wb_in``,
and the same in the south row).

.. list-table:: End-station wiring
   :header-rows: 1
   :widths: 20 40 40

   * - End station
     - Clockwise ring
     - Counter-clockwise ring
   * - West
     - ``cw_in`` from ``s0.wb_out``, ``cw_out`` to ``n0.eb_in``
     - ``ccw_in`` from ``n0.wb_out``, ``ccw_out`` to ``s0.eb_in``
   * - East
     - ``cw_in`` from ``n3.eb_out``, ``cw_out`` to ``s3.wb_in``
     - ``ccw_in`` from ``s3.eb_out``, ``ccw_out`` to ``n3.wb_in``

``desc_n_in`` passes through n0, n1, n2 and n3 to ``desc_n_out``, and
``desc_s_in`` through s0 to s3 to ``desc_s_out``. ``scan_in[7:0]`` passes
through n0 to n3 to ``scan_out[7:0]``, and ``scan_in[15:8]`` through s0 to s3
to ``scan_out[15:8]``. ``scan_in[19:16]`` is unread in RTL.


Station ports
=============

``rsf_station`` has one parameter, ``TAGS``, the number of tags a station
tracks (default 128, accepted from 64 to 160). The Edge column is in the
station's own orientation. The south row is mirrored about the X axis, so
there the north edge faces the fabric's south edge. West and east are the same
in both rows.

.. list-table:: ``rsf_station`` ports
   :header-rows: 1
   :widths: 24 8 7 10 51

   * - Name
     - Width
     - Dir
     - Edge
     - Meaning
   * - ``clk``
     - 1
     - in
     - centre
     - Clock, on M5, at the H-tree tap.
   * - ``rst_n``
     - 1
     - in
     - west
     - Reset, already registered once at the top. The station registers it
       again.
   * - ``scan_en``
     - 1
     - in
     - west
     - Scan shift enable.
   * - ``scan_in``
     - 8
     - in
     - west
     - Scan chain inputs. Unread in RTL.
   * - ``scan_out``
     - 8
     - out
     - east
     - Scan chain outputs. Tied low in RTL.
   * - ``eng_req_valid``, ``eng_req_ready``, ``eng_req_data[159:0]``
     - 1, 1, 160
     - in, out, in
     - north
     - Request port.
   * - ``eng_rsp_valid``, ``eng_rsp_ready``, ``eng_rsp_data[159:0]``
     - 1, 1, 160
     - out, in, out
     - north
     - Response port.
   * - ``eng_wake_valid``, ``eng_wake_ctx[5:0]``
     - 1, 6
     - out
     - north
     - Wakeup port.
   * - ``eb_in_valid``, ``eb_in_cls``, ``eb_in_rsv``, ``eb_in_rsv_id[3:0]``,
       ``eb_in_data[159:0]``
     - 167
     - in
     - west
     - Eastbound lane from the west neighbour.
   * - ``eb_out_*``
     - 167
     - out
     - east
     - Eastbound lane to the east neighbour.
   * - ``wb_in_*``
     - 167
     - in
     - east
     - Westbound lane from the east neighbour.
   * - ``wb_out_*``
     - 167
     - out
     - west
     - Westbound lane to the west neighbour.
   * - ``desc_in``
     - 256
     - in
     - west
     - Descriptor bus from the west neighbour.
   * - ``desc_out``
     - 256
     - out
     - east
     - Descriptor bus to the east neighbour, one cycle later.

``rsf_end_station`` (parameter ``EAST``, 0 for the west end, 1 for the east end)
has ``clk``, ``rst_n`` (registered once at the top and again inside), the lane
bundles ``cw_in_*``, ``cw_out_*``, ``ccw_in_*`` and ``ccw_out_*`` with the same
five fields, and the coprocessor ports ``cop_req_valid`` (out),
``cop_req_ready`` (in), ``cop_req_data[159:0]`` (out), ``cop_rsp_valid`` (in),
``cop_rsp_ready`` (out) and ``cop_rsp_data[159:0]`` (in). It is not hardened and
is seen only through the fabric's ``cop_*`` ports.


Configuration registers
=======================

The registers below are written only by configuration packets and have no read
path. They are observed through the behaviour they control.

.. list-table:: Station registers
   :header-rows: 1
   :widths: 20 8 14 58

   * - Register
     - Bits
     - Reset
     - Use
   * - position
     - 4
     - unset
     - The station's node id. It is matched against ``dest`` of responses,
       written into ``src`` of requests, and used as ``rsv_id``. A station is
       configured once its first position has taken effect.
   * - generation
     - 2
     - 0
     - Written into ``aux[1:0]`` of requests. A response with another
       generation is discarded.
   * - threshold
     - 8
     - 40
     - Cycles a head request waits before the station claims a slot. 0
       disables claims.
   * - direction table
     - 16
     - 0
     - Bit d gives the lane for requests to ``dest`` d (0 eastbound, 1
       westbound). Only bits 0 and 5 are used, since requests go only to the
       end stations.

.. list-table:: End-station registers
   :header-rows: 1
   :widths: 20 8 14 58

   * - Register
     - Bits
     - Reset
     - Use
   * - enable
     - 1
     - 0
     - While 0, the end station offers no request to its coprocessor and
       discards every packet from it except configuration at the west end.

With the reset direction table a north-row station sends requests for the west
end round by the east end and the south row. Software normally writes the
value ``0x0001`` (west end on the westbound lane, east end on the eastbound
lane) into every station, and the latency figures below assume it.


Configuration packets
=====================

Configuration packets (opcode 15) enter at ``cop_w_rsp`` only. One
packet can write several registers at once.

.. list-table:: Configuration packet
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Meaning
   * - ``dest``
     - Hop count from the west end on the chosen ring. Hop 0 is the west end,
       hops 1 to 4 are the stations in ring order (n0 to n3 on the clockwise
       ring, s0 to s3 on the counter-clockwise ring) and hop 5 is the east end.
   * - ``aux[0]``
     - The ring, 0 for clockwise (entering n0's eb lane) or 1 for
       counter-clockwise (entering s0's eb lane).
   * - payload bit 0
     - Write position and generation (stations).
   * - payload bit 1
     - Write threshold (stations).
   * - payload bit 2
     - Write direction table (stations).
   * - payload bit 3
     - Write enable (end stations).
   * - payload bits 11:8
     - Position.
   * - payload bits 13:12
     - Generation.
   * - payload bits 23:16
     - Threshold.
   * - payload bits 47:32
     - Direction table.
   * - payload bit 48
     - Enable value.

Other header and payload bits are ignored. A station ignores bit 3, and an end
station uses only bits 3 and 48.

Handling:

* The west end handles a hop-0 packet itself. The packet takes no slot and is
  never put on a ring.
* The west end queues any other configuration packet, whether or not it is
  enabled, and puts it unchanged on the ring named in ``aux[0]``, into an
  empty slot that is response-only or general and unreserved, as for
  responses.
* A station that finds a configuration slot with ``dest`` = 1 in a lane input
  register takes it into its configuration registers, whatever its position,
  whether or not it is configured, and whatever room its bypass buffers have.
  The slot leaves empty. Configuration is never taken by the response rule.
* A station passes any other configuration slot with ``dest`` decremented by
  one. A slot with ``dest`` = 0 passes unchanged.
* The east end takes a configuration slot with ``dest`` = 1 as its own. Any
  other configuration slot that reaches an end station from a ring is
  discarded.
* A configuration packet offered at ``cop_e_rsp`` is accepted and discarded.

The west end is the only source and the east end removes every configuration
slot that reaches it, so configuration reaches a station only on its eb lane.

.. list-table:: When a write takes effect
   :header-rows: 1
   :widths: 26 74

   * - Register
     - Effect
   * - threshold, direction table
     - From the cycle after the station takes the packet, also while a
       position write is pending.
   * - enable
     - West end, from the cycle after the hop-0 packet transfers at
       ``cop_w_rsp``. East end, from the cycle after it takes the slot.
   * - position and generation
     - Pending from the cycle after the station takes the packet. The write
       applies at the end of the first cycle in which it is pending, no legal
       request is outstanding, the port register is empty, neither lane held
       a reservation at the start of the cycle and no new position write is
       taken. The new values are in force from the next cycle. While the write
       is pending the old position and generation stay in force,
       ``eng_req_ready`` is low and the station makes no new claim. A newer
       position write replaces a pending one.


Engine port behaviour
=====================

The engine chooses ``opcode``, ``dest``, ``tag``, ``ctx``, ``aux[5:2]`` and the
payload of a request. A request is checked as it transfers at ``eng_req`` and
spends the next cycle in the station's port register. It is legal when all of
these hold:

* ``opcode`` is 1 to 7,
* ``dest`` is 0 or 5,
* ``tag`` is below ``TAGS``,
* ``tag`` is not in use after the transfer edge.

The tag of a legal request that transferred at the edge before is therefore in
use, and a tag freed by a response that transfers at the same edge is free. A
request may reuse a tag at the edge at which that tag's response transfers.

A legal request is accepted in the cycle it spends in the port register. Its
tag becomes in use with its ``ctx``, and the count of its context rises by
one. The station writes ``src`` (its position) and ``aux[1:0]`` (its
generation) and leaves every other bit as the engine sent it. The request then
waits in the station's request queue, or goes straight into the lane output
register when the queue is empty. After an insert, the next queued request is
on offer from the next cycle. If it was accepted in the cycle before the
insert, it is on offer from the second cycle after the insert.

An illegal request is returned at ``eng_rsp`` as an error response. This is
the 160 bits that the engine transferred with ``opcode`` set to 14 and nothing
else changed (``src`` and ``aux[1:0]`` are not written). It takes no tag, no
count and no slot. The error response enters a two-entry error buffer at the
end of the cycle its request spends in the port register, and waits there
until the first cycle in which it is offered at ``eng_rsp``. Error responses
leave it in the order in which their requests transferred. While error
responses and other responses are both waiting, ``eng_rsp`` takes them in turn,
and which kind goes first is free.

A legal request is outstanding from the edge at which it transfers at
``eng_req`` until the edge at which its response transfers at ``eng_rsp``. An
illegal request is outstanding only in the cycle after its transfer, while it
is in the port register. ``eng_req_ready`` is high in a cycle exactly when all
of these hold in that cycle:

* the station is out of reset, configured, and has no position write pending,
* fewer than 128 requests are outstanding, whatever ``TAGS`` is,
* the error responses waiting in the error buffer and the request in the port
  register, if any, number at most one.

The cap keeps every response the station owes within its response queue. The
last condition means that after an illegal request ``eng_req_ready`` can stay
low for a cycle or more while error responses wait for ``eng_rsp``.

Responses at ``eng_rsp`` are the coprocessor's 160 bits, unchanged. Their order
is free, between tags, contexts and coprocessors, and error responses may come
before or after ordinary responses to earlier requests. The engine matches a
response by its ``tag``. A tag is freed at the edge at which its response
transfers.

A coprocessor returns exactly one response for each request, with opcode 8 to
13, ``dest`` and ``src`` swapped, and ``tag``, ``ctx`` and ``aux`` unchanged.
The fabric does not guard against a coprocessor that breaks this. If two
responses for one tag both pass the take, both are delivered at ``eng_rsp``,
and one whose tag is no longer in use at the edge that loads it into the
``eng_rsp`` register frees nothing and changes no count.


Scoreboard and wakeup
=====================

The scoreboard holds, for each tag, whether it is in use and its context, and
for each of the 64 contexts a count of outstanding legal requests, a
count-is-one flag and a wake bit.

When a response transfers at ``eng_rsp`` at edge T, the scoreboard looks up
the tag's context (the one recorded at accept, not the response's ``ctx``
field), frees the tag and lowers the count. If the count was one, it sets the
context's wake bit at edge T. An error response does not touch the scoreboard.

In every cycle, wakeup select picks at most one context whose wake bit is set
and loads it into the wake port register at the next edge. The wake is
presented in the cycle after that edge, for one cycle, and the wake bit is
cleared.

Select is a round robin on two levels. The 64 contexts form eight groups of
eight by ``ctx[5:3]``. Select takes the first group with a candidate after the
group it granted last, and in that group the first candidate after the member
last granted in that group, both counted cyclically. The group pointer and
every member pointer are 7 after reset, so context 0 comes first.

Two rules tie wakes to new requests of the same context c:

* Accepting a legal request of context c clears a wake bit of c that has not
  yet been presented, and a response that transfers in the same cycle does not
  set it.
* Select skips the context of the request in the port register, legal or not,
  in that cycle.

This gives the rule for the engine:

   A wake for context c presented in the cycle after edge W means that every
   legal request of c that transferred at an edge before W has had its
   response transferred at ``eng_rsp``. A legal request of c that transfers at
   edge W or later is not covered, and its context will be woken again.

A wake covers accepted requests only. An illegal request sets no wake bit and
clears none, and apart from the skip by select it has no effect on wakes. A
wake of context c may therefore be presented while the error response of a
rejected request of c has not yet transferred at ``eng_rsp``. A wake is never
presented before the last response of its context has transferred, and each
time a context's count falls to zero it is woken at most once.

.. list-table:: Example, context 5 with tags 10 and 11 outstanding
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Case A: no new request
     - Case B: a new request of context 5 at edge 103
   * - 100
     - Response for tag 10 transfers. Count 2 to 1, count-is-one set.
     - The same.
   * - 103
     - Response for tag 11 transfers. Count 1 to 0, wake bit 5 set.
     - Response for tag 11 transfers and sets wake bit 5. The engine transfers
       a request of context 5 with tag 12 into the port register.
   * - 104
     - Select has picked context 5. Wake for context 5 presented after edge
       104 (W = 104). Every request of context 5 sent before edge 104 is
       answered.
     - Tag 12 was accepted in the cycle after 103. The accept cleared wake
       bit 5 and select skipped context 5. No wake. Count is 1.
   * - 110
     -
     - Response for tag 12 transfers. Count 1 to 0, wake bit 5 set.
   * - 111
     -
     - Wake for context 5 presented after edge 111. It covers tags 10, 11 and
       12.

If the request with tag 12 had transferred at edge 102 instead, it would have
been accepted in the same cycle in which the response for tag 11 transferred.
The response then does not set the wake bit, the count stays at one, and the
wake comes after the response for tag 12. If the request at edge 103 had been
illegal, select would have skipped context 5 for one cycle and the wake would
have been presented after edge 105.


Slot handling in a station
==========================

In each cycle a station works on the slot in each lane input register. The
steps below apply in this order, and at most one of take, insert and claim
changes a given slot, except that an insert may fill a slot that a take or a
configuration take emptied in the same cycle.

1. **Configuration.** A configuration slot with ``dest`` = 1 is taken as
   described above.
2. **Take.** In a configured station, a valid response slot (opcode 8 to 13)
   whose ``dest`` equals the station's position is taken if that lane's
   bypass buffer held fewer than two entries at the start of the cycle. An
   entry leaving the buffer in the same cycle does not make room. An entry
   leaves at the edge at which it is loaded into the ``eng_rsp`` register or
   written into the response queue. While the queue and its head stage are
   empty, the two buffers are loaded into ``eng_rsp`` in turn, with error
   responses in their turns, at each edge at which that register is empty or
   transfers. In a cycle in which that register holds a response, a full
   buffer spills its oldest entry into the queue instead. Once the queue holds
   anything, both buffers spill into it, one entry a cycle in turn. The taken
   slot leaves empty. A taken response whose ``aux[1:0]`` differs from the
   generation, or whose tag is not in use, is discarded without touching the
   scoreboard, and takes no bypass entry. A response that cannot be taken
   passes unchanged and comes back 20 cycles later.
3. **Insert.** The head request goes into an empty general slot (``cls`` = 0)
   on the lane that the direction table gives for its ``dest``, unless another
   station holds the slot's reservation (``rsv`` = 1 and ``rsv_id`` not equal
   to the position). Filling a slot that this station reserved clears
   ``rsv``. A station inserts at most one request a cycle, and never into a
   response-only slot.
4. **Claim.** When the head request's wait count has reached the threshold,
   the threshold is not 0, the station holds no reservation on the head's lane
   and no position write is pending, the station reserves the next general
   slot with ``rsv`` = 0 that passes on that lane and that it does not fill. It
   sets ``rsv`` = 1 and ``rsv_id`` = its position, whether the slot is full or
   empty. Claims are made only on the head's lane.

A request's wait count is 0 in its first cycle on offer, as head of the queue
or, on cut-through, in the port register. It rises by one in each cycle in
which the request is not inserted and stops at 255. With threshold T the head
can therefore claim from its (T+1)-th cycle on offer.

A station holds at most one reservation on each lane. When its reserved slot
comes back empty, or is emptied in the station by a take or a configuration
take, the station fills it if the head request is for that lane, and otherwise
releases it by clearing ``rsv``. A reserved slot that comes back full passes
and keeps its reservation. No other station and no end station puts a packet
into a reserved slot, so a reservation is only held up by a packet that its
destination could not take.


End stations
============

Each end station has an input and an output register on each ring. Slots that
it does not change pass from input to output, with the class that **Shaping**
below gives them.

**Requests.** A request slot (opcode 1 to 7) whose ``dest`` is the end
station's own id (0 west, 5 east) is taken into its request queue, which holds
five requests (a head register and four entries behind it).
Both rings may write the queue in the same cycle. Requests for the other end
pass. The queue drives ``cop_req_*``. Request order at a coprocessor port is
free, even for requests of one context from one station, because a request
that finds the queue full goes round again and a later one may overtake it.

**Fairness.** The end station keeps a phase count (0 to 19, 0 at reset) and a
pointer over the 40 slots of both rings. Every node leaves reset on the same
edge and each ring has 20 registers, so a given phase always brings the same
slot to an input. When the slot under the pointer arrives with a request for
this end and finds the queue full, the next queue entry that frees is held for
it and no other slot may use it. The pointer moves to the next slot when the
pointed slot's request is written into the queue, or when the pointed slot
arrives without a request for this end. The next slot is the one of the next
phase on the other ring, except after phase 19, where it is phase 0 on the same
ring, so the pointer starts at clockwise phase 0 and meets all 40 slots in 40
steps. While the end station is enabled and
its coprocessor accepts at least one request in every 20 cycles, a pointer step
lasts at most 60 cycles (the pointed slot comes round within 20 cycles, and at
worst twice more before a freed entry meets it). A request that has reached its
end station is therefore written into the queue within 40 steps, 2,400
cycles.

**Shaping.** The beat is the cycle count modulo 8, 0 in the first cycle
after reset at every node; a slot that is in one end station's input register
at beat b is in the other's ten cycles later, at beat b + 2. When a request
whose ``dest`` is the other end is in an end station's input register at beat
b, the end station records beat b - 2 for that ring, unless it already holds
two beats for that ring or one adjacent to it (b - 3 or b - 1, modulo 8).
Such a request that is neither recorded nor at a recorded beat is blocked, and
the fourth blocked request on a ring replaces that ring's records by its own
beat. The blocked count is cleared only by that replacement, by reset and by
the idle clear. When no request, for either end, has been in either of the end
station's input registers for 15 cycles, every record and both blocked counts
are cleared at the end of the next cycle, and of every cycle after it up to
and including the first with a request, whose requests for the other end are
neither recorded nor counted as blocked. A
slot that leaves an end station's output
register carries ``cls`` = 1 if it is one of the two fixed response-only
slots, which are in the input registers at phases 9 and 19, or if it reaches
the other end's input register at a recorded beat of its ring, carries no
request and is not reserved, and was not at phase 8, 10, 18 or 0 in the input
register. Every other slot leaves with ``cls`` = 0. So a slot closed this way
is response-only for one stretch, from one end to the other, and requests for
the other end go into the next general slot. With the direction table
``0x0001`` a request for the other end reaches an end station only after the
other end has turned it away.

**Responses.** The four-entry response queue takes packets from ``cop_rsp``.
``cop_rsp_ready`` is high when at least one entry is free and the end station
is not in reset. While the end station is disabled, every packet from the
coprocessor is accepted and discarded, except configuration at the west end,
which is still handled. While it is enabled, a response (opcode 8 to 13) whose
``dest`` is a station id (1 to 4, 6 to 9) is queued and any other packet is
discarded. A discarded packet takes no entry.

Each queued packet leaves on the lane toward its destination's row, as in the
table below. Each ring takes the oldest queued packet bound for it, so packets
for one ring leave in the order they transferred, and both rings can take one
in the same cycle.

.. list-table:: Response routing
   :header-rows: 1
   :widths: 16 42 42

   * - End station
     - North dest (1 to 4)
     - South dest (6 to 9)
   * - West
     - ``cw_out``, into n0's eb lane
     - ``ccw_out``, into s0's eb lane
   * - East
     - ``ccw_out``, into n3's wb lane
     - ``cw_out``, into s3's wb lane

Configuration packets at the west end go on the ring in ``aux[0]``. An end
station puts responses and configuration only into empty slots that are
response-only or general and unreserved, never into a reserved general slot. A
slot emptied by a take, or by a configuration packet that the end station takes
or discards, may be refilled in the same cycle. End stations put no request on
a ring.

**Enable.** ``cop_req_valid`` is high exactly when the end station is out of
reset, enabled, and its request queue is not empty, so while it is disabled
requests wait in the queue or go round the ring. Writing enable = 1 starts
the offering of queued requests at ``cop_req`` and the queueing of responses.
Writing enable = 0 acts at the edge that writes it (for the west end, the
transfer edge of the hop-0 packet). A request may still transfer at that edge,
and from the next cycle ``cop_req_valid`` is low, even for a request that was
offered and not accepted. Such a request stays queued and is offered again
once the end station is enabled, so software disables an end station only
when no request for it is queued, on a ring or awaiting its coprocessor's
response. Disabling does not flush the response queue, and responses already
queued still go onto the rings.


Descriptor buses and scan
=========================

Each station passes ``desc_in`` to ``desc_out`` through one flop stage, and the
top adds none. A value sampled from ``desc_n_in`` at edge t is on
``desc_n_out`` from edge t+3 until edge t+4, so a block that samples
``desc_n_out`` at edge t+4 sees it four cycles later. The same holds for
``desc_s``. The descriptor stages have no reset and keep running through a
fabric reset. Their outputs are unknown until four cycles of known inputs have
passed.

With ``scan_en`` high the fabric is in scan shift at up to 100 MHz. Every clock
gate is then forced on. In functional operation ``scan_en`` is low.


Discard rules
=============

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Where
     - Discarded without effect
   * - Station, take
     - A response for its position whose generation differs from the
       station's, or whose tag is not in use.
   * - End station, ``cop_rsp``
     - Every packet while disabled, except configuration at the west end.
       While enabled, every packet that is not a response to a station id.
       Configuration at the east end, always.
   * - End station, ring
     - Any configuration slot except one with ``dest`` = 1 at the east end.

A request from an engine is never discarded. It is either accepted or returned
as an error. A response whose ``dest`` matches no configured station's position
is not removed and goes round its ring. Software avoids this by configuring
every station before it enables the end stations.


Reset
=====

There is one clock domain and one reset. ``rst_n`` is active low and
synchronous. The top registers it once and every station and end station
registers it again, so every node enters and leaves reset on the same edge.

Let R be the first edge at which ``rst_n`` is sampled low at the fabric port.
Every node's reset register is asserted from edge R+1. From the cycle after
R+1 every ready output and every valid output of the engine and coprocessor
ports is low, and stays low while the node's reset register is asserted. No
port accepts a transfer while the logic behind it is in reset. At
edge R+2 the node's state is cleared:

* every lane register holds an empty general slot, except the two output
  registers of each end station, which hold empty response-only slots, so
  each ring has exactly two response-only slots, ten apart (the fixed ones),
* every queue and bypass buffer is empty and the scoreboard is clear,
* positions are unset, generations 0, thresholds 40, direction tables 0,
* both end stations are disabled, their phase counts and pointers are 0 and
  they hold no recorded beat.

Lane outputs are not gated by the reset register. They are cleared at edge
R+2 with the rest, and since the neighbour's input register is reset at the
same edge, a slot that they carry in the cycle after R+1 is never taken in.

Every packet inside the fabric is dropped, and a request that was
outstanding gets no response, error or wake. The descriptor buses are not
reset. One rising edge with ``rst_n`` low is a full reset.

Let X be the first edge at which ``rst_n`` is sampled high again. Every node's
reset register is released at edge X+1, and the node works normally from the
cycle after it. In that cycle:

* ``cop_w_rsp_ready`` and ``cop_e_rsp_ready`` are high, so a configuration
  packet offered at ``cop_w_rsp`` in that cycle transfers at edge X+2,
* every ``eng<i>_req_ready`` is low, and stays low until its station is
  configured,
* ``cop_w_req_valid`` and ``cop_e_req_valid`` are low, and stay low until the
  end station is enabled.

For a station tested alone, its ``rst_n`` is already registered once, so the
same events come one edge earlier, counted from the station's own port.

Software order after a reset:

1. Configure every station with its node id as position, a generation that
   differs from the one used before the reset, the threshold and the
   direction table.
2. Enable both end stations (hop 0 for the west end, hop 5 for the east end).

Responses to work issued before the reset are discarded by a disabled end
station, or, if they arrive later, at the take by their old generation.
Engines treat every request that was outstanding at the reset as lost.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Both lanes of a station take a response in one cycle.
     - Both are taken, each into its own lane's bypass buffer. Their order at
       ``eng_rsp`` is free.
   * - A lane's bypass buffer is full when a response for the station arrives.
     - The response passes and comes back 20 cycles later.
   * - Both rings bring a request for an end station in one cycle.
     - The slot under the fairness pointer is served first, and otherwise the
       clockwise slot. An entry held for the pointed slot is not free to the
       other, and an entry that ``cop_req`` frees at the end of the cycle
       counts as free. If only one entry is free, the second request goes
       round again. Two requests written in one cycle are queued in the order
       they were served, and the queue is first in first out.
   * - A station's head request meets a slot that an end station closed.
     - The slot is response-only until the next end station. The request
       waits for the next general slot and its wait count rises.
   * - A take, an insert and a claim on one slot.
     - Configuration first, then take, then insert, then claim. A head request
       for that lane fills a slot that a take or a configuration take emptied
       in the same cycle. A claim never goes on a slot the station fills.
   * - Hop-1 configuration packets on both lanes of a station in one cycle.
     - Possible only for a station tested alone. Both are taken, and a field
       written by both takes the eastbound packet's value.
   * - A response and a configuration packet for one station in one cycle.
     - They arrive on different lanes (configuration only on eb) and both are
       taken. The response is judged by the position and generation in force
       in that cycle.
   * - A configuration packet finds the station's bypass buffers full.
     - It is taken all the same.
   * - A position write under traffic.
     - It is pending as given under "When a write takes effect". Meanwhile
       queued requests are still inserted, responses are taken by the old
       position and generation, and a reservation already held is filled or
       released as usual.
   * - A threshold or direction-table write under traffic.
     - Applies from the next cycle. A head request already waiting keeps its
       wait count.
   * - Illegal request.
     - Error response at ``eng_rsp``. No tag, count, slot or wake bit
       changes. Select skips its context for one cycle.
   * - Request with a tag in use.
     - Illegal. The outstanding request with that tag is not disturbed.
   * - Request and response of one context at one edge.
     - See the wakeup rules above.
   * - Configuration and response packets in turn at ``cop_w_rsp``.
     - Those bound for one ring leave the response queue in the order they
       transferred. A hop-0 packet acts at its transfer edge, ahead of
       packets still in the queue.
   * - Enable writes reach the east end on both rings in one cycle.
     - The counter-clockwise ring's packet wins.
   * - Reset in mid-traffic.
     - Everything in flight is lost. See Reset.
   * - First access after reset.
     - ``cop_*_rsp`` accepts in the cycle after X+1. Requests at
       ``eng_req`` wait for configuration.


Latency and throughput
======================

Latency is counted from the edge at which a request transfers at an engine port
to the edge after which it is offered at the far coprocessor port, with no
other traffic. The worst case is four hops, for example n0 to the east end.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - Port register to n0's lane output register (cut-through)
     - 1
   * - Wait for a general slot, worst ring phase
     - 1
   * - n1, n2 and n3, input and output registers
     - 6
   * - East end input register
     - 1
   * - East end request queue, driving ``cop_e_req_*``
     - 1
   * - Total
     - 10

The limit is 11 cycles, for every station to its far coprocessor at all 20 ring
phases. Recorded beats leave the worst case at 10, since the shaping never
closes two slots in a row or a slot beside a fixed response-only slot.

The fabric sustains two requests and two responses a cycle. In the workload
that measures this, every cluster offers one request every four cycles,
alternating between the two coprocessors, and the coprocessors are always ready
and answer after any fixed latency. Clusters may offer in any cycle of the four
and may start with either coprocessor. After warm-up no backlog grows, and over
any window of at least 16,000 cycles requests and responses each number at least
twice the window's cycles, less 8 for the packets in flight at its edges.
