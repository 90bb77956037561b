Throughput at other coprocessor latencies: probes within five places
====================================================================

The workload run now plays patterns A, B and C beside the three fixed ones and
six random ones drawn over cycle of four, first end, latency 0 to 47 and the
first-offer cycle (commit ``4facad4``), with 2,000 cycles of warm-up and a
16,000-cycle window. On the end stations of commit ``46c3f19`` A, B and C miss
the throughput rule, identically at TAGS = 128 and 64:

====  ========  ========  ==========  ==============================
      latency   requests  responses   answers held, start to end
====  ========  ========  ==========  ==============================
A     7         1.9990    1.9972      1/1 to 7/21
B     13        1.9993    1.9962      1/1 to 14/37
C     30        1.9994    1.9989      1/1 to 5/4
====  ========  ========  ==========  ==============================

``make sim-sweep`` (512 patterns, seeds 1001 to 1064) found one more miss. The
end stations are unchanged: no change tried within the four-entry queue passed
every pattern, so this record lists the probes and leaves the item open.

Cause
-----

Counters on the end stations' lanes (``runs/probes/admission/lane_counters.sv``)
showed, once a missing pattern settled, 300 to 600 requests a ring refused in
every 4,000 cycles at each end, each taken on its next lap, and every cycle in
which a waiting response was not inserted was a slot that carried such a
request. No reservation was involved::

   PROBE 16000 turned W 625/607 E 314/316 | retries taken W 624/605 E 314/316 | waits W 529/501 E 555/537 (by valid W 529/501 E 555/537, by rsv W 0/0 E 0/0)

A refused request is away for the 20-cycle lap, and the queue can run empty
before it comes back. The clusters offer exactly what the coprocessors take, so
a ``cop_req`` cycle lost that way never comes back, and the requests that wait
for it raise the queue's level, which makes the next refusal more likely.
Responses meanwhile lose the slots that the refused requests keep.

With a behavioural queue of six places in place of five (``deep_base.patch``,
diagnostic only) no request was ever refused in pattern A. The west end's queue
then held 2 to 6 requests at the start of a cycle, and it reached 6 only in
single cycles in which both rings brought a request while it held 5 (1,000
times in the window). The cycle after never brought one. The five places of
the requirements are one short for single cycles.

Probes
------

Every probe is a patch in ``runs/probes/admission/`` on the RTL of
``46c3f19``, run with the bench of ``4facad4``. "Random" counts the misses among
the patterns of ``tb/workload_sweep.py`` from the seed given. The last column
lists patterns from other sweeps that the probe misses, with the worst
responses a cycle.

=================================================  ===========  ==================  ===========================
probe                                              A, B, C      random              other misses
=================================================  ===========  ==================  ===========================
RTL of ``46c3f19``                                 all miss     1 of 512 (1001)     33223123 (1.9990)
refused request to the other ring's output when    A, C miss    9 of 1,536 (5001)
a response waits (``c3``)
``c3`` without the pointer (``c3np``)              B misses     not run
admission at the lane input port too (``2s_base``) pass         7 of 1,024 (5001)
``2s`` with ``c3``                                 B misses     10 of 1,024 (5001)
four response-only slots a ring (``ro4_base``)     all miss     not run
the same with ``c3``                               all miss     not run
grace cycle and ghost, no pointer (``ghost``)      pass         0 of 1,024 (5001)   30121102 (1.8784),
                                                                                    33223123 (1.8812),
                                                                                    12333213 (1.9996)
the same, arrivals before grace (``ghost2``)       pass         2 of 1,024 (5001)
grace cycle and ghost with the pointer             pass         0 of 1,024 (5001),
(``ghost_pointer``)                                             3 of 2,048 (20001),
                                                                down to 1.8768
grace cycle and ghost, hold gating                 pass         0 of 512 (1001)     01300002 (1.9066)
(``ghost_hold``)
either ghost design with one ghost a ring          B misses     5 and 8 of the 9
                                                                patterns below
six places, behavioural (``deep_base``)            pass         0 of 1,024 (5001),
                                                                0 of 2,048 (20001),
                                                                0 of 4,096 (30001)
six places with ``c3`` (``deep``)                  pass         0 of 1,024 (5001)
=================================================  ===========  ==================  ===========================

Moving a refused request to the other ring took every response loss away but
left the ``cop_req`` idles. Admitting at the port only moved each request's
place one cycle earlier, and more response-only slots made the stations wait
longer for a general slot.

The grace cycle uses the lane's output register as the sixth place. A refused
request moves on to it as before, and in the next cycle, if a place has freed,
it is written from there ahead of that cycle's arrivals. The register drives
the next node, so the slot still leaves with a copy of the request, a ghost,
which the end station marks by its slot number and empties when it comes back
a lap later. Every pattern that missed before passes with it, but under some
patterns the end stations stay full, every cycle writes a grace request and
sends a ghost round, and the ghosts crowd the rings until the stations reach
their cap of 128 outstanding. The collapse depends on the order of grace
requests and arrivals and on the pointer, and no order tried avoided it in
every pattern. Working concrete cases on the ghost designs showed three more
faults in them: a grace request could take the place held for the pointed
slot, a pointer that stepped two slots after a pointed grace never pointed at
half the slots under a coprocessor ready every second cycle, and with the
pointed arrival first the held place went to a grace request at the pointed
slot's own cycle, so a request could wait for ever. ``ghost_hold`` mends the
three but collapses on 01300002. Limiting the ghosts to one a ring took the
grace away where it was needed.

A sixth place passed every pattern tried, among them these nine, which made
one probe or another collapse (replay with ``+generation=1 +warm_up=2000
+window=16000``):

==========  ========  =======  =====
offsets     firsts    latency  start
==========  ========  =======  =====
30121102    WWWWWEWW  37       36
33223123    WEEWWWEW  45       1
12333213    EWWWWEWW  23       37
01300002    EWEEEWWE  5        16
03031003    EEWWEWWW  38       15
32033123    EEEWEEWW  35       29
12230330    EWWEEWEW  39       38
23323102    WEEWWEWW  36       1
03130321    WEEEWEEW  12       14
==========  ========  =======  =====

Outcome
-------

A fifth entry behind the head register mended it in every pattern tried, but
the requirements fix four entries, so it was no repair. The end stations now
keep five places and shape each other's arrivals instead
(``runs/rsf_fabric_arrival_shaping.rst``).

Not checked
-----------

A sweep samples the patterns, it does not cover them. The probes with a
behavioural queue were not synthesized. The ``fairness`` run's window of 2,500
cycles is shorter than the 4,924-cycle bound that it checks, and the bench has
no run with the rings saturated and the coprocessor slow, so neither the run
nor the slot model would see a request that waits for ever. That weakness is in
the present bench too, and it was not mended here.
