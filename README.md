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

The picture is the routed top level of run `rsf_fabric_18_head`
(`make rsf_fabric-routed-picture` on its final database), with the stations'
abstracts in two rows. `runs/rsf_station_routed.png` is the routed station of
run `rsf_station_26_head` (`make rsf_station-routed-picture`).

**Status: not signed off; release 1.0 stands at commit `e310f77`.** The
flow at this commit differs from release 1.0 in six steps: the station's
tree stage puts clock gates with a late enable on SLVT (commit `fc1d67f`,
`runs/rsf_station_20_slvt_gates.rst`); the station's routed ECO, now in the
flow, repairs setup by Vt swaps that keep every cell's place and every wire
(`runs/rsf_station_eco_stage.rst`, ninth attempt); a stage after it routes
the detailed route's last markers again on the nets' own guides (tenth
attempt); the top's tree stage puts each middle register leaf's driver at
the middle of its sinks (`runs/rsf_fabric_16_middle_leaf.rst`); the top's
global route stage and routed ECO move hold delay cells that stand far from
their loads beside those loads (`runs/rsf_fabric_17_hold_cells.rst`); and
the station's placement moves the 320 lane input registers and their
buffers beside their pins after global placement (commit `246ff12`, probe
E3 in `runs/rsf_station_port_buffers.rst`).
Since runs 25 and 18 the flow also ends each station scan chain at the flop
nearest its scan output pin, and adds two routed stages after the station's
markers stage: input port chains whose delay cell drives the long wire
trade masters with their port buffer, input ports under 10 ps of hold at
FF get a port buffer made a delay cell, and output port nets that miss
setup get a repeater half-way (`flow/station/port_chains.tcl`,
`flow/station/port_repeaters.tcl`, `runs/rsf_station_port_stages.rst`). By
hand on run 25's database the two stages took extracted setup from -25.1 ps
to +1.4 ps. Station run 26 is the first build with them (`make
rsf_station-views` and `make rsf_station-signoff SIGNOFF_ARGS=--record` at
commit `90d7803`, from the placement): it ends `SIGNOFF FAIL`, 22 passed,
failed on routing, lvs and slack (`runs/rsf_station_26_signoff.txt`). Its
route left one M2 short in the scoreboard, which the markers stage rerouted
clean but its guard refused for a few hundredths of a picosecond of setup,
and the port chain stage left hold at FF at -1.2 ps on 2 endpoints (82 input
ports had read down to -19.0 ps after the route); rows for both were added
after the run, and a sign-off run of slack, routing, lvs, electrical and
clocks alone then read all five OPEN. Setup went from -26.0 to -13.5 ps (8 endpoints, an engine
input through logic), output setup from -17.0 to -28.5 ps (the repeater
stage repaired the four outputs to +41 ps and more, but its route ended with
two markers and its guard refused it), slew from 71/27/26 to 67/21/21 pins.
The top has not been rebuilt over run 26's views: fabric run 18, over
station run 25's views, is the top's latest, and the scan output miss that
the new chain ends address is still its figure. The figures below are those
of runs 25 and 18 except where a row names run 26.
A slew repair stage on the station's routed database, with its own
extraction and route (`flow/station/slew.tcl`), is in the flow but out of
the default build (`make STATION_SLEW=1`): on run 24's database its guard
kept none of five settings, each of which traded the slew misses for hold or
setup on the lane inputs (`runs/rsf_station_slew_stage.rst`).
Station run 25 and fabric run 18 were built by `make signoff
SIGNOFF_ARGS=--record` at commit `246ff12` on the build folder of runs 24
and 17, which reran the station from its placement and the top from its
synthesis. Station run 25 ends `SIGNOFF OPEN`, 24 passed, with slack,
clocks, electrical and goals open (`runs/rsf_station_25_signoff.txt`).
Fabric run 18 ends `SIGNOFF FAIL`, 25 passed, because a functional-mode
output path to a scan port missed by 3.0 ps, which had no pending row when
the run was made; it now has one, and ir, levels and goals are open
(`runs/rsf_fabric_18_signoff.txt`). Run 25's hand-off views came from
the markers stage (`6_markers.odb`, which kept the ECO's database, since the
route left no marker), run 26's from the port chain stage (`6_ports.odb`,
kept) through the repeater stage (`6_repeaters.odb`, which kept it), and
the top's from its routed ECO (`6_eco.odb`).

- Station run 25 missed setup by 26.0 ps at SS on 2 endpoints (30.3 ps in
  all; run 24: 27.5 ps on 31 endpoints, 275.6 ps in all), both descriptor
  inputs whose hold cell at the port drives the long wire to the register;
  moving the lane input registers beside their pins took every lane input
  and `eng_rsp_ready` out of the misses. Output setup misses by 17.0 ps on
  4 eastbound lane outputs (run 24: 23.7 ps on 7). 71 pins miss the slew
  limit at SS (run 24: 72), and 107 clock pins the clock slew limit at TT
  (run 24: 77). Hold passes at every corner (+0.5 ps at FF). Routing, lvs
  and drc pass, and detailed routing left no marker.
- The top (fabric run 18) misses setup by 23.4 ps at SS on 3 endpoints
  (run 17: 22.2 ps on 59), on `desc_n_in[247]` into a station, which is the
  station's own miss on that input seen through its view, and output setup
  by 3.0 ps on 4 endpoints, from `u_station_s3/scan_out[0]` to the top's
  `scan_out[8]` in the functional mode: the station's view puts 617.3 ps
  between its clock and that pin, and its arc at the smallest load grew
  from 542.8 ps in run 24's view to 575.8 ps. Sign-off
  reads its IR drop as 4.32% on VDD and 4.13% on VSS against 2.2%, at the
  station's own supply node: it draws each station's current at the middle
  of the station's supply straps, which the station does not do. This is a
  tool row in `signoff/pending`, and the project's own `make check-top_ir`
  stands in for it: the same analysis with each station's current shared
  over the points where the top lands on its straps reads 1.77% on VDD and
  1.56% on VSS on run 18 (1.76% and 1.63% on run 17, where it also gave
  sign-off's 4.29% and 4.10% with the current drawn as sign-off draws it;
  `runs/rsf_fabric_ir_landing.rst`). `clocks`, `electrical`, `routing`,
  `lvs` and `drc` pass, and the routed ECO's route left no marker.
