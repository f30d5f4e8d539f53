set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
source flow/design.tcl
set source_db [expr {[info exists ::env(VIEWS_ODB)] ? $::env(VIEWS_ODB) : "$build/final/$design.final.odb"}]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
set work ${views}_work
set corner $::env(VIEWS_CORNER)
set tag [dict get {ss SS ff FF} $corner]
file mkdir $work

# model constraints
# The functional SDC less its driving cells. write_timing_model keeps a port's
# driver in the model, so a driver on clk would be counted into every arc and one
# on a data input into that input's arcs, and the top adds its own on both.
set file [open $views/${design}_func.sdc]
set lines [split [read $file] "\n"]
close $file
set drivers {}
set kept {}
foreach line $lines {
  set driver [regexp {^\s*set_driving_cell\M} $line]
  if {($driver && [string index [string trimright $line] end] eq "\\") || (!$driver && [string match *set_driving_cell* $line])} {
    error "a set_driving_cell in ${design}_func.sdc does not stand on one line of its own"
  }
  if {$driver} {
    lappend drivers $line
  } else {
    lappend kept $line
  }
}
if {[lsearch -regexp $kept {^\s*create_clock\M}] < 0} {
  error "${design}_func.sdc creates no clock"
}
set model_sdc $work/${design}_model.sdc
set file [open $model_sdc w]
puts $file [join $kept "\n"]
close $file
puts "model SDC: [llength $drivers] set_driving_cell lines left out"

# libraries, one corner
# Each model is written in a session of its own. With both corners loaded, the
# fast model would take the slow corner's clock to output delay.
source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $family $vt $tag]
  }
}
foreach master {fakeram_256x128 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$master.lib
}

# The SLVT views are read whether or not the layout uses SLVT cells.
suppress_message ORD 2056
read_db $source_db
set block [ord::get_db_block]
read_spef $views/$design.spef

# annotation
# Every driver with a load must be fully annotated. A net that shares its name
# with an instance loses its inner nodes on reading, because the reader takes
# NAME:N for a pin of that instance.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [split [sta::redirect_string_end] "\n"]
set section ""
set loaded_unannotated {}
set partial {}
foreach line $report {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partly]} {
    set section [expr {$partly eq "" ? "none" : "partial"}]
    set found($section) $count
  } elseif {[regexp {^ (\S+)$} $line -> pin]} {
    if {$section eq "partial"} {
      lappend partial $pin
    } elseif {$section eq "none"} {
      set instance [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set terminal [string range $pin [expr {[string last / $pin] + 1}] end]
      set inst [$block findInst $instance]
      set term [expr {$inst eq "NULL" ? [$block findBTerm $pin] : [$inst findITerm $terminal]}]
      if {$term eq "NULL"} {
        error "unannotated driver $pin is not in the database"
      }

      # An open output, such as that of a clock tree dummy load, has no net.
      set net [$term getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend loaded_unannotated $pin
      }
    }
  }
}
if {![info exists found(none)] || ![info exists found(partial)]} {
  error "report_parasitic_annotation gave no counts:\n[join $report \n]"
}
puts "annotation: $found(none) drivers without parasitics, [llength $loaded_unannotated] of them with loads,\
  $found(partial) partly annotated"
if {[llength $loaded_unannotated] || [llength $partial]} {
  error "parasitics incomplete: [llength $loaded_unannotated] loaded drivers unannotated\
    [lrange $loaded_unannotated 0 4], [llength $partial] partly annotated [lrange $partial 0 4]"
}

read_sdc $model_sdc
write_timing_model -library_name ${design}_$corner -cell_name $top $views/${design}_$corner.lib
