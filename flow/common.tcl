set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

set design annaba_fls
set vt_flavours {LVT}
set macro_masters {fakeram_256x128 fakeregfile_128x64}

source $platform/liberty_suppressions.tcl

proc read_corner_libraries {corner tag} {
  global platform vt_flavours macro_masters
  foreach vt $vt_flavours {
    foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                    SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $family $vt $tag]
    }
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
}

# slow corner first, so reports default to it
define_corners ss ff
read_corner_libraries ss SS
read_corner_libraries ff FF

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFL* SDFL* DFFASRHQN*}

proc read_stage {name} {
  global build
  read_db $build/$name.odb
  read_sdc $::env(SDC_FILE)
  set_dont_use $::dont_use
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

  # M8 and M9 carry only supply, and every third M7 track is taken out for the camera bus.
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
}

proc write_stage {name} {
  global build
  write_db $build/$name.odb
}

