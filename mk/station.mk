# rsf_station: synthesis to placement, the views for the top, and CI checks

include mk/common.mk

STATION := rsf_station
STATION_BUILD := build/$(STATION)
STATION_STAMPS := $(STATION_BUILD)/stamps
STATION_LOGS := $(STATION_BUILD)/logs
STATION_JSON := designs/$(STATION).json

# RTL and defines from the design file
design_field = $(shell $(PYTHON) -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; print(" ".join(f"{k}={v}" for k, v in value.items()) if isinstance(value, dict) else " ".join(value))' $(STATION_JSON) $(1) 2>/dev/null)
ifeq ($(origin STATION_RTL),undefined)
STATION_RTL := $(call design_field,files)
STATION_DEFINES := $(call design_field,defines)
STATION_INCLUDES := $(call design_field,inc)
endif

COMMON_TCL := $(sort $(wildcard flow/common/*.tcl))
STATION_SDC := constraints/$(STATION).func.sdc constraints/$(STATION).shift.sdc

# The final database comes from the ECO on the routed database (Vt swaps
# for setup, a reroute at the route's markers, the input port chains put
# back in order, flow/station/port_chains.tcl, and repeaters on the output
# port nets that miss, flow/station/port_repeaters.tcl); make STATION_ECO= takes
# detailed routing's database. make STATION_SLEW=1 takes the slew repair on
# the extracted wires (flow/station/slew.tcl) after the markers stage in
# place of the port stages; it is left out by default: its guard kept none
# of its five settings on station run 24's database
# (runs/rsf_station_slew_stage.rst).
STATION_ECO ?= 1
STATION_SLEW ?=
STATION_ROUTED := $(if $(STATION_ECO),$(if $(STATION_SLEW),6_slew.odb,6_spacing.odb),6_route.odb)

# Stage inputs
$(eval $(call content_stamp,$(STATION_STAMPS)/synth,$(STATION_RTL) flow/common/platform.tcl flow/station/synth.tcl,$(STATION_DEFINES) $(STATION_INCLUDES)))
$(eval $(call content_stamp,$(STATION_STAMPS)/floorplan,$(COMMON_TCL) flow/station/floorplan.tcl $(STATION_SDC)))
$(eval $(call content_stamp,$(STATION_STAMPS)/pdn,$(COMMON_TCL) flow/station/pdn.tcl))
$(eval $(call content_stamp,$(STATION_STAMPS)/place,$(COMMON_TCL) flow/station/padding.tcl flow/station/lane_inputs.tcl flow/station/place.tcl $(STATION_SDC)))
$(eval $(call content_stamp,$(STATION_STAMPS)/abstract,$(COMMON_TCL) flow/station/abstract.tcl $(STATION_SDC)))
$(eval $(call content_stamp,$(STATION_STAMPS)/cts,$(COMMON_TCL) flow/station/padding.tcl flow/station/cts.tcl $(STATION_SDC)))
$(eval $(call content_stamp,$(STATION_STAMPS)/global_route,$(COMMON_TCL) flow/station/padding.tcl flow/station/global_route.tcl $(STATION_SDC)))
# Detailed routing runs when nothing else of the build does (the top's route
# ends during the station's global route), so it takes 14 threads, pinned so
# that the route repeats exactly
STATION_ROUTE_THREADS := 14
$(eval $(call content_stamp,$(STATION_STAMPS)/route,$(COMMON_TCL) flow/antenna.tcl flow/station/route.tcl,threads=$(STATION_ROUTE_THREADS)))
# The ECO routes too, so its thread count is pinned as well
STATION_ECO_THREADS := 8
$(eval $(call content_stamp,$(STATION_STAMPS)/eco_extract,$(COMMON_TCL) flow/routed.tcl flow/station/eco_extract.tcl))
$(eval $(call content_stamp,$(STATION_STAMPS)/eco,$(COMMON_TCL) flow/routed.tcl flow/station/eco.tcl $(STATION_SDC),threads=$(STATION_ECO_THREADS)))
# The markers' reroute, pinned at 6 threads as well
STATION_MARKERS_THREADS := 6
$(eval $(call content_stamp,$(STATION_STAMPS)/markers,$(COMMON_TCL) flow/station/padding.tcl flow/routed.tcl flow/station/markers.tcl $(STATION_SDC),threads=$(STATION_MARKERS_THREADS)))
# The port chains' reroute, pinned at 6 threads as well
STATION_PORTS_THREADS := 6
$(eval $(call content_stamp,$(STATION_STAMPS)/ports_extract,$(COMMON_TCL) flow/routed.tcl flow/station/port_chains_extract.tcl))
$(eval $(call content_stamp,$(STATION_STAMPS)/ports,$(COMMON_TCL) flow/station/padding.tcl flow/routed.tcl flow/station/port_chains.tcl $(STATION_SDC),threads=$(STATION_PORTS_THREADS)))
$(eval $(call content_stamp,$(STATION_STAMPS)/repeaters,$(COMMON_TCL) flow/station/padding.tcl flow/routed.tcl flow/station/port_repeaters.tcl $(STATION_SDC),threads=$(STATION_PORTS_THREADS)))
# The spacing stage's reroute, pinned at 4 threads; it runs the metal
# spacing check on its input and its result
STATION_SPACING_THREADS := 4
$(eval $(call content_stamp,$(STATION_STAMPS)/spacing_extract,$(COMMON_TCL) flow/routed.tcl flow/station/spacing_extract.tcl))
$(eval $(call content_stamp,$(STATION_STAMPS)/spacing,$(COMMON_TCL) flow/routed.tcl flow/station/spacing.tcl checks/metal_spacing.py $(STATION_SDC),threads=$(STATION_SPACING_THREADS)))
# The slew repair routes too, pinned at 8 threads
STATION_SLEW_THREADS := 8
$(eval $(call content_stamp,$(STATION_STAMPS)/slew_extract,$(COMMON_TCL) flow/routed.tcl flow/station/slew_extract.tcl))
$(eval $(call content_stamp,$(STATION_STAMPS)/slew,$(COMMON_TCL) flow/station/padding.tcl flow/routed.tcl flow/station/slew.tcl $(STATION_SDC),threads=$(STATION_SLEW_THREADS)))
$(eval $(call content_stamp,$(STATION_STAMPS)/finish,$(COMMON_TCL) flow/station/finish.tcl,$(STATION_ROUTED)))
$(eval $(call content_stamp,$(STATION_STAMPS)/views,$(COMMON_TCL) flow/station/views.tcl $(STATION_SDC)))

# Stages
$(STATION_BUILD)/1_synth.v: $(STATION_STAMPS)/synth
	$(if $(STATION_RTL),,$(error $(STATION_JSON) lists no RTL files))
	$(call logged,$(STATION_LOGS)/1_synth.log,SYNTH_RTL="$(STATION_RTL)" SYNTH_DEFINES="$(STATION_DEFINES)" SYNTH_INCLUDES="$(STATION_INCLUDES)" $(YOSYS) -c flow/station/synth.tcl)
	@grep -A 40 '=== design hierarchy ===' $(STATION_BUILD)/reports/synth_stat.txt | grep -E '^ +[0-9]+ +[0-9.E+]+ +[a-z]' || grep -E '^ +[0-9]+ +[0-9.E+]+ cells$$' $(STATION_BUILD)/reports/synth_stat.txt

$(STATION_BUILD)/2_floorplan.odb: $(STATION_BUILD)/1_synth.v $(STATION_STAMPS)/floorplan
	$(call logged,$(STATION_LOGS)/2_floorplan.log,$(OPENROAD) -no_init -exit flow/station/floorplan.tcl)
	@grep -h '^floorplan:\|^macros:\|^check_setup:' $(STATION_LOGS)/2_floorplan.log

$(STATION_BUILD)/3_pdn.odb: $(STATION_BUILD)/2_floorplan.odb $(STATION_STAMPS)/pdn
	$(call logged,$(STATION_LOGS)/3_pdn.log,$(OPENROAD) -no_init -exit flow/station/pdn.tcl)
	@grep -h '^supplies:' $(STATION_LOGS)/3_pdn.log

$(STATION_BUILD)/4_place.odb: $(STATION_BUILD)/3_pdn.odb $(STATION_STAMPS)/place
	$(call logged,$(STATION_LOGS)/4_place.log,$(OPENROAD) -no_init -exit flow/station/place.tcl)
	@grep -h '^scan \|^vt: \|^cells \|^timing \|^supplies:\|^macros:\|^check_setup:' $(STATION_LOGS)/4_place.log

$(STATION_BUILD)/5_cts.odb: $(STATION_BUILD)/4_place.odb $(STATION_STAMPS)/cts
	$(call logged,$(STATION_LOGS)/5_cts.log,$(OPENROAD) -no_init -exit flow/station/cts.tcl)
	@grep -h "^clock \|^hung clock\|^late clock\|^port registers\|^hold buffers\|^vt: \|^cells \|^timing " $(STATION_LOGS)/5_cts.log

$(STATION_BUILD)/6_1_global_route.odb: $(STATION_BUILD)/5_cts.odb $(STATION_STAMPS)/global_route
	$(call logged,$(STATION_LOGS)/6_1_global_route.log,$(OPENROAD) -no_init -exit flow/station/global_route.tcl)
	@grep -h 'Total overflow\|^vt: \|^cells \|^timing ' $(STATION_LOGS)/6_1_global_route.log

$(STATION_BUILD)/6_route.odb: $(STATION_BUILD)/6_1_global_route.odb $(STATION_STAMPS)/route
	$(call logged,$(STATION_LOGS)/6_2_route.log,THREADS=$(STATION_ROUTE_THREADS) $(OPENROAD) -no_init -exit flow/station/route.tcl)
	@grep -h '^route: ' $(STATION_LOGS)/6_2_route.log

# Extraction in a session of its own, which writes no database
$(STATION_BUILD)/reports/eco_before.spef: $(STATION_BUILD)/6_route.odb $(STATION_STAMPS)/eco_extract
	$(call logged,$(STATION_LOGS)/6_3_eco_extract.log,$(OPENROAD) -no_init -exit flow/station/eco_extract.tcl)

$(STATION_BUILD)/6_eco.odb: $(STATION_BUILD)/6_route.odb $(STATION_BUILD)/reports/eco_before.spef $(STATION_STAMPS)/eco
	$(call logged,$(STATION_LOGS)/6_3_eco.log,THREADS=$(STATION_ECO_THREADS) $(OPENROAD) -no_init -exit flow/station/eco.tcl)
	@grep -h '^eco\|^vt: \|^cells \|^timing ' $(STATION_LOGS)/6_3_eco.log

# A stage that keeps its input writes a copy of it, whose date Tcl's file
# copy keeps only to the second, so that the copy could read as older than
# its input and be made again: each such target is touched once written
$(STATION_BUILD)/6_markers.odb: $(STATION_BUILD)/6_eco.odb $(STATION_STAMPS)/markers
	$(call logged,$(STATION_LOGS)/6_3_markers.log,THREADS=$(STATION_MARKERS_THREADS) $(OPENROAD) -no_init -exit flow/station/markers.tcl)
	@grep -h '^markers' $(STATION_LOGS)/6_3_markers.log
	@touch $@

$(STATION_BUILD)/reports/ports_before.spef: $(STATION_BUILD)/6_markers.odb $(STATION_STAMPS)/ports_extract
	$(call logged,$(STATION_LOGS)/6_3_ports_extract.log,$(OPENROAD) -no_init -exit flow/station/port_chains_extract.tcl)

$(STATION_BUILD)/6_ports.odb: $(STATION_BUILD)/6_markers.odb $(STATION_BUILD)/reports/ports_before.spef $(STATION_STAMPS)/ports
	$(call logged,$(STATION_LOGS)/6_3_ports.log,THREADS=$(STATION_PORTS_THREADS) $(OPENROAD) -no_init -exit flow/station/port_chains.tcl)
	@grep -h '^ports' $(STATION_LOGS)/6_3_ports.log
	@touch $@

# The port chain stage leaves the extraction of its database for this one
$(STATION_BUILD)/6_repeaters.odb: $(STATION_BUILD)/6_ports.odb $(STATION_STAMPS)/repeaters
	$(call logged,$(STATION_LOGS)/6_3_repeaters.log,THREADS=$(STATION_PORTS_THREADS) $(OPENROAD) -no_init -exit flow/station/port_repeaters.tcl)
	@grep -h '^repeaters' $(STATION_LOGS)/6_3_repeaters.log
	@touch $@

$(STATION_BUILD)/reports/spacing_before.spef: $(STATION_BUILD)/6_repeaters.odb $(STATION_STAMPS)/spacing_extract
	$(call logged,$(STATION_LOGS)/6_3_spacing_extract.log,$(OPENROAD) -no_init -exit flow/station/spacing_extract.tcl)

$(STATION_BUILD)/6_spacing.odb: $(STATION_BUILD)/6_repeaters.odb $(STATION_BUILD)/reports/spacing_before.spef $(STATION_STAMPS)/spacing
	$(call logged,$(STATION_LOGS)/6_3_spacing.log,THREADS=$(STATION_SPACING_THREADS) $(OPENROAD) -no_init -exit flow/station/spacing.tcl)
	@grep -h '^spacing' $(STATION_LOGS)/6_3_spacing.log
	@touch $@

$(STATION_BUILD)/reports/slew_before.spef: $(STATION_BUILD)/6_markers.odb $(STATION_STAMPS)/slew_extract
	$(call logged,$(STATION_LOGS)/6_3_slew_extract.log,$(OPENROAD) -no_init -exit flow/station/slew_extract.tcl)

$(STATION_BUILD)/6_slew.odb: $(STATION_BUILD)/6_markers.odb $(STATION_BUILD)/reports/slew_before.spef $(STATION_STAMPS)/slew
	$(call logged,$(STATION_LOGS)/6_3_slew.log,THREADS=$(STATION_SLEW_THREADS) $(OPENROAD) -no_init -exit flow/station/slew.tcl)
	@grep -h '^slew\|^vt: \|^cells \|^eco ' $(STATION_LOGS)/6_3_slew.log

$(STATION_BUILD)/6_final.odb: $(STATION_BUILD)/$(STATION_ROUTED) $(STATION_STAMPS)/finish
	$(call logged,$(STATION_LOGS)/6_4_finish.log,ROUTED_DB=$(STATION_ROUTED) $(OPENROAD) -no_init -exit flow/station/finish.tcl)
	@grep -a -h '^cells \|^names: \|^gds: \|ERROR' $(STATION_LOGS)/6_4_finish.log

$(STATION_BUILD)/6_final.gds: $(STATION_BUILD)/6_final.odb

# Hand-off views, one session a corner
STATION_FINAL_VIEWS := $(foreach corner,ss tt ff,$(STATION_BUILD)/views/$(STATION)_$(corner).lib)

$(STATION_BUILD)/views/$(STATION)_%.lib: $(STATION_BUILD)/6_final.odb $(STATION_STAMPS)/views
	$(call logged,$(STATION_LOGS)/7_views_$*.log,CORNER=$* $(OPENROAD) -no_init -exit flow/station/views.tcl)
	@grep -h '^views ' $(STATION_LOGS)/7_views_$*.log

$(STATION_BUILD)/views/$(STATION).lef: $(STATION_BUILD)/views/$(STATION)_ss.lib

STATION_VIEWS := $(STATION_BUILD)/abstract/$(STATION).lef $(STATION_BUILD)/abstract/$(STATION)_ss.lib $(STATION_BUILD)/abstract/$(STATION)_ff.lib

# One session a corner; the slow one also writes the LEF
$(STATION_BUILD)/abstract/$(STATION)_ss.lib: $(STATION_BUILD)/4_place.odb $(STATION_STAMPS)/abstract
	$(call logged,$(STATION_LOGS)/5_abstract_ss.log,CORNER=ss $(OPENROAD) -no_init -exit flow/station/abstract.tcl)

$(STATION_BUILD)/abstract/$(STATION).lef: $(STATION_BUILD)/abstract/$(STATION)_ss.lib

$(STATION_BUILD)/abstract/$(STATION)_ff.lib: $(STATION_BUILD)/4_place.odb $(STATION_STAMPS)/abstract
	$(call logged,$(STATION_LOGS)/5_abstract_ff.log,CORNER=ff $(OPENROAD) -no_init -exit flow/station/abstract.tcl)

# Targets
.PHONY: $(STATION) $(STATION)-synth $(STATION)-floorplan $(STATION)-pdn $(STATION)-place \
	$(STATION)-abstract $(STATION)-early $(STATION)-check $(STATION)-picture \
	$(STATION)-cts $(STATION)-global-route $(STATION)-route $(STATION)-eco $(STATION)-final \
	$(STATION)-views $(STATION)-signoff $(STATION)-routed-picture

$(STATION): $(STATION)-abstract
$(STATION)-synth: $(STATION_BUILD)/1_synth.v
$(STATION)-floorplan: $(STATION_BUILD)/2_floorplan.odb
$(STATION)-pdn: $(STATION_BUILD)/3_pdn.odb
$(STATION)-place: $(STATION_BUILD)/4_place.odb
$(STATION)-abstract: $(STATION_VIEWS)
$(STATION)-cts: $(STATION_BUILD)/5_cts.odb
$(STATION)-global-route: $(STATION_BUILD)/6_1_global_route.odb
$(STATION)-route: $(STATION_BUILD)/6_route.odb
$(STATION)-eco: $(STATION_BUILD)/6_eco.odb
$(STATION)-final: $(STATION_BUILD)/6_final.odb
$(STATION)-views: $(STATION_FINAL_VIEWS) $(STATION_BUILD)/views/$(STATION).lef

$(STATION)-signoff: $(STATION_BUILD)/6_final.odb
	$(SIGNOFF) run signoff/$(STATION).toml -j $(THREADS) --out build/signoff/$(STATION) $(SIGNOFF_ARGS)

$(STATION)-early: $(STATION_BUILD)/4_place.odb
	$(SIGNOFF) run signoff/$(STATION).toml --early $(STATION_BUILD)/4_place.odb

CHECK_ODB ?= $(STATION_BUILD)/4_place.odb
$(STATION)-check: $(STATION_BUILD)/4_place.odb
	CHECK_ODB=$(CHECK_ODB) $(OPENROAD) -no_init -exit flow/check_floorplan.tcl

# save_image renders off screen, without the GUI
$(STATION)-picture: $(STATION_BUILD)/4_place.odb
	$(call logged,$(STATION_LOGS)/picture.log,QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/station/picture.tcl)
	cp $(STATION_BUILD)/reports/placed.png runs/$(STATION)_placed.png

$(STATION)-routed-picture: $(STATION_BUILD)/6_final.odb
	$(call logged,$(STATION_LOGS)/routed_picture.log,QT_QPA_PLATFORM=offscreen STAGE_DB=6_final.odb PICTURE=routed.png $(OPENROAD) -no_init -exit flow/station/picture.tcl)
	cp $(STATION_BUILD)/reports/routed.png runs/$(STATION)_routed.png
