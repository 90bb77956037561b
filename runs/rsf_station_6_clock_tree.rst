rsf_station run 6: clock tree
=============================

The tree was built on the placed database of run 5 (``make
rsf_station-cts``, stage ``flow/station/cts.tcl``), with clock wires
estimated on M5 and BUFx12 on RVT. The first tree took the stock flow's
approach and left the clock gates and register files to the tree builder.
It gave each clock gate a tree of its own below it, so the gates' CLK pins
sat well ahead of their flops:

.. code-block:: text

   clock ss: insertion 287.5 to 359.7 ps, mean 314.7 ps, skew 72.2 ps over 4308 registers
   timing tree: setup WNS -189.3 ps, TNS -3310.2 ps, hold WNS -134.3 ps
     365.7 source latency u_engine_if/error_turn$_SDFFE_PN0P_/CLK ^
    -129.8 target latency u_response_queue/u_queue/u_head_gate.u_icg/CLK ^

Every one of the 26 gates drives a bank of 48 to 224 flops, so the gating
checks at their enables lost 180 to 230 ps, and the lane outputs lost about
45 ps to the skew against their 540 ps budget.

Fixes
-----

Four changes went into the stage, one run at a time:

1. Each gate is cloned for every group of at most 24 nearby flops (94
   clones on ICGx5), so a clone drives its flops without a tree below it.
2. The CLK pins of the gates and the rclk and wclk pins of the six register
   files are taken off clk before the tree is built and hung on it afterwards.
   A register file joins the nearest leaf net. A gate joins the input of the
   nearest leaf buffer, one buffer ahead, which offsets its own delay. Each
   branch net takes at most eight gates, after a first try that put them all
   on the nearest branch and loaded one buffer with 146 fF.
3. Sink clusters are held to 12 flops within 20 um. The stock clusters of 20
   flops within 50 um left a leaf buffer 130 ps of delay behind a 217 ps slew.
4. scan_en gets a buffer tree. The functional SDC holds it at 0, so no repair
   had seen its 4,429 loads, and global routing reported it as one net
   (GRT-0281). The case is lifted for one ``repair_design`` (203 buffers).

Hold repair uses HB1 and HB2 besides the buffers. HB4 was tried first, and
placed at a descriptor input it drove the long wire to the descriptor flop
with 189 ps at ss, which left that path 2.4 ps of setup slack.

Results
-------

=============================  ===============  ===============
figure                         first tree       run 6
=============================  ===============  ===============
insertion at ss (min to max)   287.5-359.7 ps   190.8-256.3 ps
mean insertion at ss           314.7 ps         220.3 ps
skew at ss                     72.2 ps          65.5 ps
insertion at ff (min to max)   150.0-187.0 ps   99.0-152.3 ps
skew at ff                     37.0 ps          53.3 ps
setup WNS (ss), before repair  -189.3 ps        -231.1 ps
setup WNS (ss), after repair   not run          -15.4 ps
setup TNS (ss), after repair   not run          -29.5 ps
hold WNS (ff), after repair    not run          5.9 ps
standard cells                 26,646           29,259
standard-cell area             not run          3895 um2
hold buffers                   not run          2,255 cells, 164 um2 (4.2%)
SLVT share                     not run          2.2%
stage time                     not run          292 s
=============================  ===============  ===============

The worst setup paths left are inputs from the engine port through the
request check (``eng_req_data[140]`` to ``u_engine_if/port_legal``, -16.1 ps)
and ``eng_rsp_ready`` into the scoreboard's held context (-15.1 ps). The
gated flops still arrive 50 to 60 ps after the free ones at ss, which sets
the skew. The figures come from placement estimates, and the mean
insertion of 220 ps lies within the 250 ps planned for the station.

Not checked: the gating and hold figures on routed parasitics, since the
design did not route (run 7).
