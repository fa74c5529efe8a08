# vtx_top scan shift mode, in ps and fF

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports s_axi_aclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The two clock pins may be skewed by up to 20 ps either way, as in functional mode.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -setup 48
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -hold 28
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -setup 48
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -hold 28

# test pins
# Shift holds scan enable and test mode high, so the chains are the only paths into the flops.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have only a typical view, so their own delays get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# port budgets from the mean clock arrival, 30% of the period
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival axi_clk]

# core ports
# Top scan chain 71 holds the register flops, so its two pins are timed against axi_clk.
set core_inputs [get_ports -filter {full_name != scan_in[71]} {link_* rst_n scan_en test_mode scan_in[*]}]
set core_outputs [get_ports -filter {full_name != scan_out[71]} {cand_* scan_out[*]}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# register interface and its chain
set axi_inputs [get_ports -filter "direction == input && full_name != s_axi_aclk" {s_axi_* scan_in[71]}]
set axi_outputs [get_ports -filter "direction == output" {s_axi_* scan_out[71]}]
set_input_delay {*}$register -max 3000 $axi_inputs
set_input_delay {*}$register -min 0 $axi_inputs
set_output_delay {*}$register -max 3000 $axi_outputs
set_output_delay {*}$register -min 0 $axi_outputs
