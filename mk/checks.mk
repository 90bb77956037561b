# The project's own checks beside sign-off, one target each, and all of them at the final stage

include mk/common.mk

LEVEL ?= station
STAGE ?= 6_final
STATION_STAGE ?= $(STAGE)
CHECKS_THREADS := 4
CHECKS_BUILD := build/checks
TCLSH ?= tclsh

CHECKS_DESIGN = rsf_$(LEVEL)
CHECKS_ODB = build/$(CHECKS_DESIGN)/$(STAGE).odb
CHECKS_STATION_ODB = build/rsf_station/$(STATION_STAGE).odb
CHECKS_FABRIC_ODB = build/rsf_fabric/$(STAGE).odb

# Netlists are written from the databases unless named here
STATION_NETLIST ?=
FABRIC_NETLIST ?=
STATION_SPEF ?= $(if $(filter 6_final,$(STATION_STAGE)),build/rsf_station/views/rsf_station_ss.spef,build/rsf_station/$(STATION_STAGE).spef)
FABRIC_SPEF ?= $(if $(filter 6_final,$(STAGE)),build/rsf_fabric/views/rsf_fabric_ss.spef,build/rsf_fabric/$(STAGE).spef)

# NO_PARASITICS=1 times placed databases; its figures are no sign-off figures
NO_PARASITICS ?=
CHECKS_PARASITIC_ARGS = $(if $(filter 1,$(NO_PARASITICS)),-no-parasitics,-station-spef $(STATION_SPEF) -fabric-spef $(FABRIC_SPEF))
CHECKS_NETLIST_ARGS = -station-odb $(CHECKS_STATION_ODB) -fabric-odb $(CHECKS_FABRIC_ODB) \
	$(if $(STATION_NETLIST),-station-netlist $(STATION_NETLIST)) \
	$(if $(FABRIC_NETLIST),-fabric-netlist $(FABRIC_NETLIST))

CHECKS_NAMES := scan_shift reset_xcheck flat_timing clock_tree shares metal_spacing top_ir

# The station's Liberty for check-model. The name is its own, since the
# station's makefile uses STATION_VIEWS for its placement abstract.
MODEL_STATION_VIEWS ?= build/rsf_station/views

.PHONY: checks check-model $(CHECKS_NAMES:%=check-%)

# The targets name no database as a prerequisite, so a check never starts
# the flow: a missing database fails the check.
check-scan_shift:
	$(TCLSH) checks/scan_shift.tcl -level $(LEVEL) -odb $(CHECKS_ODB) -station $(CHECKS_STATION_ODB) \
	  -threads $(CHECKS_THREADS) -out $(CHECKS_BUILD)/scan_shift/$(CHECKS_DESIGN)/$(STAGE)

check-reset_xcheck:
	$(TCLSH) checks/reset_xcheck.tcl -top $(CHECKS_DESIGN) -out $(CHECKS_BUILD)/reset_xcheck/$(CHECKS_DESIGN)

check-flat_timing:
	$(TCLSH) checks/flat_timing.tcl $(CHECKS_NETLIST_ARGS) $(CHECKS_PARASITIC_ARGS) \
	  -out $(CHECKS_BUILD)/flat_timing/$(STAGE)

check-clock_tree:
	$(TCLSH) checks/clock_tree.tcl $(CHECKS_NETLIST_ARGS) $(CHECKS_PARASITIC_ARGS) \
	  -threads $(CHECKS_THREADS) -out $(CHECKS_BUILD)/clock_tree/$(STAGE)

check-shares:
	$(TCLSH) checks/shares.tcl -level $(LEVEL) -odb $(CHECKS_ODB) -out $(CHECKS_BUILD)/shares/$(CHECKS_DESIGN)/$(STAGE)

# The whole GDS, where sign-off's drc reads windows of it
check-metal_spacing:
	$(PYTHON) checks/metal_spacing.py --gds build/$(CHECKS_DESIGN)/$(STAGE).gds --name $(CHECKS_DESIGN) \
	  --threads $(CHECKS_THREADS) --out $(CHECKS_BUILD)/metal_spacing/$(STAGE)

# Stands in for sign-off's drop at the top (signoff/pending). It reads the
# power of sign-off's runs of both levels, so it is not among the checks
# below, which run beside the top's sign-off.
SIGNOFF_BUILD ?= build/signoff
check-top_ir:
	$(TCLSH) checks/top_ir.tcl -odb $(CHECKS_FABRIC_ODB) -bumps build/rsf_fabric/reports/bumps.toml \
	  -power $(SIGNOFF_BUILD)/rsf_fabric/power/instances.tsv -station $(SIGNOFF_BUILD)/rsf_station/report.json \
	  -out $(CHECKS_BUILD)/top_ir/$(STAGE)

# Not in the checks below, as it takes three sta sessions a corner
check-model:
	$(TCLSH) checks/model_check.tcl $(CHECKS_NETLIST_ARGS) -station-spef $(STATION_SPEF) -fabric-spef $(FABRIC_SPEF) \
	  -station-views $(MODEL_STATION_VIEWS) -threads $(CHECKS_THREADS) -out $(CHECKS_BUILD)/model_check/$(STAGE)

# Every check runs even when one fails, and the figure lines are gathered at the end
CHECKS_RUNS := scan_shift:station scan_shift:fabric reset_xcheck:station reset_xcheck:fabric \
	flat_timing:fabric clock_tree:fabric shares:station shares:fabric metal_spacing:station metal_spacing:fabric

checks:
	@mkdir -p $(CHECKS_BUILD)
	@: > $(CHECKS_BUILD)/checks.log; \
	status=0; \
	for run in $(CHECKS_RUNS); do \
	  name=$${run%%:*}; level=$${run##*:}; \
	  echo "== check-$$name LEVEL=$$level STAGE=6_final" | tee -a $(CHECKS_BUILD)/checks.log; \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-$$name LEVEL=$$level STAGE=6_final STATION_STAGE=6_final NO_PARASITICS= 2>&1 \
	    | tee -a $(CHECKS_BUILD)/checks.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	echo "== figures, log in $(CHECKS_BUILD)/checks.log"; \
	grep '^CHECK \|^FIGURE ' $(CHECKS_BUILD)/checks.log; \
	exit $$status

# Each check on its own bad input from tests/cases, derived from the same
# databases and SPEFs as the checks above. The target passes only when every
# check fails on its input with the expected line.
BAD_INPUTS ?=
BAD_INPUTS_OUT ?= build/bad_inputs
.PHONY: check-bad-inputs
check-bad-inputs:
	bash tests/cases/run.sh --station-odb $(CHECKS_STATION_ODB) --fabric-odb $(CHECKS_FABRIC_ODB) \
	  --station-spef $(STATION_SPEF) --fabric-spef $(FABRIC_SPEF) --threads $(CHECKS_THREADS) \
	  --out $(BAD_INPUTS_OUT) $(BAD_INPUTS)
