# vtx_top parasitics of the routed top for the ECO
source flow/top/setup.tcl
source flow/common/extraction.tcl

read_db $build_dir/6_route.odb
extract_routed $build_dir/6_route.spef
