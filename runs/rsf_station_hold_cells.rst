rsf_station: hold delay cells on the lane inputs, placed at their ends
=======================================================================

The station's worst setup path at sign-off (run 24, -27.5 ps) is a lane
input, ``wb_in_data[82]`` to ``u_wb_lane/slot_data[82]``. Its cells, in order
from the pin:

.. code-block:: text

   Cap      Slew    Delay
    9.4 fF  221 ps  142.3 ps  hold10775 (HB2xp67)
   19.7 fF  167 ps  128.8 ps  hold8955  (BUFx2)
    0.6 fF   19 ps   96.5 ps  input1191 (BUFx2, the port buffer)
    0.6 fF   24 ps   46.2 ps  hold8956  (HB2xp67)

The slot register stands far from its pin, and the hold repair put its
delay cells on the port's net, so a delay cell and a small buffer drive the
long wire while the port buffer sits beside the register. The top fixed the
same pattern (``runs/rsf_fabric_17_hold_cells.rst``) by moving far delay
cells beside their loads. Three probes tried that idea in the station's
global route stage, each from run 24's tree database (``5_cts.odb``) with a
scratch copy of ``flow/station/global_route.tcl``
(``runs/probes/hold_cells/run.sh``).

* F1 (4 threads): the top's ``hold_cells_to_loads 10 20`` after each hold
  repair, then a second hold repair and another move.
* F5 (8 threads): ``port_chains_to_ends`` after each hold repair. For each
  input port whose net runs through single-load buffers and delay cells, the
  first cell of the chain takes the master of the first buffer behind it
  when it is a delay cell (both have pins A and Y and do not invert), goes
  to the pin, and every other cell of the chain goes beside the load.
* F6 (8 threads): as F5, after the first hold repair only, and only the
  delay cells go beside the load.

.. list-table::
   :header-rows: 1

   * - Global route stage
     - Run 24
     - F1
     - F5
     - F6
   * - After the first hold repair: setup WNS / TNS
     - -218.0 / -864.4 ps
     - -52.6 / -246.9 ps
     - -64.6 / -808.6 ps
     - -139.5 / -1,282.0 ps
   * - After the setup pass
     - -25.8 / -150.0 ps
     - -37.5 / -186.6 ps
     - -53.2 / -1,016.8 ps
     - -144.8 / -1,126.1 ps
   * - End of stage: setup WNS / TNS, hold WNS
     - -25.8 / -150.0, +10.0 ps
     - -102.8 / -330.1, +3.9 ps
     - -212.9 / -5,514.1, +9.6 ps
     - -144.8 / -1,126.1, +10.0 ps

Moving the cells helps right after the hold repair, but none of the three
ends the stage as close as run 24. In F1 the port itself is left to drive
the wire (``wb_in_data[73]``: 53.9 fF, 288.2 ps behind the port's BUFx4).
In F5 the buffer at the pin drives the wire alone after the last move, with
no repair after it (``wb_in_data[78]``: BUFx2 into 52.1 fF, 426.6 ps
transition, and a wire buffer behind it taking 428.1 ps). In F6 the worst
path is the response queue's head (``head_valid`` to the head registers,
-144.8 ps), followed by two lane inputs (``wb_in_data[75]`` -143.4 ps,
``wb_in_data[81]`` -123.8 ps) and the eastbound bypass counters; the cause
of the head path's loss was not traced. A lane input wire of 50 fF and more needs
repeaters along it, not one driver at either end, and the slot registers
stand that far from their pins because the placer puts them among their
loads. None of the probes was routed in detail, and the flow is unchanged.
Two more probes, the top's move with the ports' delay cells sent to the pin
(F3 and F4, the latter also in the tree stage), were stopped before the end
of the global route stage: in F4's tree stage an HB2xp67 at the pin drove
27.2 fF (291.7 ps, -126.8 ps at ``wb_in_data[75]``).