- Flat over both levels (make checks on runs 25 and 18): setup -22.8 ps at
  SS (runs 24 and 17: -42.1 ps), from a station's descriptor output
  register to the top's descriptor port, where the station's BUFx3 output
  buffer drives the wire across the station and the top's port buffer
  behind it takes 278.9 ps; hold passes at SS (+15.3 ps) and FF (+0.5 ps);
  skew 110.4 ps at SS against 100 ps, 86.3 ps at FF.
- The station's Liberty views were up to 204.4 ps optimistic for setup at
  SS against flat timing at the station edges (`make check-model` on runs 25
  and 18; runs 24 and 17: 175.9 ps). The cause is traced: the station's
  output buffers stand up to 196 um from their pins, with up to 7.7 kohm of
  wire behind an output pin (`runs/rsf_station_port_buffers.rst`).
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
| setup at SS, station | WNS >= 0 | -13.5 ps, 8 endpoints; output setup -28.5 ps, 4 endpoints (sign-off) | rsf_station_26_head | 90d7803 |
| hold, station | WNS >= 0 | -1.2 ps at FF on 2 endpoints: **missed** (sign-off); run 25 met it at every corner (+0.5 ps at FF) | rsf_station_26_head | 90d7803 |
| setup at SS, top | WNS >= 0 | -23.4 ps inside (a station input); outputs -3.0 ps (a station's scan output in the functional mode; sign-off over the station's views) | rsf_fabric_18_head | 246ff12 |
| hold, top | WNS >= 0 | met at SS, TT and FF (+9.2 ps at FF, sign-off over the station's views) | rsf_fabric_18_head | 246ff12 |
| flat timing, both levels, SS | no violation | setup -22.8 ps (through a station edge to desc_n_out[187]); hold +15.3 ps | make checks, runs 25 and 18 | 246ff12 |
| flat timing, both levels, FF | no violation | setup +104.2 ps, hold +0.5 ps | make checks, runs 25 and 18 | 246ff12 |
| insertion delay | <= 595 ps | 484.8 ps at SS, 314.2 ps at FF, flat | make checks, runs 25 and 18 | 246ff12 |
| skew, fabric-wide | <= 100 ps | 110.4 ps at SS: **missed**; 86.3 ps at FF (across the centre at SS, n1 to n2: 108.4 ps) | make checks, runs 25 and 18 | 246ff12 |
| H-tree tap spread | <= 20 ps | 1.5 ps at SS, 1.0 ps at FF, flat | make checks, runs 25 and 18 | 246ff12 |
| station port registers | within 42 ps of the mean | met at SS, TT and FF (sign-off) | rsf_station_25_head | 246ff12 |
| hold buffers | < 8% of cell area a level | station 7.05%; top 2.01% | make checks, runs 25 and 18 | 246ff12 |
| SLVT share | <= 28% of cells | station 3.07%; top 3.72% | make checks, runs 25 and 18 | 246ff12 |
| static IR drop, station | <= 0.8% | 0.52% (sign-off `ir`) | rsf_station_26_head | 90d7803 |
| static IR drop, top | <= 2.2% | 4.32% VDD, 4.13% VSS (sign-off `ir`, tool row); 1.77% VDD, 1.56% VSS with the stations' current at the top's landing points (`make check-top_ir`, standing in) | rsf_fabric_18_head | 246ff12 |
| routing and LVS, station | no marker, no short | one M2 short in the scoreboard: **missed** (sign-off `routing`, `lvs`); drc passes; run 25 had none | rsf_station_26_head | 90d7803 |
| die area | station <= 9,800 um2, top <= 104,000 um2 | station 12,547 um2, top 127,729 um2: **missed** (sign-off `goals`) | runs 25 and 18 | 246ff12 |
| scan shift, every chain | 0 bits wrong | station 8 chains and top 20 chains, 0 bits wrong | make checks, runs 25 and 18 | 246ff12 |
| four-state reset | no control output unknown | station 0 of 12, top 0 of 36 | make checks, runs 25 and 18 | 246ff12 |
| rtl registers paired | every register | pass (sign-off `rtl`) | rsf_station_25_head | 246ff12 |
| requests a cycle (workload) | >= 2.0 | 2.000 | signoff bench, runs 21 and 14 | 6f533b9 |
| responses a cycle (workload) | >= 2.0 | 2.000 | signoff bench, runs 21 and 14 | 6f533b9 |
| far latency | <= 11 cycles | 10 | signoff bench, runs 21 and 14 | 6f533b9 |
| RTL line and branch coverage | >= 90% | 100% and 100% | signoff coverage, runs 21 and 14 | 6f533b9 |
| mutants caught, top | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | signoff mutants, run 18 | 246ff12 |
| mutants caught, station | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | signoff mutants, run 25 | 246ff12 |
| CI time | about 20 minutes | 535 s, alone on the machine | clean clone, empty HOME | 2c7be9e |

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
(10.5 minutes) beside the top's sign-off run (8 jobs); at commit `4ab5a52`, with no other run beside it, it took 527 s. On a clean clone of commit `90d7803` with an empty HOME, at the lowest
priority beside the station's routed stages (6 threads), it passed in 560 s.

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
