# Top flow, slice views and synthesis to GDS

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_BUILD ?= $(TOP_ROOT)/build/epd
TOP_SCRIPTS := $(TOP_ROOT)/flow/epd
TOP_CORES ?= 6
SLICE_BUILD ?= $(TOP_ROOT)/build/epd_slice
SLICE_VIEWS ?= $(SLICE_BUILD)/views

TOP_RTL ?= $(addprefix $(TOP_ROOT)/rtl/, \
  epd_pkg.sv reset_sync.sv sync_bit.sv stage_pipe.sv apb_regs.sv stripe_handshake.sv \
  weight_loader.sv sequencer.sv hyper_distribution.sv latent_broadcast.sv \
  parameter_gather.sv scan_pipeline.sv epd.sv)
TOP_SDC ?= $(TOP_ROOT)/flow/sdc/epd_func.sdc

# The layout is built from the base RTL, the RTL before issue 32's START_LOST
# term, and the mend stage makes that change on spare gates. The sign-off
# netlist is the synthesis of the RTL as it stands.
TOP_BASE = $(TOP_BUILD)/base
TOP_LAYOUT_RTL = $(patsubst $(TOP_ROOT)/rtl/apb_regs.sv,$(TOP_BASE)/apb_regs.sv,$(TOP_RTL))
TOP_RTL_SYNTH ?= $(TOP_BUILD)/rtl_synth

TOP_ENV = TOP_ROOT=$(TOP_ROOT) TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(TOP_SDC) \
  TOP_RTL="$(TOP_LAYOUT_RTL)" SLICE_VIEWS=$(SLICE_VIEWS) NUM_CORES=$(TOP_CORES) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TMPDIR=/tmp \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4
TOP_STAGE = $(TOP_ENV) $(TOP_SCRIPTS)/stage.sh
TOP_OPENROAD = openroad -no_init -no_splash -exit -threads $(TOP_CORES)
# The reroute, balance and ECO stages route the whole top in detail, at a
# pinned thread count, since a run repeats only at a fixed one; 12 of the 15
# cores, as nothing else runs beside them in a clean build by then
TOP_ROUTE_CORES ?= 12
TOP_ROUTE_OPENROAD = openroad -no_init -no_splash -exit -threads $(TOP_ROUTE_CORES)
TOP_ECO_CORES ?= 12
TOP_ECO_OPENROAD = openroad -no_init -no_splash -exit -threads $(TOP_ECO_CORES)
# The respace stage's route of a few nets among held wires: its stubborn-tile
# iterations took 45 GB at 12 threads in top-10
TOP_RESPACE_CORES ?= 8
TOP_LOAD = $(TOP_SCRIPTS)/load.tcl $(TOP_SDC) $(TOP_BUILD)/synth.libs

.PHONY: epd epd-views epd-base epd-synth epd-rtl-synth epd-floorplan epd-scan epd-pdn epd-place epd-repair epd-cts epd-route epd-reroute epd-balance epd-eco epd-respace epd-mend epd-gds epd-picture

epd: epd-gds epd-rtl-synth

