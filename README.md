# Cistern-RSF

Cistern-RSF is the ring fabric between the eight engine clusters and the two
coprocessors of a network processor, implemented in ASAP7 at 840 ps. Two
counter-rotating rings of 160-bit slots pass through eight hardened station
partitions (`rsf_station`, each with six 128x64 register-file macros) and the
top level (`rsf_fabric`), which holds the two end stations, the reset
registers and the clock H-tree. The fabric carries two requests and two
responses a cycle, and a request reaches the farthest coprocessor in at most
ten cycles.

<img src="runs/rsf_fabric_placed.png" width="640" alt="rsf_fabric placed">

The picture is the placed top level of run `rsf_fabric_2_reset_register`
(`make rsf_fabric-picture`), with the station abstracts in two rows.

**Status: not signed off.** Both levels are placed at full size and meet
840 ps at the slow corner after placement. The station's clock tree is built,
but its global routing overflows: the nets that cross the station above its
macro row need more M2 and M4 tracks than are left there, and the station's
outline must grow (a trial with an 86.9 um core left 41 overflows). The top's
H-tree and clock trees are built over views from the station's clock-tree
database, its global routing has no overflow, and its detailed routing has not
converged yet. No level has a routed database, GDS or whole sign-off run yet;
every open item stands in `signoff/pending` with its figure and cause.

## Targets and results

Figures marked "top only" come from the top's own timing with the stations
taken from their Liberty views, not from the project's flat check, which
needs both levels routed.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| setup at SS, station | WNS >= 0 | -1.4 ps placed (ideal clock), -15.4 ps after the clock tree | rsf_station_5, rsf_station_6 | b42d22e, 9b73322 |
| setup at SS, top | WNS >= 0 | +0.4 ps placed, -26.4 ps at global route | rsf_fabric_3, rsf_fabric_4 | 3ddc074 |
| hold at FF | WNS >= 0 | station +5.9 ps after the tree; top -35.9 ps at global route (-48.3 ps at SS) | rsf_station_6, rsf_fabric_4 | 9b73322, 3ddc074 |
| flat timing across both levels, SS and FF | no violation | not run: no routed database | | |
| insertion delay | <= 595 ps | station 191 to 256 ps at SS; fabric 585.4 ps at SS (top only) | rsf_station_6, rsf_fabric_4 | 9b73322, 3ddc074 |
| skew, fabric-wide | <= 100 ps | station 65.5 ps; fabric 82.0 ps at SS (top only) | rsf_station_6, rsf_fabric_4 | 9b73322, 3ddc074 |
| H-tree tap spread | <= 20 ps | 1.7 ps at SS, 1.6 ps at FF (top only) | rsf_fabric_4 | 3ddc074 |
| hold buffers | < 8% of cell area a level | station 4.2%, top 2.0% | rsf_station_6, rsf_fabric_4 | 9b73322, 3ddc074 |
| SLVT share | <= 28% of cells | station 2.2%, top 2.9% | rsf_station_6, rsf_fabric_4 | 9b73322, 3ddc074 |
| static IR drop | station 0.8%, top 2.2% | not measured: no routed database | | |
| requests a cycle (workload) | >= 2.0 | 2.000 | signoff bench | 0867135 |
| responses a cycle (workload) | >= 2.0 | 2.000 | signoff bench | 0867135 |
| far latency | <= 11 cycles | 10 | signoff bench | 0867135 |
| RTL line and branch coverage | >= 90% | 100% and 100% | signoff coverage | 3a223c3 |
| mutants caught, top | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | signoff mutants | dc0f038 |
| mutants caught, station | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | signoff mutants | dc0f038 |
| cells | about 26,000 a station, 16,000 top | 26,139 a station, 16,437 top (placed) | rsf_station_5, rsf_fabric_3 | b42d22e, 3ddc074 |

The surviving mutants and the reason no port shows them are listed in the
specification. `TAGS` stays at 128 (`runs/rsf_station_tags.rst`). The SRAM
macro has a typical Liberty view only, so every timing figure that involves it
is an estimate.

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD
with OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
the ORFS ASAP7 platform at `$FLOW_HOME/platforms/asap7`. `make model` also
needs Debian's `rumur`.

## Test command

```
make ci
```

`.ci/run` calls it on every landing. It runs `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the station's flow through
placement and its clock tree, the top's flow through placement, the floorplan
and scan check of both levels, and `signoff run --early` at both levels. In CI
no station timing view exists yet when the top's early run starts, so that run
judges the top without the stations' arcs.

## Building

| command | result |
|---|---|
| `make sim` | the eleven testbench runs in Verilator (`make sim-tags64`, `make sim-tags160` for the other sizes) |
| `make model` | both Murphi models |
| `make rsf_station-place` | the station from synthesis to placement under `build/rsf_station/` |
| `make rsf_station-cts` | the station's clock tree (later stages: `-global-route`, `-route`, `-final`, `-views`) |
| `make rsf_fabric-place` | the top level to placement over the station's views |
| `make rsf_fabric-cts` | the top's H-tree and clock trees (later stages as for the station) |
| `make checks` | the project's own checks: scan shift, reset X check, flat timing, clock tree, shares |

Each stage writes a database under `build/` and reruns only when the content
of its inputs changes.

## Documents

- `doc/specification.rst`: the design, its units, floorplan, clocking, budgets and verification plan
- `doc/interface.rst`: ports, registers and every rule the testbench checks
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: views, ports, clock, reset, power and scan for chip integration
- `model/README.rst`: the Murphi models of the slot protocol and the scoreboard
- `runs/`: the table of runs (`runs/runs.csv`) and a record of each run that decided something
