# vtx_tile parasitics of the routed tile for the hold ECO
source flow/tile/settings.tcl
source flow/common/platform.tcl
source flow/common/extraction.tcl

read_views
read_db $build_dir/9_route.odb
extract_routed $build_dir/9_route.spef
