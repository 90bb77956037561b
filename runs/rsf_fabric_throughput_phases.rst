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

The queue still turns requests away, since the arrival bursts are larger than
four entries, and at exactly one request a cycle for each end a request that
goes round is never made up. Each one still closes its slot to responses for
a lap, and the coprocessors are held off for a few cycles in 4,000. This is
open: the four entries are fixed by the requirements, and the testbench run
fails on these four patterns.

Probes that were tried on the way and not kept, each on the same eleven
patterns or the twelve of an earlier, longer form of the run: a non-pointed
take order by phase parity (no change, since under a full queue the pointer
always stands at the arriving slot), a take order that prefers the ring with a
waiting response, with the pointer's slot kept first (no change) and with the
pointer yielding once (3 patterns missing, 1.9948 worst) and ahead of the
pointer, which then held an entry for its slot (1.93 to 1.96, worse), and ``cop_rsp_ready`` counting an
entry that an insert frees in the same cycle (no change).
