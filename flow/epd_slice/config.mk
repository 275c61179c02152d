# Slice synthesis settings

export DESIGN_NAME = epd_slice
export DESIGN_NICKNAME = epd_slice
export PLATFORM = asap7

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(SLICE_RTL)
export SDC_FILE = $(SLICE_ROOT)/flow/sdc/epd_slice_func.sdc
export SYNTH_CANONICALIZE_TCL = $(SLICE_ROOT)/flow/epd_slice/canonicalize.tcl

# Memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Corner and threshold voltages
# Map at the slow corner, because that is where the core clock must close.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Mapping
# The stock adder map (FAx1, HAxp5) left 8x8 multipliers far short of the
# clock, so adders are left to ABC's delay script instead.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 888.8
