rsf_station run 5: placement of the committed RTL
=================================================

Run 5 is the flow of run 4 on the station RTL as committed (b42d22e), from
synthesis through the views for the top, with the checks that CI runs. Its
netlist is the one of run 4, bit for bit, and so are its figures.

.. code-block:: text

   1_synth: done in 34 s                    19737 cells
   2_floorplan: done in 29 s
   floorplan: cells 2577.4 um2, macros 1685.4 um2, core 133.16 x 66.69 um, utilization 48.0%
   3_pdn: done in 20 s
   supplies: every pin on VDD or VSS, both grids connected
   4_place: done in 202 s
   scan swap: 4308 flops now SDFHx1_ASAP7_75t_R
   vt: RVT 51.4%, LVT 47.6%, SLVT 1.1% of 26139 cells
   timing place: setup WNS -1.4 ps, TNS -3.1 ps, hold WNS -52.1 ps
   cells place: 26139 standard cells, 3561.3 um2, utilization 59.4% with macros and taps
   floorplan check: all items pass
   SIGNOFF PARTIAL rsf_station (not signed off): 5 passed; ...

The slow corner has 5% OCV, 25 ps of setup uncertainty and an ideal clock.
Synthesis to placement took 4.8 minutes on 8 threads, and the early sign-off
(lock, placement taps, exceptions, constrained, sdc) passed in about a minute.

Worst paths
-----------

==========================================  ==============================================  ========
start                                       end                                             slack
==========================================  ==============================================  ========
u_request_queue/u_queue/head_valid          u_request_queue/u_queue/stored_below[1]         -1.4 ps
u_engine_if/output_busy                     u_scoreboard/held_ctx[3]                        -0.9 ps
u_engine_if/output_busy                     u_scoreboard/held_ctx[2]                        -0.4 ps
u_request_queue/u_queue/head_valid          u_request_queue/u_queue/read_address_after[6]   -0.4 ps
==========================================  ==============================================  ========

The first runs from the request queue head through the top-level insert
decision and ``u_wb_lane`` back to the queue's occupancy count, so a pop is
decided and counted in one cycle. The second is the engine response port's
busy flag into the context held by the scoreboard for the response being
loaded. Both are within 2 ps of closing, and repair after the clock tree can
be expected to take them.

Checks seen to fail
-------------------

Each stop in the flow was run once on a bad input made under
``build/rsf_station/bad/``, and each stopped with a non-zero exit:

=========================================  ==========================================================================
bad input                                  what stopped
=========================================  ==========================================================================
``u_bank0`` of the request queue moved     floorplan check: ``MISS macro u_request_queue/u_queue/u_ram.u_bank0: R0 at
30 um north (``moved_macro.odb``)          (18.95, 32.16), PLACED, 30.00 um above the core's south edge`` and
                                           ``MISS keep-out ...: 107 rows in the 6 um pin channel, 2343 cells``,
                                           ``floorplan check: 2 MISSES``, make exits 2
response ``u_bank0`` moved onto request    ``macro: u_response_queue/u_queue/u_ram.u_bank0 overlaps
``u_bank2``                                u_request_queue/u_queue/u_ram.u_bank2``
SDC without the ``scan_out`` delays        ``There are 8 unconstrained endpoints.``, then ``check_setup found
                                           unconstrained or badly clocked logic``
SDC naming ``eng_req_vaild``               ``get_ports eng_req_vaild matches nothing``
one cell's VDD pin disconnected            ``supply: _38_/VDD is not on VDD``, ``1 supply pins are not on their nets``
=========================================  ==========================================================================

Not checked here: hold, which waits for the clock tree; routing, since global
placement overflow is the only congestion figure so far; IR drop, which needs
the top's landing points and the workload's power.

======================  ============
figure                  run 5
======================  ============
synthesized cells       19,737
core                    133.16 x 66.69 um
die                     137.48 x 71.01 um
setup WNS (ss)          -1.4 ps
setup TNS (ss)          -3.1 ps
hold WNS (ff, ideal)    -52.1 ps
standard cells          26,139
standard-cell area      3561 um2
utilization             59.4%
SLVT share              1.1%
======================  ============