# Slice views, one corner a session
SLICE_VIEW_INPUTS = $(wildcard $(SLICE_BUILD)/*.odb $(SLICE_BUILD)/final.spef) $(SLICE_BUILD)/synth.libs \
  $(TOP_ROOT)/flow/sdc/epd_slice_func.sdc $(TOP_SCRIPTS)/slice_views.tcl
SLICE_VIEW_ENV = SLICE_BUILD=$(SLICE_BUILD) VIEWS_DIR=$(SLICE_VIEWS) \
  SLICE_SDC=$(TOP_ROOT)/flow/sdc/epd_slice_func.sdc

epd-views:
	@$(TOP_STAGE) views "$(SLICE_VIEW_INPUTS)" sh -c '\
	  $(SLICE_VIEW_ENV) VIEW_CORNER=ss $(TOP_OPENROAD) $(TOP_SCRIPTS)/slice_views.tcl && \
	  $(SLICE_VIEW_ENV) VIEW_CORNER=tt SLICE_DB=$(SLICE_VIEWS)/epd_slice.odb $(TOP_OPENROAD) $(TOP_SCRIPTS)/slice_views.tcl && \
	  $(SLICE_VIEW_ENV) VIEW_CORNER=ff SLICE_DB=$(SLICE_VIEWS)/epd_slice.odb $(TOP_OPENROAD) $(TOP_SCRIPTS)/slice_views.tcl'

# Undo issue 32's change in a copy of apb_regs.sv
epd-base:
	@$(TOP_STAGE) base "$(TOP_ROOT)/rtl/apb_regs.sv $(TOP_SCRIPTS)/mend_base.patch" sh -c '\
	  mkdir -p $(TOP_BASE) && cp $(TOP_ROOT)/rtl/apb_regs.sv $(TOP_BASE)/apb_regs.sv && \
	  patch --reverse --fuzz=0 --no-backup-if-mismatch $(TOP_BASE)/apb_regs.sv $(TOP_SCRIPTS)/mend_base.patch'

epd-synth: epd-views epd-base
	@$(TOP_STAGE) synth "$(TOP_LAYOUT_RTL) $(TOP_SCRIPTS)/config.mk $(TOP_ROOT)/flow/epd_slice/canonicalize.tcl $(TOP_SDC) $(TOP_SCRIPTS)/synth.sh $(SLICE_VIEWS)/epd_slice.lef $(SLICE_VIEWS)/epd_slice_ss.lib" \
	  $(TOP_SCRIPTS)/synth.sh

# Synthesize the RTL as it stands, for sign-off and the early checks
epd-rtl-synth: epd-views
	@$(TOP_ENV) TOP_BUILD=$(TOP_RTL_SYNTH) TOP_RTL="$(TOP_RTL)" $(TOP_SCRIPTS)/stage.sh synth "$(TOP_RTL) $(TOP_SCRIPTS)/config.mk $(TOP_ROOT)/flow/epd_slice/canonicalize.tcl $(TOP_SDC) $(TOP_SCRIPTS)/synth.sh $(SLICE_VIEWS)/epd_slice.lef $(SLICE_VIEWS)/epd_slice_ss.lib" \
	  $(TOP_SCRIPTS)/synth.sh

epd-floorplan: epd-synth
	@$(TOP_STAGE) floorplan "$(TOP_BUILD)/synth.stamp $(TOP_LOAD) $(TOP_SCRIPTS)/floorplan.tcl $(TOP_SCRIPTS)/split_arms.tcl $(TOP_SCRIPTS)/pins.tcl" \
	  $(TOP_OPENROAD) $(TOP_SCRIPTS)/floorplan.tcl

# The scan flop swap is the slice flow's, run on the top's database.
epd-scan: epd-floorplan
	@$(TOP_STAGE) scan "$(TOP_BUILD)/floorplan.stamp $(TOP_LOAD) $(TOP_ROOT)/flow/scripts/scan.tcl $(TOP_ROOT)/flow/scripts/load.tcl $(TOP_SCRIPTS)/retime.tcl" \
	  sh -c 'SLICE_BUILD=$(TOP_BUILD) SLICE_LIBS=$(TOP_BUILD)/synth.libs SLICE_SDC=$(TOP_SDC) \
	    $(TOP_OPENROAD) $(TOP_ROOT)/flow/scripts/scan.tcl && $(TOP_OPENROAD) $(TOP_SCRIPTS)/retime.tcl'

epd-pdn: epd-scan
	@$(TOP_STAGE) pdn "$(TOP_BUILD)/scan.stamp $(TOP_LOAD) $(TOP_SCRIPTS)/pdn.tcl" \
	  $(TOP_OPENROAD) $(TOP_SCRIPTS)/pdn.tcl

epd-place: epd-pdn
	@$(TOP_STAGE) place "$(TOP_BUILD)/pdn.stamp $(TOP_LOAD) $(TOP_SCRIPTS)/place.tcl $(TOP_SCRIPTS)/rails.tcl $(TOP_SCRIPTS)/stages.tcl $(TOP_SCRIPTS)/spares.tcl $(TOP_SCRIPTS)/stitch.tcl" \
	  $(TOP_OPENROAD) $(TOP_SCRIPTS)/place.tcl

epd-repair: epd-place
	@$(TOP_STAGE) repair "$(TOP_BUILD)/place.stamp $(TOP_LOAD) $(TOP_SCRIPTS)/repair.tcl $(TOP_SCRIPTS)/scan_enable.tcl" \
	  $(TOP_OPENROAD) $(TOP_SCRIPTS)/repair.tcl

epd-cts: epd-repair
	@$(TOP_STAGE) cts "$(TOP_BUILD)/repair.stamp $(TOP_LOAD) $(TOP_SCRIPTS)/cts.tcl" \
	  $(TOP_OPENROAD) $(TOP_SCRIPTS)/cts.tcl

epd-route: epd-cts
	@$(TOP_STAGE) route "$(TOP_BUILD)/cts.stamp $(TOP_LOAD) $(TOP_SCRIPTS)/route.tcl" \
	  $(TOP_OPENROAD) $(TOP_SCRIPTS)/route.tcl

# Route the top again: the long hops on M6 and M7, the clock balanced again
epd-reroute: epd-route
	@$(TOP_STAGE) reroute "$(TOP_BUILD)/route.stamp $(TOP_LOAD) $(TOP_SCRIPTS)/closure.tcl $(TOP_SCRIPTS)/reroute.tcl" \
	  $(TOP_ROUTE_OPENROAD) $(TOP_SCRIPTS)/reroute.tcl

# Set the clock's delay chains on the extracted routes, route again and fill
epd-balance: epd-reroute
	@$(TOP_STAGE) balance "$(TOP_BUILD)/reroute.stamp $(TOP_LOAD) $(TOP_SCRIPTS)/closure.tcl $(TOP_SCRIPTS)/balance.tcl" \
	  $(TOP_ROUTE_OPENROAD) $(TOP_SCRIPTS)/balance.tcl

# Repair slew, setup and hold on the extracted routes, clear the balance
# stage's markers, route only the changed nets among the others, and fill
epd-eco: epd-balance
	@$(TOP_STAGE) eco "$(TOP_BUILD)/balance.stamp $(TOP_LOAD) $(TOP_SCRIPTS)/closure.tcl $(TOP_SCRIPTS)/eco.tcl" \
	  $(TOP_ECO_OPENROAD) $(TOP_SCRIPTS)/eco.tcl

# Route the nets that the ECO stage's routes leave over the slew target
# again, with a spacing rule, among the other wires held
epd-respace: epd-eco
	@$(TOP_STAGE) respace "$(TOP_BUILD)/eco.stamp $(TOP_LOAD) $(TOP_SCRIPTS)/closure.tcl $(TOP_SCRIPTS)/respace.sh \
	  $(TOP_SCRIPTS)/respace.tcl $(TOP_SCRIPTS)/respace_route.tcl $(TOP_SCRIPTS)/respace_finish.tcl \
	  $(TOP_SCRIPTS)/respace_report.tcl $(TOP_ROOT)/flow/b0/splice.py $(TOP_ROOT)/flow/scripts/held_route.tcl \
	  $(SLICE_VIEWS)/epd_slice.lef" \
	  env RESPACE_THREADS=$(TOP_CORES) RESPACE_ROUTE_THREADS=$(TOP_RESPACE_CORES) bash $(TOP_SCRIPTS)/respace.sh

# Rewire a spare gate for issue 32's START_LOST term and route its nets
# among the others held
epd-mend: epd-respace
	@$(TOP_STAGE) mend "$(TOP_BUILD)/respace.stamp $(TOP_LOAD) $(TOP_SCRIPTS)/closure.tcl $(TOP_SCRIPTS)/mend.sh \
	  $(TOP_SCRIPTS)/mend.tcl $(TOP_SCRIPTS)/mend_route.tcl $(TOP_SCRIPTS)/mend_finish.tcl $(TOP_SCRIPTS)/mend_report.tcl \
	  $(TOP_ROOT)/flow/b0/splice.py $(TOP_ROOT)/flow/scripts/held_route.tcl $(SLICE_VIEWS)/epd_slice.lef" \
	  env MEND_THREADS=$(TOP_CORES) MEND_ROUTE_THREADS=$(TOP_RESPACE_CORES) bash $(TOP_SCRIPTS)/mend.sh

# The slice's GDS goes in whole, with its LEF for the stream's technology
epd-gds: epd-mend
	@$(TOP_STAGE) gds "$(TOP_BUILD)/mend.stamp $(SLICE_BUILD)/final.gds $(SLICE_VIEWS)/epd_slice.lef $(TOP_ROOT)/flow/scripts/gds.sh" \
	  sh -c 'GDS_BUILD=$(TOP_BUILD) GDS_DESIGN=epd GDS_PREFIX=top \
	    GDS_EXTRA_LEFS=$(SLICE_VIEWS)/epd_slice.lef GDS_EXTRA_FILES=$(SLICE_BUILD)/final.gds \
	    $(TOP_ROOT)/flow/scripts/gds.sh'

# Layout picture of the repaired placement
TOP_PICTURE_ENV = PICTURE_STAGE=repair PICTURE_DIR=$(TOP_ROOT)/build/pictures

epd-picture: epd-repair
	@$(TOP_STAGE) picture "$(TOP_BUILD)/repair.stamp $(TOP_SCRIPTS)/picture.tcl $(TOP_SCRIPTS)/picture.py" \
	  sh -c '$(TOP_PICTURE_ENV) $(TOP_OPENROAD) $(TOP_SCRIPTS)/picture.tcl && $(TOP_PICTURE_ENV) python3 $(TOP_SCRIPTS)/picture.py'
