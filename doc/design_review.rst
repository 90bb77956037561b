=========================
Cistern-RSF design review
=========================

.. include:: specification.rst
   :start-after: .. bench runs: start
   :end-before: .. bench runs: end

The plan review worked concrete cases through the first plan and kept only the
faults it could show. Its eleven findings are rows P1 to P11. The second review
added five cases, rows S1 to S5, and the scoreboard model found one more, row
M1. The station's first global route gave row F1, which changes the outline
of the plan. Row F2 reviews the station floorplan that the flow now builds, as
a whole, and one of its fixes is still open. Row W1 reviews the throughput
with the clusters out of phase, and row W2 the throughput at other coprocessor
latencies. Every other fix is part of the current specification, and each row names the testbench run, model or sign-off check
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 29 20

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - A request from n0 reached the east coprocessor in 12 to 13 cycles
       against the limit of 11. Cut-through went through the head-stage flop,
       and a request could meet two adjacent response-only slots.
     - serious
     - Cut-through goes from the port register into the lane output register.
       Only each end station's output register is response-only, two a ring
       and ten apart, so the wait is at most one cycle. Worst case 10.
     - |run-latency|, sign-off ``goals``
   * - P2
     - Context 3 sends A west and B east and B's response comes first. With a
       tag chosen by the station, the engine cannot tell which response it
       has.
     - serious
     - The engine chooses ``tag`` and ``ctx``, the station records them and
       never rewrites them, and coprocessors echo ``tag``, ``ctx`` and
       ``aux``.
     - |run-out-of-order| with seeds 1 and 2
   * - P3
     - With ``TAGS`` = 160 and an engine holding ``eng_rsp_ready`` low, about
       27 responses find no room, fill every slot of a ring including the
       response-only ones, and stop the fabric.
     - serious
     - ``eng_req_ready`` is low once 128 requests are outstanding, the
       response queue's depth, whatever ``TAGS`` is.
     - |run-stall-cap| in ``make sim``, ``make sim-tags64`` and
       ``make sim-tags160``
   * - P4
     - After a fabric reset in mid-traffic, about 40 stale responses from each
       coprocessor enter the rings before any station has a position, fill
       every slot and block the configuration packets. With a shorter latency
       a stale response frees a reused tag and wakes a context early.
     - serious
     - End stations discard coprocessor packets until enabled. Requests carry
       a 2-bit generation, and a response of another generation or for a tag
       not in use is discarded at the take without touching the scoreboard.
     - |run-reset|, and |run-illegal| with responses of an old generation or
       for free tags
   * - P5
     - A request with ``dest`` 12 goes round forever holding its tag. One
       with ``dest`` 3 is taken by n2 as a response and frees n2's own tag.
     - serious
     - The engine port accepts only request opcodes to ``dest`` 0 or 5 with a
       free tag below ``TAGS`` and returns anything else as an error
       response. Take rules check the opcode.
     - |run-illegal|
   * - P6
     - Tag lookup and wakeup select in series are about 28 gate levels, 1.1 ns
       at the slow corner against about 765 ps.
     - serious
     - Lookup and select run side by side. Select reads the registered wake
       bits, and a count-is-one flag makes the zero test a one-bit select.
       The wake comes one cycle after the last response.
     - sign-off ``slack`` on the station, and in every run the wake port is
       checked against the reference's select
   * - P7
     - Budgets read from the ideal clock edge leave 226 to 323 ps for about
       400 ps of insertion, and zero minimum delays need about 245 ps of hold
       delay a bit, 8% of the top's area on the coprocessor inputs alone.
     - serious as read
     - Every budget counts from the mean clock arrival at the registers, with
       an insertion plan of 450 ps. Fabric minimum delays stay 0. The
       receiving station owns hold on boundary paths through a -60 ps minimum
       input delay, placement distance and the mid-station descriptor flop.
     - sign-off ``sdc``, ``clocks`` and ``slack`` at both levels in both
       modes, ``make check-flat_timing``, and ``make check-shares`` after the
       clock tree
   * - P8
     - End stations left reset one cycle before the stations, so their
       response-only slots moved into station registers still in reset and
       were lost. Two of four were left, none with a two-cycle skew.
     - minor
     - Every node registers the reset once more, and all leave reset on the
       same edge.
     - |run-reset|, |run-flood| after its reset, slot protocol model
       (``make model``)
   * - P9
     - Under load a position write never takes effect, because the station
       keeps accepting requests and never reaches zero outstanding.
     - minor
     - While a position write is pending, ``eng_req_ready`` is low and the
       station makes no claim.
     - |run-position-write|
   * - P10
     - A request that finds an end station's queue full goes round again and a
       later one overtakes it, so request order at a coprocessor port is not
       kept.
     - minor
     - No change to the hardware. The interface states that request order at
       a coprocessor port is free, even within one context.
     - order-free checks in |run-workload|, |run-starve| and |run-fairness|
   * - P11
     - A station IR check fed from its block pins hides the M5 drop between
       the top's via stacks. At a 40 um feed pitch one macro's 4.3 mA gives
       about 9% on stock straps.
     - minor
     - Wide, dense M5 straps over the macros. The station's IR check takes its
       sources at the via-stack points.
     - sign-off ``ir`` on the station
   * - S1
     - An end station's request queue is full. Each time an entry frees, a
       request in another slot arrives first and takes it, so a request in one
       unlucky slot goes round forever while the coprocessor keeps working.
     - serious
     - A phase count and a pointer over the 40 slots of both rings. The next
       entry that frees is held for the pointed slot.
     - |run-fairness| with its held-entry phase, slot protocol model
   * - S2
     - After a reset, a configured station sends a request before its end
       station is enabled. The coprocessor gets it, its response is discarded
       by the disabled end station, and the tag stays outstanding for good.
     - serious
     - ``cop_req_valid`` stays low until the end station is enabled.
     - |run-reset|, where the engines send for 150 cycles before the end
       stations are enabled
   * - S3
     - An end station puts a response into an empty slot that n2 has
       reserved. Under steady response traffic the slot comes back to n2 full
       on every lap, and n2's claim never gives it a slot.
     - serious
     - End stations put responses and configuration only into response-only
       or unreserved general slots.
     - |run-starve|, slot protocol model
   * - S4
     - Taken by the response rule, a configuration packet needs bypass room
       and a matching position. An unconfigured station has none, and a
       station with a full bypass buffer passes the packet on to the next
       station or to the east end, which drops it.
     - serious
     - A station takes a configuration slot with ``dest`` = 1 straight into its
       registers, whatever its position or bypass room.
     - |run-stall-cap|, which configures the stalled station while its bypass
       buffers fill
   * - S5
     - The last response of context c transfers at the same edge as a new
       request of c. The wake presented a cycle later reads as covering the
       new request, whose response has not arrived, and the thread wakes
       early.
     - serious
     - Accepting a request of c clears c's pending wake and stops a response
       in the same cycle from setting it. Select skips the context in the port
       register.
     - |run-illegal| probes from R-2 to R+2, scoreboard pipeline model, wake
       port check in every run
   * - M1
     - Request A of context c is accepted. At the edge that loads A's response
       into ``eng_rsp``, the engine sends B with A's context and tag, and B is
       rejected. A's response transfers and sets the wake bit, and the wake is
       presented while B's error response still waits, which the wake rule
       did not say it may.
     - minor
     - No change to the hardware. The interface states that a wake covers
       accepted requests only, and the model's property says the same.
     - scoreboard pipeline model, |run-illegal| probes with the same tag
   * - F1
     - On the 2:1 station outline (core 133.16 x 66.69 um) every lane and
       descriptor bit crosses the station above the macro row, where M2 and
       M4 are the only horizontal layers: 1,216 to 1,646 nets cross each cut
       there, 83 to 112% of the tracks left, and global routing overflowed
       by 36,767 (station run 7). A core of 86.94 um left 41 overflows, in
       the strip beside the macros where the descriptor pins turned north
       (station run 8).
     - serious
     - The core keeps its width and grows to 322 rows (86.94 um, die 137.48
       x 91.26 um, about 1.5:1), and every east and west pin moves above the
       macro row and its halo, one M4 track each, partners level. The
       fabric's height follows from the new outline; the channels, columns
       and the order of pins stay.
     - station floorplan check (``core height``, ``pins above macros``),
       station global route overflow (station run 9), fabric floorplan check
   * - F2
     - The 322-row station was worked through four cases. Tracks per cut:
       on the run 11 placement 1,259 to 1,485 nets cross each cut through
       the macro row, against about 1,690 M2 and M4 tracks above the halo
       after the 0.25 adjustment (75 to 88%). The west strip takes 1,604 of
       2,810 (57%) and the east end 769 (46%). The tops of the pin channels
       are tighter, because each register file's 209 nets leave its channel
       through about 211 M3 and M5 tracks, and 64 of them are ``wmask_in``
       ties. Pins: 600 west and 598 east on M4, all on tracks and level with
       their partners, use 57% of the 1,055 tracks from y = 37.4 to 88.0
       um, and the 331 engine pins use 15% of the free M5 tracks. Register
       file power: 132 M4-M5 vias a rail meet each file (88 on VSS of the
       third), and the top lands an M6 via stack on each of the 36 straps of
       a rail every 5.4 um, 576 a rail. The station's IR check feeds only 6
       VDD and 8 VSS points, and since the core shrank to 133.00 um with the
       last synthesis they lie 96 nm off their straps. With the register
       files alone the sign-off points give 188 mV and the landing points
       1 mV, so the 509 mV at sign-off comes from the source list.
       Turnaround: each end station turns 334 bits between the rows in a
       24.9 um column, 143 to 170 um each, and the shared take select reaches
       out registers 123 um apart (fabric setup -57.2 ps).
     - serious
     - The station's IR sources are taken from the top's M5-M6 vias on a
       station, written by the fabric's station feed script (done: 0.39% on
       VDD). The core width is fixed at 2,466 sites (done). Each register
       file's ``wmask_in`` pins share one tie net (done, though global
       routing converged no better with it). The end station's take
       decision built once beside each ring's out registers is an RTL
       change, not made while the RTL is frozen. Tracks per cut and pins
       need no change. The top's placement puts each register that a
       ``cop_*_req_ready`` select gate drives beside that gate and builds
       the select trees as clustered trees (done; fabric run 28 -4.9 ps at
       SS, none of it on a select path).
     - station floorplan check (``flow/check_floorplan.tcl``), station
       global route overflow (station run 13), fabric floorplan check,
       sign-off ``ir`` on the station, fabric sign-off ``slack`` (fabric run
       28, ``runs/rsf_fabric_27_select_trees.rst``)
   * - W1
     - The clusters of a row offer one cycle apart (n0 and s0 in cycles 0, 4,
       8, and so on, n3 and s3 one cycle later, then n2 and s2, then n1 and
       s1), every cluster starting west. Each end then gets eight requests in
       four cycles from both rings, which a four-entry queue with one
       departure a cycle cannot hold, and each request turned away keeps its
       slot for a lap, closed to responses. A slot taken only through the
       entry that ``cop_req`` frees in that cycle was not refilled, and the
       pointer kept one ring for a whole lap, so the turned-away requests
       came in runs on the other ring, longer than the response queue could
       wait. The coprocessors' responses were held off, the stations reached
       their cap, and the fabric fell to 1.9768 requests and 1.7840
       responses a cycle in 3 of 11 patterns.
     - serious
     - A slot emptied through the freed entry is refilled in the same cycle,
       and the pointer changes ring at every step but the wrap, which still
       meets every slot once in 40 steps. Requests then reached 2.0000 a
       cycle in every pattern, but responses still fell to 1.9960 a cycle in
       4 of 11 patterns: a turned-away request comes back at the same phase,
       so the bursts never spread out, and each lost ``cop_req`` or
       ``cop_rsp`` cycle is lost for good at one request a cycle. The request
       queue now has its four entries behind the head register that drives
       ``cop_req``, as a station's queues have a head stage, so it holds five
       requests. All 11 patterns then give 2.0000 requests and responses a
       cycle at ``TAGS`` 128 and 64.
     - |run-workload|, slot protocol model
   * - W2
     - The coprocessors answer after 7, 13 or 30 cycles and the clusters
       offer at the phases of patterns A, B and C of the workload run. An
       end's arrivals then repeat every eight cycles with both rings bringing
       a request in four cycles running, which fills the five places exactly.
       Once the responses make some stations insert a cycle later, the queue
       runs empty once and holds one request more from then on, so a request
       is turned away. It goes round the 20-cycle ring holding a slot that
       responses need, the queue can run empty before it comes back, and each
       lost ``cop_req`` cycle is lost for good. The fabric gave 1.9990,
       1.9993 and 1.9994 requests and 1.9972, 1.9962 and 1.9989 responses a
       cycle, with the coprocessors' held answers growing, and
       ``make sim-sweep`` found about one pattern in 500 of its random draws
       missing as well. With beats recorded until reset, a 30-cycle stall of
       either coprocessor before pattern A (cases W and E of the workload
       run) left records that closed slots the pattern needed open and kept
       out the beat it needed, and the fabric gave 95,975 and 95,970 requests
       at ``cop_req`` in 48,000 cycles, against 95,992.
     - serious
     - The five places stay. Each end station records the beats (cycle
       count modulo 8) at which the other end turned a request away, which
       it sees as requests for the other end in its own input registers, at
       most two beats a ring and never two adjacent ones, and sends the
       slots that would reach the other end at those beats on as
       response-only, so the stations hold those requests for the next
       general slot and the double arrivals move into the empty cycles. It
       never closes a slot beside a fixed response-only slot, so a request
       still waits at most one cycle for a general slot. The records follow
       the traffic: after 15 cycles in which no request passed the end, all
       are cleared in every cycle up to and including the first with a
       request, which is neither recorded nor counted, and the fourth
       request on a ring that could not be
       recorded replaces that ring's records by its own beat. A, B and C,
       cases W and E, and every random pattern from reset then give 2.0000
       requests and responses a cycle or within the counting rule
       (``runs/rsf_fabric_arrival_shaping.rst``,
       ``runs/rsf_fabric_shaping_follows_traffic.rst``).
       A fifth entry behind the head register was no repair, since the
       requirements fix four entries, and the twelve changes within five
       places probed before are in ``runs/rsf_fabric_throughput_grace.rst``.
       Still missed: cases W and E without the drain, where pattern A starts
       while the stall's backlog is still queued, give 95,975 and 95,978
       requests and 95,895 and 95,927 responses at the coprocessors in
       48,000 cycles, and many sweep patterns that start before the drain
       miss too. The shaping rules probed against them are in
       ``runs/rsf_fabric_backlog_probes.rst``, and none met the rule.
     - |run-workload|, ``make sim-sweep``, |run-shaped-latency|, slot
       protocol model
