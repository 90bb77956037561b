# Cistern-RSF

Cistern-RSF is the ring fabric between the eight engine clusters and the two
coprocessors of a network processor, implemented in ASAP7 at 840 ps. Two
counter-rotating rings of 160-bit slots pass through eight hardened station
partitions (`rsf_station`, each with six 128x64 register-file macros) and the
top level (`rsf_fabric`), which holds the two end stations, the reset
registers and the clock H-tree. A request reaches the farthest coprocessor
in at most ten cycles, and the fabric carries two requests and two responses
a cycle at every cluster phase, first end, coprocessor latency and start cycle
that the testbench's workload run plays from reset, and after a coprocessor
stall once the fabric has drained: fourteen of the run's sixteen patterns, A,
B and C and the stall cases W and E among them, give 2.0000 of each at TAGS 64
and 128. It misses the rule while a stall's backlog is still queued: cases W
and E without the drain give 95,975 and 95,978 requests and 95,895 and 95,927
responses at the coprocessors in 48,000 cycles, against 95,992, and `make
sim-sweep` finds random patterns that start before the drain missing too
(`runs/rsf_fabric_backlog_probes.rst`). Each end station keeps a head register
and four entries, and closes to requests the slots that would bring the other
end a request at the beats where it had to turn one away; it clears those
records when the traffic stops and replaces them when they keep out a new beat
(specification, section "End stations and top level").

<img src="runs/rsf_fabric_routed.png" width="640" alt="rsf_fabric routed">

The picture is the routed top level of run `rsf_fabric_28_head`
(`make rsf_fabric-routed-picture` on its final database), with the stations'
abstracts in two rows. `runs/rsf_station_routed.png` is the routed station of
run `rsf_station_33_head` (`make rsf_station-routed-picture`).

**Status: not signed off; release 1.0 stands at commit `e310f77`.** The
flow at this commit differs from release 1.0 in these steps: the station's
tree stage puts clock gates with a late enable on SLVT
(`runs/rsf_station_20_slvt_gates.rst`) and gives each register file a leaf
buffer of its own (`runs/rsf_station_27_regfile_leaves.rst`); the station's
placement moves the 320 lane input registers and their buffers beside their
pins (probe E3 in `runs/rsf_station_port_buffers.rst`); each station scan
chain ends at the flop nearest its scan output pin; the station's routed ECO
repairs setup by Vt swaps that keep every wire
(`runs/rsf_station_eco_stage.rst`); four routed stages follow it: a reroute
of the route's last markers on the nets' own guides (up to 20 markers), the
input port chain stage (delay cells traded with port buffers, port buffers
made delay cells for hold at FF, and delay cells on internal paths that miss
hold at FF), output port repeaters (on an input without route markers;
`runs/rsf_station_port_stages.rst`) and the spacing stage, which reroutes the
nets at the metal spacing check's gaps (`runs/rsf_station_32_metal_spacing.rst`); the top's tree stage puts each middle
register leaf's driver at the middle of its sinks
(`runs/rsf_fabric_16_middle_leaf.rst`); the top's global route stage and
routed ECO move hold delay cells beside their loads
(`runs/rsf_fabric_17_hold_cells.rst`), and the global route stage routes the
repaired design again in full; the top's routed ECO runs two rounds, the
second on the extraction of the first's route, and gives each register input
that its hold repair leaves a delay cell of its own, and a fanout round after
it limits every other net to 20 loads (`runs/rsf_fabric_20_eco_rounds.rst`);
the top's placement puts each register that a cop_req_ready select gate
drives alone beside that gate and builds the two select trees from BUFx12f
with at most 12 loads each, which every later electrical repair keeps as
built, and a hold window round after the fanout round gives each register
input within 10 ps of hold, with setup slack to spare, a delay cell of its
own (`runs/rsf_fabric_27_select_trees.rst`). The fanout round of fabric run
26, which gave the select endpoints a later clock, is kept outside the flow
under `runs/probes/fanout_later_clock/` and runs at commit `5ff2406`. The
end stations' RTL changed three times for the throughput (see RTL freeze
below), and each change reached the top only, so the station's layout
stands.

