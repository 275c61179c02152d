# Slice flow, synthesis to GDS

SLICE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SLICE_BUILD ?= $(SLICE_ROOT)/build/epd_slice
SLICE_SCRIPTS := $(SLICE_ROOT)/flow/scripts
# The placer and router repeat exactly only at a fixed thread count, and the
# stage stamps hold the command line, so the count is pinned here.
SLICE_THREADS ?= 6

# Take the RTL list from the slice's design description
SLICE_RTL ?= $(addprefix $(SLICE_ROOT)/, $(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(SLICE_ROOT)/designs/epd_slice.json))

export SLICE_ROOT SLICE_BUILD SLICE_RTL
export NUM_CORES := $(SLICE_THREADS)
export SLICE_LIBS = $(SLICE_BUILD)/synth.libs
export SLICE_SDC = $(SLICE_ROOT)/flow/sdc/epd_slice_func.sdc
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

STAGE = $(SLICE_SCRIPTS)/stage.sh
OPENROAD = openroad -no_init -no_splash -exit -threads $(SLICE_THREADS)
LOAD = $(SLICE_SCRIPTS)/load.tcl $(SLICE_SDC) $(SLICE_LIBS)

PICTURE_DIR ?= $(SLICE_BUILD)/pictures

.PHONY: slice synth floorplan scan pdn place repair cts route gds slice-pictures route-picture

slice: gds

synth:
	@$(STAGE) synth "$(SLICE_RTL) $(SLICE_ROOT)/flow/epd_slice/config.mk $(SLICE_ROOT)/flow/epd_slice/canonicalize.tcl $(SLICE_SCRIPTS)/synth.sh" \
	  $(SLICE_SCRIPTS)/synth.sh

floorplan: synth
	@$(STAGE) floorplan "$(SLICE_BUILD)/synth.stamp $(LOAD) $(SLICE_SCRIPTS)/floorplan.tcl $(SLICE_SCRIPTS)/macros.tcl $(SLICE_SCRIPTS)/pins.tcl" \
	  $(OPENROAD) $(SLICE_SCRIPTS)/floorplan.tcl

scan: floorplan
	@$(STAGE) scan "$(SLICE_BUILD)/floorplan.stamp $(LOAD) $(SLICE_SCRIPTS)/scan.tcl" \
	  $(OPENROAD) $(SLICE_SCRIPTS)/scan.tcl

pdn: scan
	@$(STAGE) pdn "$(SLICE_BUILD)/scan.stamp $(LOAD) $(SLICE_SCRIPTS)/pdn.tcl" \
	  $(OPENROAD) $(SLICE_SCRIPTS)/pdn.tcl

place: pdn
	@$(STAGE) place "$(SLICE_BUILD)/pdn.stamp $(LOAD) $(SLICE_SCRIPTS)/place.tcl $(SLICE_SCRIPTS)/port_registers.tcl $(SLICE_SCRIPTS)/spares.tcl $(SLICE_SCRIPTS)/stitch.tcl" \
	  $(OPENROAD) $(SLICE_SCRIPTS)/place.tcl

repair: place
	@$(STAGE) repair "$(SLICE_BUILD)/place.stamp $(LOAD) $(SLICE_SCRIPTS)/repair.tcl" \
	  $(OPENROAD) $(SLICE_SCRIPTS)/repair.tcl

cts: repair
	@$(STAGE) cts "$(SLICE_BUILD)/repair.stamp $(LOAD) $(SLICE_SCRIPTS)/corners.tcl $(SLICE_SCRIPTS)/cts.tcl" \
	  $(OPENROAD) $(SLICE_SCRIPTS)/cts.tcl

route: cts
	@$(STAGE) route "$(SLICE_BUILD)/cts.stamp $(LOAD) $(SLICE_SCRIPTS)/corners.tcl $(SLICE_SCRIPTS)/route.tcl" \
	  $(OPENROAD) $(SLICE_SCRIPTS)/route.tcl

gds: route
	@$(STAGE) gds "$(SLICE_BUILD)/route.stamp $(SLICE_SCRIPTS)/gds.sh" \
	  $(SLICE_SCRIPTS)/gds.sh

slice-pictures: repair
	@for stage in floorplan repair; do \
	  PICTURE_STAGE=$$stage $(OPENROAD) $(SLICE_SCRIPTS)/picture.tcl | grep '^slice:' && \
	  PICTURE_STAGE=$$stage PICTURE_DIR=$(PICTURE_DIR) python3 $(SLICE_SCRIPTS)/picture.py || exit 1; \
	done

route-picture: gds
	@SLICE_BUILD=$(SLICE_BUILD) PICTURE_DIR=$(PICTURE_DIR) python3 $(SLICE_SCRIPTS)/layout_picture.py
