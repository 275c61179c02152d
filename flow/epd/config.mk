# Top synthesis settings

export DESIGN_NAME = epd
export DESIGN_NICKNAME = epd
export PLATFORM = asap7

# Sources
# The slices are black boxes, taken from their timing views.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(TOP_SDC)
# Register arrays become one flop per element, as in the slice
export SYNTH_CANONICALIZE_TCL = $(TOP_ROOT)/flow/epd_slice/canonicalize.tcl
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/epd_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/epd_slice_ss.lib

# Corner and threshold voltages
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Mapping
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 888.8
