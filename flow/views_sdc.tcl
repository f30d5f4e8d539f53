set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
source flow/design.tcl
set source_db [expr {[info exists ::env(VIEWS_ODB)] ? $::env(VIEWS_ODB) : "$build/final/$design.final.odb"}]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
set mode $::env(VIEWS_MODE)

# libraries, both corners
source $platform/liberty_suppressions.tcl
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
  foreach vt {LVT SLVT} {
    foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                    SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $family $vt $tag]
    }
  }
  foreach master {fakeram_256x128 fakeregfile_128x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
}

# The SLVT views are read whether or not the layout uses SLVT cells.
suppress_message ORD 2056
read_db $source_db
read_spef -corner ss $views/$design.spef
read_spef -corner ff $views/$design.spef

# The port budgets refer to the mean clock arrival, which exists only once the
# tree is built and propagated.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp $views/${design}_$mode.sdc
