Fabric run 20: the end stations' head register, and two ECO rounds
===================================================================

Fabric run 20 is the layout that the end stations' head register needed
(commit ``73ab1d5``): every top stage from synthesis over station run 27's
clock-tree views, with the station's routed views for the ECO and sign-off.
The station is unchanged.

Global route and detailed route
-------------------------------

The global route stage ended at -71.8 ps of setup at SS on the reset paths
from ``rst_n`` to the node reset registers of s3, n3 and the east end, and at
-44.0 ps of hold at SS on the west end's response queue entries behind the
``cop_w_rsp_data`` input buffers (RSZ-0064, unable to repair within margin).
Detailed routing left no violation. Both were left to the routed ECO, which
repairs setup and hold on extracted parasitics.

One ECO round
-------------

The ECO of commit ``254d87b`` (one round) read -49.3 ps of setup and -8.7 ps
of hold at SS on the routed database. Its setup repair took the worst path,
``cop_w_req_ready`` into ``u_end_west.cw_out_data[7]``, to -9.5 ps on the
placement estimates of the nets it changed, and after its route the
extraction read -39.4 ps (1,404 ps in all). The hold repair left four
response queue entries (bit 159 of each) at -8.7 ps at SS::

   input external delay 0.0, clock network delay 363.1 (launch reference)
   33.8  397.9 v input232/Y (BUFx2_ASAP7_75t_SL)
   15.9  413.8 v u_end_west.u_response_queue.entry[639]_reg/D
   411.6 clock network delay at the entry (gated), hold -8.7 ps

The setup path, read on the routed database after that round with its
extraction and then with placement estimates in the same session:

.. list-table::
   :header-rows: 1

   * - Step
     - Extracted (ps)
   * - ``cop_w_req_ready`` through four buffers to ``load_slew4647`` (BUFx24)
     - 950.4
   * - ``load_slew4647`` net (62 loads over 9 x 36 um, 52.7 fF) and ``clone5063``
     - +101.4
   * - ``rebuffer5871``, ``AO21x1``, register D
     - +116.5
   * - Slack at SS
     - -39.9

With placement estimates the worst path from ``cop_w_req_ready`` read +6.9 ps,
so the estimates that the repair works on miss most of the delay of that
62-load net. The select of ``cop_req_ready`` reaches the 320 lane output
registers and the queue's write and count registers of the end station, and
the end station's lane registers are clocked about 43 ps before the port
budget's reference (376 ps against 419.5 ps at SS).

Two rounds
----------

The ECO now runs two rounds (commit ``d5a6a85``). The second starts from the
extraction of the first's route, so the paths that the first round's
estimates hid are repaired on what the route gave. A register input that the
hold repair leaves (RSZ-0064) gets a delay cell (HB1xp67) of its own beside
the register, on that pin alone, when its setup slack is at least 50 ps.

.. list-table::
   :header-rows: 1

   * - Figure at SS, extracted
     - One round
     - Round 1 of 2
     - Round 2 of 2
   * - Setup WNS
     - -39.4 ps
     - -39.5 ps
     - -29.4 ps
   * - Setup TNS
     - -1,404.2 ps
     - -1,421.9 ps
     - -984.5 ps
   * - Hold WNS at SS
     - -8.8 ps
     - +20.6 ps
     - +19.9 ps
   * - Hold WNS at FF
     - 0.0 ps
     - +9.6 ps
     - +10.0 ps

Sign-off (``--record``) read -30.0 ps of setup at SS on 89 endpoints, 1.034 ns
in all, from ``cop_w_req_ready`` into ``u_end_west.cw_out_data[28]``, with
hold met. Fabric run 19 missed by 14.0 ps on 47 endpoints through the east
end station's take into the same lane output registers; the select tree
comes out differently from one placement to the next, and this run's tree
put 62 loads on one buffer.

A probe of a third round on the final database, with ``set_max_fanout 20``
ahead of the electrical repair (219 buffers in 170 nets, setup -297.0 ps on
estimates before the setup repair and -10.0 ps after it), was killed by the
kernel for memory at 60% of its detailed route, beside the sign-off run and
the flat checks, and was run again alone (below).

Sign-off of run 20 read the fabric's mutants at 25 of 30 against its bar of 85%, with five
survivors; the RTL change drew a different set, and the two new survivors
(14 and 30) are listed in the specification with the reason no port shows
them.

The fanout round
----------------

The probe was then run again alone, on the same database, and routed clean:
setup -13.2 ps at SS extracted (176.1 ps in all), hold +20.0 ps at SS and
+10.1 ps at FF. With a fanout limit the electrical repair splits the 62-load
net and 169 others (219 buffers), which first costs setup on the estimates
(-297.0 ps), and the setup repair then works on trees whose nets are short
enough for the estimates to hold. The flow now has it as a stage of its own
after the ECO (``flow/fabric/eco_fanout.tcl``, commit ``42fe6e3``), and make
reproduced the probe's figures exactly. The database with that round is
fabric run 21.

.. list-table::
   :header-rows: 1

   * - Figure at SS, extracted
     - Two ECO rounds (run 20)
     - Fanout round (run 21)
   * - Setup WNS
     - -29.4 ps
     - -13.2 ps
   * - Setup TNS
     - -984.5 ps
     - -176.1 ps
   * - Hold WNS at SS and FF
     - +19.9 and +10.0 ps
     - +20.0 and +10.1 ps
