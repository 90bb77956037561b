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
the database before it, each with the markers stage's guard (the route must
be clean, and extracted setup and hold no worse, or the stage's input
database goes on unchanged):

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
Station run 26 is the first that runs them; its figures are in its own
record.
