rsf_fabric run 16: the middle register tree's leaf drivers at their sinks
========================================================================

Fabric runs 11 to 15 missed the clock slew limit (60 ps at TT) at two clock
pins, ``reset_n1_n_reg/CLK`` and ``reset_s1_n_reg/CLK`` (74.1 ps on run 14).

Cause
-----

The middle register tree drives the top's seven reset registers, which lie
up to 160 um apart. The tree builder split them into two leaves by count,
and the tree stage then hangs each register on the leaf whose driver is
nearest (a fix from run 10). That moved ``reset_east_n_reg`` off the leaf
``clknet_1_0_0_clock_registers_middle``, but the leaf's driver stayed where
the builder had put it, at the middle of its three old sinks. Read on fabric
run 14's final database with its SPEF:

.. code-block:: text

   Driver pins
    clkbuf_1_0_0_clock_registers_middle/Y output (BUFx12_ASAP7_75t_L) (216, 101)
   Load pins
    reset_n1_n_reg/CLK input (SDFHx1_ASAP7_75t_R) 0.3-0.4 (171, 169)
    reset_s1_n_reg/CLK input (SDFHx1_ASAP7_75t_R) 0.3-0.4 (171, 33)
   Wire capacitance: 17.4

The driver sat 45 um east of both registers, so each leg ran about 113 um.

Fix
---

After the regroup, the tree stage (``flow/fabric/cts.tcl``) moves each
middle leaf's driver to the middle of the sinks that it drives and
legalizes it there, before the register trees are balanced:

.. code-block:: text

   register tree middle: clkbuf_1_1_0_clock_registers_middle moved from (286.0, 101.1) to the middle of its 5 sinks at (328.1, 114.4) um
   register tree middle: clkbuf_1_0_0_clock_registers_middle moved from (215.8, 101.1) to the middle of its 2 sinks at (170.4, 101.0) um

Clock slew at the reset registers' clock pins at SS on placement estimates
of the tree-stage database (``report_slews``, rise):

.. list-table::
   :header-rows: 1

   * - Pin
     - Run 14's tree stage
     - Run 16's tree stage
   * - ``reset_s1_n_reg/CLK``
     - 141.8 ps
     - 51.0 ps
   * - ``reset_n1_n_reg/CLK``
     - 141.8 ps
     - 51.0 ps
   * - ``reset_east_n_reg/CLK``
     - 78.1 ps
     - 27.9 ps

The balance that follows reads the middle registers at 466.7 to 478.6 ps
at SS (run 14: 462.0 to 484.0 ps) against a mean of 472.8 ps over the top's
3,990 registers, and at 277.2 to 286.3 ps at FF (run 14: 279.5 to 299.8 ps).
The H-tree, the west and east trees and the fabric-wide figures at the tree
stage are unchanged (taps 224.7 to 226.3 ps at SS, skew 99.1 ps top only).
