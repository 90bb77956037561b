Station run 20: clock gates with a late enable on SLVT
======================================================

The station's worst setup path on runs 17 to 19 is ``eng_rsp_ready`` into
the response head clock gate's enable. On run 19's global route it reads:

.. code-block:: text

   380.0  636.1 ^ input external delay
    ...   (ten gates and two wire buffers, 325 ps)
          960.8 ^ u_response_queue/u_queue/u_head_gate.u_icg/ENA (ICGx5_ASAP7_75t_R)
   162.2 1002.2   clock network delay (propagated)
   -79.2  898.1   library setup time
          -62.7   slack (VIOLATED)

The gate's clock arrives 94 ps before the mean of its flops (one tree level
above them, by design), and the RVT gate wants 79 ps of setup. Repair sizes
the logic but never the gate. The kit's SLVT ICGx5 needs about 45 ps at that
slew and the LVT one about 55 ps, read from the kit's SS Liberty.

Attempts, each judged at global route
-------------------------------------

All four start from run 19's placement (the same database) in the
development folder, at the flow's pinned thread counts.

A. Swap at the global route stage. Swapped after the global route (gates
whose enable missed there), with and without a new estimate after the swap,
and swapped before it (gates with less than 25 ps on placement estimates),
the repair stopped each time with ``[ERROR EST-0104] inconsistent parasitics
state``. The last try read setup -249.3 ps before repair (run 19:
-119.7 ps), since its 19 SLVT gates clocked their head registers 38 ps
earlier (capture at 202.0 against 240.5 ps) and the paths into those
registers lost that.

B. In the tree stage, once the tree is built: each gate whose enable has
less than 25 ps goes to SLVT and its clock pin moves from its branch net to
the nearest leaf net below it, one buffer later, to make up for the faster
gate. 41 gates moved. The alignment then added 600 buffers (run 19: 159)
and a port register ended 49.9 ps late (sign-off allows 42 ps), so the
gate plus a leaf buffer was slower than the RVT gate for some groups.

C. The same gates on SLVT in place, before the alignment, which delays a
gate's own clock pin when all its flops come early (38 gates). The
response head gate's clone1 kept RVT, because its slack at the tree stage
was above 25 ps, and stayed the worst path.

D. As C, but a gate and its clones go together, since they share one enable
(64 of the 120 gates and clones).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19
     - B
     - C
     - D
   * - Gates on SLVT
     - 0
     - 41, moved down
     - 38
     - 64
   * - Alignment buffers
     - 159
     - 600
     - 33
     - 15
   * - Skew after alignment, SS (estimates)
     - 71.6 ps
     - 82.1 ps
     - 78.3 ps
     - 80.7 ps
   * - Port register furthest from the mean, SS
     - -25.8 ps
     - +49.9 ps
     - -28.2 ps
     - +28.9 ps
   * - Setup and TNS after the tree stage
     - -38.3 / -116.5 ps
     - -19.7 / -19.7 ps
     - -4.7 / -7.4 ps
     - -4.4 / -5.4 ps
   * - Setup, TNS and hold at the end of global route
     - -62.7 / -367.1 / +10.0 ps
     - -38.8 / -67.3 / +10.0 ps
     - -48.5 / -178.3 / +10.0 ps
     - -25.8 / -150.0 / +10.0 ps
   * - Cells and area at global route
     - 30,298, 3,989.6 um2
     - 30,069, 3,967.6 um2
     - not read
     - 29,962, 3,962.8 um2

D is the one kept in ``flow/station/cts.tcl`` (commit ``fc1d67f``, whose
comment was shortened after the run). Its worst paths at global route are
``eng_req_data[142]`` into ``port_legal`` (-25.8 ps), the response head
gates (-18.0 ps down) and lane outputs (``eb_out_data[60]``, -17.9 ps). The
skew that the tree stage estimates rose by 9 ps, which the flat skew miss
does not need; it was not traced.

Routed and signed off
---------------------

D was routed in the development folder at the pinned 14 threads (3,986 s,
beside other runs), and the station signed off on its detailed route. The
top was not rebuilt over it, so the fabric's figures stay those of run 13.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 19
     - Run 20
   * - Router markers
     - 1 (M2 short)
     - 5 (1 M2 short, 4 M2 end-of-line), same window at x = 91 um
   * - Setup at SS
     - -72.9 ps, 172 endpoints, TNS -1.762 ns
     - -45.3 ps, 255 endpoints, TNS -2.582 ns
   * - ``eng_rsp_ready`` into the response head gates
     - -72.9 ps
     - -26.9 ps
   * - Output setup at SS
     - -20.6 ps, 14 endpoints
     - -24.0 ps, 11 endpoints
   * - Hold at FF
     - -0.3 ps, 1 endpoint
     - +1.2 ps (met)
   * - Slew overs at SS / TT / FF
     - 95 / 59 / 61
     - 72 / 31 / 31
   * - Clock slew at TT
     - 75.9 ps at 127 pins
     - 74.7 ps at 78 pins
   * - Views: setup at SS, hold at FF, mean arrival at SS
     - -71.2 / +0.4 / 223.3 ps
     - -45.3 / +1.9 / 214.5 ps

The worst path is now ``reset_n`` from the station's reset register into the
scoreboard counts (-45.3 ps), and the rest are spread over ``port_legal``
(-38.9 ps), the bypass count into the response queue (-35.0 ps) and the
head gates (-26.9 ps), so no single structure leads any more. The number of
failing endpoints and the TNS grew; those paths were not traced. The route
left five markers where run 19 left one, all in the scoreboard window that
every route since run 15 has left its markers in.

.. code-block:: text

   SIGNOFF FAIL rsf_station (not signed off): 22 passed; failed: slack, record; open: routing, lvs, clocks, electrical, goals

That first run failed on the hold row, which had nothing left under it, and
on the recorded setup slack. The pending rows were brought to run 20 and the
station was signed off again with ``--record``
(``runs/rsf_station_20_signoff.txt``).
