# vtx_tile scan shift mode (ps, fF)

# shift clock, 100 MHz on the core clock port
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift mode holds the scan enable high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds the test mode high.
set_case_analysis 1 [get_ports test_mode]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the tile's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Column bus and reduction chain. Shifting moves no data over them, so they get half the shift period like
# the scan ports. The hold margin for the neighbour skew does not depend on the period and stays.
set hop_inputs [get_ports {bus_*_in chain_*_in}]
set hop_outputs [get_ports {bus_*_out chain_*_out}]
set_input_delay {*}$outside -max 5000 $hop_inputs
set_input_delay {*}$outside -min 0 $hop_inputs
set_output_delay {*}$outside -max 5000 $hop_outputs
set_output_delay {*}$outside -min -125 $hop_outputs

# tile position, tied at the top
set_input_delay {*}$outside -max 5000 [get_ports tile_id]
set_input_delay {*}$outside -min 0 [get_ports tile_id]

# Each tile chain is a chain of the top, between its pins, so half the shift period lies outside the tile.
set_input_delay {*}$outside -max 5000 [get_ports {scan_in scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in scan_en test_mode}]
set_output_delay {*}$outside -max 5000 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
