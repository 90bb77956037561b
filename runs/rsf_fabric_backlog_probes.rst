Throughput with a stall's backlog still queued: probes
=====================================================

Cases W and E of the workload run, played without the drain (pattern A from
cycle 301, 240 cycles later than in the table, while the stall's backlog is
still in the fabric), miss the throughput rule of the interface
specification, section "Latency and throughput", with the RTL of commit
``0c843c7``. This record gives the cause as traced and the shaping changes
probed against it. None of them meets the rule, so the design is unchanged
and the miss stays listed.

Cause
-----

We counted per cycle at both end stations (``end_counters.sv`` below) over
cycles 2,301 to 50,300 of case W without the drain, and of case W with the
drain for comparison:

=================================  ==================  ==================
counted at each end (west / east)  without the drain   with the drain
=================================  ==================  ==================
requests for it in its input regs  58,492 / 56,864     48,000 / 48,000
turned away (queue full)           10,505 / 8,879      0 / 0
requests for the other end seen    8,880 / 10,508      0 / 0
slots closed by the shaping        16,861 / 16,837     0 / 6,000
response offered, slot occupied    10,933 / 11,090     0 / 0
cycles with ``cop_rsp_ready`` low  48 / 53             0 / 0
``cop_req`` idle cycles            11 / 14             0 / 0
=================================  ==================  ==================

With a backlog in the stations every general slot that passes a station with
a queued request takes one, so each end receives about 1.2 requests a cycle
against the one its coprocessor takes. The five places stay full and about
one request in five is turned away. A turned-away request holds its slot for
a lap, and at each end it passes it takes the slot that a response was
waiting for. The response queue then fills (four entries) and the
coprocessor's answers are held off, which is where most of the loss is
(95,975 requests and 95,895 responses at ``cop_req`` and ``cop_rsp`` against
95,992). The shaping's records, at most two beats of eight a ring, close
about one slot in six and cannot close enough.

Probes
------

Each probe is ``shaping_modes.patch`` (plusargs in ``rsf_end_shaping``) on
the RTL of ``0c843c7``, with the bench of the same commit and
``end_counters.sv`` pasted before its last ``endmodule``; ``one.sh`` plays
one case and prints one line. Figures are cases W and E without the drain
over 48,000 cycles (requests at ``cop_req`` / responses), and the workload
run's patterns A, B and C from reset over 16,000 (need 31,992).

================================================  ==============================================
probe                                             result
================================================  ==============================================
none (the design)                                 W 95,975 / 95,895, E 95,978 / 95,927; A, B, C
                                                  pass
backlog mode (``+pm=1``): after a request for     W 92,857 / 92,856 (1,573 idle ``cop_req``
the other end, close one of each pair of slots    cycles), 2,966 turned away; B 30,937,
that reach the other end together, alternating    C 30,924
the ring, for 32 cycles
the same, never two closed slots in a row on a    W 95,869, E 95,855 (66 and 73 idle); B 31,946,
ring (``+pm=2``)                                  C 31,953
close the other ring's slot beside each request   W 95,990 / 95,949, E 95,992 / 95,932, 6,300 to
for the other end (``+pm=3``), records kept       8,200 turned away an end, answers still held
                                                  off (22 to 33 cycles); A, B, C pass
the same without the records (``+prec=0``)        W and E worse (95,750 responses); A, B and
                                                  the drained cases fail
fixed masks from cycle 300: 33 sets of phases     best: phases 2, 4, 6, 12, 14 and 16 closed
(1 to 7 and 11 to 17, no two adjacent, the same   (every even beat but the four beside the
on both halves and both rings)                    fixed slots): W 95,998 / 95,998, E 95,995 /
                                                  95,998, 2,800 to 3,400 turned away, no
                                                  answer held off; both still fail, on the
                                                  stations' outstanding counts (below)
that mask from reset                              A 31,990, B 31,991, C 31,992 (A and B fail);
                                                  48 random patterns after earlier traffic
                                                  (seeds 7001 to 7006): 17 of 33 that start
                                                  before the drain fail (19 with the design)
                                                  and 1 of 15 after it (none)
that mask while requests for the other end        A 31,989, B 31,982 (fail): the mode is
keep coming (``+bm=1``), records otherwise        entered at the first request turned away
                                                  and the mask's own turn-aways keep it on
================================================  ==============================================

The even-phase mask is the only probe that met the counts in both cases, and
it still fails the rule that no station's outstanding count grows by more
than four over a part. Case W: s0 from 19 to 25 in the first part, n3 from
12 to 26 in the second, n0 from 8 to 24 and s3 from 10 to 31 in the third.
The total stays (96,000 accepted, 95,998 answered), so the backlog moves
between stations. The station that grows changes from part to part. Hardly
any reservation is made (a reserved slot passes each end station 6 times in
the 48,000 cycles), because a head request seldom waits the 40 cycles of the
threshold, and a station's queue length does not change how soon its head is
served. So nothing in the
stations pulls a growing queue back, and an end station cannot aim a closed
slot at one station. From this we infer, and did not prove, that while a
backlog the clusters cannot drain stays in the stations, no change to the
end stations' shaping alone holds every station's count.

Not checked
-----------

* The probes are a sample of shaping rules, not a search of them. None was
  run through the slot protocol model, ``make sim-sweep`` or the far-latency
  runs.
* Station-side changes (a station's insert order by queue length, say) and
  changes to the end stations' queues were not probed. The requirements fix
  the queue sizes.
