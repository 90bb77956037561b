Throughput at every cluster phase and latency: arrival shaping
==============================================================

The end stations' request queues keep five places (the head register and four
entries). Instead of a sixth place, each end station now closes to requests the
slots that would bring the other end a request at the beats where that end had
to turn one away (specification, section "End stations and top level",
paragraph "Arrival shaping"; interface specification, section "End stations",
paragraph "Shaping"). This record lists the probes that led to it and the runs
that judge it.

Cause, as traced
----------------

A per-cycle trace of pattern A on the end stations of commit ``b80e15d``
(``+offsets=00101031 +firsts=EWWEEWEE +latency=7 +start=21 +generation=2``)
shows each end's arrivals in their first steady stretch repeating every eight
cycles: both rings bring a request in four cycles running and neither in the
next four, so the queue runs from one request at the start of a cycle to five.
That uses the five places exactly. Once the coprocessors' responses start to
take slots, some stations insert a cycle later than before, the west end's
queue runs empty once (cycle 175), and from then on it holds one request more
at every point of the pattern. Five requests then meet two arrivals, the
first request is turned away at cycle 200, and the turned-away requests, each
away for a lap and each holding a slot that responses need, disturb the
insertions further: 2,887 requests turned away at the west end and 3,908 at
the east end in 18,000 cycles, with 1.9990 requests and 1.9972 responses a
cycle counted.

An end station cannot make up a lost ``cop_req`` cycle, since the clusters
offer exactly what the coprocessors take. What it can change is how many
requests for it the rings bring in one cycle, by closing slots to requests on
the stretch before it, so that a request waits in its station for the next
general slot instead of going round.

Probes
------

Each probe is a patch in ``runs/probes/shaping/`` on the RTL of commit
``b80e15d`` (README there), run with the bench of that commit, whose workload
run plays patterns A, B and C by replay plusargs and random patterns by
``+seed``. Figures are requests / responses a cycle over the 16,000-cycle
window.

=====================================================  =========================================
probe                                                  result
=====================================================  =========================================
``close.patch``, a fixed mask over the 20 phases:      A 2.0000 / 2.0000 (passes), B passes,
one ring closed at every other even phase on its       C 1.9991 / 1.9994 with 7 and 7 idle
way to each end (``+close_cw=44444 +close_ccw=11111``)  ``cop_req`` cycles
the same with the rings swapped                        A passes, B 1.9993, C 1.9988
one ring closed at every other phase                   1.5437 to 1.6000 (the ring's general
                                                       slots no longer carry its share)
``c8.patch``, a mask over the beat (cycle count        A 2.0000 / 2.0000 with no request turned
modulo 8) chosen from A's own trace toward each end:   away and no idle ``cop_req`` cycle in the
the first two of the four beats of double arrivals     window, in each of the three masks
on the clockwise ring and the last two on the
other, or one beat of each ring, or the first two
on the clockwise ring alone
the same at all four such beats of one ring            1.8000 and 1.8500 (too few general slots)
``ad2.patch``, beats recorded where an end turns a     A, B and C pass; 1,024 random patterns
request away (a probe wire carries them to the other   (seed 5001) pass; 4,095 of 4,096 (seed
end, which closes the slots), at most two a ring       30001) pass: ``+offsets=13210032
(``+ad_cap=2``)                                        +firsts=EWEEWEWE +latency=36 +start=25``
                                                       gives 1.9993 / 1.9994, both ends holding
                                                       two beats a ring, two of them adjacent
the same, at most three beats a ring                   that pattern falls to 1.9879
the same, at most two beats a ring, never two          that pattern passes with one end holding
adjacent ones, never a slot beside a fixed             three beats in all; 1,047 random patterns
response-only slot, and recorded only in a cycle in    run (seed 30001, run stopped) all pass
which ``cop_req`` transfers (``+ad_pop=1 +ad_space=1
+ad_skipro=1``)
=====================================================  =========================================

The beat, not the ring phase, is what repeats in an end's arrivals: each
cluster sends an end one request every eight cycles, and a slot that arrives
at a given phase arrives at beats four apart on successive laps, so a mask over
the 20 phases closes the cycles that need no help as often as those that do.
Closing a beat moves a run of double arrivals along by one cycle, into the
cycles in which neither ring brought a request; closing too many beats leaves
a ring fewer general slots than its stations need.

The design
----------

The design takes the recorded beats from what an end station sees itself: a
request for the other end in its input register went round because the other
end turned it away ten cycles earlier (with the direction table ``0x0001``;
with another table a request that takes the long way counts as well). It
records at most two beats a ring, never two adjacent ones, keeps them until
reset, and never closes a slot beside a fixed response-only slot, so that no
two non-general slots follow each other and a request still waits at most one
cycle for a general slot. ``rsf_end_shaping`` holds the beat counter and the
16 record bits.

Results
-------

The RTL of this change with the bench of the same commit (``make sim``, which
also runs ``+test=shaped_latency``):

