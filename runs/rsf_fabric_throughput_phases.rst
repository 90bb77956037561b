Throughput with the clusters out of phase
=========================================

The workload run used to play one pattern, with the engines' default phases,
and the fabric passed it at 2.0000 requests and responses a cycle. The
requirements fix no phase between the clusters and no end for a cluster's
first request, so the run now plays eleven patterns, each from its own reset
(``+test=workload``, commit ``89f5952``): the default phases, all clusters in
step, the rows offset by 0, 3, 2 and 1 cycles from n0 and s0 with every
cluster starting west, and eight patterns drawn from ``+seed`` = 1. Each warms
up for 1,200 cycles and is counted over 4,000, and a pattern passes with at
least 7,999 requests and 7,999 responses and no growing backlog. The figures
below are from ``make sim`` (TAGS = 128). TAGS = 64 gave the same patterns
missing, with the same counts after the fix.

Before the fix
--------------

Three patterns missed, the rows-offset one among them::

   3: 7907 requests (1.9768 a cycle), 7164 responses (1.7910 a cycle); cop_req idle 41/43, cop_rsp held off 419/422 cycles
   7: 7916 requests (1.9790 a cycle), 7302 responses (1.8255 a cycle); cop_req idle 39/37, cop_rsp held off 276/423 cycles
   11: 7935 requests (1.9837 a cycle), 7136 responses (1.7840 a cycle); cop_req idle 29/27, cop_rsp held off 382/484 cycles

In those patterns every station reached its cap of 128 outstanding requests
and the coprocessors held hundreds of answers that ``cop_rsp_ready`` kept
back. Counters on the end stations' lanes (a probe of the bench, not kept)
traced it to the end stations:

#. A slot whose request was taken only through the entry that ``cop_req``
   freed in that cycle was not refilled, since the insert and the output data
   select used the take without ``cop_req_ready``. With the queue full at
   most arrivals, most takes were of that kind.
#. With the rows offset, each end gets eight requests in four cycles from
   its two rings. Four entries and one departure a cycle cannot hold them,
   and each request turned away keeps its slot for a 20-cycle lap, closed to
   responses. The fairness pointer kept one ring for a whole lap, so under a
   full queue the turned-away requests came in runs on the other ring, and
   that ring's responses waited longer than the four-entry response queue
   could hold them.

The fix and what it left
------------------------

Commit ``2e5f5f0`` refills the slot through the final take and makes the
pointer change ring at every step but the wrap from phase 19, so that it still
meets all 40 slots in 40 steps. The slot protocol model takes the new walk
and passes (1.82 million states). Requests reach 2.0000 a cycle in every
pattern, but four patterns still miss by a few responses::

   3: 8000 requests (2.0000 a cycle), 7987 responses (1.9968 a cycle); cop_req idle 1/3, cop_rsp held off 4/9 cycles
   7: 8000 requests (2.0000 a cycle), 7984 responses (1.9960 a cycle); cop_req idle 5/3, cop_rsp held off 11/3 cycles
   10: 8000 requests (2.0000 a cycle), 7994 responses (1.9985 a cycle); cop_req idle 2/3, cop_rsp held off 1/0 cycles
   11: 8000 requests (2.0000 a cycle), 7985 responses (1.9963 a cycle); cop_req idle 6/3, cop_rsp held off 8/5 cycles

.. list-table::
   :header-rows: 1

   * - Figure (worst of eleven patterns)
     - Before
     - Refill only (probe)
     - Refill and alternating pointer
   * - Requests a cycle
     - 1.9768
     - 2.0000
     - 2.0000
   * - Responses a cycle
     - 1.7840
     - 1.9708
     - 1.9960
   * - Patterns missing
     - 3
     - 4
     - 4

The queue still turned requests away, since the arrival bursts were larger
than its four places (the head register and three entries), and at exactly one
request a cycle for each end a lost cycle is never made up. The first fix left
the testbench run failing on these four patterns.

