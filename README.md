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
840 ps at the slow corner after placement. Clock trees, routing, GDS and the
whole sign-off runs are in progress; open items are listed in
`signoff/pending`.

## Targets and results

| target | limit | measured | run | commit |
|---|---|---|---|---|
| setup at SS, station (placed, ideal clock) | WNS >= 0 | -1.4 ps, TNS -3.1 ps | rsf_station_5_committed_rtl | b42d22e |
| setup at SS, top (placed, ideal clock) | WNS >= 0 | +0.6 ps | rsf_fabric_2_reset_register | b42d22e |
| hold at FF | >= 0 | not measured with a clock tree yet | | |
| insertion delay | <= 595 ps | not measured yet | | |
| skew, fabric-wide | <= 100 ps | not measured yet | | |
| H-tree tap spread | <= 20 ps | not measured yet | | |
| hold buffers | < 8% of cell area a level | not measured yet | | |
| SLVT share | <= 28% of cells | station 1.1%, top 0.8% (placed) | rsf_station_5, rsf_fabric_2 | b42d22e |
| static IR drop | station 0.8%, top 2.2% | not measured yet | | |
| requests a cycle (workload) | >= 2.0 | 2.000 | signoff bench | 3a223c3 |
| responses a cycle (workload) | >= 2.0 | 2.000 | signoff bench | 3a223c3 |
| far latency | <= 11 cycles | 10 | signoff bench | 3a223c3 |
| RTL line and branch coverage | >= 90% | 100% and 100% | signoff coverage | 3a223c3 |
| mutants caught | 26 of 30, 14 of 20 | 20 of 30, 15 of 20 | signoff mutants | 3a223c3 |
| cells | about 26,000 a station, 16,000 top | 26,139 a station, 16,382 top (placed) | rsf_station_5, rsf_fabric_2 | b42d22e |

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
placement, the floorplan and scan check of both levels, and `signoff run
--early` at both levels.

## Building

| command | result |
|---|---|
| `make sim` | the eleven testbench runs in Verilator (`make sim-tags64`, `make sim-tags160` for the other sizes) |
| `make model` | both Murphi models |
| `make rsf_station-place` | the station from synthesis to placement under `build/rsf_station/` |
| `make rsf_fabric-place` | the top level to placement over the station's views |

Each stage writes a database under `build/` and reruns only when the content
of its inputs changes.

## Documents

- `doc/specification.rst`: the design, its units, floorplan, clocking, budgets and verification plan
- `doc/interface.rst`: ports, registers and every rule the testbench checks
- `doc/design_review.rst`: the review table
- `runs/`: the table of runs (`runs/runs.csv`) and a record of each run that decided something
