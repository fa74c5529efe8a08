# ASAP7 views and corners for every OpenROAD stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# LVT is the main flavour, SLVT is for repair, and RVT holds the clock-gate wrapper's cell and the port driver.
set threshold_flavours {L SL R}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $threshold_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# Liberty of one corner (SS, TT or FF) in every flavour
proc corner_libs {process} {
  global lib_dir threshold_flavours
  set files {}
  foreach flavour $threshold_flavours {
    set vt ${flavour}VT
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  return $files
}

# Reads the corners named in process_of (corner name to SS, TT or FF), slow first.
proc read_corners {process_of} {
  define_corners {*}[dict keys $process_of]
  dict for {corner process} $process_of {
    foreach file [corner_libs $process] {
      read_liberty -corner $corner $file
    }
  }
}

proc read_views {} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
}

# Cells kept out of repair. The x1p and xp cells crowd the pins, the flops without a scan twin and the
# latches must never appear, and clock gates come only from the RTL.
proc set_flow_dont_use {} {
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7_75t_* */*xp*_ASAP7_75t_*}]
  set_dont_use [get_lib_cells {*/DFF* */DHL* */DLL* */SDFL* */ICG*}]
}

# platform wire parasitics, clocks on M5
proc set_flow_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}
