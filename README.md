# Cistern-RSF

Cistern-RSF is the ring fabric between the eight engine clusters and the two
coprocessors of a network processor, implemented in ASAP7 at 840 ps. Two
counter-rotating rings of 160-bit slots pass through eight hardened station
partitions (`rsf_station`, each with six 128x64 register-file macros) and the
top level (`rsf_fabric`), which holds the two end stations, the reset
registers and the clock H-tree. The fabric carries two requests and two
responses a cycle, and a request reaches the farthest coprocessor in at most
ten cycles.

<img src="runs/rsf_fabric_routed.png" width="640" alt="rsf_fabric routed">

The picture is the routed top level of run `rsf_fabric_17_head`
(`make rsf_fabric-routed-picture` on its final database), with the stations'
abstracts in two rows. `runs/rsf_station_routed.png` is the routed station of
run `rsf_station_24_head` (`make rsf_station-routed-picture`).

**Status: not signed off; release 1.0 stands at commit `e310f77`.** The
flow at this commit differs from release 1.0 in five steps: the station's
tree stage puts clock gates with a late enable on SLVT (commit `fc1d67f`,
`runs/rsf_station_20_slvt_gates.rst`); the station's routed ECO, now in the
flow, repairs setup by Vt swaps that keep every cell's place and every wire
(`runs/rsf_station_eco_stage.rst`, ninth attempt); a stage after it routes
the detailed route's last markers again on the nets' own guides (tenth
attempt); the top's tree stage puts each middle register leaf's driver at
the middle of its sinks (`runs/rsf_fabric_16_middle_leaf.rst`); and the
top's global route stage and routed ECO move hold delay cells that stand
far from their loads beside those loads (`runs/rsf_fabric_17_hold_cells.rst`).
A slew repair stage on the station's routed database, with its own
extraction and route (`flow/station/slew.tcl`), is in the flow but out of
the default build (`make STATION_SLEW=1`): on run 24's database its guard
kept none of five settings, each of which traded the slew misses for hold or
setup on the lane inputs (`runs/rsf_station_slew_stage.rst`).
Station run 24 and fabric run 17 were built from an empty build folder on a
new machine with the make targets that `make signoff` runs, one after
another, at the flow of commit `a67308a` (the top's stages before its global
route were built once with the flow before that commit, which they share).
Station run 24 ends `SIGNOFF OPEN` with slack, clocks, electrical and goals
open, line for line as run 23 (`runs/rsf_station_24_signoff.txt`); fabric run
17 ends `SIGNOFF OPEN`, 25 passed, with ir, slack, levels and goals open
(`runs/rsf_fabric_17_signoff.txt`). The station's hand-off views come from
the markers stage (`6_markers.odb`), the top's from its routed ECO
(`6_eco.odb`).

- The station misses setup by 27.5 ps at SS (31 endpoints, 275.6 ps in all),
  led by a logic-free lane input whose cells carry under 25 ps of hold
  slack, and output setup by 23.7 ps on the eastbound lane outputs (7
  endpoints); 72 pins miss the slew limit at SS (the global route stage's
  estimates put all of them under it) and 77 clock pins the clock slew limit
  at TT. Hold passes at every corner (+1.1 ps at FF). Routing,
  lvs and drc pass.
