rsf_station run 10: macro row at the east edge, port registers aligned, useful skew
===================================================================================

The floorplan of run 9 with the macro row moved to end at the core's east
edge (x = 55.13 to 135.04 um), so that no rows lie east of it and the first
pin channel faces 47 um of rows to its west. The clock-tree stage went three
times, as each pass showed the next thing to add.

.. code-block:: text

   timing place: setup WNS -1.6 ps, TNS -3.0 ps, hold WNS -54.0 ps
   cells place: 26153 standard cells, 3564.2 um2, utilization 45.6% with macros and taps
   clock ss: insertion 168.3 to 267.7 ps, mean 225.2 ps, skew 99.4 ps over 4308 registers
   clock ff: insertion 91.3 to 155.8 ps, mean 123.1 ps, skew 64.5 ps over 4308 registers

=====================================  =================  ==================  ==================
clock-tree stage                       setup WNS (ss)     hold WNS (ff)       worst path
=====================================  =================  ==================  ==================
tree and repair, as run 9              -50.3 ps           -7.7 ps             ``port_legal``
port registers aligned, then useful    -36.0 ps           +9.9 ps             response head gate
skew on the worst 200 misses before                                           enable
repair
useful skew after a repair pass,       -7.2 ps            +9.9 ps             ``port_legal``
flops and clock gates
=====================================  =================  ==================  ==================

``port_legal`` (the engine request check) was clocked at 197 ps against a mean
of 225 ps, behind 370 ps of SLVT logic from ``eng_req_data``. Taken before
repair, the 200 worst misses did not include it, so useful skew moved to after
the first repair pass, where it got two buffers. The response queue's head
gate clones are clocked one tree level above their flops (about 100 ps at ss),
and their enable comes from ``eng_rsp_ready`` through 250 ps of logic; they
take buffers on their clock pin when their flops have room.

The last pass left the station's flops spread over 97 ps at ss (169 to
266 ps). With the top's registers balanced to their mean, the fabric's skew
over every flop of both levels would pass 100 ps, which run 11 takes up.
