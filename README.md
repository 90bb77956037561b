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

The picture is the routed top level of run `rsf_fabric_7_routed`
(`flow/fabric/picture.tcl` on its routed database), with the stations' abstracts in two rows.
`runs/rsf_station_placed.png` is the placed station of run
`rsf_station_13_routed_outline`.

**Status: not signed off, and release 1.0 is not declared.** The last
whole sign-off runs are still station run 11 and fabric run 6; the figures
below marked with those runs come from them. The clean-checkout release run
at commit `77eab67` (station run 14, fabric run 8,
`runs/rsf_station_14_release.rst`) built both levels from a clean clone:

- The station's synthesis pairs every register with the RTL (`rtl` 4,307 of
  4,307 and `equiv` 4,308 of 4,308 on the new netlist,
  `runs/rsf_station_rtl_registers.rst`), and its global route converges with
  no overflow.
- The station's hold repair at global route, timed on placement estimates so
  that it no longer stalls, left a weak hold cell driving a long wire at a
  lane input: setup -245.1 ps at `wb_in_data[81]`, hold -40.5 ps, against
  -146.2 ps before repair. A second slew and setup pass on the global
  routes, probed on the same tree database, brought it back to -71.3 ps; the
  stage now carries that pass, and has not run whole with it. Its detailed route did not converge in 42
  iterations and was stopped at 33 markers, so the station has no routed database from this
  pass and neither level has been through sign-off again.
- The top routed beside it over the station's tree views with no
  detailed-route marker (setup -80.2 ps at SS after global-route repair).
- The station's IR drop is fed at the top's real via landings: 0.39% on VDD
  and 0.37% on VSS against 0.8% (`signoff run --only ir` on run 11's
  database, `runs/rsf_station_ir_feeds.rst`).
- The station's Liberty views are up to 181 ps optimistic at the station
  edges against flat timing (`runs/rsf_fabric_model_check.rst`), and the
  station's routed ECO stage does not work (`runs/rsf_station_eco_stage.rst`).

Every miss stands in `signoff/pending` with its figure and cause.

## Targets and results

SS is the slow corner, FF the fast one. "Flat" figures come from the
project's own check over both levels' routed netlists and extracted SPEF.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| setup at SS, station | WNS >= 0 | -135.5 ps (sign-off, 156 endpoints); run 13: -176.5 ps at global route before repair | rsf_station_11; rsf_station_13 | 3a5673f; dc44dd3 |
| hold, station | WNS >= 0 | -16.4 ps at FF, -1.9 ps at SS (sign-off) | rsf_station_11 | 3a5673f |
| setup at SS, top | WNS >= 0 | -96.3 ps on outputs, -57.2 ps inside (sign-off); run 7: -55.0 ps at global route over stand-in views | rsf_fabric_6; rsf_fabric_7 | 3a5673f; 27cc028 |
| flat timing, both levels, SS | no violation | setup -135.5 ps (-131.4 ps through a station edge), hold +11.0 ps | rsf_fabric_6 | 3a5673f |
| flat timing, both levels, FF | no violation | setup +39.9 ps, hold +1.8 ps | rsf_fabric_6 | 3a5673f |
| insertion delay | <= 595 ps | 499.2 ps at SS, 331.7 ps at FF, flat | rsf_fabric_6 | 5353a89 |
| skew, fabric-wide | <= 100 ps | 145.8 ps at SS and 103.1 ps at FF, flat: **missed** (skew across the centre, n1 to n2: 118.5 and 99.1 ps) | rsf_fabric_6 | 5353a89 |
| H-tree tap spread | <= 20 ps | 3.0 ps at SS, 2.5 ps at FF, flat (taps 162.8 to 165.8 ps at SS) | rsf_fabric_6 | 5353a89 |
| station port registers | within 42 ps of the mean | 60.6 ps (sign-off); run 13: 28.8 ps at SS after the tree, estimated | rsf_station_11; rsf_station_13 | 3a5673f; dc44dd3 |
| hold buffers | < 8% of cell area a level | station 5.78%; top 2.03% | rsf_station_11, rsf_fabric_6 | 3a5673f |
| SLVT share | <= 28% of cells | station 4.90%; top 1.45% | rsf_station_11, rsf_fabric_6 | 3a5673f |
| static IR drop, station | <= 0.8% | 0.39% VDD, 0.37% VSS at the top's landings (sign-off `ir` on run 11's database) | rsf_station_11 | 6a88e94 |
| static IR drop, top | <= 2.2% | 15.8% VDD, 10.3% VSS in the port strips (before the strip straps) | rsf_fabric_6 | 3a5673f |
| die area | station <= 9,800 um2, top <= 104,000 um2 | station 12,547 um2, top 127,729 um2: **missed** | rsf_station_12, rsf_fabric_7 | 29602d3 |
| scan shift, every chain | 0 bits wrong | station 8 chains and top 20 chains, 0 bits wrong | rsf_station_11, rsf_fabric_6 | 3a5673f |
| four-state reset | no control output unknown | station 0 of 12, top 0 of 36 | make checks | 3a5673f |
| rtl registers paired | every register | 4,307 of 4,307 (sign-off `rtl` on the new synthesis) | rsf_station_rtl_registers | e6d24da |
| requests a cycle (workload) | >= 2.0 | 2.000 | signoff bench | 0867135 |
| responses a cycle (workload) | >= 2.0 | 2.000 | signoff bench | 0867135 |
| far latency | <= 11 cycles | 10 | signoff bench | 0867135 |
| RTL line and branch coverage | >= 90% | 100% and 100% | signoff coverage | 3a223c3 |
| mutants caught, top | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | signoff mutants | dc0f038 |
| mutants caught, station | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | signoff mutants | dc0f038 |
| CI time | about 20 minutes | 766 s | clean clone | dab0a96 |

