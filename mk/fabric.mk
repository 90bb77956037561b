# rsf_fabric: synthesis to placement over the station abstracts, and CI checks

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

# The station's views live under build/, where dates hold, so stages depend on them directly
FABRIC_STATION_VIEWS := build/rsf_station/abstract/rsf_station.lef \
	build/rsf_station/abstract/rsf_station_ss.lib build/rsf_station/abstract/rsf_station_ff.lib

# Stage inputs
$(eval $(call content_stamp,$(FABRIC_STAMPS)/synth,$(FABRIC_RTL) flow/common/platform.tcl flow/fabric/synth.tcl,$(FABRIC_DEFINES)))
$(eval $(call content_stamp,$(FABRIC_STAMPS)/floorplan,$(FABRIC_TCL) flow/fabric/floorplan.tcl $(FABRIC_SDC)))
$(eval $(call content_stamp,$(FABRIC_STAMPS)/pdn,$(FABRIC_TCL) flow/fabric/pdn.tcl))
$(eval $(call content_stamp,$(FABRIC_STAMPS)/place,$(FABRIC_TCL) flow/fabric/place.tcl $(FABRIC_SDC)))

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

# Targets
.PHONY: $(FABRIC)-synth $(FABRIC)-floorplan $(FABRIC)-pdn $(FABRIC)-place \
	$(FABRIC)-early $(FABRIC)-check $(FABRIC)-picture

$(FABRIC)-synth: $(FABRIC_BUILD)/1_synth.v
$(FABRIC)-floorplan: $(FABRIC_BUILD)/2_floorplan.odb
$(FABRIC)-pdn: $(FABRIC_BUILD)/3_pdn.odb
$(FABRIC)-place: $(FABRIC_BUILD)/4_place.odb

# On the placed database, so that taps and the stitched chains are judged too
$(FABRIC)-early: $(FABRIC_BUILD)/4_place.odb
	$(SIGNOFF) run signoff/$(FABRIC).toml --early $(FABRIC_BUILD)/4_place.odb

FABRIC_CHECK_ODB ?= $(FABRIC_BUILD)/4_place.odb
$(FABRIC)-check: $(FABRIC_BUILD)/4_place.odb
	CHECK_ODB=$(FABRIC_CHECK_ODB) $(OPENROAD) -no_init -exit flow/fabric/check_floorplan.tcl

$(FABRIC)-picture: $(FABRIC_BUILD)/4_place.odb
	$(call logged,$(FABRIC_LOGS)/picture.log,QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/fabric/picture.tcl)
