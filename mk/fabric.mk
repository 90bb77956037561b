# rsf_fabric: synthesis to GDS and hand-off views over the station's views, and CI checks

include mk/common.mk

FABRIC := rsf_fabric
FABRIC_BUILD := build/$(FABRIC)
FABRIC_STAMPS := $(FABRIC_BUILD)/stamps
FABRIC_LOGS := $(FABRIC_BUILD)/logs
FABRIC_JSON := design.json

# RTL and defines from the design file; the station's own RTL stays a black box
fabric_field = $(shell $(PYTHON) -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; print(" ".join(f"{k}={v}" for k, v in value.items()) if isinstance(value, dict) else " ".join(value))' $(FABRIC_JSON) $(1) 2>/dev/null)
FABRIC_RTL ?= $(call fabric_field,files)
FABRIC_DEFINES ?= $(call fabric_field,defines)

FABRIC_TCL := $(sort $(wildcard flow/common/*.tcl)) flow/fabric/views.tcl
FABRIC_SDC := constraints/$(FABRIC).func.sdc constraints/$(FABRIC).shift.sdc

# The station's views live under build/, where dates hold, so stages depend on them directly.
# The top is built on views written from the station's clock-tree database, so that it can
# start while the station routes and so that a rebuild takes the same inputs whatever the
# station has reached. The placed abstract has an unbuffered clock pin (1.19 pF) and no
# internal latency. The top's hand-off views and sign-off take the routed station's views.
FABRIC_STATION_DIR := build/rsf_fabric/station_cts
FABRIC_STATION_VIEWS := $(FABRIC_STATION_DIR)/rsf_station.lef \
	$(FABRIC_STATION_DIR)/rsf_station_ss.lib $(FABRIC_STATION_DIR)/rsf_station_ff.lib
FABRIC_STATION_GDS := build/rsf_station/6_final.gds
export FABRIC_STATION_DIR

# The final database comes from the ECO, which repairs slew, capacitance, setup and hold
# on the extracted routes against the routed station's views, its fanout round and its
# hold window round; on fabric run 9 the ECO routed its edits clean in 22 minutes. make
# FABRIC_ECO= takes detailed routing's database.
FABRIC_ECO ?= 1
FABRIC_ROUTED := $(if $(FABRIC_ECO),6_eco_hold.odb,6_route.odb)

# Stand-in station views, one session a corner
# The station's database is hashed rather than named as a prerequisite, so that the top
# never starts the station's flow.
$(eval $(call content_stamp,$(FABRIC_STAMPS)/station_cts,$(FABRIC_TCL) flow/fabric/station_stand_in.tcl constraints/rsf_station.func.sdc build/rsf_station/5_cts.odb))

build/rsf_fabric/station_cts/rsf_station_%.lib: $(FABRIC_STAMPS)/station_cts
	$(call logged,$(FABRIC_LOGS)/station_cts_$*.log,CORNER=$* $(OPENROAD) -no_init -exit flow/fabric/station_stand_in.tcl)

build/rsf_fabric/station_cts/rsf_station.lef: build/rsf_fabric/station_cts/rsf_station_ss.lib

# Stage inputs
$(eval $(call content_stamp,$(FABRIC_STAMPS)/synth,$(FABRIC_RTL) flow/common/platform.tcl flow/fabric/synth.tcl,$(FABRIC_DEFINES)))
$(eval $(call content_stamp,$(FABRIC_STAMPS)/floorplan,$(FABRIC_TCL) flow/fabric/floorplan.tcl $(FABRIC_SDC)))
$(eval $(call content_stamp,$(FABRIC_STAMPS)/pdn,$(FABRIC_TCL) flow/fabric/pdn.tcl))
$(eval $(call content_stamp,$(FABRIC_STAMPS)/place,$(FABRIC_TCL) flow/fabric/select_trees.tcl flow/fabric/place.tcl $(FABRIC_SDC)))
$(eval $(call content_stamp,$(FABRIC_STAMPS)/tree,$(FABRIC_TCL) flow/fabric/cts.tcl $(FABRIC_SDC)))
$(eval $(call content_stamp,$(FABRIC_STAMPS)/cts,$(FABRIC_TCL) flow/fabric/select_trees.tcl flow/fabric/cts_repair.tcl flow/fabric/timing.tcl $(FABRIC_SDC)))
$(eval $(call content_stamp,$(FABRIC_STAMPS)/global_route,$(FABRIC_TCL) flow/fabric/select_trees.tcl flow/fabric/global_route.tcl flow/fabric/hold_cells.tcl flow/fabric/timing.tcl $(FABRIC_SDC)))
# Detailed routing runs beside the station's, so its thread count is pinned
# at what the machine has left, and the route repeats exactly
FABRIC_ROUTE_THREADS := 6
$(eval $(call content_stamp,$(FABRIC_STAMPS)/route,$(FABRIC_TCL) flow/antenna.tcl flow/fabric/route.tcl,threads=$(FABRIC_ROUTE_THREADS)))
# The ECO routes too, so its thread count is pinned
FABRIC_ECO_THREADS := 8
$(eval $(call content_stamp,$(FABRIC_STAMPS)/eco_extract,$(FABRIC_TCL) flow/routed.tcl flow/fabric/eco_extract.tcl))
$(eval $(call content_stamp,$(FABRIC_STAMPS)/eco,$(FABRIC_TCL) flow/fabric/select_trees.tcl flow/routed.tcl flow/fabric/hold_cells.tcl flow/fabric/eco.tcl flow/fabric/timing.tcl $(FABRIC_SDC),threads=$(FABRIC_ECO_THREADS)))
$(eval $(call content_stamp,$(FABRIC_STAMPS)/eco_fanout,$(FABRIC_TCL) flow/fabric/select_trees.tcl flow/routed.tcl flow/fabric/hold_cells.tcl flow/fabric/eco_fanout.tcl flow/fabric/timing.tcl $(FABRIC_SDC),threads=$(FABRIC_ECO_THREADS)))
$(eval $(call content_stamp,$(FABRIC_STAMPS)/eco_hold,$(FABRIC_TCL) flow/routed.tcl flow/fabric/eco_hold.tcl flow/fabric/timing.tcl $(FABRIC_SDC),threads=$(FABRIC_ECO_THREADS)))
$(eval $(call content_stamp,$(FABRIC_STAMPS)/finish,$(FABRIC_TCL) flow/fabric/finish.tcl,$(FABRIC_ROUTED)))
$(eval $(call content_stamp,$(FABRIC_STAMPS)/views,$(FABRIC_TCL) flow/fabric/write_views.tcl $(FABRIC_SDC)))

# Stages
$(FABRIC_BUILD)/1_synth.v: $(FABRIC_STAMPS)/synth build/rsf_station/abstract/rsf_station_ss.lib
	$(if $(FABRIC_RTL),,$(error $(FABRIC_JSON) lists no RTL files))
	$(call logged,$(FABRIC_LOGS)/1_synth.log,SYNTH_RTL="$(FABRIC_RTL)" SYNTH_DEFINES="$(FABRIC_DEFINES)" $(YOSYS) -c flow/fabric/synth.tcl)
	@grep -E '^ +[0-9]+ +[0-9.E+]+ cells$$' $(FABRIC_BUILD)/reports/synth_stat.txt

$(FABRIC_BUILD)/2_floorplan.odb: $(FABRIC_BUILD)/1_synth.v $(FABRIC_STAMPS)/floorplan $(FABRIC_STATION_VIEWS)
	$(call logged,$(FABRIC_LOGS)/2_floorplan.log,$(OPENROAD) -no_init -exit flow/fabric/floorplan.tcl)
	@grep -h '^sdc:\|^check_setup:\|^floorplan:\|^macros:' $(FABRIC_LOGS)/2_floorplan.log

$(FABRIC_BUILD)/3_pdn.odb: $(FABRIC_BUILD)/2_floorplan.odb $(FABRIC_STAMPS)/pdn
	$(call logged,$(FABRIC_LOGS)/3_pdn.log,$(OPENROAD) -no_init -exit flow/fabric/pdn.tcl)
	@grep -h '^supplies:\|^bumps:' $(FABRIC_LOGS)/3_pdn.log

$(FABRIC_BUILD)/4_place.odb: $(FABRIC_BUILD)/3_pdn.odb $(FABRIC_STAMPS)/place $(FABRIC_STATION_VIEWS)
	$(call logged,$(FABRIC_LOGS)/4_place.log,$(OPENROAD) -no_init -exit flow/fabric/place.tcl)
	@grep -h '^reset register:\|^scan \|^vt: \|^cells \|^timing \|^supplies:\|^macros:\|^check_setup:' $(FABRIC_LOGS)/4_place.log

$(FABRIC_BUILD)/5_1_tree.odb: $(FABRIC_BUILD)/4_place.odb $(FABRIC_STAMPS)/tree $(FABRIC_STATION_VIEWS)
	$(call logged,$(FABRIC_LOGS)/5_1_tree.log,$(OPENROAD) -no_init -exit flow/fabric/cts.tcl)
	@grep -h '^H-tree: \|^calibration \|^register tree \|^hung clock\|^station latency\|^clock ' $(FABRIC_LOGS)/5_1_tree.log

$(FABRIC_BUILD)/5_cts.odb: $(FABRIC_BUILD)/5_1_tree.odb $(FABRIC_STAMPS)/cts
	$(call logged,$(FABRIC_LOGS)/5_2_repair.log,$(OPENROAD) -no_init -exit flow/fabric/cts_repair.tcl)
	@grep -h '^hold buffers\|^vt: \|^cells \|^timing ' $(FABRIC_LOGS)/5_2_repair.log

$(FABRIC_BUILD)/6_1_global_route.odb: $(FABRIC_BUILD)/5_cts.odb $(FABRIC_STAMPS)/global_route
	$(call logged,$(FABRIC_LOGS)/6_1_global_route.log,$(OPENROAD) -no_init -exit flow/fabric/global_route.tcl)
	@grep -h 'Total overflow\|^H-tree guides\|^hold buffers\|^vt: \|^cells \|^timing ' $(FABRIC_LOGS)/6_1_global_route.log

$(FABRIC_BUILD)/6_route.odb: $(FABRIC_BUILD)/6_1_global_route.odb $(FABRIC_STAMPS)/route
	$(call logged,$(FABRIC_LOGS)/6_2_route.log,THREADS=$(FABRIC_ROUTE_THREADS) $(OPENROAD) -no_init -exit flow/fabric/route.tcl)
	@grep -h 'Number of violations' $(FABRIC_LOGS)/6_2_route.log | tail -n 1

# Extraction in a session of its own, which writes no database
$(FABRIC_BUILD)/reports/eco_before.spef: $(FABRIC_BUILD)/6_route.odb $(FABRIC_STAMPS)/eco_extract
	$(call logged,$(FABRIC_LOGS)/6_3_eco_extract.log,$(OPENROAD) -no_init -exit flow/fabric/eco_extract.tcl)

$(FABRIC_BUILD)/6_eco.odb: $(FABRIC_BUILD)/6_route.odb $(FABRIC_BUILD)/reports/eco_before.spef $(FABRIC_STAMPS)/eco build/rsf_station/views/rsf_station_ss.lib build/rsf_station/views/rsf_station_ff.lib
	$(call logged,$(FABRIC_LOGS)/6_3_eco.log,THREADS=$(FABRIC_ECO_THREADS) FABRIC_STATION_DIR=build/rsf_station/views $(OPENROAD) -no_init -exit flow/fabric/eco.tcl)
	@grep -h '^timing eco\|^eco\|^vt: \|^cells ' $(FABRIC_LOGS)/6_3_eco.log

# A round with every other net's fanout limited to 20 loads and a later clock for the select
# endpoints that lack slack, on the ECO's extraction
$(FABRIC_BUILD)/6_eco_fanout.odb: $(FABRIC_BUILD)/6_eco.odb $(FABRIC_STAMPS)/eco_fanout build/rsf_station/views/rsf_station_ss.lib build/rsf_station/views/rsf_station_ff.lib
	$(call logged,$(FABRIC_LOGS)/6_3_eco_fanout.log,THREADS=$(FABRIC_ECO_THREADS) FABRIC_STATION_DIR=build/rsf_station/views $(OPENROAD) -no_init -exit flow/fabric/eco_fanout.tcl)
	@grep -h '^timing eco\|^eco\|^vt: \|^cells ' $(FABRIC_LOGS)/6_3_eco_fanout.log

# A delay cell for each register input inside the hold margin with setup slack to spare,
# on the fanout round's extraction
$(FABRIC_BUILD)/6_eco_hold.odb: $(FABRIC_BUILD)/6_eco_fanout.odb $(FABRIC_STAMPS)/eco_hold build/rsf_station/views/rsf_station_ss.lib build/rsf_station/views/rsf_station_ff.lib
	$(call logged,$(FABRIC_LOGS)/6_3_eco_hold.log,THREADS=$(FABRIC_ECO_THREADS) FABRIC_STATION_DIR=build/rsf_station/views $(OPENROAD) -no_init -exit flow/fabric/eco_hold.tcl)
	@grep -h '^timing eco\|^hold window: [0-9]\|^eco\|^vt: \|^cells ' $(FABRIC_LOGS)/6_3_eco_hold.log

# The stations' GDS is merged into the top's
$(FABRIC_BUILD)/6_final.odb: $(FABRIC_BUILD)/$(FABRIC_ROUTED) $(FABRIC_STAMPS)/finish $(FABRIC_STATION_GDS)
	$(call logged,$(FABRIC_LOGS)/6_4_finish.log,ROUTED_DB=$(FABRIC_ROUTED) $(OPENROAD) -no_init -exit flow/fabric/finish.tcl)
	@grep -a -h '^cells \|^names: \|^gds: \|ERROR' $(FABRIC_LOGS)/6_4_finish.log

$(FABRIC_BUILD)/6_final.gds: $(FABRIC_BUILD)/6_final.odb

# Hand-off views, one session a corner
FABRIC_FINAL_VIEWS := $(foreach corner,ss tt ff,$(FABRIC_BUILD)/views/$(FABRIC)_$(corner).spef)

$(FABRIC_BUILD)/views/$(FABRIC)_%.spef: $(FABRIC_BUILD)/6_final.odb $(FABRIC_STAMPS)/views build/rsf_station/views/rsf_station_%.lib
	$(call logged,$(FABRIC_LOGS)/7_views_$*.log,CORNER=$* FABRIC_STATION_DIR=build/rsf_station/views $(OPENROAD) -no_init -exit flow/fabric/write_views.tcl)
	@grep -h '^views ' $(FABRIC_LOGS)/7_views_$*.log

# Targets
.PHONY: $(FABRIC)-synth $(FABRIC)-floorplan $(FABRIC)-pdn $(FABRIC)-place \
	$(FABRIC)-tree $(FABRIC)-cts $(FABRIC)-global-route $(FABRIC)-route $(FABRIC)-eco $(FABRIC)-eco-fanout $(FABRIC)-eco-hold $(FABRIC)-final $(FABRIC)-views \
	$(FABRIC)-signoff $(FABRIC)-early $(FABRIC)-early-synth $(FABRIC)-check $(FABRIC)-picture $(FABRIC)-routed-picture

$(FABRIC)-synth: $(FABRIC_BUILD)/1_synth.v
$(FABRIC)-floorplan: $(FABRIC_BUILD)/2_floorplan.odb
$(FABRIC)-pdn: $(FABRIC_BUILD)/3_pdn.odb
$(FABRIC)-place: $(FABRIC_BUILD)/4_place.odb
$(FABRIC)-tree: $(FABRIC_BUILD)/5_1_tree.odb
$(FABRIC)-cts: $(FABRIC_BUILD)/5_cts.odb
$(FABRIC)-global-route: $(FABRIC_BUILD)/6_1_global_route.odb
$(FABRIC)-route: $(FABRIC_BUILD)/6_route.odb
$(FABRIC)-eco: $(FABRIC_BUILD)/6_eco.odb
$(FABRIC)-eco-fanout: $(FABRIC_BUILD)/6_eco_fanout.odb
$(FABRIC)-eco-hold: $(FABRIC_BUILD)/6_eco_hold.odb
$(FABRIC)-final: $(FABRIC_BUILD)/6_final.odb
$(FABRIC)-views: $(FABRIC_FINAL_VIEWS)

# The top is judged after the stations' own whole run
$(FABRIC)-signoff: $(FABRIC_BUILD)/6_final.odb $(FABRIC_FINAL_VIEWS)
	$(SIGNOFF) run signoff/$(FABRIC).toml -j $(THREADS) --out build/signoff/$(FABRIC) $(SIGNOFF_ARGS)

# On the placed database, so that taps and the stitched chains are judged too
$(FABRIC)-early: $(FABRIC_BUILD)/4_place.odb
	$(SIGNOFF) run signoff/$(FABRIC).toml --early $(FABRIC_BUILD)/4_place.odb

$(FABRIC)-early-synth: $(FABRIC_BUILD)/1_synth.v
	$(SIGNOFF) run signoff/$(FABRIC).toml --early $(FABRIC_BUILD)/1_synth.v

FABRIC_CHECK_ODB ?= $(FABRIC_BUILD)/4_place.odb
$(FABRIC)-check: $(FABRIC_BUILD)/4_place.odb
	CHECK_ODB=$(FABRIC_CHECK_ODB) $(OPENROAD) -no_init -exit flow/fabric/check_floorplan.tcl

$(FABRIC)-picture: $(FABRIC_BUILD)/4_place.odb
	$(call logged,$(FABRIC_LOGS)/picture.log,QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/fabric/picture.tcl)

$(FABRIC)-routed-picture: $(FABRIC_BUILD)/6_final.odb
	$(call logged,$(FABRIC_LOGS)/routed_picture.log,QT_QPA_PLATFORM=offscreen STAGE_DB=6_final.odb PICTURE=routed.png $(OPENROAD) -no_init -exit flow/fabric/picture.tcl)
	cp $(FABRIC_BUILD)/reports/routed.png runs/$(FABRIC)_routed.png

# The station's IR feed points: every M5-M6 via that the top's grid lands on
# the first north station, written into the station's sign-off settings
.PHONY: station-feeds
station-feeds: $(FABRIC_BUILD)/3_pdn.odb
	FEEDS_TOML=signoff/rsf_station.feeds.toml $(OPENROAD) -no_init -exit flow/fabric/station_feeds.tcl
