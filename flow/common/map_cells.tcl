# Flop and logic mapping shared by both levels, sourced by the synthesis scripts in yosys -c

proc map_cells {build_dir period abc_script seq_lib liberty_args dont_use} {
  # Flops keep the RTL register names, for the equivalence check and the scan order.
  splitnets
  yosys rename -wire t:*DFF*

  # flops
  dfflibmap -liberty $seq_lib {*}$dont_use
  opt

  # logic, mapped for delay at the clock period
  setundef -zero
  set constraint_file $build_dir/abc.constr
  set file [open $constraint_file w]
  puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
  puts $file "set_load 3.898"
  close $file
  abc -D $period -script $abc_script -constr $constraint_file {*}$liberty_args {*}$dont_use
}
