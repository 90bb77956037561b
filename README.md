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

The picture is the routed top level of run `rsf_fabric_6_routed`
(`make rsf_fabric-routed-picture`), with the stations' abstracts in two rows;
`runs/rsf_station_routed.png` is the routed station of run
`rsf_station_11_aligned_registers`.

**Status: not signed off.** Both levels are routed to GDS at full size, and
each has been through one whole `signoff run` in both modes. Neither passes:

- The station (first whole run `SIGNOFF FAIL`, 22 checks pass; second run
  with `--record`: 22 pass, rtl, ir, slack, clocks and electrical open under
  their pending rows, and record failed only because its pending row was
  still listed when the run started; excerpts in
  `runs/rsf_station_11_signoff*.txt`) misses setup by 135.5 ps at
  SS on the response queue's head select, misses IR drop badly (72.7% on VDD,
  37.0% on VSS, against 0.8%), has slow `scan_en` edges at the clock gates'
  SE pins, three unbuffered `scan_out` ports, four late port registers and
  slow clock edges behind the delayed head-gate clones, a few picoseconds of
  hold at FF, and no `--record` row yet. The `rtl` check matches registers by
  name and reports 169 differing next states, while `equiv` and `gatesim`
  pass on the same netlist.
- The top's whole run (over the routed station's views) misses setup on its
  outputs from the stations' descriptor pipes (-96.3 ps) and inside the end
  stations (-57.2 ps), has an unbuffered 4,306-pin `scan_en` net, IR drop of
  15.8% in its port strips, one LVS short and LEF obstruction differences
  against the routed station's abstract, and cannot pass `levels` while the
  station fails; its drc finds 1,961 M5 bends and 134 M5 spacing errors,
  most in the south port strip. Verdict `SIGNOFF FAIL` (excerpt in
  `runs/rsf_fabric_6_signoff.txt`): the run was started with the pending rows
  of the previous pass, so checks that pass (gatesim, equiv, rtl, structure,
  crossings, placement, grid, routing, antenna, power, corners, parasitics,
  sdc, constrained, exceptions) also failed on stale rows, which are now
  removed, and has not been repeated with the new rows.

Every miss stands in `signoff/pending` with its figure and cause. RTL freeze
is declared below.

## Targets and results

SS is the slow corner, FF the fast one. "Flat" figures come from the
project's own check over both levels' routed netlists and extracted SPEF.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| setup at SS, station | WNS >= 0 | -135.5 ps (sign-off, 156 endpoints) | rsf_station_11 | 3a5673f |
| hold, station | WNS >= 0 | -16.4 ps at FF, -1.9 ps at SS (sign-off) | rsf_station_11 | 3a5673f |
| setup at SS, top | WNS >= 0 | -96.3 ps on outputs, -57.2 ps inside (sign-off) | rsf_fabric_6 | 3a5673f |
| flat timing, both levels, SS | no violation | setup -135.5 ps (-131.4 ps through a station edge), hold +11.0 ps | rsf_fabric_6 | 3a5673f |
| flat timing, both levels, FF | no violation | setup +39.9 ps, hold +1.8 ps | rsf_fabric_6 | 3a5673f |
| insertion delay | <= 595 ps | 499.2 ps at SS, flat (latest of 38,454 flops) | rsf_fabric_6 | 3a5673f |
| skew, fabric-wide | <= 100 ps | 145.8 ps at SS, flat: **missed** (a west end-station register to a station s1 scoreboard flop) | rsf_fabric_6 | 3a5673f |
| H-tree tap spread | <= 20 ps | 3.0 ps at SS, flat (taps 162.8 to 165.8 ps) | rsf_fabric_6 | 3a5673f |
| hold buffers | < 8% of cell area a level | station 5.78%; top 2.03% | rsf_station_11, rsf_fabric_6 | 3a5673f |
| SLVT share | <= 28% of cells | station 4.90%; top 1.45% | rsf_station_11, rsf_fabric_6 | 3a5673f |
| utilization | (no limit after the floorplan) | station 49.4%; top 81.4% with the stations as macros | rsf_station_11, rsf_fabric_6 | 3a5673f |
| static IR drop | station 0.8%, top 2.2% | station 72.7% VDD, 37.0% VSS; top 15.8% VDD, 10.3% VSS | rsf_station_11, rsf_fabric_6 | 3a5673f |
| scan shift, every chain | 0 bits wrong | station 8 chains and top 20 chains, 0 bits wrong | rsf_station_11, rsf_fabric_6 | 3a5673f |
| four-state reset | no control output unknown | station 0 of 12, top 0 of 36 | make checks | 3a5673f |
| requests a cycle (workload) | >= 2.0 | 2.000 | signoff bench | 0867135 |
| responses a cycle (workload) | >= 2.0 | 2.000 | signoff bench | 0867135 |
| far latency | <= 11 cycles | 10 | signoff bench | 0867135 |
| RTL line and branch coverage | >= 90% | 100% and 100% | signoff coverage | 3a223c3 |
| mutants caught, top | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | signoff mutants | dc0f038 |
| mutants caught, station | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | signoff mutants | dc0f038 |
| cells | about 26,000 a station, 16,000 top | 30,384 a station, 17,313 top (routed) | rsf_station_11, rsf_fabric_6 | 3a5673f |

The station's outline is 137.484 x 91.26 um, not the plan's 2:1, and the
fabric's 632.448 x 201.960 um (design review row F1). The surviving mutants
and the reason no port shows them are listed in the specification. `TAGS`
stays at 128 (`runs/rsf_station_tags.rst`). The SRAM macro has a typical
Liberty view only, so every timing figure that involves it is an estimate.

## RTL freeze

The RTL is frozen at commit `0867135`. The runs of this pass called for no
RTL change: each miss above has a physical cause. A later RTL change needs a
reason from a report, a review or a failing test, written in its commit.

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD
with OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
the ORFS ASAP7 platform at `$FLOW_HOME/platforms/asap7`. `make model` also
needs Debian's `rumur`.

## Test command

```
make ci
```

`.ci/run` calls it on every landing. It runs two halves side by side: `signoff
run --only lock,design,bench,coverage,mutants` at both levels (7 jobs), and the
flow (8 threads) through the station's placement and clock tree and the top's
placement, with the floorplan and scan check of both levels and `signoff run
--early` at both levels. In CI no routed station view exists when the top's
early run starts, so that run judges the top without the stations' arcs. On a
clean clone with an empty HOME here it passed in 1,584 s (26 minutes), over
the 20-minute aim.

## Building

| command | result |
|---|---|
| `make sim` | the eleven testbench runs in Verilator (`make sim-tags64`, `make sim-tags160` for the other sizes) |
| `make model` | both Murphi models |
| `make rsf_station-place` | the station from synthesis to placement under `build/rsf_station/` |
| `make rsf_station-cts` | the station's clock tree (later stages: `-global-route`, `-route`, `-final`, `-views`) |
| `make rsf_fabric-place` | the top level to placement over the station's views |
| `make rsf_fabric-cts` | the top's H-tree and clock trees (later stages as for the station) |
| `make rsf_station-final` | the station routed, filled and streamed to `build/rsf_station/6_final.gds` |
| `make rsf_station-views` | the station's hand-off views: LEF, netlist, SDC, and Liberty and SPEF at SS, TT and FF, one session a corner |
| `make rsf_fabric-final`, `make rsf_fabric-views` | the same for the top, its GDS with the stations' layout |
| `make signoff` | every level from a clean checkout to GDS and views, `signoff run` at each level, then `make checks` |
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
