set build $::env(BUILD_DIR)
set placed [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/placed.odb"}]
set fault [expr {[info exists ::env(CHECK_BROKEN)] ? $::env(CHECK_BROKEN) : ""}]
read_db $placed
source flow/check_common.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outline [frozen_outline]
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

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# faults for the check's own test
switch -- $fault {
  "" {}
  outline {
    set die [$block getDieArea]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + round(0.1 * $dbu)}] [$die yMax]]
  }
  aspect {
    set core [$block getCoreArea]
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - 20 * round($row_height_um * $dbu)}]]
  }
  utilization {
    dict set outline frozen_area [expr {[dict get $outline frozen_area] * 1.01}]
  }
  m7 {
    plant_camera_bus_faults $block
  }
  default {
    error "CHECK_BROKEN must be outline, aspect, utilization or m7, not $fault"
  }
}
if {$fault ne ""} {
  puts "corrupted in memory: $fault"
}

# outline
# The die and core must be exactly those of the design's settings.
set die [$block getDieArea]
set core [$block getCoreArea]
dict with outline {
  set frozen_die [list 0 0 $die_width $die_height]
  set frozen_core [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
}
foreach name {die core} box [list $die $core] frozen [list $frozen_die $frozen_core] {
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set expected [lmap value $frozen {expr {round($value * $dbu)}}]
  verdict [expr {$corners eq $expected}] \
    "outline: $name ([um [$box xMin]] [um [$box yMin]]) ([um [$box xMax]] [um [$box yMax]]) as fixed in flow/designs/$design.tcl ([join [lmap value $frozen {format %.3f $value}] {, }])"
}

set die_width [expr {[$die xMax] - [$die xMin]}]
verdict [expr {[$die xMin] == 0 && $die_width % round(0.192 * $dbu) == 0}] \
  "grid: die width [um $die_width] um is a multiple of the M7 triple pitch 0.192 um"

set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set miss [expr {$core_width - 1.4 * $core_height}]
verdict [expr {$core_width > $core_height && abs($miss) <= [aspect_tolerance] + 1e-6}] \
  "aspect: core [format %.3f $core_width] x [format %.3f $core_height] um, [format %.4f [expr {$core_width / $core_height}]]:1, width off 1.4 x height by [format %.3f $miss] um (at most [format %.3f [aspect_tolerance]], a site and 1.4 rows)"

# starting utilization
# The cells and macros of the synthesis that the outline was frozen on, over the
# frozen core. The synthesis of the floorplan database is shown beside it, and it
# differs only once the RTL has changed after the freeze.
dict with outline {
  set utilization [expr {$frozen_area / $core_width / $core_height}]
}
set tolerance [utilization_tolerance $core_width $core_height]
verdict [expr {abs($utilization - 0.52) <= $tolerance}] \
  "utilization: starting utilization [format %.4f $utilization] from [format %.1f [dict get $outline frozen_area]] um2 of the frozen synthesis is 0.52 within [format %.4f $tolerance]"

set start [odb::dbDatabase_create]
odb::read_db $start $build/floorplan.odb
set area 0.0
foreach inst [[[$start getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP"} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts "      synthesis of the floorplan database: [format %.1f $area] um2, starting utilization [format %.4f [expr {$area / $core_width / $core_height}]]"

# pins by edge
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob $name {
    s_axis_* {set edge west}
    m_axis_* {set edge east}
    default {set edge south}
  }
  set box [$bterm getBBox]
  set ok [expr {[$bterm getFirstPinPlacementStatus] ne "NONE" && [$bterm getFirstPinPlacementStatus] ne "UNPLACED"}]
  switch $edge {
    west {set ok [expr {$ok && [$box xMin] == [$die xMin]}]}
    east {set ok [expr {$ok && [$box xMax] == [$die xMax]}]}
    south {set ok [expr {$ok && [$box yMin] == [$die yMin]}]}
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[[$pin_box getTechLayer] getRoutingLevel] > 7} {
        set ok 0
      }
    }
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
verdict [expr {[llength $misplaced] == 0}] "pins: signal pins on their edges at M7 or below [lrange $misplaced 0 9]"

# macros
set banks {}
set staging {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set pins_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      set pins_x [expr {$pins_x + ([$box xMin] + [$box xMax]) / 2.0}]
      incr pins
    }
  }
  set box [$inst getBBox]
  set side [expr {$pins_x / $pins < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
  set entry [list [$inst getName] [$box xMin] [$box xMax] [$box yMin] [$box yMax] $side]
  if {[$master getName] eq "fakeram_256x128"} {
    lappend banks $entry
  } else {
    lappend staging $entry
  }
}
set banks [lsort -integer -index 1 $banks]
set pattern [lmap entry $banks {lindex $entry 5}]
set expected {}
for {set i 0} {$i < [llength $banks]} {incr i} {
  lappend expected [expr {$i % 2 ? "west" : "east"}]
}
verdict [expr {[llength $banks] == 7 && $pattern eq $expected}] "macros: banks mirrored in pairs facing their channels: $pattern"

set narrow {}
for {set i 0} {$i < [llength $banks]} {incr i} {
  lassign [lindex $banks $i] name west east bottom top side
  if {$side eq "east"} {
    set next [expr {$i + 1 < [llength $banks] ? [lindex $banks [expr {$i + 1}] 1] : [$core xMax]}]
    if {$next - $east < 10 * $dbu} {
      lappend narrow $name
    }
  }
  if {[$core yMax] - $top > 2.2 * $dbu} {
    lappend narrow "$name (not on the north edge)"
  }
}
verdict [expr {[llength $narrow] == 0}] "macros: bank channels at least 10 um and banks along the north edge $narrow"

set bank_west [lindex $banks 0 1]
set stray {}
set staging_top 0
foreach entry $staging {
  lassign $entry name west east bottom top side
  set staging_top [expr {max($staging_top, $top)}]
  if {$side ne "west" || $east > $bank_west || $west - [$core xMin] < 10 * $dbu} {
    lappend stray $name
  }
}
if {[$core yMax] - $staging_top > 2.2 * $dbu} {
  lappend stray "(not on the north edge)"
}
verdict [expr {[llength $staging] == 2 && [llength $stray] == 0}] "macros: staging pair in the north-west corner facing west $stray"

# keep-outs
# No row and no standard cell within 1 um of a macro.
set keep_out [expr {1 * $dbu}]
set intruders {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $keep_out}]
  set x1 [expr {[$box xMax] + $keep_out}]
  set y0 [expr {[$box yMin] - $keep_out}]
  set y1 [expr {[$box yMax] + $keep_out}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
      lappend intruders "[$row getName] at [$inst getName]"
    }
  }
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < $x1 && [$other_box xMax] > $x0 && [$other_box yMin] < $y1 && [$other_box yMax] > $y0} {
      lappend intruders "[$other getName] at [$inst getName]"
    }
  }
}
verdict [expr {[llength $intruders] == 0}] "keep-outs: 1 um keep-out around every macro [lrange $intruders 0 4]"