The station's outline is 137.484 x 91.26 um and the fabric's 632.448 x
201.960 um. Both miss their die-area goals (9,800 and 104,000 um2): three
floorplans at the station's goal outline did not route with signals on M2 to
M5 (`runs/rsf_station_12_floorplan_attempts.rst`, design review rows F1 and
F2). The surviving mutants and the reason no port shows them are listed in
the specification. `TAGS` stays at 128 (`runs/rsf_station_tags.rst`). The
SRAM macro has a typical Liberty view only, so every timing figure that
involves it is an estimate.

## Release

Release 1.0 is not declared, and `signoff run --release` has not been run at
this commit: neither level passes its whole run. The last hand-off views were
built from the routed databases of station run 11 and fabric run 6. Station run
13 has no routed database, so fabric run 7 has no final database or views. Every open item stands in `signoff/pending` with its figure and cause.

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
is not placed in CI. On a clean clone of commit `dab0a96` with an empty HOME it passed in 766 s
(13 minutes), with nothing else running.

## Building

| command | result |
|---|---|
| `make sim` | the eleven testbench runs in Verilator (`make sim-tags64`, `make sim-tags160` for the other sizes) |
| `make model` | both Murphi models |
| `make rsf_station-place` | the station from synthesis to placement under `build/rsf_station/` |
| `make rsf_station-cts` | the station's clock tree (later stages: `-global-route`, `-route`, `-final`, `-views`) |
| `make rsf_fabric-place` | the top level to placement over views of the station's clock-tree database |
| `make rsf_fabric-cts` | the top's H-tree and clock trees (later stages as for the station) |
| `make rsf_station-final` | the station routed, filled and streamed to `build/rsf_station/6_final.gds` |
| `make rsf_station-views` | the station's hand-off views: LEF, netlist, both modes' SDC, and Liberty and SPEF at SS, TT and FF, one session a corner |
| `make rsf_fabric-final`, `make rsf_fabric-views` | the same for the top, its GDS with the stations' layout |
| `make station-feeds` | the station's IR feed points, taken from the top's power grid into `signoff/rsf_station.feeds.toml` |
| `make signoff` | every level from a clean checkout to GDS and views, `signoff run` at each level and `make checks`; the top routes beside the station once the station has its clock tree; `SIGNOFF_ARGS=--record` records both runs |
| `make checks` | the project's own checks: scan shift, reset X check, flat timing, clock tree, shares |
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
