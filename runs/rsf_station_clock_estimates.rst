rsf_station: why the flat skew is larger than the tree stage's
==============================================================

The station's tree stage reports 71.6 ps of skew at SS after alignment
(run 19), but the flat check over both routed levels spreads each station's
flops over about 130 ps at SS (n1: 382.4 to 512.0 ps after the fabric's
``clk`` port), and the fabric-wide skew misses its 100 ps at 132.0 ps. The
latest flops are the scoreboard's, behind its clock gates, for example
``u_scoreboard/g_group[9].ctx[6][3]``.

We timed three station flops on run 19's routed database at SS with each
source of clock wire parasitics in turn (one sta session, the station's
functional SDC, arrival at the CLK pin after the station's ``clk`` pin):

.. list-table::
   :header-rows: 1

   * - Parasitics
     - ``g_group[9].ctx[6][3]``
     - ``tag_valid[73]``
     - ``u_wb_lane/out_data[2]``
   * - Placement, clock wires as M5 (the flow's setting)
     - 285.5 ps
     - 214.0 ps
     - 218.1 ps
   * - Placement, clock wires as M4
     - 294.7 ps
     - 217.5 ps
     - 222.2 ps
   * - Placement, the kit's figures for every wire
     - 344.3 ps
     - 213.7 ps
     - 219.9 ps
   * - Global routes, the kit's figures
     - 349.8 ps
     - 219.1 ps
     - 224.8 ps
   * - Extracted SPEF (the station's SS view)
     - 344.9 ps
     - 215.4 ps
     - 216.4 ps

The flow's ``set_kit_parasitics`` replaces the kit's clock wire figures with
M5's, on the reasoning that the tree is routed on M4 and M5. That holds for
the tree's trunk, but a gated leaf net, an ICGx5 driving up to 24 flops
spread over 30 to 40 um, reaches each flop through a via stack from M4 down
to M1, and on those nets the kit's figures match the extraction within
1 ps while M5's read 59 ps early. The tree stage therefore aligns the
registers on a spread that routing does not keep. This is the cause of the
flat skew miss and very likely of the clock slew misses at TT on the same
kind of nets (127 pins).

A probe of the tree and global route stages with the kit's figures (on top
of the SLVT clock gates of run 20, from run 19's placement, in a scratch
folder) showed the real spread already at the tree stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20 (clock wires as M5)
     - Kit's clock wire figures
   * - Skew before and after alignment, SS
     - 89.5 / 80.7 ps
     - 145.0 / 129.8 ps
   * - Skew after alignment, FF
     - 58.5 ps
     - 109.9 ps
   * - Latest register at SS
     - 268.8 ps
     - 323.4 ps
   * - Setup, TNS and hold at the end of global route
     - -25.8 / -150.0 / +10.0 ps
     - -25.8 / -86.0 / +8.0 ps
   * - Cells at global route
     - 29,962
     - 31,102

So the kit's figures alone do not lower the skew. They make the tree stage
see it, which a fix of the gated leaf nets needs. One probe of that, with
the kit's figures, cut the clone groups from 24 flops to 12: 214 clones no
longer fitted on the branch nets at 8 gates each, and at 16 each the skew
after alignment rose to 170.7 ps at SS, with 144 gates on SLVT and setup
-38.3 ps after the tree stage. It was stopped before global route. A buffer
level below each gate, and the bound on a group's spread that run 18 tried
on the M5 figures, were not run. The flow keeps the M5 setting.
