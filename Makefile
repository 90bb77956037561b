# Cistern-RSF build: simulation, models, both implementation levels and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR := /tmp

THREADS ?= 8
SIGNOFF_JOBS ?= 12

include mk/common.mk
include mk/sim.mk
include mk/model.mk
include mk/station.mk
include mk/fabric.mk
-include mk/checks.mk

.PHONY: help ci ci-function ci-flow signoff

help:
	@echo "make ci          checks run on every landing (the README's test command)"
	@echo "make sim         testbench runs in Verilator"
	@echo "make model       Murphi models of the slot protocol and the scoreboard"
	@echo "make signoff     every level from a clean checkout to GDS, then sign-off"

# Landing checks
# Function checks judge the RTL and bench only; the flow runs the partition
# through placement and holds both levels' constraints to their limits.
# The two halves run side by side: 7 sign-off jobs beside an 8-thread flow
# keep the 15 cores busy without oversubscribing them.
ci:
	$(MAKE) -j2 --output-sync=line ci-function ci-flow SIGNOFF_JOBS=7 THREADS=8

ci-function:
	$(SIGNOFF) run signoff/rsf_station.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_station
	$(SIGNOFF) run signoff/rsf_fabric.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_fabric

# The partition runs through placement. The top is not placed here, so its
# early run reads its synthesized netlist, which needs only the placed
# station's abstract. The routed GDS is not built here, so the metal spacing
# check runs on its bad input alone.
ci-flow:
	$(MAKE) check-bad-inputs BAD_INPUTS=metal_spacing BAD_INPUTS_OUT=build/bad_inputs_ci
	$(MAKE) rsf_station-place rsf_station-check rsf_station-early
	$(MAKE) rsf_fabric-synth rsf_fabric-early-synth

# Every level from a clean checkout to GDS and views, then sign-off and the
# project's own checks. The top is built on views of the station's clock-tree
# database, so once the station has its tree the top routes (6 threads)
# during the station's global route (8 threads). The station's detailed route
# then takes 14 threads, and its sign-off 8. The top then runs its routed
# ECO against the station's final views (8 threads), is finished with the
# station's GDS and views and signed off, beside the project's checks
# (4 threads). The top's drop check reads both sign-off runs' power, so it
# comes last. Every step runs even when an earlier one
# fails, so that each level gets its verdict; the target fails if any did.
# SIGNOFF_ARGS goes to both sign-off runs (for example --record).
SIGNOFF_ARGS ?=
SIDE_THREADS ?= 6
signoff:
	$(MAKE) rsf_station-cts rsf_station-abstract
	@status=0; \
	$(MAKE) rsf_fabric-route THREADS=$(SIDE_THREADS) > build/signoff_fabric_route.log 2>&1 & fabric=$$!; \
	$(MAKE) rsf_station-views || status=1; \
	$(MAKE) rsf_station-signoff SIGNOFF_ARGS="$(SIGNOFF_ARGS)" || status=1; \
	wait $$fabric || { status=1; tail -n 40 build/signoff_fabric_route.log; }; \
	cat build/signoff_fabric_route.log; \
	$(MAKE) rsf_fabric-views || status=1; \
	$(MAKE) rsf_fabric-signoff SIGNOFF_ARGS="$(SIGNOFF_ARGS)" > build/signoff_fabric.log 2>&1 & fabric=$$!; \
	$(MAKE) checks || status=1; \
	wait $$fabric || status=1; \
	cat build/signoff_fabric.log; \
	$(MAKE) check-top_ir || status=1; \
	exit $$status