* the workload run's twelve patterns, A, B and C among them, each give 32,000
  requests and 32,000 responses in the window (2.0000 a cycle), with no idle
  ``cop_req`` cycle and no cycle in which a coprocessor's answer was held off,
  at ``TAGS`` 128 and 64, and all twelve runs pass at ``TAGS`` 160 too;
* ``make sim-sweep``: 512 patterns (seeds 1001 to 1064), 1,024 (seeds 5001 to
  5128), 2,048 (seeds 20001 to 20256) and 4,096 (seeds 30001 to 30512), 7,680
  in all, none failing. The worst pattern gives 1.9998 responses a cycle,
  within the rule;
* the nine patterns listed in ``runs/rsf_fabric_throughput_grace.rst`` that
  made earlier probes collapse all pass (1.9999 to 2.0001 responses a cycle).

A per-cycle trace of A, B and C (the probe of ``runs/probes/shaping/README``)
shows what the shaping does. In A the west end turns one request away in the
whole run (cycle 200) and the east end records one clockwise beat; in B the
ends turn six away before cycle 850 and record three beats in all; in C one,
and one beat. After that no request is turned away and no ``cop_req`` cycle is
idle in the window.

Layout: fabric run 23
---------------------

The change reaches the top only, so the station's layout (run 27) stands and
the top was built again from synthesis over its views with
``make rsf_fabric-views THREADS=8``: the RTL of commit ``4d8e995`` and the flow
of commit ``42fe6e3``, every stage of which ran; none was written for run 21's
database alone. The stages' own figures:

===============================  ============================================
stage                            run 23
===============================  ============================================
synthesis                        17,866 cells
placement, setup at SS           -15.6 ps, TNS -165.7 ps
clock tree, setup at SS          -19.0 ps, TNS -1,551.6 ps
global route, setup at SS        -91.6 ps, TNS -11,293.8 ps (reset paths)
detailed route                   0 violations, 2,042 s
ECO, after both rounds           -23.4 ps extracted; 123 route markers left
                                 in the end stations' columns
fanout round, extracted          -28.3 ps, TNS -1,017.0 ps at SS; hold
                                 +11.1 ps (SS) and +9.3 ps (FF); 0 markers
===============================  ============================================

Fabric run 20 (the last top built from synthesis) read -29.4 ps after its
ECO's two rounds, and run 21, its fanout round, -13.2 ps extracted
(``runs/rsf_fabric_20_eco_rounds.rst``).

Both ECO rounds' routes left the same 123 markers (shorts and spacing in the
end stations' columns, next to cells that the first round added), which their
own reroute of the marker nets did not reduce; the fanout round's route, which
clears the nets of 219 more cells there, ended with none. The worst setup
paths are those of run 21, from ``cop_e_req_ready`` through its buffer tree into
the east end station's lane output registers (``east_cw_data``) and the clock
gates of its request queue. The shaping adds one class select a lane to
that tree; what else makes run 23 worse than run 21 there was not traced.

Sign-off
--------

* Station run 30 (``--record`` on station run 27's databases, bench of
  ``fe9dce4``): ``SIGNOFF OPEN``, 22 passed
  (``runs/rsf_station_30_signoff.txt``). Bench, coverage, mutants (29 of 30,
  17 of 20), gatesim, power and ir pass; routing, lvs, slack, clocks,
  electrical and goals stay open under their rows, as on run 28.
* Fabric run 23: ``SIGNOFF OPEN``, 24 passed (``runs/rsf_fabric_23_signoff.txt``).
  The throughput goals read 2.0 and 2.0, and bench, coverage, gatesim, power,
  routing, lvs, drc, clocks and electrical pass. Open: setup -27.4 ps at SS on
  100 endpoints (above), mutants 25 of 30 (the record limit's survivor is
  new; specification, section on mutants), the ir tool rows (4.34% and 4.15%,
  as on runs 20 and 21), levels and the die-area goal.
* Flat (``make checks``, ``runs/rsf_checks_27_23.txt``): setup -67.1 ps at SS
  through a station edge, as on run 21; hold +3.1 ps at SS and +0.5 ps at FF;
  skew 115.1 ps at SS; scan shift and four-state reset pass.

A first station sign-off run with the bench of ``4d8e995`` failed its design
check: that bench's lane-class monitor read the top's lane nets, and a bench
may only use ports. The monitor was taken out (commit ``fe9dce4``) and the
slot protocol model checks the class invariants instead.

Not checked
-----------

* A sweep samples the patterns, it does not cover them.
* The records stay until reset. A burst that fills them (two beats a ring)
  can leave beats that a later steady pattern does not need, and the shaping
  can then not record the ones it does; no run plays a burst followed by a
  missing pattern without a reset.
* A request that takes the long way round (a direction table other than
  ``0x0001``) is recorded as one the other end turned away, and closes a
  beat until reset.
* The bench reads ports only, so no run sees slot classes; the slot model
  checks them on its smaller ring, where a record names a slot rather than a
  beat.
* The ``fairness`` run's window of 2,500 cycles is shorter than the
  4,924-cycle bound it checks, and no run saturates the rings with a slow
  coprocessor, as listed in ``runs/rsf_fabric_throughput_grace.rst``.
