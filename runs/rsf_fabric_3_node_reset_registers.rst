rsf_fabric run 3: a reset register for each node
=================================================

Run 2 met setup at placement with one reset register at the die centre, but
its net reached the ten nodes between 181 ps and 623 ps after the clock,
while a station asks for ``rst_n`` within its own 420 ps input budget. No
placement of a single register serves nodes 600 um apart.

Fix
---

The top now has ten reset registers, ``u_reset_pipe_n0`` to ``_s3``,
``u_reset_pipe_west`` and ``u_reset_pipe_east``, each an instance of the
one-flop ``rsf_reset_pipe`` on the same ``rst_n``, so every node still leaves
reset on the same edge. Synthesis flattens the top, and ``opt_merge`` would
fold ten flops with one input into one. The synthesis script therefore sets
``keep`` on the flop that drives each ``u_reset_pipe_*.rst_n_out``. The
netlist shows ten registers, ``reset_n0_n_reg`` to ``reset_west_n_reg``,
besides the two end-station node registers:

.. code-block:: text

   DFFHQNx1_ASAP7_75t_R reset_east_n_reg (
   DFFHQNx1_ASAP7_75t_R reset_n0_n_reg (
   ...
   DFFHQNx1_ASAP7_75t_R reset_west_n_reg (
   DFFHQNx1_ASAP7_75t_R \u_end_east.node_rst_n_reg  (
   DFFHQNx1_ASAP7_75t_R \u_end_west.node_rst_n_reg  (

Without the ``keep`` (the first try, with ``keep_hierarchy`` on the module,
which ``read_slang`` flattens before Yosys sees it), only
``reset_east_n_reg`` was left and it drove all ten nodes.

After global placement the placement script moves each register, with the
inverter behind its QN, to the loads of its reset net. The ``rst_n`` port
has 420 ps of budget, so a register may lie at most 400 um from the port.
The registers of ``n3``, ``s2``, ``s3`` and the east end wait at that
distance in the channel between the rows, and their own nets cover the rest:

.. code-block:: text

   reset register: _10615_ and reset_n0_n_reg at (25.2, 122.1) um, 33 um from rst_n, 1 loads
   reset register: _18356_ and reset_n1_n_reg at (173.4, 122.1) um, 181 um from rst_n, 1 loads
   reset register: _18369_ and reset_n2_n_reg at (321.5, 122.1) um, 329 um from rst_n, 1 loads
   reset register: _18368_ and reset_n3_n_reg at (351.3, 80.7) um, 400 um from rst_n, 1 loads
   reset register: _18362_ and reset_east_n_reg at (351.3, 80.7) um, 400 um from rst_n, 1 loads

Results
-------

Placement met setup with ideal clocks (WNS +0.4 ps, TNS 0). With the built
tree and global-route parasitics (run 4) every reset path meets at the slow
corner. The worst port path has 15.6 ps (``reset_s3_n_reg``). Each node now
sees its reset 33 to 197 ps after its register's clock, and the east end's
node register 329 ps after it, 260 um away. The worst node path has
161.2 ps (``u_station_n3/rst_n``, against the station's view written from its
clock-tree database, SS alone in the session):

.. code-block:: text

   RESET u_station_n0/rst_n 34.1 ps after the register's clock, slack 474.7
   RESET u_station_n3/rst_n 195.4 ps after the register's clock, slack 161.2
   RESET u_station_s3/rst_n 196.8 ps after the register's clock, slack 229.4
   RESET u_end_east.node_rst_n_reg/D 328.8 ps after the register's clock, slack 239.1

``make sim`` passed all eleven runs (17.9 s), and
``signoff run signoff/rsf_fabric.toml --only lock,design,bench`` gave
``PASS lock``, ``PASS design`` (14 items) and ``PASS bench`` (14 items), with
2.0 requests and 2.0 responses a cycle and a far latency of 10 cycles.

======================================  ===============  ===============
figure                                  run 2            run 3
======================================  ===============  ===============
reset registers                         1                10
reset at the nodes after the clock      181 to 623 ps    16 to 329 ps
worst port-to-register slack (ss)       26 ps (place)    15.6 ps (route)
worst register-to-node slack (ss)       not met          161.2 ps (route)
setup WNS at placement (ss, ideal)      0.6 ps           0.4 ps
standard cells at placement             16,382           16,437
======================================  ===============  ===============

Not checked here: the reset paths on extracted parasitics, and the station
side of them on the routed station's views.
