rsf_fabric run 17: the top's drop with each station's current where it lands
================================================================================

Sign-off's ``ir`` check reads 4.29% on VDD and 4.10% on VSS at the top of
fabric run 17, against the top's share of 2.2%. The worst point of both is a
station's own supply node, not a wire of the top. This record traces that
figure to the way the analysis draws a hardened block's current, and gives
the figure of ``make check-top_ir``, which draws the stations' current where
the top's via stacks land on them.

Where the 30 mV sits
--------------------

The analysis gives each station its run's 69.9 mW at one node. It ties that
node to the middle of each of the station's supply pin shapes, which are the
station's 30 M5 straps of each rail (6 of them 0.504 um wide and 24 of them
0.12 um wide, each 87 um long). So the whole of the station's 100 mA leaves
the top's grid at the 30 strap middles. From sign-off's own current file of
run 17 (``ir/VDD.current.csv``), the M5 segments into those middles of
``u_station_n1`` carry:

.. code-block:: text

   x (um)    current into the strap middle
   246.336   5.372 mA  (0.504 um strap)
   259.296   5.740 mA  (0.504 um strap)
   248.496   1.536 mA  (0.12 um strap)
   252.816   2.322 mA  (0.12 um strap)
   ...       1.5 to 3.0 mA on each 0.12 um strap, 5.4 to 6.6 mA on each 0.504 um one

The top lands on each strap every 5.4 um, where its M6 straps cross. In the
north row the middle of a strap falls 3.2 um above one landing and 2.2 um
below the next (``u_station_n1``: landings at y = 148.224 and 153.624 um,
middle at 151.470 um), so every strap carries its share of the whole station
over 2 to 3 um of M5 at 3.9 ohm/um (0.12 um wide, 0.463 ohm a square). In the
south row, mirrored about X, the middle falls 0.5 um from a landing. The
stations are the same, but their nodes read differently:

.. list-table::
   :header-rows: 1

   * - Stations
     - VDD drop at the station node (sign-off, run 17)
   * - north row, n0 to n3
     - 29.2, 30.0, 28.8, 28.5 mV
   * - south row, s0 to s3
     - 22.8, 23.8, 22.3, 22.2 mV

The top's own cells read at most 13.0 mV (1.86%, in the channel at
x = 167.9 um). The station does not draw its current at its strap middles:
its cells draw it along every strap through M4 and M2, and the station's own
``ir`` check, fed at these landing points, reads 2.7 mV (0.39% against its
0.8%). The difference between the node and the top's cells is therefore
current that the station does not carry there, on wire that the station's
own share already covers, so the top's figure cannot be held against the
top's share of the budget.

The check that stands in
------------------------

``checks/top_ir.tcl`` (``make check-top_ir``) runs OpenROAD's
``analyze_power_grid`` on the fabric's final database with the same inputs as
sign-off: each top instance's power from sign-off's power report of the top,
each station's 69.9 mW from the station's sign-off report, the bumps of the
top's power-grid stage (``build/rsf_fabric/reports/bumps.toml``) as the only
sources, and the kit's resistance for each layer (M8, M9 and V9, which the
kit leaves without one, take the layer's below). With ``-draw lumped`` it
draws each station's power at its instance; with ``-draw landing``, the
default, it gives each station zero and puts an equal share of its power at
each of its landing points (576 on VDD and 558 on VSS), the top's M5-M6
vias on the station's straps, each a cell of one M5 supply pin. The station's straps stay in the
network.

.. list-table::
   :header-rows: 1

   * - Run of the check on fabric run 17
     - VDD
     - VSS
   * - ``-draw lumped``
     - 30.02 mV, 4.29% at ``u_station_n1``; top cells 13.01 mV
     - 28.68 mV, 4.10% at ``u_station_n1``; top cells 12.23 mV
   * - ``-draw landing``
     - 12.35 mV, 1.76%; landing points 12.11 mV
     - 11.38 mV, 1.63%; landing points 10.49 mV
   * - sign-off ``ir``
     - 30.0 mV, 4.29%
     - 28.7 mV, 4.10%

The lumped run gives sign-off's figures on both rails (the solver prints
3.00e-02 V and 0.579 W on VDD in both, and 2.87e-02 V on VSS), so the
check's network is sign-off's, and only the place where the stations draw
their current differs.
The landing run passes 2.2% on both rails, and with the station's own 2.7 mV
the sum is 15.1 mV (2.15%) against the 3% of the specification. Its bad
input (``tests/cases/east_bumps.py``: the bumps west of x = 320 um taken out)
fails with 335.5 mV (47.9%) on VDD.

What was not checked
--------------------

- The share of each landing point is equal. The station's cells, its six
  register files (3 mW each) and its clock tree are not spread evenly, and
  the station's current map was not used to weigh the points.
- The station's drop and the top's were added as worst figures, not at the
  same point.
- The analysis runs at the typical corner only, as sign-off's does, with
  sign-off's workload power; no power of the project's own was computed.

The items ``rsf_fabric:ir:drop/VDD`` and ``rsf_fabric:ir:drop/VSS`` stay in
``signoff/pending`` as tool rows, with this check standing in.
