rsf_station: scoreboard registers in the rtl check
==================================================

The station's sign-off run failed the ``rtl`` check on the scoreboard alone.
The outputs, clocks, resets and macro inputs were all proved equal to the RTL,
but the count and context registers could not be paired by name:

.. code-block:: text

   registers  169 of 3696 registers' next states differ from the RTL:
              u_scoreboard.g_group[0].ctx[1][0], ... and 164 more
   note: 598 registers of the RTL have no partner: u_scoreboard.count[63][6], ...
   note: 103 registers of the final netlist have no partner:
         u_request_queue.u_queue.full, u_scoreboard.g_group[0].ctx[0][10], ...

Of the 598 RTL registers without a partner, 496 are bits of ``count``, 96 of
the ``g_group[*].ctx`` arrays and 6 of ``held_ctx``. Nothing was merged,
removed or retimed. The scoreboard has 1,527 flops in both the RTL and the
netlist, and ``equiv`` and ``gatesim`` passed on the same netlist.

Cause
-----

Yosys read ``count`` (64 words of 8 bits) and each group's ``ctx`` (8 words of
6 bits) as memories. Every word is written from a constant index in an
unrolled loop, so ``memory_share`` merged neighbouring write ports into wide
ports, and ``opt_mem_widen`` in synth's ``memory -nomap`` then packed the
words together. The synthesis log (``build/rsf_station/logs/1_synth.log``)
shows it:

.. code-block:: text

   19.15.8. Executing OPT_MEM_WIDEN pass (optimize memories where all ports are wide).
   Widening base width of memory g_group[0].ctx in module rsf_scoreboard$rsf_station.u_scoreboard by factor 4.
   Widening base width of memory count in module rsf_scoreboard$rsf_station.u_scoreboard by factor 32.

``memory_map`` names a flop after its memory word, so ``count`` came out as
``count[0][0..255]`` and ``count[1][0..255]``, and each ``ctx`` as
``ctx[0][0..23]`` and ``ctx[1][0..23]``. The sign-off tool reads the RTL
without widening and names the same state ``count[c][b]`` and ``ctx[i][b]``.
Where the names overlap, they mean different bits. For example, the netlist's
``ctx[1][0]`` is entry 4 of the group while the RTL's is entry 1, and
``count[1][10]`` is bit 2 of context 33. The 169 registers that ``points.txt``
lists as differing or unmatched are these pairs (96 ``ctx`` bits,
``count[0]``, ``count[1]`` and ``held_ctx``) and the registers that read them
(64 ``wake`` bits and 6 ``lower_pending_ctx`` bits).

The RTL holds no state twice, so the RTL was left as it is.

Fix
---

In ``flow/station/synth.tcl`` the memories are now mapped to flops right after
``read_slang``, before synth's own memory pass:

.. code-block:: tcl

   yosys proc
   memory -nowiden -nordff

``-nowiden`` keeps ``memory_share`` from building wide ports, so
``opt_mem_widen`` has nothing to widen. ``-nordff`` keeps the RTL's registers
out of the read ports. The new log shows ``Performed a total of 0
transformations`` for both ``OPT_MEM_WIDEN`` passes, and the flops come out
as ``count[33][0..7]`` and ``g_group[0].ctx[4][0..5]``. After the fix the
netlist still has 4,308 flops, and yosys maps the count resets into the D
logic (``$_DFFE_PP_``) instead of ``$_SDFFCE_``. On ASAP7 both end up as
``DFFHQNx1`` with the reset in front of D.

The top (``flow/fabric/synth.tcl``) runs the same memory pass, but its own RTL
has no memory. Its log reports 0 transformations in ``OPT_MEM_WIDEN`` and maps
no memory, so it was not changed.

Checks
------

Synthesis ran with ``BUILD_DIR=build/rtl_dev``, and the station floorplan
script turned that netlist into ``build/rtl_dev/2_floorplan.odb``. A copy of
the sign-off configuration in ``build/rtl_dev/rsf_station.toml`` points
``[files]`` at these two files and drops the GDS. The checks were then run
with ``--only rtl``, ``--only equiv`` and ``--only gatesim``.

.. code-block:: text

   registers  4307 of 4307 registers' next states proved equal to the RTL
   clocks     4307 of 4307 registers' clocks and edges proved equal to the RTL
   resets     4307 of 4307 registers' resets and sets proved equal to the RTL
   fail pending/registers: nothing fails under the pending row rsf_station:rtl:registers: remove the row
   PASS  equiv        6 of 6 items passed, 23 s
   PASS  gatesim      22 of 22 items passed, 226 s

The rtl check's ``points.txt`` is empty, so the four registers that were
undecided before (``u_engine_if.port_legal`` and three in
``u_response_queue.u_eb_bypass``) are now proved as well. The check still
fails, but only because the row ``rsf_station:rtl:registers`` in
``signoff/pending`` is stale. The row must be removed before the check can
pass.

============================================  ===============  ===============
figure                                        before           after
============================================  ===============  ===============
netlist compared                              6_final.odb      2_floorplan.odb
registers paired and compared                 3,696            4,307
next states differing                         169              0
undecided registers                           4                0
RTL registers without a partner               598              0
final registers without a partner             103              0
rtl check time                                1,068 s          80 s
synthesized cells                             19,737           19,603
synthesized area (``stat``, um2)              4,297.1          4,284.7
============================================  ===============  ===============

Not checked
-----------

The new netlist has not been placed, routed or timed. ``6_final.odb`` and the
report in ``build/signoff/rsf_station`` still hold the old netlist, so the
full sign-off run will keep failing ``rtl`` until the station is rebuilt from
this synthesis. The scoreboard's ``held_ctx`` inputs were within 1 ps of
closing in run 5, and the reset logic of ``count`` has changed form, so
setup timing must be looked at again after placement.

``equiv`` on the new floorplan only compares it with its own synthesis. An
``equiv`` run of the new netlist against the old ``1_synth.v``
(``build/rtl_dev/signoff_equiv_old``) fails with 951 of 4279 registers
differing. The cause is the same name overlap in the other direction, so that
run does not compare function. The comparison with the RTL above does.

Since run 14: wide arrays, renamed flops
----------------------------------------

The word-by-word mapping above doubled the station's global-route overflow
at placement (``runs/rsf_station_14_release.rst``). Synthesis therefore maps
the arrays wide again and renames each flop of a widened array after its RTL
word instead (``flow/station/synth.tcl``, section Register arrays): flop
``b`` of wide word ``w``, widened by a factor ``f``, becomes bit
``b mod width`` of word ``w * f + b / width``, where ``width`` is the wide
word's flop count divided by ``f``. The log of that synthesis shows the
count array widened by 32 and each ``ctx`` array by 4, and
``count[1][10]`` is renamed ``count[33][2]``. ``signoff run --only
rtl,equiv`` on the synthesized netlist and its floorplan:

.. code-block:: text

   PASS  equiv   4308 of 4308 registers' next states proved equal to the synthesised netlist
   PASS  rtl     4307 of 4307 registers' next states proved equal to the RTL
                 4307 of 4307 registers' clocks and edges, resets and sets proved equal
