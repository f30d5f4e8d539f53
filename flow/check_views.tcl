source flow/design.tcl
set broken [expr {[lindex $argv 0] eq "--broken"}]
set views [lindex $argv $broken]
if {$views eq "" || [llength $argv] != $broken + 1} {
  puts stderr "usage: tclsh flow/check_views.tcl \[--broken\] VIEWS_DIR"
  exit 2
}
set work ${views}_work
set failures 0

proc verdict {ok what} {
  global failures
  if {$ok} {
    puts "pass  $what"
  } else {
    puts "FAIL  $what"
    incr failures
  }
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

proc nm {text} {
  return [expr {round($text * 1000)}]
}

# files
proc check_files {views} {
  global design
  foreach suffix {.v .lef .spef _func.sdc _shift.sdc _ss.lib _ff.lib} {
    set path $views/$design$suffix
    verdict [expr {[file exists $path] && [file size $path] > 0}] "$design$suffix is written"
  }
}

# netlist
# Fillers, decaps and taps are left out of the hand-off netlist.
proc check_netlist {path} {
  set physical 0
  set cells 0
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(\S+_ASAP7_75t_\S+)\s} $line -> cell]} {
      incr cells
      if {[regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
        incr physical
      }
    }
  }
  close $file
  verdict [expr {$cells > 0 && $physical == 0}] "netlist has $cells cells, $physical of them fillers, decaps or taps"
}

# abstract
# Track n of the camera bus lies at 16 + 192 n nm. No M7 shape of the abstract may
# come within 48 nm of it (half the wire and one spacing), and the rest of M7 over
# the block must be obstructed.
proc check_lef {path} {
  set layer ""
  set section ""
  set pin ""
  set obs {}
  set supply {}
  set m7_shapes {}
  set m7_rule_width ""
  foreach line [split [read_text $path] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      SIZE {
        set width [nm [lindex $words 1]]
      }
      PIN {
        set section pin
        set pin [lindex $words 1]
      }
      OBS {
        set section obs
      }
      LAYER {
        set layer [lindex $words 1]
        if {$section eq "obs" && $layer eq "M7"} {
          set m7_rule_width [expr {[lindex $words 2] eq "DESIGNRULEWIDTH" ? [lindex $words 3] : "none"}]
        }
      }
      USE {
        if {$section eq "pin"} {
          set use($pin) [lindex $words 1]
        }
      }
      RECT {
        set rect [lmap value [lrange $words 1 4] {nm $value}]
        if {$section eq "obs"} {
          dict lappend obs $layer $rect
        } elseif {$pin in {VDD VSS}} {
          dict lappend supply $pin $layer
        }
        if {$layer eq "M7"} {
          lappend m7_shapes $rect
        }
      }
      END {
        if {[lindex $words 1] eq $pin} {
          set section ""
        }
      }
    }
  }
  if {![info exists width] || ![dict exists $obs M6]} {
    verdict 0 "$path has a SIZE and an M6 obstruction"
    return
  }

  # supply pins
  foreach {net kind} {VDD POWER VSS GROUND} {
    set layers [expr {[dict exists $supply $net] ? [lsort -unique [dict get $supply $net]] : {}}]
    set kind_ok [expr {[info exists use($net)] && $use($net) eq $kind}]
    verdict [expr {$kind_ok && $layers eq "M9"}] "$net is a $kind pin on M9 only (layers: $layers)"
  }

  # camera bus windows
  set rects [expr {[dict exists $obs M7] ? [dict get $obs M7] : {}}]
  set over {}
  foreach rect $m7_shapes {
    lassign $rect x1 y1 x2 y2
    set track [expr {($x1 - 16 - 48) / 192 + 1}]
    if {16 + 192 * $track - 48 < $x2} {
      lappend over $rect
    }
  }
  verdict [expr {[llength $rects] > 0 && [llength $over] == 0}] \
    "[llength $rects] M7 obstruction rectangles, [llength $over] M7 shapes over a camera bus track [lrange $over 0 2]"

  # A strip as drawn is 96 nm wide, and ASAP7 asks 72 nm beside such a shape, so
  # without the minimum width as its rule width no bus wire fits on the track.
  verdict [expr {$m7_rule_width eq "0.032"}] "M7 strips have the rule width 0.032 um (found: $m7_rule_width)"

  # the rest of M7
  # Every rectangle must span the M6 obstruction's height, and together they must
  # cover every x outside the windows.
  set low [tcl::mathfunc::min {*}[lmap rect [dict get $obs M6] {lindex $rect 1}]]
  set high [tcl::mathfunc::max {*}[lmap rect [dict get $obs M6] {lindex $rect 3}]]
  set spans [lsort -integer -index 0 [lmap rect $rects {
    expr {[lindex $rect 1] <= $low && [lindex $rect 3] >= $high ? [list [lindex $rect 0] [lindex $rect 2]] : [continue]}
  }]]
  set reach 0
  set gaps {}
  foreach span $spans {
    lassign $span x1 x2
    if {$x1 > $reach} {
      lappend gaps [list $reach $x1]
    }
    set reach [expr {max($reach, $x2)}]
  }
  if {$reach < $width} {
    lappend gaps [list $reach $width]
  }
  set bad_gaps {}
  foreach gap $gaps {
    lassign $gap x1 x2
    # a gap is allowed only where it lies inside one window
    set track [expr {($x1 + 48 - 16) / 192}]
    if {$x1 < 16 + 192 * $track - 48 || $x2 > 16 + 192 * $track + 48} {
      lappend bad_gaps $gap
    }
  }
  set expected [expr {($width - 16 + 48) / 192 + 1}]
  verdict [expr {[llength $spans] > 0 && [llength $bad_gaps] == 0 && [llength $gaps] == $expected}] \
    "M7 obstructed outside the windows: [llength $gaps] gaps for $expected windows, [llength $bad_gaps] outside a window [lrange $bad_gaps 0 2]"
}

