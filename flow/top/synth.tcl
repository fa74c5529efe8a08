# vtx_top synthesis, run as yosys -c from the project root
yosys -import

set build_dir build/vtx_top
set report_dir $build_dir/reports
file mkdir $report_dir
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set period 941

set rtl [concat rtl/vtx_pkg.sv [lsort [glob rtl/common/*.sv]] [lsort [glob rtl/tile/*.sv]] [lsort [glob rtl/top/*.sv]]]

# LVT at the slow corner
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set comb_libs {}
foreach family {AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120} {
  lappend comb_libs $lib_dir/asap7sc7p5t_${family}.lib.gz
}

# DFFHQx4 has no scan twin, so every flop must map to DFFHQN, which the floorplan swaps to SDFH.
set dont_use {}
foreach pattern {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*} {
  lappend dont_use -dont_use $pattern
}
set liberty_args {}
foreach lib $comb_libs {
  lappend liberty_args -liberty $lib
}

# cells and macros, with the clock gate that the RTL instantiates
foreach lib [concat $comb_libs $seq_lib] {
  read_liberty -lib $lib
}
read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty -lib $lib_dir/fakeram7_256x34.lib
read_liberty -lib $lib_dir/fakeram7_64x28.lib

# The tile is read for its ports alone, because the tile flow hardens it.
read_slang --top vtx_top --blackboxed-module vtx_tile {*}$rtl
hierarchy -check -top vtx_top
setattr -unset init

# The black box keeps the tile's local parameters, which a netlist reader would take as overrides.
set tile_cells [tee -q -s result.string dump t:vtx_tile]
foreach {match name} [regexp -all -inline {parameter \\(\S+)} $tile_cells] {
  setparam -unset $name t:vtx_tile
}

# generic synthesis, flat
synth -top vtx_top -flatten -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

source flow/common/map_cells.tcl
map_cells $build_dir $period $::env(FLOW_HOME)/scripts/abc_speed.script $seq_lib $liberty_args $dont_use

splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge

tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat -liberty $seq_lib {*}$liberty_args \
  -liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  -liberty $lib_dir/fakeram7_256x34.lib -liberty $lib_dir/fakeram7_64x28.lib

write_verilog -noexpr -noattr -nohex -nodec $build_dir/1_synth.v
