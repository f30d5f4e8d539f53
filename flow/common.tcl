set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

source flow/design.tcl

set vt_flavours {LVT SLVT}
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

# The larger scan flops are barred as well. Slice flops keep their sites, so
# restore_slice_flops undid every upsizing of one after the repair had counted on
# it (35 to 120 flops a stage, and -51.2 ps in eco-05); a repair now buffers a
# flop's output or swaps its flavour instead.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFL* SDFL* DFFASRHQN* SDFHx2_* SDFHx3_* SDFHx4_*}

# SLVT cells are barred like the cells above, except in setup repair (repair_setup).
set slvt_cells {*_ASAP7_75t_SL}

proc read_stage {name} {
  global build
  read_db $build/$name.odb
  read_sdc $::env(SDC_FILE)
  set_dont_use $::dont_use
  set_dont_use $::slvt_cells
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

  # M8 and M9 carry only supply, and every third M7 track is taken out for the camera bus.
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
}

# setup repair with SLVT
# The SLVT cells are allowed only while setup is repaired at the slow corner, so
# that they go where a path misses and nowhere else. Synthesis maps to LVT alone,
# and repair_design, hold repair and the clock tree never see SLVT. The layout
# check holds the share to 25% of the cells.
proc repair_setup {args} {
  unset_dont_use $::slvt_cells
  set_dont_use $::dont_use
  repair_timing -setup {*}$args
  set_dont_use $::slvt_cells
  puts "SLVT cells after setup repair: [slvt_count]"
}

# hold repair in both modes
# func holds scan_en at 0, so its hold repair never sees the paths into the scan
# enable and scan data pins, which shift times with a minimum input delay of 0.
# After the func repair, the shift constraints are laid over the func ones (shift
# sets the clock and every port again, and the case analysis on scan_en is taken
# off), hold is repaired once more, and func is read back. Hold does not depend on
# the clock period, so the second round only adds delay on the shift paths.
proc repair_hold_both_modes {margin} {
  repair_timing -hold -hold_margin $margin -allow_setup_violations
  unset_case_analysis [get_ports scan_en]
  read_sdc $::env(SHIFT_SDC_FILE)
  puts "shift hold before its repair: [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
  repair_timing -hold -hold_margin $margin -allow_setup_violations
  puts "shift hold after its repair: [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
  read_sdc $::env(SDC_FILE)
}

proc slvt_count {} {
  set slvt 0
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
      incr total
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  return [format "%d of %d (%.2f%%)" $slvt $total [expr {$total ? 100.0 * $slvt / $total : 0}]]
}

proc write_stage {name} {
  global build
  write_db $build/$name.odb
}