# timing models
# The text of the first group that opens at or after index start.
proc group_body {text start} {
  set open [string first "\{" $text $start]
  if {$open < 0} {
    return ""
  }
  set depth 0
  set length [string length $text]
  for {set i $open} {$i < $length} {incr i} {
    switch -- [string index $text $i] {
      "\{" {incr depth}
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [string range $text [expr {$open + 1}] [expr {$i - 1}]]
        }
      }
    }
  }
  return ""
}

# {timing_type table values} for each timing group of a pin against clk
proc pin_arcs {text pin} {
  set arcs {}
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    set start [string first "pin($pin)" $text]
  }
  if {$start < 0} {
    return $arcs
  }
  set body [group_body $text $start]
  set index 0
  while {[set index [string first "timing()" $body $index]] >= 0} {
    set timing [group_body $body $index]
    incr index [expr {[string length $timing] + 8}]
    if {![regexp {related_pin\s*:\s*"?clk"?\s*;} $timing] || ![regexp {timing_type\s*:\s*"?(\w+)"?\s*;} $timing -> type]} {
      continue
    }
    foreach table {rise_constraint fall_constraint cell_rise cell_fall} {
      set at [string first "$table\(" $timing]
      if {$at >= 0 && [regexp {values\s*\(\s*"([^"]*)"} [group_body $timing $at] -> values]} {
        lappend arcs [list $type $table [lmap value [split $values ,] {string trim $value}]]
      }
    }
  }
  return $arcs
}

proc arc_value {arcs type table} {
  foreach arc $arcs {
    if {[lindex $arc 0] eq $type && [lindex $arc 1] eq $table} {
      return [lindex $arc 2 0]
    }
  }
  return ""
}

