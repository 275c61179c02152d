# Antisana-EPD build

SHELL := /bin/bash
NUM_CORES ?= 8
SIGNOFF := signoff
CHECKS := build/checks
CI_SLICE := build/epd_slice/ci
CI_TOP := build/epd/ci

export TMPDIR ?= /tmp

.PHONY: all ci model cases function mutants flow-ci early-top signoff signoff-slice signoff-top handoff clean

all: repair epd

include flow/slice.mk
include flow/top.mk
include flow/sims.mk
-include flow/checks.mk
-include flow/flat.mk
include flow/b0.mk

# Run what CI runs
ci: model cases function mutants flow-ci early-top

# Check the reference model and the committed cases
model:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py
	python3 model/gen_cases_b0.py
	git diff --exit-code --stat -- tests/cases
	test -z "$$(git status --porcelain --untracked-files=all -- tests/cases)"

# Run the testbench at both levels
function:
	$(SIGNOFF) run signoff/epd_slice.toml --only lock,design,bench --out $(CHECKS)/epd_slice.function
	$(SIGNOFF) run signoff/epd.toml --only lock,design,bench --out $(CHECKS)/epd.function

mutants:
	$(SIGNOFF) run signoff/epd.toml --only coverage,mutants -j $(NUM_CORES) --out $(CHECKS)/epd.mutants

# Run the slice from a clean build through placement, with its checks
flow-ci:
	SLICE_BUILD=$(abspath $(CI_SLICE)) NUM_CORES=$(NUM_CORES) bash scripts/ci_flow.sh

# Synthesize the top on the CI slice's views and judge its constraints
early-top: flow-ci
	$(MAKE) epd-rtl-synth SLICE_BUILD=$(abspath $(CI_SLICE)) TOP_BUILD=$(abspath $(CI_TOP)) TOP_RTL_SYNTH=$(abspath $(CI_TOP)) TOP_CORES=$(NUM_CORES)
	$(SIGNOFF) run signoff/epd.toml --early $(CI_TOP)/synth.v -D slice_views=$(CI_SLICE)/views -j $(NUM_CORES) --out $(CHECKS)/epd.early

# Sign off A0 and B0 at both levels, then run the project's own checks
# scripts/signoff_all.sh builds the A0 slice first, then runs the top's flow,
# the A0 slice's sign-off and the B0 slice beside each other, then both tops'
# sign-offs, then flat timing, the XORs and the checks. Every step runs, and
# the target fails if any did. SIGNOFF_FLAGS=--release gives each sign-off
# run the release bars.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 4
TOP_SIGNOFF_JOBS ?= 7

signoff:
	MAKE="$(MAKE)" bash scripts/signoff_all.sh

signoff-slice: gds
	$(SIGNOFF) run signoff/epd_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: epd
	$(SIGNOFF) run signoff/epd.toml -j $(TOP_SIGNOFF_JOBS) -D slice_views=$(SLICE_VIEWS) $(SIGNOFF_FLAGS)

# Hand-off views of both steppings and levels: GDS, LEF, Liberty, netlist, SPEF and SDC
# Empty HANDOFF_TARGETS to hand off finished builds without remaking them.
HANDOFF_TARGETS ?= gds epd b0-gds b0-views b0-top-gds
HANDOFF_DIR ?= build/handoff
B0_TOP_GDS ?= $(B0_TOP_BUILD)/final.gds

handoff: $(HANDOFF_TARGETS)
	HANDOFF_DIR=$(HANDOFF_DIR) SLICE_BUILD=$(SLICE_BUILD) SLICE_VIEWS=$(SLICE_VIEWS) TOP_BUILD=$(TOP_BUILD) \
	  B0_BUILD=$(B0_BUILD) B0_VIEWS=$(B0_VIEWS) B0_TOP_GDS=$(B0_TOP_GDS) bash scripts/handoff.sh

clean:
	rm -rf build/*
