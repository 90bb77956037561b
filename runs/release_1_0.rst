Release 1.0: make signoff from a clean checkout
===============================================

Station run 19 (``rsf_station_19_clean_checkout``) and fabric run 13
(``rsf_fabric_13_clean_checkout``) are the release run. We cloned commit
``e310f77`` into an empty folder, pointed ``build/`` at an empty cache folder
and ran::

   make signoff SIGNOFF_ARGS=--record

on 2026-12-23 from 19:42 to 22:19 UTC (2 h 37 min), on 15 cores. Every stage
ran from synthesis, both levels' views were written, both levels were signed
off with ``--record`` and ``make checks`` ran beside the top's sign-off. The
target ends in error, as it must while a level is not PASS.

What it reproduced
------------------

The flow pins the thread count of every stage, and the run reproduced station
run 18 and fabric run 12, which had been built stage by stage in the
development folder from the same flow (commit ``2985133``; the commits up to
``e310f77`` changed only records, documents and pending rows):

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs 18 and 12 (development folder)
     - Runs 19 and 13 (clean checkout)
   * - Station at global route: setup, TNS, hold
     - -62.7 ps, -367.1 ps, +10.0 ps
     - -62.7 ps, -367.1 ps, +10.0 ps
   * - Station detailed route
     - 1 marker (M2 short at 91.06, 68.16 um), 3,556 s
     - the same marker, 3,743 s
   * - Station views, setup WNS at SS / TT / FF
     - -71.2 / +20.1 / +42.6 ps
     - -71.2 / +20.1 / +42.6 ps
   * - Fabric routed ECO
     - 347 cells added, 63 resized, route clean
     - 347 cells added, 63 resized, route clean
   * - Fabric views, setup WNS at SS / hold WNS at FF
     - -55.2 / +9.9 ps
     - -55.2 / +9.9 ps
   * - Station sign-off, fail lines
     - as in ``rsf_station_18_signoff.txt``
     - the same lines and figures
   * - Fabric sign-off, fail lines
     - as in ``rsf_fabric_12_signoff.txt``
     - the same lines and figures
   * - ``make checks``
     - flat setup -51.0 ps at SS, skew 132.0 / 113.0 ps
     - every CHECK and FIGURE line the same

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN rsf_station (not signed off): 21 passed; open: routing, lvs, slack, clocks, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rsf_fabric (not signed off): 23 passed; open: ir, slack, clocks, electrical, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

The station counts one check fewer than run 18, because the clean checkout had
no locked limits beside it when the station was signed off (``lock: there is
no ../shared/lock, so nothing was compared``). The limits were put beside the
checkout before the top's sign-off started, whose lock check passed, and the
station's lock check was then run on its own in the same checkout
(``signoff run ... --only lock``): PASS, 2 of 2 items. The excerpts are
``runs/rsf_station_19_signoff.txt`` and ``runs/rsf_fabric_13_signoff.txt``;
``runs/signoff.csv`` came out unchanged.

``signoff run --release`` at both levels, on the same databases, is in
``runs/rsf_station_19_release.txt`` and ``runs/rsf_fabric_13_release.txt``.

The project's checks
--------------------

Scan shift passed on the station's 8 chains and the fabric's 20, and the
four-state reset check passed at both levels. Flat timing failed setup at SS
(-51.0 ps into ``u_station_n2``'s response head clock gate) and passed hold
(+10.2 ps at SS, +3.9 ps at FF) and setup at FF (+111.5 ps). The clock tree
check failed skew (132.0 ps at SS, 113.0 ps at FF) and passed insertion
(513.9 and 344.0 ps) and tap spread (1.5 and 1.1 ps). Hold-buffer and SLVT
shares passed (station 6.83% and 2.66%, top 2.03% and 4.12%).

``make check-model``, which ``make signoff`` does not run, was run in the
same checkout afterwards. It gave the figures of runs 18 and 12: the
station's Liberty is up to 206.8 ps optimistic for setup at SS and 165.4 ps
at FF, and up to 81.4 ps and 53.3 ps for hold.

Not run
-------

The station's routed ECO is not in the default flow and was not part of the
run.
