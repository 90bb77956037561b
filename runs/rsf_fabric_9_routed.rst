rsf_fabric run 9: routed over station run 15, and its first run with --record
============================================================================

The top was built on the stand-in views of station run 15's tree database,
which is the same database as run 14's, so the stages up to global route
repeated fabric run 8 exactly. Detailed routing ended with no marker after
1,595 s at 6 threads. The top was then filled, streamed with the routed
station's GDS, given its views at SS, TT and FF, and signed off over the
views of the routed station (``make rsf_fabric-signoff
SIGNOFF_ARGS=--record``, 7 jobs, 38 minutes, most of it in ``drc``). The
excerpt is in ``runs/rsf_fabric_9_signoff.txt``.

.. code-block:: text

   SIGNOFF FAIL rsf_fabric (not signed off): 20 passed; failed: macros, drc, lvs, record; open: ir, slack, clocks, electrical, levels, goals
   fail setup/func/SS: -0.098277 ns, eng2_rsp_ready to u_station_n2/eng_rsp_ready; 196 of 14324 endpoints miss
   fail output_setup/func/SS: -0.090385 ns, u_station_s3/scan_out[0] to scan_out[8]; 26 of 2208 endpoints miss
   fail drop/VDD: 11.882 % (at most 2.2), 83.2 mV at u_station_s1 (246.336, 50.49)
   note: 171642 markers lie in 18 rules that stock blocks break too, and are not judged

The four failed checks failed only on pending rows with nothing left under
them: the LEF comparison, the short in ``lvs``, the three M5 rules in
``drc`` and the missing record. Those rows were removed, so the same run
would now end open rather than failed.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 6 (sign-off)
     - Run 9 (sign-off)
   * - setup inside, SS
     - -57.2 ps
     - -98.3 ps (engine response ready into the stations)
   * - output setup, SS
     - -96.3 ps (``desc_s_out``)
     - -90.4 ps (``scan_out[8]`` in func), ``desc_n_out`` -58.8 ps
   * - signal slew
     - up to 87 ns at 4,306 pins (``scan_en``)
     - up to 0.41 ns at 85 pins
   * - capacitance
     - 54 to 56 pins, up to 32.1 fF
     - 61 to 65 pins, up to 32.2 fF
   * - IR drop, VDD / VSS
     - 15.8% / 10.3%
     - 11.9% / 7.3%
   * - LEF comparison
     - 13 differences
     - pass
   * - lvs
     - one short
     - pass
   * - drc (M5.AUX.3, M5.S.1, M5.S.2)
     - 1,961 / 114 / 20
     - pass, on 269 of 1,344 windows
   * - port skew, SS
     - 44.4 ps
     - 45.9 ps (``reset_east_n_reg``)

``make checks`` on both routed levels gave the flat figures: setup
-178.9 ps at SS (the station's own head select), -99.9 ps through a station
edge, hold -30.7 ps at FF on scan paths inside the stations, insertion
540.7 ps and 367.7 ps, tap spread 1.5 ps and 1.1 ps, and skew 160.7 ps and
139.8 ps against 100 ps. The late end of the skew is the scoreboard's gated
clock nets inside each station (``g_group[9].ctx[6][3]`` at 540.7 ps at SS).

What went unchecked
-------------------

* The IR drop's worst points lie inside station outlines, at the top's
  level; how the top's analysis loads the stations there was not traced.
* ``drc`` ran on a sample of 269 windows, as sign-off draws them.
* ``make check-model`` first stopped with "no scratch folder given" before
  timing anything: the station's makefile also defines ``STATION_VIEWS`` (its
  placement abstract, three files), so the check got a file list in place of
  the views folder. The check's variable now has a name of its own. Run
  again, it found the views of station run 15 up to 225.7 ps optimistic for
  setup at SS and 177.2 ps at FF (``u_station_n3/eb_out_data[80]`` into
  ``u_end_east``: 420.2 ps over the Liberty, 194.5 ps flat), and up to
  89.7 ps for hold at SS (``u_station_s3/wb_in_data[69]``). The top-side
  figures of this run are therefore no bound at the station edges.
