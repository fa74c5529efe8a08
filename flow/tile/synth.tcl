# vtx_tile synthesis, run as yosys -c from the project root
yosys -import

set build_dir build/vtx_tile
set report_dir $build_dir/reports
file mkdir $report_dir
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set period 941

set rtl [concat rtl/vtx_pkg.sv rtl/common/vtx_clock_gate.sv [lsort [glob rtl/tile/*.sv]]]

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

# cell interfaces, with the RVT clock gate that the RTL instantiates
foreach lib [concat $seq_lib $comb_libs $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib] {
  read_liberty -lib -overwrite $lib
}

# The tile holds no RAM, and arrays written under several gated clocks can't be mapped as memories.
read_slang --top vtx_tile --no-implicit-memories {*}$rtl
hierarchy -check -top vtx_tile
setattr -unset init

# generic synthesis, flat
synth -top vtx_tile -flatten -booth -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

source flow/common/map_cells.tcl
map_cells $build_dir $period flow/tile/abc.script $seq_lib $liberty_args $dont_use

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge

tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat -liberty $seq_lib {*}$liberty_args -liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

write_verilog -noexpr -noattr -nohex -nodec $build_dir/1_synth.v
