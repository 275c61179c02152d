# EPD top level, B0 stepping
include = "signoff/epd.limits.toml"
design = "$b0_rtl/design.json"
# Read flat with its eight slices, the top holds about 2.8 million instances
# with fill, so every tool gets twice its time
patience = 2

[vars]
a0_top = "build/epd"
b0_top = "build/b0"
b0_build = "build/b0_slice"
b0_rtl = "build/b0_slice/rtl"
b0_slice_signoff = "build/signoff/epd_slice_b0"

# The top's own cells and wires are A0's, so its synthesis is too. Its
# database is A0's DEF read over the B0 slice abstract.
[files]
synth = "$a0_top/rtl_synth/synth.v"
odb = "$b0_top/final.odb"
gds = "$b0_top/final.gds"

# Every top cell and wire stays as in A0
[frozen]
start = "$a0_top/final.odb"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# The B0 slice, placed eight times
[[macro]]
name = "epd_slice"
lef = "$b0_build/views/epd_slice.lef"
gds = "$b0_build/final.gds"
lib = { slow = "$b0_build/views/epd_slice_ss.lib", typical = "$b0_build/views/epd_slice_tt.lib", fast = "$b0_build/views/epd_slice_ff.lib" }
report = "$b0_slice_signoff/report.json"

[[mode]]
name = "func"
sdc = ["flow/sdc/epd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/epd_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]"]
stage = "layout"
reason = "scan flops are swapped in after synthesis, and stitching puts the top's own chains between the retiming registers of their ports"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_presetn"]
reason = "each reset pin meets only two-flop reset synchronizers, one in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_stripe_handshake.start_req", "u_stripe_handshake.start_ack", "u_stripe_handshake.core_active", "u_weight_loader.weight_req", "u_weight_loader.weight_ack"]
gated_by = ["u_core_reset.rst_n", "u_apb_reset.rst_n", "u_core_apb_reset.rst_n", "u_apb_core_reset.rst_n"]
reason = "four-phase START and weight-word handshakes and the core activity level, each into a two-flop synchronizer reset by its own domain's synchronized reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.rows", "u_apb_regs.weight_set", "u_apb_regs.weight_word", "u_apb_regs.weight_address", "u_apb_regs.weight_slice", "u_apb_regs.weight_all"]
reason = "held stable by the APB side while BUSY or while the weight request is high, and read only under the synchronized request"

# Respin goals: no top instance is touched
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