Station run 33 and fabric run 28 are the latest layouts that sign-off has
judged. Station run 33 is station run 32, built from synthesis on an empty
build folder with the flow of commit `bf5acdc`, through the spacing stage of
commit `690beb1` (`runs/rsf_station_32_metal_spacing.rst`); its RTL has not
changed since. Fabric run 28 holds the RTL of commit `0c843c7`: fabric run
27 takes fabric run 25's synthesis, floorplan and grid (the same RTL and
stage inputs) and was built from placement with the flow of commit `a5f5573`
over station run 33's clock-tree views, and through the routed ECO and the
fanout round over station run 33's final views; fabric run 28 is run 27's
fanout database through the hold window round of commit `ed15440`,
finished with station run 33's GDS, with its views and sign-off over station
run 33's views (`runs/rsf_fabric_27_select_trees.rst`).

- Station run 35, sign-off with `--record` on station run 33's databases
  with the bench of `8fc0aa7` (cases W and E without the drain), ends
  `SIGNOFF OPEN`, 18 passed (`runs/rsf_station_35_signoff.txt`), as station
  run 34 did. Power (70.8 mW), ir and drc pass, and `make
  check-metal_spacing` finds no gap on M1 to M3. Open under their rows:
  bench and gatesim, which the workload run's miss fails, and coverage and
  mutants, which cannot run while it fails; 2 route markers, both M2 shorts,
  in the scoreboard window (routing, lvs); setup -15.1 ps at SS on 8
  endpoints and output setup -21.5 ps on 5; clock slew 70.3 ps at TT on 31
  pins; 74 pins over the slew limit at SS (28 at TT); and the die-area goal.
- Fabric run 28 ends `SIGNOFF OPEN`, 21 passed (`runs/rsf_fabric_28_signoff.txt`).
  Clocks (no port register outside the 42 ps window: 23.9 ps at SS), power
  (588.1 mW), routing, lvs, drc, electrical and hold (+9.8 ps at FF) pass.
  Open under their rows: setup -4.9 ps at SS on 8 endpoints (34.1 ps in all;
  run 26: -25.8 ps on 126, run 21: -10.5 ps on 22), the eight engine
  response inputs into their stations, whose station setup arc leaves the
  top 26.4 ps of port, port buffer and 4.2 um of wire; bench, gatesim,
  coverage, mutants and the throughput goals, as for the station; the ir
  tool rows, levels and the die-area goal.
- Flat over both levels (`make checks` on station run 33 and fabric run 28,
  `runs/rsf_checks_33_28.txt`): setup -62.8 ps at SS through a station edge
  to `u_station_s2/u_desc_pipe/desc_out[202]` (run 26: -61.7 ps); hold
  +10.2 ps at SS and +0.5 ps at FF (run 26: -2.3 ps); skew 115.4 ps at SS
  (run 26: 131.4 ps); scan shift, four-state reset and `metal_spacing` (0
  on M1 to M3 in both final GDS files) pass.

Every miss stands in `signoff/pending` with its figure and cause. Sign-off's
`drc` reads windows of the die and its deck drops a gap whose marker touches
an edge of 36 nm or less, so it passed M2 and M3 gaps under 18 nm in station
run 32's GDS; `make check-metal_spacing` measures M1 to M3 over the whole GDS
of both levels. Two rows start with `tool:`, the top's IR drop on VDD and on
VSS, where sign-off's analysis draws each station's current at one node and
cannot measure the top's share apart from the station's. They were tried
again on fabric run 28 with the same outcome (4.34% and 4.15%); `make
check-top_ir` stands in for them: 1.88% on VDD and 1.65% on VSS on run 28
(`runs/rsf_fabric_28_top_ir.txt`; run 26: 1.98% and 1.84%), where the top's
own cells at the east end lead.

## Targets and results

