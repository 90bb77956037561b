rsf_station run 14: register arrays mapped wide again, the release run
=====================================================================

Station run 13 did not reach zero global-route overflow on the outline that
run 11 had routed. This run finds the cause at placement, removes it, and is
the first station built by ``make signoff`` from a clean checkout.

Cause of the slower global route
--------------------------------

Each candidate cause was put alone into a copy of the flow, run from the
stage it changes to placement (4 threads), and judged by a global route of
three extra iterations at a layer adjustment of 0.25 on the placed database
(no clock tree, no timing). The floorplan, grid and netlist were otherwise
those of run 13.

.. list-table::
   :header-rows: 1

   * - variant
     - setup at placement
     - cells
     - M2 / M3 / M4 / M5 overflow
     - total overflow
   * - run 13 as committed
     - -19.9 ps
     - 26,159
     - 834 / 175 / 988 / 13
     - 2,010
   * - engine pins left where the floorplan put them
     - -19.2 ps
     - 26,162
     - 825 / 138 / 1,001 / 9
     - 1,973
   * - scan enable kept out of the tree built before placement
     - -19.9 ps
     - 26,159
     - 834 / 175 / 988 / 13
     - 2,010
   * - arrays mapped word by word, read registers left to synth (``memory -nowiden``)
     - -19.9 ps
     - 26,159
     - 834 / 175 / 988 / 13
     - 2,010
   * - arrays mapped wide, as in run 11
     - -2.3 ps
     - 26,030
     - 373 / 134 / 456 / 10
     - 973
   * - arrays mapped wide, flops renamed after their RTL words
     - -1.4 ps
     - 25,983
     - 509 / 142 / 439 / 10
     - 1,100

Two variants gave the committed netlist and placement bit for bit: the
pre-placement repair builds no tree on ``scan_en`` with or without its case
analysis, and no register of the arrays is merged into a read port. Only the
word-by-word mapping of the scoreboard's ``count`` and ``ctx`` arrays
(``memory -nowiden``, which came with the rtl check fix of run 13) halves
the overflow when taken out, and it cost 18 ps of setup at placement. Which
part of the word-by-word netlist takes the extra wiring was not traced.

Fix
---

Synthesis maps the arrays wide again, as in run 11, and renames each flop of
a widened array after its RTL word: flop ``b`` of wide word ``w`` of an array
widened by a factor ``f`` holds bit ``b mod width`` of word
``w * f + b / width``. The factors are read from synthesis's own log
(``Widening base width of memory ... by factor``), and the stage stops if a
wide word's flop count is not a multiple of its factor. On this netlist:

.. code-block:: text

   signoff run ... --only rtl,equiv (synthesized netlist and its floorplan)
   PASS  equiv   4308 of 4308 registers' next states proved equal to the synthesised netlist
   PASS  rtl     4307 of 4307 registers' next states proved equal to the RTL

The global-route stage returns to run 11's form: a layer adjustment of 0.25,
the stage stops on overflow, and repair runs on the global routes.

Reference register of the port budgets
--------------------------------------

The SDC takes its port budgets from the register nearest the mean clock
arrival (``at_mean_arrival``), chosen when the SDC is read. The global-route,
ECO and view stages read the SDC before any parasitics were in the timer. On
run 11's routed database with its extracted SPEF, the flow's reference was
``u_scoreboard/g_group[0].ctx[0][0]`` at 148.5 ps at ff, 19 ps after the
extracted mean of 129.4 ps, so the hold of ``desc_in[122]`` read +13.6 ps in
the flow and -16.4 ps at sign-off, whose reference
(``u_engine_if/eng_rsp_data[73]``) came at 118.6 ps. Every post-tree stage
at both levels now puts the wires in the timer before it reads the SDC:
placement estimates at the tree and global-route stages, the SPEF at the
views and ECO stages.

Global route
------------

The first ``make signoff`` from a clean checkout (commit ``638a70c``) built
the station to its tree (setup -37.9 ps, hold +9.8 ps, port registers within
25.8 ps of the mean at ss) and then stopped at global route: 50 extra
iterations at 0.25 left overflow, and the stage stops on overflow.

.. code-block:: text

   6_1_global_route: FAILED after 1631 s
   congestion report: 49 gcells, each over by one track, all "Horizontal congestion"
     42 at x = 87.78 to 88.35 um, 6 at x = 84.93 to 86.07 um, 1 at x = 96.33 um, y = 45 to 89 um
     capacity 9 to 21 tracks, usage one more

Every overflowing gcell lies in a column that holds a station strap pair
(VDD at x = 85.81 to 86.32 um, a register file's wide pair, and the narrow
pair at x = 88.16 um), above the macro row, where the straps' via stacks to
the M2 rails take horizontal tracks out of each gcell. The nets there are
the east-west lane, descriptor and engine-response nets and the scoreboard's
enables. Three-iteration probes on that run's tree database, by layer
adjustment:

.. code-block:: text

   M2-M5 0.25                          M2 422  M3  13  M4 368  M5  2  total  805
   M2, M4 0.20; M3, M5 0.25            M2 263  M3   9  M4 245  M5  0  total  517
   M2-M5 0.20                          M2 491  M3 143  M4 376  M5 25  total 1035
   M2 0.20, M4 0.15; M3, M5 0.25       M2 290  M3 144  M4 351  M5 20  total  805
   M2 0.15, M4 0.20; M3, M5 0.25       M2 323  M3 140  M4 352  M5 23  total  838
   M2, M4 0.20; M3, M5 0.30            M2 253  M3   6  M4 236  M5  0  total  495