Probes that were tried on the way and not kept, each on the same eleven
patterns or the twelve of an earlier, longer form of the run: a non-pointed
take order by phase parity (no change, since under a full queue the pointer
always stands at the arriving slot), a take order that prefers the ring with a
waiting response, with the pointer's slot kept first (no change) and with the
pointer yielding once (3 patterns missing, 1.9948 worst) and ahead of the
pointer, which then held an entry for its slot (1.93 to 1.96, worse), and ``cop_rsp_ready`` counting an
entry that an insert frees in the same cycle (no change).

The head register
-----------------

A trace of pattern 7 on the RTL of commit ``0e40c7e`` (lane, queue and
pointer state at both ends every cycle, a probe of the bench, not kept) showed
how the losses build up. At the west end the queue stood at four most of the
time, and the requests it turned away rose from 5 in the first 250 cycles to
about 70 in every 250 cycles from cycle 2,000 on, a fifth of all arrivals. A
request turned away comes back after 20 cycles at the same phase, which is
again a phase of the burst, so it is turned away again while other phases
bring nothing, and the queue runs dry in those gaps (cycles 1,834 to 1,844:
from four requests to none in nine cycles with two arrivals). Each idle
``cop_req`` cycle adds a request to those going round, since the coprocessor
cannot take more than one a cycle to make up for it, and each request going
round closes its slot to responses for a lap. The turned-away count therefore
kept growing over the window instead of settling.

Probes on the same eleven patterns, each on a copy of the RTL of ``0e40c7e``
built into the same testbench (``TAGS`` = 128; 64 gave the same patterns):

.. list-table::
   :header-rows: 1

   * - Probe
     - Patterns missing
     - Worst responses a cycle
   * - As built (four places)
     - 4
     - 1.9960
   * - No entry held for the pointed slot
     - 4
     - 1.9960 (every count the same, so the hold never acted)
   * - Fixed order, clockwise first, no pointer
     - 2
     - 1.9395
   * - Fixed order, counter-clockwise first, no pointer
     - 3
     - 1.9607
   * - No response-only slots
     - 1
     - 1.9915
   * - Four response-only slots a ring (end input registers too)
     - 11
     - 1.9910
   * - Counter-clockwise response-only slots at the end input registers, one phase from the clockwise ones
     - 2
     - 1.9960
   * - A ring with no response of its own takes the other ring's youngest when two or more wait
     - 4
     - 1.9948 (``cop_rsp`` never held off, ``cop_req`` idle up to 10 cycles)
   * - The same, only while the response queue is full
     - 4
     - 1.9945
   * - Staggered response-only slots and the response spill together
     - 3
     - 1.9952
   * - Five, six, seven or eight places (head register and four to seven entries)
     - 0
     - 2.0000

The runs without response-only slots are no candidate, since those slots keep
the rings free of deadlock when a coprocessor waits for its response output,
and responses on the other ring would break the routing rule of the interface
specification. One more place is what every pattern needs. The queue now has
four entries behind the head register that drives ``cop_req``, the same
arrangement as a station's queues, whose entries have a head stage beside them
(commit ``73ab1d5``). With it the whole testbench set passes at ``TAGS`` 128
and 64, and the workload run gives 2.0000 requests and 2.0000 responses a
cycle in all eleven patterns, with no idle ``cop_req`` cycle and no held
``cop_rsp`` cycle in any window. The fairness run's held-entry phase now fills
the queue with five requests before the one that goes round; with four it
failed on the new queue (the pair and the held request came out of turn), as
it should.

.. list-table::
   :header-rows: 1

   * - Figure (worst of eleven patterns)
     - Four places
     - Five places
   * - Requests a cycle
     - 2.0000
     - 2.0000
   * - Responses a cycle
     - 1.9960
     - 2.0000
   * - Patterns missing
     - 4
     - 0

The slot protocol model keeps a request queue of one place, the smallest at
which requests collide, so the depth does not change it.

