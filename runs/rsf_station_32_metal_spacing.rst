Station runs 32 and 33: metal gaps under 18 nm that sign-off's drc passes, and the spacing stage
================================================================================================

The station's final GDS held an M2 and an M3 gap under the kit's smallest
spacing of 18 nm (M2.S.1, M3.S.1) at x = 91.5 to 92.4 um, y = 64.8 to
67.2 um, and every check passed them. Sign-off's ``drc`` reads 36 windows of
10 um or a fifth of the die, and its deck drops a spacing marker that touches
an edge of 36 nm or less from the S.1 rule and one that touches a longer edge
from the rules for short edges (S.2 to S.5), so a gap between a long and a
short edge is judged by none of them. No project check read the GDS. Sign-off's own run on this station's final
GDS with ``--only drc --seed 1`` ended as follows
(``runs/rsf_station_32_drc_seed1.txt``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 340 s
           note: the deck ran on 36 of the die's 140 windows; --seed draws others

Check
-----

``checks/metal_spacing.py`` (``make check-metal_spacing``, part of
``make checks`` at both levels) reads the whole GDS with every cell's shapes
and counts each M1, M2 and M3 edge pair under 18 nm, Euclidean, at edges of
any length. It fails on its bad input (``tests/cases/short_edge_gaps.py``,
an M2 gap of 15 nm and an M3 gap of 17 nm at stubs of 30 and 33 nm) and
passes the 18 nm M1 pair beside them, and ``make ci`` runs that case. It
does not measure the longer spacings that the kit asks at short edges (S.2
to S.5) or the corner rule (S.6). A GDS of the kit's cells, each placed
once, gives no marker on M1 or M2.

Station run 32 built the station again from synthesis on an empty build
folder with the flow of ``bf5acdc``, unchanged, and gave run 27's and run
31's figures: 120 route markers after detailed routing, 18 after the port
chain stage, and at the views stage setup -21.5 ps at SS and hold +0.5 ps at
FF. On its final GDS the check printed:

.. code-block:: text

   CHECK metal_spacing_M1_rsf_station 0 0 PASS
   metal_spacing: M2 gap 8.0 nm at (91.535, 67.194)-(91.535, 67.176), marker edges of 18 and 18 nm
   CHECK metal_spacing_M2_rsf_station 1 0 FAIL
   metal_spacing: M3 gap 15.2 nm at (92.397, 64.794)-(92.397, 64.786), marker edges of 8 and 8 nm
   metal_spacing: M3 gap 15.2 nm at (92.397, 64.814)-(92.397, 64.806), marker edges of 8 and 8 nm
   metal_spacing: M3 gap 15.0 nm at (92.412, 64.773)-(92.412, 64.784), marker edges of 11 and 11 nm
   metal_spacing: M3 gap 15.0 nm at (92.412, 64.816)-(92.412, 64.827), marker edges of 11 and 11 nm
   CHECK metal_spacing_M3_rsf_station 4 0 FAIL

The check counts edge pairs, and each M3 place gives two, so the five
markers are three places.

Cause
-----

The shapes at each place were read from the final database and the GDS:

.. list-table::
   :header-rows: 1

   * - Place
     - Shapes
     - Gap
   * - M2 at (91.54, 67.19)
     - the via pads of ``u_scoreboard/_03739_`` (VIA12, ending at x = 91.535)
       and ``u_scoreboard/net5531`` (VIA23, from x = 91.543), end to end on
       one M2 track
     - 8 nm, tip to tip
   * - M3 at (92.40, 64.78)
     - the VSS via stack's M3 pad (x = 92.307 to 92.397, y = 64.783 to
       64.817, a 34 nm edge) and the router's M3 patch on
       ``u_scoreboard/net5630`` above its VIA23 (y = 64.769 to 64.784)
     - 15 nm, over a run of 1 nm
   * - M3 at (92.40, 64.82)
     - the same pad and the patch on ``u_eb_lane/net7507`` below its VIA23
       (y = 64.816 to 64.831)
     - 15 nm, over a run of 1 nm

All three are among the 18 markers that the detailed router reports after
the port chain stage (``build/rsf_station/reports/ports_drc.rpt``), the
scoreboard window's markers that sign-off's ``routing`` and ``lvs`` rows
hold open:

.. code-block:: text

   violation type: Lef58EolKeepOut
        srcs: net:u_scoreboard/_03739_ net:u_scoreboard/net5531
        bbox = (91.5350, 67.1760) - (91.5430, 67.1940) on Layer M2
   violation type: Metal Spacing
        srcs: net:VSS net:u_scoreboard/net5630
        bbox = (92.3970, 64.7830) - (92.4120, 64.7840) on Layer M3
   violation type: Metal Spacing
        srcs: net:VSS net:u_eb_lane/net7507
        bbox = (92.3970, 64.8160) - (92.4120, 64.8170) on Layer M3