The stage now keeps a fifth of the horizontal layers' tracks back (M2 and
M4 at 0.20) and a quarter of the vertical ones (M3 and M5 at 0.25), and
allows up to 100 extra iterations (commit ``a1275e0``). The clean-checkout
run was started again from that commit. The probes are three iterations
each and show the first overflow only; convergence was judged on the full
stage below.

The second clean-checkout run (commit ``a1275e0``) converged: global
routing ended without overflow after 18 of its 100 extra iterations, and
setup repair on the global routes took setup from -146.2 ps to -71.2 ps in
about 11 minutes:

.. code-block:: text

   Total          1212293        561279           46.30%             0 /  0 /  0
   timing global_route_before_repair: setup WNS -146.2 ps, TNS -9209.3 ps, hold WNS -23.1 ps
   final | 31 | 273 | 81 | 2 | 38 | +0.1% | -71.235 | -841.3 | -379.2 | 21 | u_response_queue/u_queue/u_head_gate.u_icg/ENA
   [INFO RSZ-0046] Found 659 endpoints with hold violations.

Hold repair then did not leave its first pass in 55 minutes. A stack of the
process showed where the time went: every hold buffer called
``EstimateParasitics::updateParasitics``, which rerouted the dirty nets with
``FastRouteCore::mazeRouteMSMD`` on one thread. Run 11's stage, the same
code, took 18 minutes in all; how many hold endpoints it found was not
kept. The stage now times the nets that hold repair changes
from placement estimates (``est::set_parasitics_src placement``), while the
other nets keep their global-route parasitics, and the incremental route
draws the changed nets once at its end (commit ``ff4b050``). The run was
started again, clean, from that commit.

Third clean run (commit ``77eab67``)
------------------------------------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone, empty HOME.
The station's stages up to the tree gave the same figures as the second
run (tree: setup -37.9 ps, hold +9.8 ps, 2,582 hold buffers, 29,410 cells).
Global routing converged again with no overflow, and the whole stage took
1,471 s, so the hold repair no longer stalls. But it left the station worse
than before repair:

.. code-block:: text

   timing global_route_before_repair: setup WNS -146.2 ps, TNS -9209.3 ps, hold WNS -23.1 ps
   final | 31 | 273 | 81 | 2 | 38 | +0.1% | -71.235 | -841.3 | -379.2 | 21 | u_response_queue/u_queue/u_head_gate.u_icg/ENA
   final | 40 | 708 | 0 | +0.9% | 10.005 | 0.000 | u_response_queue/u_eb_bypass/g_entry[1].value[108]$_DFF_P_/SI
   timing global_route: setup WNS -245.1 ps, TNS -1965.6 ps, hold WNS -40.5 ps

The worst setup path (``grt_timing.rpt``) is a lane input: ``wb_in_data[81]``
drives ``hold11432`` (HB2xp67, added by this hold repair), which drives
25.8 fF with a 606.6 ps slew and a 289.9 ps delay, then ``hold9539``
(BUFx2, 217.2 ps), the port buffer and a tree-stage hold cell: -245.1 ps.
Hold repair judged its buffers on placement estimates of the nets it
changed; on their global routes a weak hold cell at the port drives the long
wire to the lane register. The fix tried next is a second repair pass on the
global routes after the hold repair (slew and setup, with buffer removal
off so that the hold buffers stay); it is judged at global route on this
run's tree database before any routing.

Detailed routing of this database (8 threads, up to 64 iterations) did not
converge, and it was stopped after 42 iterations and about 5 h 33 min, at
33 markers, four iterations in a row unchanged. The markers per iteration:

.. code-block:: text

   19191 6572 6789 2122 1064 774 564 530 497 453 330 212 158 157 115 111 111
   643 304 266 159 152 148 148 112 166 151 139 113 84 74 68 68 132 106 79
   79 57 33 33 33 33

The second repair pass was tried on this run's tree database, at 4 threads
(a separate build folder, the stage script with the pass added after the
incremental route ends). Up to the hold repair it repeated the release
run's figures exactly (setup -71.235 ps after setup repair, 708 hold
buffers, then -245.1 ps and hold -40.5 ps on the global routes). The
second pass then ran on one thread for about 60 minutes, rerouting each
changed net with the incremental router:

.. code-block:: text

   [INFO RSZ-0038] Inserted 37 buffers in 25 nets.
   0*    | 31 |  0 |  0 | 0 |  0 | +0.0% | -114.489 | -1523.6 | -1004.5 | 48 | u_wb_lane/slot_data\[50\]$_DFF_P_/D
   final | 31 | 74 | 10 | 0 | 14 | +0.0% |  -71.317 |  -975.1 |  -461.3 | 22 | u_response_queue/u_queue/u_head_gate.u_icg/ENA
   [WARNING DPL-0011] Padding check failed (21).
   [ERROR DPL-0033] detailed placement checks failed.

Slew repair alone took the lane inputs from -245.1 ps to -114.5 ps, and
setup repair brought the station back to -71.3 ps on the head gate's enable,
the path that led before hold repair. The probe had no legalization after
the pass, so the new cells failed the placement check. The stage now
carries the pass with ``detailed_placement`` before the incremental route
ends (commit after ``013c419``); the whole stage has not run with it, and
the hold figure after the pass was not reached.

The fabric routed beside it over the station's tree views (run
``rsf_fabric_8_release``): tree at SS setup -59.3 ps and hold -19.9 ps, tap
spread 1.6 ps at SS and FF; global route with no overflow, setup -80.2 ps
(TNS -5,164.7 ps) at SS and hold +5.0 ps at FF after repair; detailed route
done in 3,934 s at 6 threads. Neither level reached sign-off in this
session, since the station has no routed database.

Flow figures
------------

Filled in from a release run that reaches sign-off.
