set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
source flow/design.tcl
set source_db [expr {[info exists ::env(VIEWS_ODB)] ? $::env(VIEWS_ODB) : "$build/final/$design.final.odb"}]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
set work ${views}_work
set parasitics [expr {[info exists ::env(VIEWS_PARASITICS)] ? $::env(VIEWS_PARASITICS) : "extracted"}]
if {$parasitics ni {extracted placement}} {
  error "VIEWS_PARASITICS is $parasitics, not extracted or placement"
}

read_db $source_db
set block [ord::get_db_block]

# routing
set signal_nets 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "signal nets without routing: [llength $unrouted] of $signal_nets"
if {$parasitics eq "extracted" && [llength $unrouted]} {
  error "[llength $unrouted] signal nets have no routing, so extraction would leave them\
    without parasitics: [lrange $unrouted 0 4]"
}
file mkdir $views $work

# netlist
# Fillers, decaps and taps have no function and no Liberty view, so they are left
# out. Tie cells stay.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    lappend physical [$master getName]
  }
}
puts "left out of the netlist: [lsort $physical]"
write_verilog -remove_cells $physical $views/$design.v

# parasitics
if {$parasitics eq "extracted"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/$design.spef
} else {
  # An unrouted database gets estimates from placement, for trial runs of the views only.
  source $platform/liberty_suppressions.tcl
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_2*.lib*] {
    read_liberty $library
  }
  foreach master {fakeram_256x128 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$master.lib
  }
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $views/$design.spef
}

# abstract
# The stock abstract obstructs every used layer in full. The one without bloat
# lists the layout's own shapes, against which the camera bus tracks are checked.
# The default bloat would close the 96 nm gap between wires on either side of a
# track, so it must be zero.
write_abstract_lef -bloat_factor 0 $work/$design.shapes.lef
write_abstract_lef -bloat_occupied_layers $work/$design.stock.lef
