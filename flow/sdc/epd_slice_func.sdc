# Slice constraints, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 888.8 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan enable
# The tester holds scan_en low outside shift, so the shift paths are timed
# only in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# Respin margin
# B0 puts a compare and a gate from spare cells between the exponent tables
# and their registers, a detour of about 100 ps at SS. The table outputs and
# the table address therefore keep 120 ps more setup margin in A0. An
# uncertainty set on a pin takes the place of the clock's at that pin, for
# setup and hold alike, so these pins are given the clock's 8 ps of hold
# uncertainty as well; hold gets no respin margin.
set respin_registers [get_pins {u_softmax.exponent_q*/CLK u_softmax.table_address*/CLK}]
set_clock_uncertainty -setup [expr {27 + 120}] $respin_registers
set_clock_uncertainty -hold 8 $respin_registers

# Drivers and loads
# Each input is driven by a buffer of the top's channel, and each output
# drives about 50 um of channel wire and the first top buffer (10 fF).
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakerams have only a typical Liberty, so they take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Port budget
# Every slice port meets a top register stage in the channel: about 50 ps of
# clock to output, 100 um of wire and one buffer come to about 250 ps at SS.
# Each side therefore gets 35% of the period (311 ps), which leaves the slice
# 550 ps for its own first or last register stage.
set outside [at_mean_arrival core_clk]
set budget [expr {0.35 * 888.8}]

# Command interface
set command [get_ports {cmd_valid cmd_tile* cmd_row* cmd_above* cmd_column* cmd_first cmd_set*}]
set_input_delay {*}$outside -max $budget $command
set_input_delay {*}$outside -min 0 $command
set_output_delay {*}$outside -max $budget [get_ports cmd_idle]
set_output_delay {*}$outside -min 0 [get_ports cmd_idle]

# Latent broadcast
set latent [get_ports latent_*]
set_input_delay {*}$outside -max $budget $latent
set_input_delay {*}$outside -min 0 $latent

# Store distribution
set distribution [get_ports dist_*]
set_input_delay {*}$outside -max $budget $distribution
set_input_delay {*}$outside -min 0 $distribution

# Parameter gather
set gather_in [get_ports {gather_read gather_tile* gather_beat*}]
set gather_out [get_ports {gather_ready* gather_data*}]
set_input_delay {*}$outside -max $budget $gather_in
set_input_delay {*}$outside -min 0 $gather_in
set_output_delay {*}$outside -max $budget $gather_out
set_output_delay {*}$outside -min 0 $gather_out

# Reset and slice number
# core_rst_n comes from the top's reset synchronizer through register stages,
# and slice_id is tied at the top, so both are timed as ordinary inputs.
set control [get_ports {core_rst_n slice_id*}]
set_input_delay {*}$outside -max $budget $control
set_input_delay {*}$outside -min 0 $control

# Scan chains
set scan_in [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $budget $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
