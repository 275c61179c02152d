# B0 stepping, metal-only ECO of the slice and the B0 top

B0_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
B0_A0 ?= $(B0_ROOT)/build/epd_slice
B0_A0_VIEWS ?= $(B0_A0)/views
B0_BUILD ?= $(B0_ROOT)/build/b0_slice
B0_VIEWS = $(B0_BUILD)/views
B0_RTL ?= $(B0_BUILD)/rtl
B0_TOP_A0 ?= $(B0_ROOT)/build/epd
B0_TOP_BUILD ?= $(B0_ROOT)/build/b0
B0_SLICE_SIGNOFF ?= $(B0_ROOT)/build/signoff/epd_slice_b0
B0_TOP_SIGNOFF ?= $(B0_ROOT)/build/signoff/epd_b0
B0_THREADS ?= 4
# The A0 targets that B0 starts from; empty them to start from a copy
B0_A0_TARGET ?= gds
B0_TOP_A0_TARGET ?= epd

B0_SCRIPTS := $(B0_ROOT)/flow/b0
B0_SDC := $(B0_ROOT)/flow/sdc/epd_slice_func.sdc
B0_OPENROAD = openroad -no_init -no_splash -exit -threads $(B0_THREADS)
B0_XOR = $(PYTHON_EXE) $(B0_ROOT)/scripts/base_xor.py --threads $(B0_THREADS)
B0_STAGE = SLICE_BUILD=$(B0_BUILD) $(B0_ROOT)/flow/scripts/stage.sh
B0_TOP_STAGE = TOP_BUILD=$(B0_TOP_BUILD) $(B0_ROOT)/flow/epd/stage.sh
B0_ENV = B0_A0=$(B0_A0) B0_BUILD=$(B0_BUILD) B0_THREADS=$(B0_THREADS) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SLICE_LIBS=$(B0_BUILD)/synth.libs SLICE_SDC=$(B0_SDC)
B0_SLICE_SIGNOFF_VARS = -D a0_build=$(B0_A0) -D b0_build=$(B0_BUILD) -D b0_rtl=$(B0_RTL)
B0_TOP_SIGNOFF_VARS = -D a0_top=$(B0_TOP_A0) -D b0_top=$(B0_TOP_BUILD) -D b0_build=$(B0_BUILD) \
  -D b0_rtl=$(B0_RTL) -D b0_slice_signoff=$(B0_SLICE_SIGNOFF)

.PHONY: b0 b0-rtl b0-synth b0-eco b0-timing b0-timing-a0 b0-gds b0-views b0-xor b0-checks-bad \
  b0-top-gds b0-top-xor b0-signoff-slice b0-signoff-top b0-flat-timing b0-signoff

b0: b0-gds b0-views b0-top-gds

# B0 RTL copy, patched by eco/apply.sh
b0-rtl:
	bash $(B0_ROOT)/eco/apply.sh $(B0_RTL)

# Synthesis of the B0 RTL, for the equivalence check only
b0-synth: b0-rtl
	@rtl=$$(python3 -c 'import json, os, sys; print(" ".join(os.path.join(sys.argv[2], f) for f in json.load(open(sys.argv[1]))["files"]))' \
	  $(B0_RTL)/designs/epd_slice.json $(B0_ROOT)) && \
	SLICE_BUILD=$(B0_BUILD)/synth SLICE_RTL="$$rtl" NUM_CORES=$(B0_THREADS) $(B0_ROOT)/flow/scripts/stage.sh synth \
	  "$$rtl $(B0_ROOT)/flow/epd_slice/config.mk $(B0_ROOT)/flow/epd_slice/canonicalize.tcl $(B0_ROOT)/flow/scripts/synth.sh" \
	  $(B0_ROOT)/flow/scripts/synth.sh

# Rewire the spares on the A0 routed slice and route the changed nets
b0-eco: $(B0_A0_TARGET)
	@$(B0_STAGE) eco "$(B0_A0)/final.odb $(B0_A0)/final.def $(B0_A0)/synth.libs $(B0_SCRIPTS)/eco.sh \
	  $(B0_SCRIPTS)/eco.tcl $(B0_SCRIPTS)/route.tcl $(B0_SCRIPTS)/splice.py $(B0_SCRIPTS)/finish.tcl \
	  $(B0_ROOT)/flow/scripts/held_route.tcl" \
	  env $(B0_ENV) bash $(B0_SCRIPTS)/eco.sh

