# vtx_top abstract LEF
source flow/top/setup.tcl
set view_dir build/views

read_db $build_dir/6_final.odb
file mkdir $view_dir
write_abstract_lef $view_dir/vtx_top.lef