So the GDS breaks the kit's rules exactly where the route is known to be
unfinished, the column beside the strap pair at x = 92.5 um
(``runs/rsf_station_15_routed.rst``, ``runs/rsf_station_17_route.rst``),
and nowhere else on M1 to M3.

The routed database before the routed ECO and the port stages, streamed in
a scratch session, gave 13 markers (M1 1, M2 3, M3 9). Six of the M3 ones
lay between VSS via-stack pads and router patches at x = 92.4 um, y = 64.2
to 68.6 um, two at x = 96.7 um, y = 84.2 um, beside another pad, and one
was an 8 nm end-to-end gap at x = 93.2 um, y = 63.9 um. The
later stages' reroutes moved them, and the final GDS keeps the three places
above.

The fabric's route (fabric run 25, RTL of ``0c843c7``, flow of ``42fe6e3``),
streamed in a scratch session without the stations' layout, gave no marker
on M1, M2 or M3 in the top's own wiring.

Fix
---

A first probe on the route-stage database cleared the wires of the four
nets beside the VSS pads, put M3 obstructions 10 nm wider than each pad
near them, and routed again. The router works every marker of the window in
each iteration, and it had gone from 150 to 57 violations after 11
iterations when the probe's 30-minute limit stopped it, with no database
written.

A second probe did the same on run 32's repeater-stage database, the input
of the finish stage, for the four nets at the final GDS's three places
(``u_scoreboard/net5630``, ``u_eb_lane/net7507``, ``u_scoreboard/_03739_``
and ``u_scoreboard/net5531``), with 252 obstructions on the M3 pads of
supply vias within 2 um of their cells and 12 iterations at 4 threads. It
took about 40 minutes and ended with 0 router violations, where its input
had 18, and its GDS with no gap on M1, M2 or M3.

That probe became the spacing stage (``flow/station/spacing.tcl``), between
the repeater stage and the finish stage. It streams its input to a scratch
GDS, runs ``checks/metal_spacing.py`` on it, takes the signal nets of the
router's markers within 0.1 um of each gap, and reroutes them as the probe
did. It keeps the result only if the GDS has fewer gaps, the route no more
markers and extracted setup and hold are no worse, as the port stages do.
Station run 33 is run 32's repeater-stage database through that stage,
the finish stage and the views:

.. code-block:: text

   spacing before: setup ss WNS -20.2 ps, TNS -79.3 ps, hold ss WNS 14.6 ps, hold ff WNS 0.5 ps
   spacing: 5 gaps under 18 nm in the input
   spacing: 18 router markers in build/rsf_station/reports/ports_drc.rpt
   spacing: 4 nets rerouted: u_eb_lane/net7507 u_scoreboard/_03739_ u_scoreboard/net5531 u_scoreboard/net5630
   spacing: 252 M3 obstructions over supply via pads
   spacing route: 2 violations
   spacing: 0 gaps under 18 nm after the reroute
   spacing after: setup ss WNS -20.2 ps, TNS -79.1 ps, hold ss WNS 14.6 ps, hold ff WNS 0.5 ps
   spacing: the rerouted database is kept

The stage's route did not repeat the probe's exactly: it ended with two M2
shorts in the window, between ``u_scoreboard/_03496_`` and
``u_scoreboard/net2187`` at (91.15, 65.18) um and between
``u_scoreboard/_03495_`` and ``u_scoreboard/net5654`` at (90.61, 67.68) um.
A short merges the two nets' metal, so it is no gap, and the metal spacing
check does not see it; sign-off's ``routing`` and ``lvs`` do.

.. list-table::
   :header-rows: 1

   * - Station
     - Run 32 (repeater stage)
     - Run 33 (spacing stage)
   * - Gaps under 18 nm, M1 / M2 / M3
     - 0 / 1 / 4
     - 0 / 0 / 0
   * - Router markers
     - 18 (7 shorts)
     - 2 (2 shorts)
   * - Setup at SS, extracted (stage figures)
     - -20.2 ps, TNS -79.3 ps
     - -20.2 ps, TNS -79.1 ps
   * - Hold at SS and FF, extracted (stage figures)
     - +14.6 ps, +0.5 ps
     - +14.6 ps, +0.5 ps

Not checked
-----------

* The longer spacings at short edges (S.2 to S.5) and the corner rule (S.6)
  are measured by no project check, only by sign-off's deck in its windows.
* M4 and above are not measured by the new check.
* Fabric run 23, the top that sign-off last judged, was not measured. It
  holds station run 27's GDS, which equals run 32's, so it carries the
  three places in each of its eight stations. Fabric run 25's final GDS,
  over station run 33's GDS, gave no marker on M1 to M3, but run 25 has
  not been signed off.
* The spacing stage's route differs from the second probe's (2 shorts
  against 0) although both ran at 4 threads on the same input; the stage's
  session also loads the libraries and constraints, and what makes the
  difference was not traced.