# Extract the B0 slice and time it at SS and FF
b0-timing: b0-eco
	@$(B0_STAGE) timing "$(B0_BUILD)/eco.stamp $(B0_SCRIPTS)/timing.tcl $(B0_ROOT)/flow/scripts/corners.tcl $(B0_SDC) \
	  $(B0_ROOT)/flow/sdc/epd_slice_shift.sdc" \
	  env $(B0_ENV) B0_TIMING_DB=$(B0_BUILD)/final.odb B0_TIMING_SPEF=$(B0_BUILD)/final.spef \
	  B0_TIMING_EXTRACT=1 B0_TIMING_LABEL=B0 B0_TIMING_REPORTS=$(B0_BUILD)/reports \
	  $(B0_OPENROAD) $(B0_SCRIPTS)/timing.tcl

# Time A0 the same way, on its own extraction, for comparison
b0-timing-a0:
	@mkdir -p $(B0_BUILD)/a0_timing
	env $(B0_ENV) SLICE_LIBS=$(B0_A0)/synth.libs B0_TIMING_DB=$(B0_A0)/final.odb B0_TIMING_SPEF=$(B0_A0)/final.spef \
	  B0_TIMING_LABEL=A0 B0_TIMING_REPORTS=$(B0_BUILD)/a0_timing \
	  $(B0_OPENROAD) $(B0_SCRIPTS)/timing.tcl | tee $(B0_BUILD)/a0_timing/timing.log | grep '^slice:'

b0-gds: b0-timing
	@$(B0_STAGE) gds "$(B0_BUILD)/timing.stamp $(B0_ROOT)/flow/scripts/gds.sh" \
	  env GDS_BUILD=$(B0_BUILD) GDS_DESIGN=epd_slice GDS_PREFIX=slice PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(B0_ROOT)/flow/scripts/gds.sh

# Slice views of B0, one corner a session
B0_VIEW_ENV = SLICE_BUILD=$(B0_BUILD) VIEWS_DIR=$(B0_VIEWS) SLICE_SDC=$(B0_SDC) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

b0-views: b0-timing
	@$(B0_STAGE) views "$(B0_BUILD)/timing.stamp $(B0_ROOT)/flow/epd/slice_views.tcl $(B0_SDC)" sh -c '\
	  $(B0_VIEW_ENV) VIEW_CORNER=ss $(B0_OPENROAD) $(B0_ROOT)/flow/epd/slice_views.tcl && \
	  $(B0_VIEW_ENV) VIEW_CORNER=tt SLICE_DB=$(B0_VIEWS)/epd_slice.odb $(B0_OPENROAD) $(B0_ROOT)/flow/epd/slice_views.tcl && \
	  $(B0_VIEW_ENV) VIEW_CORNER=ff SLICE_DB=$(B0_VIEWS)/epd_slice.odb $(B0_OPENROAD) $(B0_ROOT)/flow/epd/slice_views.tcl'

# Base-layer XOR of the slice against A0
b0-xor: b0-gds
	$(B0_XOR) $(B0_A0)/final.gds $(B0_BUILD)/final.gds

# Each of the B0 checks fails once on a bad input: a GDS with a moved cell, a
# missing GDS, and an abstract whose first pin shape is stretched
b0-checks-bad: b0-gds b0-views
	@mkdir -p $(B0_BUILD)/bad
	$(B0_XOR) --make-bad $(B0_BUILD)/final.gds $(B0_BUILD)/bad/moved_cell.gds
	@if $(B0_XOR) $(B0_A0)/final.gds $(B0_BUILD)/bad/moved_cell.gds > $(B0_BUILD)/bad/moved_cell.log; then \
	  cat $(B0_BUILD)/bad/moved_cell.log; echo "base_xor: FAIL the XOR passed a GDS with a moved cell"; exit 1; fi
	@grep -E 'differences|FAIL' $(B0_BUILD)/bad/moved_cell.log
	@if $(B0_XOR) $(B0_A0)/final.gds $(B0_BUILD)/bad/missing.gds > $(B0_BUILD)/bad/missing.log; then \
	  cat $(B0_BUILD)/bad/missing.log; echo "base_xor: FAIL the XOR passed a missing GDS"; exit 1; fi
	@grep FAIL $(B0_BUILD)/bad/missing.log
	@sed '0,/^\(\s*RECT\s\+[-0-9.]\+\s\+[-0-9.]\+\s\+[-0-9.]\+\s\+\)\([-0-9.]\+\)/s//\1999.9/' \
	  $(B0_VIEWS)/epd_slice.lef > $(B0_BUILD)/bad/pin_moved.lef
	@if python3 $(B0_SCRIPTS)/same_abstract.py $(B0_A0_VIEWS)/epd_slice.lef $(B0_BUILD)/bad/pin_moved.lef; then \
	  echo "top: FAIL the abstract comparison passed a moved pin"; exit 1; fi
	@echo "b0: every bad input failed as it should"

