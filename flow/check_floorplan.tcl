set build $::env(BUILD_DIR)
set placed [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/placed.odb"}]
read_db $placed

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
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

# outline
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set aspect [expr {double($core_width) / $core_height}]
verdict [expr {abs($aspect / 1.4 - 1) <= 0.01}] "core aspect [format %.4f $aspect] is 1.4 within 1%"

set die_width [expr {[$die xMax] - [$die xMin]}]
verdict [expr {[$die xMin] == 0 && $die_width % 192 == 0}] "die width [um $die_width] um is a multiple of the M7 triple pitch 0.192 um"

# starting utilization
# The synthesized cells and macros over the core, read from the floorplan database.
set start [odb::dbDatabase_create]
odb::read_db $start $build/floorplan.odb
set start_block [[$start getChip] getBlock]
set area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP"} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set start_core [$start_block getCoreArea]
set utilization [expr {$area / ([$start_core xMax] - [$start_core xMin]) / ([$start_core yMax] - [$start_core yMin])}]
verdict [expr {abs($utilization - 0.52) <= 0.01}] "starting utilization [format %.4f $utilization] is 0.52 within 0.01"
verdict [expr {[$start_core xMin] == [$core xMin] && [$start_core yMax] == [$core yMax] && [$start_core xMax] == [$core xMax]}] \
  "core unchanged since the floorplan"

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
verdict [expr {[llength $misplaced] == 0}] "signal pins on their edges at M7 or below [lrange $misplaced 0 9]"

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
verdict [expr {[llength $banks] == 7 && $pattern eq $expected}] "banks mirrored in pairs facing their channels: $pattern"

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
verdict [expr {[llength $narrow] == 0}] "bank channels at least 10 um and banks along the north edge $narrow"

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
verdict [expr {[llength $staging] == 2 && [llength $stray] == 0}] "staging pair in the north-west corner facing west $stray"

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
verdict [expr {[llength $intruders] == 0}] "1 um keep-out around every macro [lrange $intruders 0 4]"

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
verdict [expr {[llength $plain] == 0 && [llength $flops] > 0}] "every one of [llength $flops] registers is an SDFH scan flop [lrange $plain 0 4]"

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
verdict [expr {[llength $unenabled] == 0}] "every scan flop and clock gate has SE from scan_en [lrange $unenabled 0 4]"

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
  "eight chains from scan_in to scan_out through every flop, lengths $lengths"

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
verdict [expr {$count > 0 && [llength $far] == 0}] "all $count slice registers within 2 um of their sites [lrange $far 0 4]"

# routing layers
set flow_text [read [open flow/common.tcl]]
verdict [regexp {set_routing_layers -signal M2-M7} $flow_text] "the flow routes signals on M2 to M7"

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
verdict [expr {[llength $high] == 0}] "no signal wire above M7 [lrange $high 0 4]"

# camera bus tracks
# Track k of M7 lies at 0.016 + 0.064 k. Tracks 0, 3, 6 and so on must be absent from
# the grid, and no M7 shape may come within one spacing of them, which leaves
# 0.064 to 0.160 um of every 0.192 um triple.
set m7 [[$db getTech] findLayer M7]
set grid [$block findTrackGrid $m7]
set reserved_tracks 0
set tracks 0
foreach x [$grid getGridX] {
  incr tracks
  if {($x - 16) % 192 == 0} {
    incr reserved_tracks
  }
}
verdict [expr {$tracks > 0 && $reserved_tracks == 0}] "M7 grid of $tracks tracks holds none of the reserved tracks"

proc via_shapes {via x y layer} {
  set shapes {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      lappend shapes [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
    }
  }
  return $shapes
}

set m7_shapes {}
set half_width [expr {[$m7 getWidth] / 2}]
foreach net [$block getNets] {
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        lassign [$box getViaXY] x y
        foreach shape [via_shapes $via $x $y $m7] {
          lappend m7_shapes [concat $shape [list $name]]
        }
      } elseif {[$box getTechLayer] eq $m7} {
        lappend m7_shapes [list [$box xMin] [$box xMax] $name]
      }
    }
  }

  # routed wires, decoded point by point
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set x ""
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {$layer eq $m7} {
        lappend m7_shapes [list [expr {$x - $half_width}] [expr {$x + $half_width}] $name]
      }
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA || $opcode == $::odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      foreach shape [via_shapes $via $x $y $m7] {
        lappend m7_shapes [concat $shape [list $name]]
      }
      set layer [expr {[$via getTopLayer] eq $m7 || [$via getBottomLayer] eq $m7 ? $m7 : [$via getTopLayer]}]
    }
  }
}
set intruding {}
foreach shape $m7_shapes {
  lassign $shape low high name
  set base [expr {$low / 192 * 192}]
  if {$low - $base < 64 || $high - $base > 160} {
    lappend intruding "$name [um $low]-[um $high]"
  }
}
verdict [expr {[llength $m7_shapes] > 0 && [llength $intruding] == 0}] \
  "[llength $m7_shapes] M7 shapes clear of the reserved tracks [lrange $intruding 0 4]"

puts "[expr {$failures ? "FLOORPLAN CHECK FAIL" : "FLOORPLAN CHECK PASS"}]: $failures failed"
exit [expr {$failures > 0}]