proc check_models {ss_path ff_path} {
  global design
  foreach corner {ss ff} path [list $ss_path $ff_path] {
    set text [read_text $path]
    verdict [regexp "library \\(\"?${design}_$corner\"?\\)" $text] "[file tail $path] is library ${design}_$corner"
    regexp {time_unit\s*:\s*"?([^";]+)"?} $text -> unit($corner)
    set input($corner) [pin_arcs $text {s_axis_tdata[0]}]
    set output($corner) [pin_arcs $text {m_axis_tdata[0]}]
  }
  puts [format "%-34s %10s %10s" "arc (time unit $unit(ss))" ss ff]
  set rows {
    input setup_rising rise_constraint "s_axis_tdata\[0\] setup, rise"
    input setup_rising fall_constraint "s_axis_tdata\[0\] setup, fall"
    input hold_rising rise_constraint "s_axis_tdata\[0\] hold, rise"
    input hold_rising fall_constraint "s_axis_tdata\[0\] hold, fall"
    output rising_edge cell_rise "m_axis_tdata\[0\] clk to q, rise"
    output rising_edge cell_fall "m_axis_tdata\[0\] clk to q, fall"
  }
  foreach {side type table label} $rows {
    foreach corner {ss ff} {
      set arcs [set ${side}($corner)]
      set value($corner,$type,$table) [arc_value $arcs $type $table]
    }
    puts [format "%-34s %10s %10s" $label $value(ss,$type,$table) $value(ff,$type,$table)]
  }
  foreach {side type table label} $rows {
    verdict [expr {[string is double -strict $value(ss,$type,$table)] && [string is double -strict $value(ff,$type,$table)]}] \
      "$label present at both corners"
  }

  # A fast model written with the slow corner loaded keeps the slow clock to output
  # delay, and its constraints equal the slow ones.
  foreach table {cell_rise cell_fall} {
    set ss $value(ss,rising_edge,$table)
    set ff $value(ff,rising_edge,$table)
    if {[string is double -strict $ss] && [string is double -strict $ff]} {
      verdict [expr {$ff > 0 && $ff < 0.8 * $ss}] "clk to m_axis_tdata\[0\] $table at ff ($ff) is under 0.8 of ss ($ss)"
    }
  }
  foreach type {setup_rising hold_rising} {
    set same 1
    foreach table {rise_constraint fall_constraint} {
      if {$value(ss,$type,$table) ne $value(ff,$type,$table)} {
        set same 0
      }
    }
    verdict [expr {!$same}] "s_axis_tdata\[0\] $type differs between ss and ff"
  }
}

proc check_views {views} {
  global design
  check_files $views
  if {[file exists $views/$design.v]} {
    check_netlist $views/$design.v
  }
  if {[file exists $views/$design.lef]} {
    check_lef $views/$design.lef
  }
  if {[file exists $views/${design}_ss.lib] && [file exists $views/${design}_ff.lib]} {
    check_models $views/${design}_ss.lib $views/${design}_ff.lib
  }
}

if {!$broken} {
  check_views $views
  puts [expr {$failures ? "VIEWS CHECK FAIL: $failures failed" : "VIEWS CHECK PASS"}]
  exit [expr {$failures > 0}]
}

# bad inputs
# Each case corrupts a copy of the views in a scratch folder, and its check must fail.
set scratch $work/broken
file delete -force $scratch
file mkdir $scratch
set missed 0

proc expect_failure {name script} {
  global failures missed
  set failures 0
  puts "case: $name"
  uplevel 1 $script
  if {$failures == 0} {
    puts "MISSED  $name passed"
    incr missed
  } else {
    puts "caught  $name"
  }
}

proc expect_error {name pattern command} {
  global missed
  puts "case: $name"
  set status [catch {exec {*}$command 2>@1} output]
  if {$status && [regexp $pattern $output]} {
    puts "caught  $name: [lindex [regexp -inline -line "^.*$pattern.*$" $output] 0]"
  } else {
    puts "MISSED  $name (exit status $status)"
    puts [join [lrange [split $output "\n"] end-5 end] "\n"]
    incr missed
  }
}

set lef [read_text $views/$design.lef]

expect_failure "stock abstract, M7 obstructed in full" {
  check_lef $work/$design.stock.lef
}

expect_failure "one M7 strip missing" {
  set strip [lindex [regexp -all -inline -line {^\s*RECT\s+12\.352 .*$} $lef] 0]
  write_text $scratch/strip.lef [string map [list "$strip\n" ""] $lef]
  check_lef $scratch/strip.lef
}

expect_failure "M7 strips without a rule width" {
  write_text $scratch/rule.lef [string map {"LAYER M7 DESIGNRULEWIDTH 0.032 ;" "LAYER M7 ;"} $lef]
  check_lef $scratch/rule.lef
}

expect_failure "VDD pin on M8" {
  set start [string first "PIN VDD" $lef]
  set layer [string first "LAYER M9" $lef $start]
  write_text $scratch/supply.lef [string replace $lef $layer [expr {$layer + 7}] "LAYER M8"]
  check_lef $scratch/supply.lef
}

