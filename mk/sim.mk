# Fabric testbench in Verilator, outside sign-off (make sim, sim-tags64, sim-tags160, sim-one, sim-sweep)

include mk/common.mk

SIM_TAGS    ?= 128
SIM_JOBS    ?= 4
SIM_PERIOD  ?= 0.84
SIM_TEST    ?= workload
VERILATOR   ?= verilator
SIM_DIR     := build/tb/tags$(SIM_TAGS)
SIM_BINARY  := $(SIM_DIR)/Vrsf_fabric_tb

SIM_RTL     := rtl/rsf_pkg.sv $(filter-out rtl/rsf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS  := tb/models/fakeregfile_128x64.sv \
               $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_BENCH   := model/rsf_reference_pkg.sv tb/rsf_engine_pkg.sv tb/rsf_coprocessor_pkg.sv \
               tb/rsf_checker_pkg.sv tb/rsf_fabric_tb.sv

# One run a word, as sign-off lists them; + separates plusargs
SIM_RUNS    := +test=workload \
               +test=latency \
               +test=shaped_latency \
               +test=reset \
               +test=position_write \
               +test=illegal \
               +test=stall_cap \
               +test=starve \
               +test=flood \
               +test=out_of_order+seed=1 \
               +test=out_of_order+seed=2 \
               +test=fairness

.PHONY: sim sim-build sim-one sim-sweep sim-tags64 sim-tags160 sim-clean

$(eval $(call content_stamp,$(SIM_DIR)/inputs.sha256,$(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) mk/sim.mk,TAGS=$(SIM_TAGS)))

sim-build: $(SIM_BINARY)

$(SIM_BINARY): $(SIM_DIR)/inputs.sha256
	@mkdir -p $(SIM_DIR)
	$(VERILATOR) --binary --timing -j $(SIM_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module rsf_fabric_tb +define+RSF_TAGS=$(SIM_TAGS) \
	  -Mdir $(SIM_DIR) -o Vrsf_fabric_tb \
	  $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 \
	  || (tail -30 $(SIM_DIR)/build.log; exit 1)

# Each run's log goes beside the binary; a passing run ends with BENCH PASS before Verilator's own lines
sim: $(SIM_BINARY)
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(SIM_RUNS); do \
	  args=$$(echo $$run | sed 's/+/ +/g'); \
	  name=$$(echo $$run | sed 's/^+//; s/+/,/g; s/=/-/g'); \
	  start=$$(date +%s.%N); \
	  ./$(SIM_BINARY) $$args +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(SIM_DIR)/$$name.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(SIM_DIR)/$$name.log; then \
	    printf "%-28s PASS %6.2f s\n" $$name $$seconds; \
	  else \
	    printf "%-28s FAIL %6.2f s  %s\n" $$name $$seconds "$$(grep -m1 -E 'ERROR|BENCH FAIL' $(SIM_DIR)/$$name.log)"; \
	    failed=1; \
	  fi; \
	done; \
	printf "all runs at TAGS = %s: %.2f s\n" $(SIM_TAGS) $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$failed

sim-one: $(SIM_BINARY)
	./$(SIM_BINARY) +test=$(SIM_TEST) $(SIM_ARGS) +period_ns=$(SIM_PERIOD)

# Random workload patterns over many seeds, each after earlier traffic with a coprocessor stall
# (SWEEP_FROM_RESET=1 plays them from reset); fails on any failing pattern and on any run that
# crashes, times out or prints fewer results than it was asked for
SWEEP_JOBS       ?= 8
SWEEP_PATTERNS   ?= 4096
SWEEP_PER_RUN    ?= 8
SWEEP_SEED       ?= 1001
SWEEP_FROM_RESET ?= 0

sim-sweep: $(SIM_BINARY)
	$(PYTHON) tb/workload_sweep.py $(SIM_BINARY) --patterns $(SWEEP_PATTERNS) --per-run $(SWEEP_PER_RUN) \
	  --jobs $(SWEEP_JOBS) --first-seed $(SWEEP_SEED) --period $(SIM_PERIOD) --logs $(SIM_DIR)/sweep \
	  --tags $(SIM_TAGS) $(if $(filter 1,$(SWEEP_FROM_RESET)),--from-reset)

sim-tags64:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) sim SIM_TAGS=64

sim-tags160:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) sim SIM_TAGS=160

sim-clean:
	rm -rf build/tb
