# Timing setup shared by the tile's stages after the floorplan
source $func_sdc

# The flow leaves scan_en and test_mode free, so the chains (SI checks hold only while SE is high) get
# hold repair with the functional paths. Sign-off holds both pins by case analysis in each mode, so
# their own paths never carry a setup check there, and the flow drops that check too.
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -setup -from [get_ports {scan_en test_mode}]

set_flow_rc
set_flow_dont_use
set_routing_layers -signal $bottom_signal_layer-$top_signal_layer -clock $bottom_clock_layer-$top_signal_layer
