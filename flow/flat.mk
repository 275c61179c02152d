# Flat timing across the slices

FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLAT_SLICE_OUT ?= $(FLAT_ROOT)/build/signoff/epd_slice
FLAT_TOP_OUT ?= $(FLAT_ROOT)/build/signoff/epd
FLAT_LIBS ?= $(FLAT_ROOT)/build/epd_slice/synth.libs
FLAT_RUN = bash $(FLAT_ROOT)/scripts/flat_timing.sh

# Development inputs
# The top has no sign-off yet, so its netlist is written from the repaired
# placement and timed without a top SPEF.
FLAT_DEV_SLICE_OUT ?= $(FLAT_ROOT)/build/epd_slice_a/signoff_full
FLAT_DEV_LIBS ?= $(FLAT_ROOT)/build/epd_slice_a/synth.libs
FLAT_DEV_DB ?= $(FLAT_ROOT)/build/epd/repair.odb
FLAT_DEV_TOP := $(FLAT_ROOT)/build/flat/dev
FLAT_DEV_ENV = FLAT_ALLOW_NO_TOP_SPEF=1 FLAT_SLICE_OUT=$(FLAT_DEV_SLICE_OUT) \
  FLAT_TOP_OUT=$(FLAT_DEV_TOP) FLAT_LIBS=$(FLAT_DEV_LIBS)

.PHONY: flat-timing flat-timing-dev flat-timing-bad

flat-timing:
	FLAT_SLICE_OUT=$(FLAT_SLICE_OUT) FLAT_TOP_OUT=$(FLAT_TOP_OUT) FLAT_LIBS=$(FLAT_LIBS) $(FLAT_RUN)

$(FLAT_DEV_TOP)/layout/final.v: $(FLAT_DEV_DB)
	$(FLAT_RUN) dev-netlist $(FLAT_DEV_DB) $(FLAT_DEV_TOP)

flat-timing-dev: $(FLAT_DEV_TOP)/layout/final.v
	$(FLAT_DEV_ENV) $(FLAT_RUN)

flat-timing-bad: $(FLAT_DEV_TOP)/layout/final.v
	$(FLAT_DEV_ENV) bash $(FLAT_ROOT)/scripts/flat_timing_bad.sh