- The top (fabric run 17) misses setup by 22.2 ps at SS (59 endpoints) on
  `eng2_rsp_ready` into a station, which is the station's own miss on that
  input seen through its view (run 16: 57.0 ps on a west coprocessor input
  behind a hold delay cell that drove 32 um of wire). Output setup now
  passes (run 16: -0.2 ps). Sign-off reads its IR drop as 4.29% on VDD and
  4.10% on VSS against 2.2%, at the station's own supply node: it draws each
  station's current at the middle of the station's supply straps, which the
  station does not do. This is a tool row in `signoff/pending`, and the
  project's own `make check-top_ir` stands in for it: the same analysis with
  each station's current shared over the points where the top lands on its
  straps reads 1.76% on VDD and 1.63% on VSS, and 4.29% and 4.10% with the
  current drawn as sign-off draws it (`runs/rsf_fabric_ir_landing.rst`).
  `clocks`, `electrical`, `routing`, `lvs` and `drc` pass. The routed ECO's
  own route left 172 router markers in the end stations' columns, which
  none of sign-off's routing, lvs and drc checks reports; the router's own
  checker on the written database finds none of them and no short (499
  other markers, not sorted against sign-off's tile-edge rule), so the
  disagreement lies between the route's count and what it wrote, which was
  not traced further (`runs/rsf_fabric_17_hold_cells.rst`).
- Flat over both levels (make checks on runs 24 and 17): setup -42.1 ps at
  SS through a station edge (runs 23 and 16: -54.5 ps), from one station's
  descriptor output register at its west edge, whose output buffer drives
  the wire across that station into the next one's input delay cells; hold passes at SS
  (+2.5 ps) and FF (+1.9 ps; runs 23 and 16 missed by 2.4 and 4.1 ps);
  skew 109.6 ps at SS against 100 ps, 84.7 ps at FF.
- The station's Liberty views were up to 175.9 ps optimistic for setup at
  SS against flat timing at the station edges (`make check-model` on runs 24
  and 17; runs 21 and 14: 168.1 ps; it was not run on runs 23 and 16). The cause is traced: the station's output
  buffers stand up to 196 um from their pins, with up to 7.7 kohm of wire
  behind an output pin (`runs/rsf_station_port_buffers.rst`).
- Both die-area goals are missed (station 12,547 um2 against 9,800 um2,
  top 127,729 um2 against 104,000 um2).

Every miss stands in `signoff/pending` with its figure and cause. Two rows
there start with `tool:`, the top's IR drop on VDD and on VSS, where
sign-off's analysis cannot measure the top's share apart from the
station's; `make check-top_ir` stands in for them.

## Targets and results

SS is the slow corner, FF the fast one. "Flat" figures come from the
project's own check over both levels' routed netlists and extracted SPEF.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| setup at SS, station | WNS >= 0 | -27.5 ps, 31 endpoints; output setup -23.7 ps, 7 endpoints (sign-off) | rsf_station_24_head | a67308a |
| hold, station | WNS >= 0 | met at SS, TT and FF (+1.1 ps at FF, sign-off) | rsf_station_24_head | a67308a |
| setup at SS, top | WNS >= 0 | -22.2 ps inside (a station input); outputs met (sign-off over the station's views) | rsf_fabric_17_head | a67308a |
| hold, top | WNS >= 0 | met at SS, TT and FF (+9.5 ps at FF, sign-off over the station's views) | rsf_fabric_17_head | a67308a |
| flat timing, both levels, SS | no violation | setup -42.1 ps (through a station edge to u_station_s2/u_desc_pipe/desc_out[194]); hold +2.5 ps | make checks, runs 24 and 17 | a67308a |
| flat timing, both levels, FF | no violation | setup +116.4 ps, hold +1.9 ps | make checks, runs 24 and 17 | a67308a |
| insertion delay | <= 595 ps | 482.1 ps at SS, 313.1 ps at FF, flat | make checks, runs 24 and 17 | a67308a |
| skew, fabric-wide | <= 100 ps | 109.6 ps at SS: **missed**; 84.7 ps at FF (across the centre at SS, n1 to n2: 107.7 ps) | make checks, runs 24 and 17 | a67308a |
| H-tree tap spread | <= 20 ps | 1.5 ps at SS, 1.1 ps at FF, flat | make checks, runs 24 and 17 | a67308a |
| station port registers | within 42 ps of the mean | met at SS, TT and FF (sign-off) | rsf_station_24_head | a67308a |
| hold buffers | < 8% of cell area a level | station 6.53%; top 2.01% | make checks, runs 24 and 17 | a67308a |
| SLVT share | <= 28% of cells | station 3.23%; top 4.74% | make checks, runs 24 and 17 | a67308a |
| static IR drop, station | <= 0.8% | met (sign-off `ir`) | rsf_station_24_head | a67308a |
| static IR drop, top | <= 2.2% | 4.29% VDD, 4.10% VSS (sign-off `ir`, tool row); 1.76% VDD, 1.63% VSS with the stations' current at the top's landing points (`make check-top_ir`, standing in) | rsf_fabric_17_head | a67308a |
| routing and LVS, station | no marker, no short | met: no router marker, no short (sign-off `routing`, `lvs`); drc passes | rsf_station_24_head | a67308a |
| die area | station <= 9,800 um2, top <= 104,000 um2 | station 12,547 um2, top 127,729 um2: **missed** (sign-off `goals`) | runs 24 and 17 | a67308a |
| scan shift, every chain | 0 bits wrong | station 8 chains and top 20 chains, 0 bits wrong | make checks, runs 24 and 17 | a67308a |
| four-state reset | no control output unknown | station 0 of 12, top 0 of 36 | make checks, runs 24 and 17 | a67308a |
| rtl registers paired | every register | pass (sign-off `rtl`) | rsf_station_24_head | a67308a |
| requests a cycle (workload) | >= 2.0 | 2.000 | signoff bench, runs 21 and 14 | 6f533b9 |
| responses a cycle (workload) | >= 2.0 | 2.000 | signoff bench, runs 21 and 14 | 6f533b9 |
| far latency | <= 11 cycles | 10 | signoff bench, runs 21 and 14 | 6f533b9 |
| RTL line and branch coverage | >= 90% | 100% and 100% | signoff coverage, runs 21 and 14 | 6f533b9 |
| mutants caught, top | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | signoff mutants, run 17 | a67308a |
| mutants caught, station | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | signoff mutants, run 24 | a67308a |
| CI time | about 20 minutes | 580 s, beside a probe run of 6 threads | clean clone, empty HOME | b84577c |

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

The RTL is frozen at commit `0867135`. No RTL change was made since. The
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
is not placed in CI. On a clean clone of commit `383d078` with an empty HOME it passed in 627 s
(10.5 minutes) beside the top's sign-off run (8 jobs); at commit `4ab5a52`, with no other run beside it, it took 527 s.

## Building

| command | result |
|---|---|
| `make sim` | the eleven testbench runs in Verilator (`make sim-tags64`, `make sim-tags160` for the other sizes) |
| `make model` | both Murphi models |
| `make rsf_station-place` | the station from synthesis to placement under `build/rsf_station/` |
| `make rsf_station-cts` | the station's clock tree (later stages: `-global-route`, `-route`, `-final`, `-views`) |
| `make rsf_fabric-place` | the top level to placement over views of the station's clock-tree database |
| `make rsf_fabric-cts` | the top's H-tree and clock trees (later stages as for the station) |
| `make rsf_station-final` | the station routed, repaired by its routed ECO (`make rsf_station-eco`: setup repair by Vt swaps that keep every wire; `STATION_ECO=` skips it), filled and streamed to `build/rsf_station/6_final.gds` |
| `make rsf_station-views` | the station's hand-off views: LEF, netlist, both modes' SDC, and Liberty and SPEF at SS, TT and FF, one session a corner |
| `make rsf_fabric-final`, `make rsf_fabric-views` | the same for the top, its GDS with the stations' layout; the top's final database comes from its routed ECO (`make rsf_fabric-eco`; `FABRIC_ECO=` skips it) |
| `make station-feeds` | the station's IR feed points, taken from the top's power grid into `signoff/rsf_station.feeds.toml` |
| `make signoff` | every level from a clean checkout to GDS and views, `signoff run` at each level, `make checks` and `make check-top_ir`; the top routes beside the station once the station has its clock tree; `SIGNOFF_ARGS=--record` records both runs |
| `make checks` | the project's own checks: scan shift, reset X check, flat timing, clock tree, shares |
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
