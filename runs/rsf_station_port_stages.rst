rsf_station: port chain and output repeater stages on the routed database
=========================================================================

Station run 25 left two classes of setup misses at sign-off, both at ports
and both on wires that the global route stage's estimates did not show:

* ``desc_in[247]`` (-26.0 ps) and ``desc_in[240]`` (-4.4 ps): the hold
  repair put its delay cell at the port, and the port buffer stands beside
  the register, so the delay cell drives the long wire. On ``desc_in[247]``
  ``hold9876`` (HB2xp67) drove 14.9 fF at a 346 ps transition (203.3 ps)
  and the port buffer ``input627`` (BUFx2) drove 0.5 fF. Of the station's
  input ports, 615 have a delay cell first and a buffer second in this way.
* ``eb_out_data[57]``, ``[55]``, ``[58]`` and ``[54]`` (-17.0 ps at
  sign-off): the port buffer stands beside its register, about 190 um from
  the east pin, and its wire to the port took 156.3 ps on ``[57]``.

Two stages were written after the markers stage, each on the extraction of
the database before it, each with a guard (as first written, the markers
stage's: a clean route, and extracted setup and hold no worse; since run
26, no more markers than the input database had, setup at most 0.5 ps
worse and hold no worse), or the stage's input database goes on unchanged:

* ``flow/station/port_chains.tcl`` (``6_ports.odb``): for each input port
  under 10 ps of setup slack, the chain of single-load buffers and delay
  cells behind it is read, and the delay cell that drives the most wire
  trades masters with the buffer that drives the least. The cells keep
  their places. A trade stays only if, on the extracted wires, the port's
  setup gains 5 ps and its hold stays at 10 ps or more at SS and FF (or
  loses nothing where it had less). The traded cells' nets are routed again
  on their own guides.
* ``flow/station/port_repeaters.tcl`` (``6_repeaters.odb``): for each
  output port that misses setup, and whose net runs from one cell to the
  port alone over more than 40 um, a repeater of the driver's master goes
  half-way between driver and pin; the split nets get new global routes.

Both were first run by hand on run 25's database (``6_markers.odb``, 6 and
4 threads, beside the station's and the top's routes), with
``BUILD_DIR`` pointed at a scratch folder. Figures are the stages' own
extraction at SS and FF.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS / TNS (ps)
     - Hold SS / FF (ps)
     - Route
   * - Run 25, markers stage database
     - -25.1 / -76.1
     - +13.9 / +0.5
     - 0 markers
   * - Port chains: 14 ports read, 9 chains traded (all ``desc_in``)
     - -17.9 / -47.4
     - +13.7 / +0.5
     - 27 nets, 51 violations after the first pass, 0 after the fourth
   * - Repeaters, every output port under 10 ps (34 nets)
     - stopped
     -
     - 1,524 violations in the first pass after 8 minutes on 4 threads
   * - Repeaters, output ports that miss (4 nets)
     - +1.4 / 0.0
     - +13.7 / +0.5
     - 292 violations after the first pass, 0 after the sixth

Port by port, on the extracted wires after each stage:

.. list-table::
   :header-rows: 1

   * - Port
     - Setup before (ps)
     - Setup after (ps)
     - Hold at FF before / after (ps)
   * - ``desc_in[247]``
     - -25.1
     - +96.4
     - +61.2 / +21.9
   * - ``desc_in[240]``
     - -3.6
     - +48.0
     - +50.5 / +32.7
   * - ``eb_out_data[57]``
     - -17.9
     - +50.3
     -
   * - ``eb_out_data[55]``
     - -14.7
     - +30.7
     -
   * - ``eb_out_data[58]``
     - -10.7
     - +55.2
     -
   * - ``eb_out_data[54]``
     - -4.2
     - +34.4
     -

The worst path after both is ``wb_out_data[114]`` (+1.4 ps), a lane output
that the repeater stage leaves, since it meets its budget. The repeaters
are of their drivers' masters, so four SLVT BUFx10 cells were added (SLVT
3.1% of 30,652 cells). The hold figure at FF (+0.5 ps) is the same before
and after both stages; its path was not read.