SS is the slow corner, FF the fast one. "Flat" figures come from the
project's own check over both levels' routed netlists and extracted SPEF.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| setup at SS, station | WNS >= 0 | -15.1 ps, 8 endpoints; output setup -21.5 ps, 5 endpoints (sign-off): **missed** | rsf_station_33_head | 690beb1, c667a23 |
| hold, station | WNS >= 0 | met at SS, TT and FF (+0.5 ps at FF, sign-off) | rsf_station_33_head | 690beb1, c667a23 |
| clock slew, station | <= 60 ps at TT | 70.3 ps at 31 of 4,308 clock pins: **missed** (sign-off `clocks`); run 26: 122.2 ps at 86 | rsf_station_33_head | 690beb1, c667a23 |
| slew, station | <= 320 ps | 74 pins over at SS, 28 at TT, 27 at FF: **missed** (sign-off `electrical`) | rsf_station_33_head | 690beb1, c667a23 |
| setup at SS, top | WNS >= 0 | -4.9 ps, 8 endpoints, 34.1 ps in all (eng2_rsp_ready into u_station_n2 and the other seven engine response inputs, where the station's setup arc leaves the top 26.4 ps and the top's part cannot be made shorter; no cop_req_ready select path misses): **missed**; run 26: -25.8 ps on 126, run 23: -27.4 ps on 100, run 21: -10.5 ps on 22 | rsf_fabric_28_head | ed15440, 0c843c7 |
| hold, top | WNS >= 0 | met at SS, TT and FF (+9.8 ps, sign-off over the station's views) | rsf_fabric_28_head | ed15440, 0c843c7 |
| flat timing, both levels, SS | no violation | setup -62.8 ps (through a station edge to u_station_s2/u_desc_pipe/desc_out[202]): **missed**; hold +10.2 ps | make checks, runs 33 and 28 | 690beb1, ed15440 |
| flat timing, both levels, FF | no violation | setup +63.6 ps, hold +0.5 ps (run 27: -3.9 ps, run 26: -2.3 ps) | make checks, runs 33 and 28 | 690beb1, ed15440 |
| insertion delay | <= 595 ps | 489.3 ps at SS, flat (u_station_s1/u_scoreboard/g_group[6].ctx[4][2]) | make checks, runs 33 and 28 | 690beb1, ed15440 |
| skew, fabric-wide | <= 100 ps | 115.4 ps at SS: **missed** (run 26: 131.4 ps, run 23: 115.1 ps), u_station_n3/u_engine_if/accept_data[0] to u_station_s1's scoreboard; across the centre at SS, n1 to n2: 113.3 ps; 88.3 ps at FF | make checks, runs 33 and 28 | 690beb1, ed15440 |
| H-tree tap spread | <= 20 ps | 1.4 ps at SS, flat | make checks, runs 33 and 28 | 690beb1, ed15440 |
| station port registers | within 42 ps of the mean | met at SS, TT and FF (sign-off) | rsf_station_33_head | 690beb1, c667a23 |
| hold buffers | < 8% of cell area a level | station 6.92%; top 1.47% of cells named hold<n> (make checks); the hold window round's 8 HB1xp67 cells (hold_window_*) do not match the check's pattern | make checks, runs 33 and 28 | 690beb1, ed15440 |
| SLVT share | <= 28% of cells | station 3.30%; top 3.39% | make checks, runs 33 and 28 | 690beb1, ed15440 |
| static IR drop, station | <= 0.8% | pass (sign-off `ir`, 70.8 mW); 0.52% VDD, 0.51% VSS on run 30 | rsf_station_33_head | 690beb1, c667a23 |
| static IR drop, top | <= 2.2% | 4.34% VDD, 4.15% VSS (sign-off `ir`, tool row, runs 20 to 28); 1.88% VDD, 1.65% VSS with the stations' current at the top's landing points (`make check-top_ir` on run 28, standing in) | rsf_fabric_28_head | ed15440 |
| routing and LVS, station | no marker, no short | 2 markers, both M2 shorts, in the scoreboard window: **missed** (sign-off `routing`, `lvs`); run 27: 18 markers and 7 shorts; drc passes | rsf_station_33_head | 690beb1 |
| M1 to M3 spacing, whole GDS | no gap under 18 nm | station: 0 on M1, M2 and M3 (run 32 before the spacing stage: 1 on M2 and 4 on M3, which sign-off's `drc` passed); top: 0 on M1, M2 and M3 of fabric run 28's final GDS, which merges station run 33's | `make check-metal_spacing`, station runs 32 and 33, fabric run 28 | 690beb1, ed15440 |
| die area | station <= 9,800 um2, top <= 104,000 um2 | station 12,547 um2, top 127,729 um2: **missed** (sign-off `goals`) | runs 35 and 28 | 690beb1, ed15440 |
| scan shift, every chain | 0 bits wrong | station 8 chains and top 20 chains, 0 bits wrong | make checks, runs 33 and 28 | 690beb1, ed15440 |
| four-state reset | no control output unknown | station 0 of 12, top 0 of 36 | make checks, runs 33 and 26 | 0c843c7 |
| rtl registers paired | every register | pass (sign-off `rtl`, both levels) | runs 35 and 28 | 0c843c7 |
| requests a cycle (workload) | >= 2.0 after any legal earlier traffic | 2.0000 in fourteen of the sixteen patterns (A, B, C, W and E among them); cases W and E without the drain 95,975 and 95,978 at `cop_req` in 48,000 cycles against 95,992: **missed**; make sim-sweep: 2,008 random patterns after a stall and a drain all within the rule, 1,251 of 2,088 that start before the drain **missed** (`runs/rsf_fabric_sweep_8fc0aa7.txt`); sign-off gives no figure, since the workload run fails | make sim, TAGS 128 and 64; make sim-sweep; signoff bench | 0c843c7, 8fc0aa7 |
| responses a cycle (workload) | >= 2.0 after any legal earlier traffic | 2.0000 in fourteen of the sixteen patterns; cases W and E without the drain 95,895 and 95,927: **missed**; the sweep's worst pattern 1.9961, one that starts before the drain (**missed**, as above) | make sim, TAGS 128 and 64; make sim-sweep; signoff bench | 0c843c7, 8fc0aa7 |
| far latency | <= 11 cycles | 10, and 10 after pattern B (shaped_latency, whose drain clears the records, so no run measures latency past a closed slot) | signoff bench (`--only`) | 0c843c7 |
| RTL line and branch coverage | >= 90% | not measured: sign-off's coverage needs every run to pass, and the workload run fails on cases W and E without the drain; top 100% and 100% with the bench of c667a23, station 100% and 100% (run 33) | signoff coverage | 0c843c7, c667a23 |
| mutants caught, top | 26 of 30, 14 of 20 | not measured, for the same reason; with the bench of `c667a23` 25 of 30: **missed** (survivors 6, 15, 22, 24 and 25; none shows at a port), 17 of 20 (`runs/rsf_fabric_function_c667a23.txt`) | `signoff run --only lock,design,bench,coverage,mutants` | 0c843c7, c667a23 |
| mutants caught, station | 26 of 30, 14 of 20 | not measured, for the same reason; with the bench of `c667a23` 29 of 30, 17 of 20 (station run 33) | signoff mutants | 0c843c7, c667a23 |
| CI time | about 20 minutes | 490 s at ed15440, at the lowest priority beside the top's hold window round, with coverage and mutants stopped early by the failing workload run; 831 s at 1d9d7ff with no other run beside it | clean clone, empty HOME | ed15440 |

The station's outline is 137.484 x 91.26 um and the fabric's 632.448 x
201.960 um. Both miss their die-area goals (9,800 and 104,000 um2): three
floorplans at the station's goal outline did not route with signals on M2 to
M5 (`runs/rsf_station_12_floorplan_attempts.rst`, design review rows F1 and
F2). The surviving mutants and the reason no port shows them are listed in
the specification. `TAGS` stays at 128 (`runs/rsf_station_tags.rst`). The
SRAM macro has a typical Liberty view only, so every timing figure that
involves it is an estimate.

## Release

Release 1.0 is declared at the flow of commit `e310f77`, and it is **not
signed off**: neither level passes. On 2026-12-23 `make signoff
SIGNOFF_ARGS=--record` rebuilt both levels from a clean checkout of that
commit (station run 19, fabric run 13, `runs/release_1_0.rst`), and `signoff
run --release` then ran at both levels on the same databases:

- station run 19: `SIGNOFF FAIL rsf_station (not signed off): 23 passed;
  failed: routing, lvs, slack, clocks, electrical, goals`
  (`runs/rsf_station_19_release.txt`);
- fabric run 13: `SIGNOFF FAIL rsf_fabric (not signed off): 24 passed;
  failed: ir, slack, clocks, electrical, levels, goals`
  (`runs/rsf_fabric_13_release.txt`).

The release bar counts every open item as failed. Each stands in
`signoff/pending` with its best figure and cause, and the Status section
lists them. The `--record` runs ended `SIGNOFF OPEN`
(`runs/rsf_station_19_signoff.txt`, `runs/rsf_fabric_13_signoff.txt`).
The hand-off views come from that run: the station's from its detailed
route (`build/rsf_station/6_route.odb`, since the station's routed ECO is
not in the flow) and the top's from its routed ECO
(`build/rsf_fabric/6_eco.odb`). `doc/integration.rst` lists them with the
target that builds each.

## RTL freeze

The RTL was frozen at commit `0867135`. Since then the end stations alone
changed, for a failing testbench run: the workload run, which now plays
eleven patterns of cluster phase and first end (commit `89f5952`), failed on
three of them. Commits `2e5f5f0`, `a088911` and `0e40c7e` refill a slot taken
through the entry that `cop_req` frees in the same cycle and make the
fairness pointer change ring at every step, and commit `73ab1d5` puts the
request queue's four entries behind the head register that drives `cop_req`
(design review row W1, `runs/rsf_fabric_throughput_phases.rst`). The workload
run's patterns A, B and C (commit `4facad4`) then missed, since an end
station's queue of five places was one short for single cycles at those
phases and latencies; the end stations now shape each other's arrivals
(`rtl/rsf_end_shaping.sv`, design review row W2,
`runs/rsf_fabric_arrival_shaping.rst`), with the five places kept. Those
records stayed until reset, so a coprocessor stall before a pattern (cases W
and E) left beats that cost the rate; commit `0c843c7` clears them when the
traffic stops and replaces them when they keep out a new beat
(`runs/rsf_fabric_shaping_follows_traffic.rst`). The station's RTL is
unchanged. The
station's synthesis renames the flops of the register arrays that it widens
after their RTL words (`runs/rsf_station_rtl_registers.rst`), which changes
names in the netlist, not the RTL. A later RTL change needs a reason from a report, a review or a failing
test, written in its commit.

## Tools

The project needs the installed `signoff` command (its sign-off; only
`SIGNOFF PASS` is signed off), OpenROAD with OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and the ORFS ASAP7 platform
at `$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's `rumur`.

## Test command

```
make ci
```

`.ci/run` calls it on every landing. It runs two halves side by side:
`signoff run --only lock,design,bench,coverage,mutants` at both levels
(7 jobs), and the flow (8 threads) through the station's placement with its
floorplan and scan check and its `signoff run --early`, then the top's
synthesis and its `signoff run --early` on the synthesized netlist. The top
is not placed in CI. The flow half first runs the metal spacing check on its
bad input, a small GDS that needs no build. No CI output can show a spacing
fault of the routed layout, because CI routes neither level (the station's
detailed route alone takes over an hour); `make checks` and `make signoff`
run that check on both final GDS files. On a clean clone of commit `383d078` with an empty HOME it passed in 627 s
(10.5 minutes) beside the top's sign-off run (8 jobs); at commit `4ab5a52`, with no other run beside it, it took 527 s. On a clean clone of commit `90d7803` with an empty HOME, at the lowest
priority beside the station's routed stages (6 threads), it passed in 560 s.
On a clean clone of commit `bbc4c62` with an empty HOME, with no other run
beside it, it passed in 646 s (651 s at `6e4104e`). On a clean clone of
commit `c6bfc64` with an empty HOME, with no other run beside it, it passed in
866 s (14.4 minutes), with the top's mutants open under their row in
`signoff/pending` (25 of 30). On a clean clone of commit `2fd1d15` with an
empty HOME, at the lowest priority beside the station's routed stages (6
threads), it passed in 1,221 s (20.4 minutes); the workload run's cases W and E
add about 16 s to every bench pass, and all twelve runs now take 68 s at TAGS
128, over the 40 s that sign-off's guide gives for them together. On a clean
clone of commit `c667a23` with an empty HOME, at the lowest priority beside
the top's routed ECO (8 threads), it passed in 864 s (14.4 minutes), with the
metal spacing check's bad input; on a clean clone of commit `1d9d7ff`, with
no other run beside it, it passed in 831 s. On a clean clone of commit
`19254a6` with an empty HOME, at the lowest priority beside the top's fanout
round, it passed in 360 s, and on one of commit `7e9bf90` in 379 s:
sign-off's coverage and mutants stop as soon as the workload run fails, and
they stand open in `signoff/pending`. On this
machine `make sim`'s twelve runs took 60.0 s at TAGS 128, with other runs
beside it, over that guide; run alone back to back, the workload run took
37.1 s without cases W and E without the drain and 50.0 s with them.

## Building

| command | result |
|---|---|
| `make sim` | the twelve testbench runs in Verilator (`make sim-tags64`, `make sim-tags160` for the other sizes) |
| `make model` | both Murphi models |
| `make rsf_station-place` | the station from synthesis to placement under `build/rsf_station/` |
| `make rsf_station-cts` | the station's clock tree (later stages: `-global-route`, `-route`, `-final`, `-views`) |
| `make rsf_fabric-place` | the top level to placement over views of the station's clock-tree database |
| `make rsf_fabric-cts` | the top's H-tree and clock trees (later stages as for the station) |
| `make rsf_station-final` | the station routed, repaired by its routed ECO (`make rsf_station-eco`: setup repair by Vt swaps that keep every wire) and the routed stages after it, the last of which reroutes the nets at the metal spacing check's gaps (`STATION_ECO=` skips them all), filled and streamed to `build/rsf_station/6_final.gds` |
| `make rsf_station-views` | the station's hand-off views: LEF, netlist, both modes' SDC, and Liberty and SPEF at SS, TT and FF, one session a corner |
| `make rsf_fabric-final`, `make rsf_fabric-views` | the same for the top, its GDS with the stations' layout; the top's final database comes from its routed ECO (`make rsf_fabric-eco`; `FABRIC_ECO=` skips it) |
| `make station-feeds` | the station's IR feed points, taken from the top's power grid into `signoff/rsf_station.feeds.toml` |
| `make signoff` | every level from a clean checkout to GDS and views, `signoff run` at each level, `make checks` and `make check-top_ir`; the top routes beside the station once the station has its clock tree; `SIGNOFF_ARGS=--record` records both runs |
| `make checks` | the project's own checks: scan shift, reset X check, flat timing, clock tree, shares, metal spacing over the whole GDS |
| `make check-top_ir` | the top's static drop with each station's current where the top lands on it, after both levels' sign-off runs (it reads their power); stands in for sign-off's `ir` at the top |
| `make check-model` | the station's Liberty views against flat timing at its edges |
| `make check-bad-inputs` | every project check on its own bad input from `tests/cases` |

Each stage writes a database under `build/` and reruns only when the content
of its inputs changes.

## Documents

- `doc/specification.rst`: the design, its units, floorplan, clocking, budgets and verification plan
- `doc/interface.rst`: ports, registers and every rule the testbench checks
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: views, pins, clock, reset, supply and scan for chip integration
- `model/README.rst`: the Murphi models of the slot protocol and the scoreboard
- `checks/README.rst`: the project's own checks and the bad input each is seen to fail on
- `runs/`: the table of runs (`runs/runs.csv`) and a record of each run that decided something
