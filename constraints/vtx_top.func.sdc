# vtx_top functional mode, in ps and fF

# clocks
create_clock -name clk -period 941.176 [get_ports clk]
create_generated_clock -name axi_clk -divide_by 2 -source [get_ports clk] [get_ports s_axi_aclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The SoC may skew the two clock pins by up to 20 ps either way, so every path between the two clocks
# carries 20 ps more uncertainty, setup and hold, in both directions.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -setup 48
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -hold 28
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -setup 48
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -hold 28

# test pins
# Scan enable and test mode are low in functional operation. Shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival axi_clk]

# links
set_input_delay {*}$core -max 425 [get_ports link_*]
set_input_delay {*}$core -min 0 [get_ports link_*]

# candidates
set_output_delay {*}$core -max 375 [get_ports cand_*]
set_output_delay {*}$core -min 0 [get_ports cand_*]

# register interface
set axi_inputs [get_ports -filter "direction == input && full_name != s_axi_aclk" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$register -max 900 $axi_inputs
set_input_delay {*}$register -min 0 $axi_inputs
set_output_delay {*}$register -max 900 $axi_outputs
set_output_delay {*}$register -min 0 $axi_outputs

# The register interface closes its handshakes combinationally as s_axi_aresetn falls, so the fall reaches
# the five handshake outputs without a clock. The bound on those paths counts both 900 ps port budgets and
# leaves one register period for the path through the block. The pin's rise cannot change the outputs,
# since the synchronized reset then holds them low for two more edges (bench run axi_reset checks it), so
# their hold checks are false.
set handshake_outputs [get_ports {s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_rvalid}]
set_max_delay [expr {1882.353 + 2 * 900}] -ignore_clock_latency -from [get_ports s_axi_aresetn] -to $handshake_outputs
set_false_path -hold -from [get_ports s_axi_aresetn] -to $handshake_outputs

# core reset and test pins, half the period
# Top scan chain 71 holds the register flops, so its two pins are timed against axi_clk.
set core_inputs [get_ports -filter {full_name != scan_in[71]} {rst_n scan_en test_mode scan_in[*]}]
set core_outputs [get_ports -filter {full_name != scan_out[71]} {scan_out[*]}]
set_input_delay {*}$core -max 470.588 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 470.588 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$register -max 941.176 [get_ports {scan_in[71]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[71]}]
set_output_delay {*}$register -max 941.176 [get_ports {scan_out[71]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[71]}]

# Scan enable is low here, so no flop takes its scan input and scan_in carries no functional data. Its
# setup paths are false in this mode and timed in shift, while hold stays timed. The testbench drives
# scan_in with a changing pattern through all traffic and checks every result against the model.
set_false_path -setup -from [get_ports scan_in[*]]