# scan flops and chains
proc through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] || [string match HB* [[$inst getMaster] getName]]} {
      set out [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
      if {[$out getNet] ne "NULL"} {
        lappend loads {*}[through_buffers [$out getNet]]
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

set plain {}
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match SDF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    if {[string match SDFH* $master]} {
      lappend flops $inst
    } else {
      lappend plain [$inst getName]
    }
  }
}
verdict [expr {[llength $plain] == 0 && [llength $flops] > 0}] "scan: every one of [llength $flops] registers is an SDFH scan flop [lrange $plain 0 4]"

set scan_enable [[$block findBTerm scan_en] getNet]
set enabled [dict create]
foreach load [through_buffers $scan_enable] {
  if {[string match *dbITerm* $load]} {
    dict set enabled "[[$load getInst] getName]/[[$load getMTerm] getName]" 1
  }
}
set unenabled {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match ICG* $master]} {
    if {![dict exists $enabled "[$inst getName]/SE"]} {
      lappend unenabled [$inst getName]
    }
  }
}
verdict [expr {[llength $unenabled] == 0}] "scan: every scan flop and clock gate has SE from scan_en [lrange $unenabled 0 4]"

set lengths {}
set visited [dict create]
set broken {}
for {set k 0} {$k < 8} {incr k} {
  set length 0
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  while {1} {
    set next ""
    foreach load [through_buffers $net] {
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] eq "scan_out\[$k\]"} {
          set next end
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        set next [$load getInst]
      }
    }
    if {$next eq "end"} {
      break
    }
    if {$next eq "" || [dict exists $visited $next]} {
      lappend broken $k
      break
    }
    dict set visited $next 1
    incr length
    set net [[$next findITerm QN] getNet]
  }
  lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
verdict [expr {[llength $broken] == 0 && [dict size $visited] == [llength $flops] && $longest <= 1.05 * $shortest}] \
  "scan: eight chains from scan_in to scan_out through every flop, lengths $lengths"

# slice sites
set sites [open $build/reports/slice_sites.txt]
set far {}
set count 0
while {[gets $sites line] >= 0} {
  lassign [split $line " "] name x y
  set inst [$block findInst $name]
  incr count
  if {$inst eq "NULL"} {
    lappend far "$name (missing)"
    continue
  }
  lassign [$inst getLocation] at_x at_y
  if {hypot($at_x / double($dbu) - $x, $at_y / double($dbu) - $y) > 2.0} {
    lappend far $name
  }
}
close $sites
verdict [expr {$count > 0 && [llength $far] == 0}] "slices: all $count slice registers within 2 um of their sites [lrange $far 0 4]"

# routing layers
set flow_text [read [open flow/common.tcl]]
verdict [regexp {set_routing_layers -signal M2-M7} $flow_text] "layers: the flow routes signals on M2 to M7"

set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      if {[[$decoder getLayer] getRoutingLevel] > 7} {
        lappend high [$net getName]
        break
      }
    }
  }
}
verdict [expr {[llength $high] == 0}] "layers: no signal wire above M7 [lrange $high 0 4]"

# camera bus tracks
# Track n of M7 lies at 0.016 + 0.064 n um. Tracks 0, 3, 6 and so on must be absent
# from the grid, and no M7 shape may come within one spacing of them.
set m7 [[$db getTech] findLayer M7]
lassign [camera_bus $block] first pitch
set reserved_tracks 0
set tracks 0
foreach x [[$block findTrackGrid $m7] getGridX] {
  incr tracks
  if {($x - $first) % $pitch == 0} {
    incr reserved_tracks
  }
}
verdict [expr {$tracks > 0 && $reserved_tracks == 0}] "camera: M7 grid of $tracks tracks holds none of the reserved tracks"

lassign [camera_bus_offenders $block] kinds offending
set shapes [tcl::mathop::+ {*}[dict values $kinds]]
puts "      M7 shapes: [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] {, }]"
foreach shape [lrange $offending 0 9] {
  puts "      on a reserved track: $shape"
}
verdict [expr {$shapes > 0 && [llength $offending] == 0}] "camera: [llength $offending] of $shapes M7 shapes on a reserved track"

puts "[expr {$failures ? "FLOORPLAN CHECK FAIL" : "FLOORPLAN CHECK PASS"}]: $failures failed"
exit [expr {$failures > 0}]