expect_failure "fast model with the slow corner's delays" {
  set text [read_text $views/${design}_ss.lib]
  regsub "library \\(\"?${design}_ss\"?\\)" $text "library (${design}_ff)" text
  write_text $scratch/${design}_ff.lib $text
  check_models $views/${design}_ss.lib $scratch/${design}_ff.lib
}

expect_failure "tap cell in the netlist" {
  set text [read_text $views/$design.v]
  set end [string last "endmodule" $text]
  write_text $scratch/$design.v [string replace $text $end end "  TAPCELL_ASAP7_75t_L tap_0 ();\nendmodule\n"]
  check_netlist $scratch/$design.v
}

expect_failure "shift SDC missing" {
  file mkdir $scratch/files
  foreach suffix {.v .lef .spef _func.sdc _ss.lib _ff.lib} {
    file link -symbolic $scratch/files/$design$suffix [file normalize $views/$design$suffix]
  }
  check_files $scratch/files
}

# generators
set shapes [read_text $work/$design.shapes.lef]
set m7 [string first "LAYER M7 ;" $shapes [string first "\n  OBS" $shapes]]
write_text $scratch/shapes.lef [string replace $shapes $m7 [expr {$m7 + 9}] "LAYER M7 ;\n     RECT  12.300 2.000 12.340 3.000 ;"]
expect_error "M7 layout shape on a camera bus track" {reach a camera bus window} \
  [list tclsh flow/abstract.tcl $work/$design.stock.lef $scratch/shapes.lef $scratch/abstract.lef]

write_text $scratch/wide.lef [string replace $shapes $m7 [expr {$m7 + 9}] "LAYER M7 ;\n     RECT  12.370 2.000 12.430 3.000 ;"]
expect_error "M7 layout shape wider than the minimum" {wider than} \
  [list tclsh flow/abstract.tcl $work/$design.stock.lef $scratch/wide.lef $scratch/abstract.lef]

set openroad [list openroad -no_init -no_splash -exit -threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 2}]]
set ::env(VIEWS_DIR) $scratch/timing
file mkdir $scratch/timing
set sdc [read_text $views/${design}_func.sdc]
set line [lindex [regexp -all -inline -line {^set_driving_cell .*\[get_ports \{clk\}\]$} $sdc] 0]
write_text $scratch/timing/${design}_func.sdc [string map [list $line [string map {" -pin" " \\\n  -pin"} $line]] $sdc]
expect_error "set_driving_cell split over two lines" {does not stand on one line} \
  [list env VIEWS_CORNER=ss {*}$openroad flow/views_timing.tcl]

# The first net with a load is taken out of the SPEF.
file copy -force $views/${design}_func.sdc $scratch/timing/${design}_func.sdc
set spef [open $views/$design.spef]
set out [open $scratch/timing/$design.spef w]
set dropped ""
set net ""
while {[gets $spef line] >= 0} {
  if {$dropped eq "" && [regexp {^\*D_NET (\S+)} $line -> net]} {
    set held [list $line]
    continue
  }
  if {$net ne ""} {
    lappend held $line
    if {[regexp {^\*I \S+ I } $line]} {
      set dropped $net
    }
    if {$line eq "*END"} {
      if {$dropped eq ""} {
        puts $out [join $held "\n"]
      }
      set net ""
    }
    continue
  }
  puts $out $line
}
close $spef
close $out
expect_error "SPEF without net $dropped" {parasitics incomplete} \
  [list env VIEWS_CORNER=ss {*}$openroad flow/views_timing.tcl]

set ::env(VIEWS_DIR) $scratch/unrouted
set ::env(VIEWS_ODB) $::env(BUILD_DIR)/placed.odb
set ::env(VIEWS_PARASITICS) extracted
expect_error "extraction on the placed database" {signal nets have no routing} \
  [list {*}$openroad flow/views.tcl]

puts [expr {$missed ? "VIEWS SELFTEST FAIL: $missed bad inputs passed" : "VIEWS SELFTEST PASS: every bad input failed its check"}]
exit [expr {$missed > 0}]
