rsf_station: choice of TAGS
===========================

The plan sizes the station at about 26,000 placed cells and lets the number of
outstanding tags a station (``TAGS``) move between 64 and 160 to reach it. We
counted cells at the first synthesis and at placement of the full station with
``TAGS`` at its default of 128 (runs 4 and 5, commit b42d22e).

.. code-block:: text

   1_synth:   19737 cells, 4297.1 um2 (build/rsf_station/reports/synth_stat.txt)
   4_place:   26139 standard cells, 3561.3 um2 of standard cells

Placement adds the taps (1,113), the ties and the fanout and repair buffers,
which the plan's 26,000 includes. At 128 tags the placed count is 0.5% over
the plan. Each tag costs seven flops and their share of the 128:1 lookups,
about 20 placed cells, so 160 tags would add some 640 cells (2.5% over) and
64 would remove about 1,300 (5% under). We keep ``TAGS`` = 128.

The bench also runs at the two ends of the accepted range outside sign-off
(``make sim-tags64``, ``make sim-tags160``), and every run passes at both.
