Arrival shaping: records that follow the traffic
================================================

The end stations' shaping records (``runs/rsf_fabric_arrival_shaping.rst``)
are now cleared once no request has passed an end for 16 cycles, and a ring's
records are replaced by the new beat at the fourth request running that could
not be recorded (specification, section "End stations and top level",
paragraph "Arrival shaping"; interface specification, section "End stations",
paragraph "Shaping"). This record gives the cause, the probes that led to the
change and the runs that judge it.

Cause
-----

Until this change the records were cleared only by reset. Cases W and E of the
workload run play pattern A after earlier traffic in which one coprocessor's
``cop_req_ready`` is low for 30 cycles. During the stall the other end sees
requests turned away at many beats and fills its two places a ring with
them. In case W the east end is left holding clockwise beats 0 and 6 and
counter-clockwise beats 1 and 7, so beat 5, which pattern A needs, is beside a
record and is never recorded. In case E the west end's stale beats close slots
that pattern A leaves open from reset and move the east end's double arrivals
to beats that the records cannot cover. The bench of commit ``4a1df93`` on the
RTL of ``f687d4a``:

======  ==========  ===========  ==========  =================================
case    eng_req     cop_req      responses   thirds under 31,992 at cop_req
======  ==========  ===========  ==========  =================================
W       96,000      95,975       95,974      all three
E       96,000      95,970       95,970      the last
======  ==========  ===========  ==========  =================================

The rule needs 95,992 (2 x 48,000 - 8) of each.

Probes
------

The probes ran on a copy of the bench of ``f687d4a`` with earlier traffic
before each pattern (``runs/probes/shaping_follow/``, README there). It
reproduces the figures above. A drained sweep draws the earlier traffic, the
stall and the pattern, waits until the fabric is empty and starts the pattern
a multiple of 40 cycles later; 24 or 48 seeds of eight patterns each were run.

==================================================  ==============  =====================
variant                                             W / E           drained sweep
==================================================  ==============  =====================
records until reset (``f687d4a``)                   fail / fail     3 of 192 fail
newest record wins, a ring's oldest record dropped  ``QB`` 10: pass / fail; 12: fail /
after 2^QB cycles without a request for the other   fail; 14: pass (95,998) / pass;
end (``v1.patch``)                                  16 and 30: pass / pass
the same, never dropped (``QB`` 30)                 pass / pass     1 of 192 fail
first-come records, displaced only after 2^QB       ``QB`` 8: pass / fail; 10: fail / fail
quiet cycles (``v3.patch``)
records cleared while requests for the other end    pass / pass     1 of 384 fail
come densely (``v4.patch``, ``BT`` 4)
records cleared by the bench after the drain        pass / pass     0 of 384 fail
(``oracle_clear.patch``, reads inside the design)
records cleared after 16 cycles without a request,  pass / pass     0 of 384 fail
with or without the replacement at the fourth
blocked request (commit ``0c843c7``)
==================================================  ==============  =====================

Dropping a needed record costs about one ``cop_req`` cycle, since the double
arrivals come back until the next refusal is seen ten cycles later: with
``QB`` 12, case W lost 15 and 15 cycles at the two ends in 48,000. Where the
newest record always wins, records thrash when a pattern needs more than two
beats a ring, and a pattern that the first-come records meet then misses. The
dense-request variant failed on a pattern whose refusals grew into a storm,
which it took for a stall, so it never recorded again. The bench's own clear
after the drain passed everything, so the design clears the records when the
traffic stops, which at full load is the only time no request passes an end
for 16 cycles. The replacement at the fourth blocked request is for traffic
that changes without stopping. A probe sweep of 128 patterns after another
random pattern without a drain (``+pre_random=3``) passed with and without it,
and with the records of ``f687d4a`` too, so no run shows a case that needs it.
The sweep after a stall without a drain (``+pre_random=1``) failed 15 of 192
patterns on both ``f687d4a`` and the never-dropped variant, as below.

Results
-------

The RTL of commit ``0c843c7`` with the bench of ``4a1df93``:

* ``make sim`` passes at ``TAGS`` 128 (68 s for the twelve runs) and 64; the
  workload run's fourteen patterns, cases W and E among them, give 2.0000
  requests and responses a cycle, and W and E 96,000 and 96,000 in 48,000
  cycles.
* ``make sim-sweep`` (4,096 patterns after earlier traffic with a stall,
  ``runs/rsf_fabric_sweep_0c843c7.txt``): the 2,008 patterns that start after
  the drain all pass (the RTL of ``f687d4a``: 19 of 2,008 miss); 1,251 of the
  2,088 that start right after the earlier offers miss (``f687d4a``: 1,201),
  the worst at 1.9987 requests and 1.9961 responses a cycle.
* ``make sim-sweep SWEEP_FROM_RESET=1 SWEEP_PATTERNS=512 SWEEP_SEED=5001``:
  512 patterns from reset, none failing, the worst at 1.9998 responses a
  cycle.
* Sign-off's function checks on the top (``--only``,
  ``runs/rsf_fabric_function_0c843c7.txt``): bench and coverage (100% of
  lines and branches) pass; mutants 25 of 30, the survivors of fabric run 23,
  and 17 of 20 in control logic.
* ``make model``: the slot model, cut down to finish within 300 s, with this
  rule (blocked limit 2 in the model), passes with 1,199,026 states in 143 s.

The undrained patterns start with a backlog that the clusters, offering
exactly what the coprocessors take, never let drain. A trace of one of them on
the never-dropped probe variant showed both ends' queues at four or five
requests throughout and requests turned away every few dozen cycles at changing
beats, with the records changing at each. This stays a listed miss; no repair
of the design was tried for it.

Not checked
-----------

* A sweep samples the patterns, it does not cover them.
* Patterns that start before the stall's backlog has drained carry it at full
  load, where it cannot drain, and many of them miss the rule on the counts,
  with and without this change.
* The shaped-latency run now meets no closed slot, since the drain before its
  far-latency sweep clears the records; no run measures a request's latency
  past a closed slot.
* The bench reads ports only, so no run sees slot classes or records.