# B0 top: the A0 top's DEF streamed with the B0 slice, and read over the B0
# slice abstract into the B0 top database
# The slice abstract must equal A0's, because the top's wires land on its pins.
b0-top-gds: b0-gds b0-views $(B0_TOP_A0_TARGET)
	@$(B0_TOP_STAGE) gds "$(B0_TOP_A0)/final.def $(B0_TOP_A0)/final.odb $(B0_BUILD)/final.gds $(B0_VIEWS)/epd_slice.lef $(B0_A0_VIEWS)/epd_slice.lef \
	  $(B0_SCRIPTS)/same_abstract.py $(B0_ROOT)/flow/scripts/gds.sh $(B0_SCRIPTS)/top_core.tcl $(B0_SCRIPTS)/top_db.tcl" sh -c '\
	  python3 $(B0_SCRIPTS)/same_abstract.py $(B0_A0_VIEWS)/epd_slice.lef $(B0_VIEWS)/epd_slice.lef && \
	  cp $(B0_TOP_A0)/final.def $(B0_TOP_BUILD)/final.def && \
	  GDS_BUILD=$(B0_TOP_BUILD) GDS_DESIGN=epd GDS_PREFIX=top PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  GDS_EXTRA_LEFS=$(B0_VIEWS)/epd_slice.lef GDS_EXTRA_FILES=$(B0_BUILD)/final.gds \
	  $(B0_ROOT)/flow/scripts/gds.sh && \
	  B0_TOP_A0_DB=$(B0_TOP_A0)/final.odb B0_TOP_CORE=$(B0_TOP_BUILD)/a0_core.txt \
	  $(B0_OPENROAD) $(B0_SCRIPTS)/top_core.tcl && \
	  B0_TOP_CORE=$(B0_TOP_BUILD)/a0_core.txt B0_SLICE_LEF=$(B0_VIEWS)/epd_slice.lef \
	  B0_TOP_DEF=$(B0_TOP_BUILD)/final.def B0_TOP_DB=$(B0_TOP_BUILD)/final.odb PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(B0_OPENROAD) $(B0_SCRIPTS)/top_db.tcl'

b0-top-xor: b0-top-gds
	$(B0_XOR) $(B0_TOP_A0)/final.gds $(B0_TOP_BUILD)/final.gds

# Sign-off of both B0 levels, the XORs and flat timing
b0-signoff-slice: b0-gds b0-views b0-synth
	$(SIGNOFF) run signoff/epd_slice_b0.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(B0_SLICE_SIGNOFF_VARS) --out $(B0_SLICE_SIGNOFF)

b0-signoff-top: b0-top-gds
	$(SIGNOFF) run signoff/epd_b0.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(B0_TOP_SIGNOFF_VARS) --out $(B0_TOP_SIGNOFF)

b0-flat-timing:
	FLAT_SLICE_OUT=$(B0_SLICE_SIGNOFF) FLAT_TOP_OUT=$(B0_TOP_SIGNOFF) FLAT_LIBS=$(B0_BUILD)/synth.libs \
	  FLAT_OUT=$(B0_TOP_BUILD)/flat bash $(B0_ROOT)/scripts/flat_timing.sh

b0-signoff: b0-gds b0-top-gds
	@status=0; \
	$(MAKE) b0-signoff-slice || status=1; \
	$(MAKE) b0-signoff-top || status=1; \
	$(MAKE) b0-xor b0-top-xor b0-flat-timing || status=1; \
	exit $$status
