# vtx_tile abstract LEF
source flow/tile/settings.tcl
source flow/common/platform.tcl

read_views
read_db $build_dir/9_1_eco.odb

# The M6 bands belong to the top, so their blockages stay out of the abstract and the bands read as free.
foreach obstruction [[ord::get_db_block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_abstract_lef $view_dir/vtx_tile.lef
