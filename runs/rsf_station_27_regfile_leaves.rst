Station run 27: register files on leaf buffers of their own
===========================================================

Station run 26 read 122.2 ps of clock slew at TT against 60 ps on 86 of
4,308 clock pins, worst at ``u_eb_lane/out_data[99]/CLK``, and its eastbound
lane outputs lost output setup (-28.5 ps at ``eb_out_data[55]``). Run 25 had
read 80.7 ps on 107 pins, and run 26's records showed the lane output at
-27.9 ps already after the routed ECO, so the loss came with the rebuild from
placement, before the port stages.

Cause
-----

The tree stage takes each register file's ``rclk`` and ``wclk`` off the tree
and hangs them on the nearest leaf net that clocks flops. On a rebuild of run
26's tree database, the worst leaves on placement estimates at TT were the
ones that took them::

   clknet_leaf_148_clk  clkbuf_leaf_148_clk BUFx12  sinks 12  box 6.9 x 6.2   slew 73.6 ps
   clknet_leaf_16_clk   clkbuf_leaf_16_clk  BUFx12  sinks 12  box 14.1 x 6.5  slew 72.3 ps
   clknet_leaf_146_clk  clkbuf_leaf_146_clk BUFx12  sinks 12  box 8.5 x 5.1   slew 67.8 ps
   clknet_leaf_147_clk  clkbuf_leaf_147_clk BUFx12  sinks 12  box 26.2 x 4.6  slew 66.3 ps

Each of these leaves drives twelve flops and both clock pins of one register
file, 25 fF each in its Liberty view, so 50 fF of macro pins on a BUFx12
leaf. The flops on them are the lane output registers that the placer put
just above the register files (``u_eb_lane/out_data[94]`` to ``[100]`` on
leaf 146, at y = 37.5 to 42.7 um, with ``u_request_queue/u_queue/u_ram.u_bank2``
at y = 2.16 um), which is why the misses and the late clock fell on the lane
outputs. The placement decides which leaves are nearest the register files,
so a rebuild from placement could move the load onto the lane registers.

Fix
---

Commit ``026642e`` gives each register file a BUFx12 leaf of its own, beside
the nearest leaf buffer and on that leaf's branch net, so that the file is
clocked at the level of the flops and no flop shares a net with its pins. A
first form placed the new buffer beside the macro's pins, which stretched
the branch nets to the macros and raised the tree's skew from 89.1 to
101.8 ps at SS; beside the leaf buffer the tree stage reads as before:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Leaves take the files
     - Buffer beside the pins
     - Buffer beside the leaf
   * - Skew at SS
     - 89.1 ps
     - 101.8 ps
     - 88.4 ps
   * - Setup, hold after repair
     - +1.1, +9.6 ps
     - -1.6, -6.7 ps
     - +1.0, +9.0 ps
   * - Worst flop leaf at TT (estimate)
     - 73.6 ps
     - 57.7 ps (a response-queue gate clone)
     - 57.0 ps (the same clone)

The run
-------

Station run 27 is the first build with it, from synthesis on an empty build
folder (the flow of commit ``bf5acdc``). Global route ended at -28.8 ps of setup
(run 26: -17.9 ps). The detailed route took 5,672 s and left 120 markers, all
in the scoreboard window at x = 90.5 to 92.4 um, y = 60 to 72 um, where runs
15 to 22 and 26 left one each (72 end-of-line keep-outs, 21 end-of-line
spacings, 15 shorts, 9 metal spacings and 3 cut spacings). The markers
stage's reroute of the nets of the 147 cells at them took 3 minutes an
iteration (2,641 violations, 921 after 3 iterations, 335 after 8) and was
stopped, and the stage now keeps the ECO's database beyond 20 markers. The
routed ECO took setup from -47.5 to -20.2 ps extracted. The port chain
stage's reroute brought the markers down to 18 and took hold at FF from
-13.5 to +0.5 ps (70 port buffers made delay cells), and the repeater stage
now keeps an input that holds any marker, so the eastbound lane outputs were
not repaired.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Run 26
     - Run 27
   * - Clock slew at TT (limit 60 ps)
     - 122.2 ps, 86 pins
     - 70.3 ps, 31 pins (``u_wb_bypass/g_entry[0].value[75]/CLK``)
   * - Output setup at SS
     - -28.5 ps, 4 endpoints
     - -21.5 ps, 5 endpoints
   * - Setup at SS
     - -13.5 ps, 8 endpoints
     - -15.1 ps, 8 endpoints
   * - Hold at FF
     - -1.2 ps, 2 endpoints
     - +0.5 ps
   * - Slew pins over at SS / TT / FF
     - 67 / 21 / 21
     - 74 / 29 / 27
   * - Router markers, shorts
     - 1, 1
     - 18, 7
   * - Power and IR
     - 0.52%
     - not run: the workload run fails (``runs/rsf_fabric_throughput_phases.rst``)

The clock slew left is on the clock gates' clone nets: the worst pins are the
response queue's bypass registers, whose clone nets spread 20 flops over about
31 x 44 um (57 ps at TT on placement estimates), which read later once
routed. That and the scoreboard's markers are open.
