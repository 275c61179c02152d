# Top constraints, scan shift

source /opt/signoff/sdc.tcl

# Clocks
# The tester shifts both domains at 10 ns.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock crossings
# The clocks stay asynchronous in shift, and every chain holds one domain, so
# the functional crossings keep the bound of the functional mode.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakerams have only a typical Liberty, so they take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_pclk]

# Resets
# Both resets are asynchronous and meet only their own two-flop synchronizer
# beside the pins, so the path is bounded without hold.
set_max_delay 444.4 -ignore_clock_latency -from [get_ports {core_rst_n apb_presetn}]
set_false_path -hold -from [get_ports {core_rst_n apb_presetn}]

# Every port, half of its clock's period
# scan_en is timed to every scan flop, the slices' included, so the tester
# may change it half a period before a capturing edge. Chain 4 holds the APB
# registers, so its ports count from apb_pclk.
set core_in [get_ports {latent_valid latent_data* param_ready hyper_valid hyper_data* scan_en}]
set core_out [get_ports {latent_ready param_valid param_data* hyper_ready}]
for {set chain 0} {$chain < 45} {incr chain} {
  if {$chain == 4} continue
  lappend core_in [get_ports "scan_in\[$chain\]"]
  lappend core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 5000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 5000 $core_out
set_output_delay {*}$core -min 0 $core_out

set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[4]}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[4]}]
set_input_delay {*}$apb -max 5000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 5000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Scan enable of both domains
# scan_en also reaches the APB domain's scan flops, so it is timed from each
# clock at half its period. Each clock's copy reaches the other clock's SE
# pins as a crossing, where the 888.8 ps bounds above would time it against
# the other clock's edge; there it is bounded instead by one shift period,
# which is what its own clock's copy has, less the clock insertion. The
# crossings' hold cuts above cover these paths too. A netlist from before
# scan insertion has no SE pins, and then no such bound.
set_input_delay {*}$apb -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb -min 0 -add_delay [get_ports scan_en]
set core_enable [get_pins -quiet -of_objects [all_registers -cells -clock core_clk] -filter "lib_pin_name == SE"]
set apb_enable [get_pins -quiet -of_objects [all_registers -cells -clock apb_pclk] -filter "lib_pin_name == SE"]
if {[llength $core_enable]} {
  # The APB copy of scan_en to the core's SE pins: one shift period
  set_max_delay [get_property [get_clocks core_clk] period] -ignore_clock_latency -from [get_clocks apb_pclk] -to $core_enable
}
if {[llength $apb_enable]} {
  # The core copy of scan_en to the APB side's SE pins: one shift period
  set_max_delay [get_property [get_clocks apb_pclk] period] -ignore_clock_latency -from [get_clocks core_clk] -to $apb_enable
}
