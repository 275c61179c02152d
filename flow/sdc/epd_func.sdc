# Top constraints, functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 888.8 [get_ports core_clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock crossings
# core_clk and apb_pclk are asynchronous. Every crossing is a two-flop
# synchronizer or data held stable under a synchronized request, so each path
# is bounded to one core_clk period, without hold.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]

# Scan enable
# The tester holds scan_en low outside shift, so the shift paths are timed
# only in the shift mode.
set_case_analysis 0 [get_ports scan_en]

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

# Range decoder, latents and parameters
set range_in [get_ports {latent_valid latent_data* param_ready}]
set range_out [get_ports {latent_ready param_valid param_data*}]
set_input_delay {*}$core -max 311 $range_in
set_input_delay {*}$core -min 0 $range_in
set_output_delay {*}$core -max 311 $range_out
set_output_delay {*}$core -min 0 $range_out

# Hyper-feature feed
set hyper_in [get_ports {hyper_valid hyper_data*}]
set_input_delay {*}$core -max 444 $hyper_in
set_input_delay {*}$core -min 0 $hyper_in
set_output_delay {*}$core -max 444 [get_ports hyper_ready]
set_output_delay {*}$core -min 0 [get_ports hyper_ready]

# APB
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4500 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4500 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Scan chains, half of each chain's clock period
# Chain 4 holds the APB registers, so its ports count from apb_pclk.
set core_scan_in [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 45} {incr chain} {
  if {$chain == 4} continue
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 444.4 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 444.4 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[4]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[4]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[4]}]