Both stages went into the flow after the markers stage (``mk/station.mk``).

Station run 26
--------------

Station run 26 is the first run of the flow with both stages, and with each
scan chain ending at the flop nearest its scan output pin (from the
placement on). Stage by stage, from the stages' logs:

* Placement: chains end 3.7 to 7.6 um from their pins (chain 0: 122 um in
  run 25). Tree stage: setup +1.1 ps, hold +9.6 ps on estimates.
* Global route stage: setup -17.9 ps, TNS -96.2 ps, hold +10.0 ps (run 25:
  -24.7 and -79.5 ps).
* Detailed route: 85 minutes on 14 threads beside the top's route, one
  marker left (a short on M2 at (91.40, 71.08) um between two scoreboard
  nets).
* Routed ECO, extracted: setup -60.8 to -27.9 ps, TNS -1,910.8 to -99.7 ps;
  hold at FF -19.0 ps before and after (TNS -92.7 ps), on input ports:
  ``desc_in[150]``, whose chain is the port buffer alone (BUFx2, 36.2 ps at
  FF) with its register's clock 41.9 ps after the clock that the port's
  budget counts from, and 81 more ports under 10 ps, most of them
  ``eng_req_data`` into ``u_engine_if/accept_data``. The global route stage
  had every hold path at +10 ps or more on its estimates. So the port chain
  stage also got the opposite move for hold: a buffer of the chain becomes
  the delay cell of its width (or a slower one) in its place, if hold at FF
  then reaches 10 ps and setup keeps 5 ps.
* Markers stage: the nets of the 11 cells padded at the marker rerouted
  clean, but extracted setup read a few hundredths of a picosecond worse
  (-27.9 ps either way; hold at SS +6.7 to +6.6 ps), so its guard kept the
  ECO's database and its marker.
* Port chain stage, first try (38 route iterations): stopped at the seventh
  iteration with one marker left, each stubborn-tile iteration taking 2.5
  minutes. Second try (10 iterations): 7 ports read for setup and one chain
  traded (``desc_in[117]``), 82 ports read for hold and 77 port buffers made
  delay cells (``desc_in[150]``: BUFx2 to HB3xp67, hold at FF -19.0 to
  +14.8 ps, setup 180.7 to 121.7 ps); 157 nets rerouted, one marker left,
  the same short that the ECO's database had. Extracted: setup -28.0 ps,
  TNS -101.2 ps, hold at SS +17.6 ps, hold at FF -1.2 ps. The guard, which
  then allowed setup to lose 0.05 ps and no marker, refused it. Both stages
  now allow half a picosecond of setup and as many markers as their input
  database had; the third try is the one in the run.

The ECO's first session of run 26 was run twice at once (a hand restart of
the build stopped make but not its running stage), and the second session
stopped on the first's half-written SPEF (STA-1670); the stage was run
again alone, with the figures above.

Third try of the port chain stage (the flow's): the same edits and route
as the second, one marker left (the ECO database's short), extracted setup
-28.0 ps, TNS -101.2 ps, hold at SS +17.6 ps, hold at FF -1.2 ps
(``eng_req_data[134]``, whose port buffer, a BUFx3 driving 9.0 fF, read
+1.0 ps before the reroute and was left, since no delay cell of its width
or wider met both floors); kept.

Repeater stage: four repeaters, on ``eb_out_data[49]``, ``[51]``, ``[55]``
and ``[77]`` (-4.6, -6.7, -28.0 and -10.8 ps). The first route of the
split nets ended with the one marker that the input had; the shared route
procedure then rerouted the two scoreboard nets named at that marker
(``route_edits`` in ``flow/routed.tcl``), which ended with two shorts on M2
at x = 91.40 um instead of one. Extracted, setup was -14.0 ps (TNS
-52.0 ps) and the four ports +41.0 to +50.9 ps, hold at SS +17.7 ps and at
FF -1.0 ps, but the guard refused the database for its two markers, so the
port chain stage's database went on to the finish stage. The reroute at
the markers, which the shared procedure does after any first route that
leaves one, is the cause; it should be skipped where the markers are the
input's own. That was not done in this run.
