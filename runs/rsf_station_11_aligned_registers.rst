rsf_station run 11: every early register aligned, global route without overflow
================================================================================

The clock-tree stage of run 10 with alignment for every register: each
register whose clock comes over 25 ps before the mean at ss gets up to four
BUFx2 on its clock pin, and a clock gate whose flops all come early is
delayed itself, its flops taking that as credit.

.. code-block:: text

   useful skew align: 8 clock gates whose flops all come over 25 ps early
   useful skew align: mean 225.2 ps at ss, 172 port registers among those over 25 ps early, 69 port registers over 30 ps late; 207 registers and gates delayed by 357 buffers
   clock ss aligned: insertion 200.2 to 263.3 ps, mean 225.7 ps, skew 63.1 ps over 4308 registers
   clock ff aligned: insertion 104.8 to 155.8 ps, mean 122.5 ps, skew 51.0 ps over 4308 registers
   useful skew setup: ... 3 registers and gates delayed by 4 buffers
   hold buffers: 2432 cells, 177.3 um2
   timing cts: setup WNS -13.1 ps, TNS -39.5 ps, hold WNS 9.7 ps
   cells cts: 29799 standard cells, 3939.5 um2, utilization 48.9% with macros and taps

Global routing at a layer adjustment of 0.25 ended without overflow after 24
of its 50 extra iterations (18 minutes):

.. code-block:: text

   M2              281642        151207           53.69%             0 /  0 /  0
   M3              359908        199327           55.38%             0 /  0 /  0
   M4              287314        161941           56.36%             0 /  0 /  0
   M5              262941         67158           25.54%             0 /  0 /  0
   timing global_route_before_repair: setup WNS -154.5 ps, TNS -17369.6 ps, hold WNS -42.9 ps
   timing global_route: setup WNS -101.5 ps, TNS -5751.3 ps, hold WNS 9.7 ps
   vt: RVT 56.1%, LVT 39.0%, SLVT 4.9% of 30384 cells

A copy of the stage with 5 extra iterations and ``-allow_congestion`` showed
what the iterations had to clear: 239 overflows, 180 of them in cells with no
capacity over the first and third request macros, on ``accept_data`` and
``read_data`` between the logic west of the row and pins in channels further
east. A second copy that put a buffer above each pin channel for every such
net (461 buffers) left 271 overflows, now at the channels' tops, and 25 ps
more setup loss; it was not kept.

The worst setup paths after repair run from ``u_response_queue/u_queue/fetched``
to the 160 ``head_data`` flops (-101.5 ps): its buffer tree, built by gain
before placement, spans the station (a branch at x = 18 um, y = 17 um, the
mux it feeds at x = 90 um), and the routes around the macro row add 231 ps and
296 ps on two of its wires. Next come ``eng_rsp_ready`` into the response head
gate (-80.5 ps) and into ``u_scoreboard/held_ctx`` (-76.9 ps). The placement
estimate at the tree stage (-13.1 ps) does not see the detours around the
macros.
