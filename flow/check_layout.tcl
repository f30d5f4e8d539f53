source flow/common.tcl
source flow/check_common.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [setting CHECK_DB $build/final/$design.final.odb]
set stage [setting CHECK_STAGE routed]
set report_path [setting CHECK_REPORT $reports/check_layout.txt]
set broken [setting CHECK_BROKEN ""]
if {$stage ni {placed cts routed}} {
  puts "CHECK_STAGE must be placed, cts or routed, not $stage"
  exit 2
}

# report
file mkdir [file dirname $report_path]
set report [open $report_path w]

proc line {text} {
  global report
  puts $report $text
  flush $report
  puts $text
}

proc figure {text} {
  line "     $text"
}

proc verdict {ok text} {
  global verdicts item_failures
  incr verdicts
  if {!$ok} {
    incr item_failures
  }
  line "   [expr {$ok ? "pass" : "FAIL"}]  $text"
}

set failed_items {}
set unmeasured 0
proc item {number title body} {
  global verdicts item_failures failed_items unmeasured
  set verdicts 0
  set item_failures 0
  set start [clock seconds]
  line ""
  line "$number  $title"
  if {[catch {uplevel #0 $body} message]} {
    puts $::errorInfo
    verdict 0 "could not be measured: [lindex [split $message \n] 0]"
    set unmeasured 1
  }
  if {$verdicts == 0} {
    verdict 0 "nothing was judged"
    set unmeasured 1
  }
  if {$item_failures > 0} {
    lappend failed_items $number
  }
  line "[expr {$item_failures ? "FAIL" : "PASS"}]  $number $title"
  puts "item $number took [expr {[clock seconds] - $start}] s"
}

# Exit 1 for a failed item and 2 when something could not be measured.
proc finish {} {
  global failed_items report unmeasured
  line ""
  if {[llength $failed_items] > 0} {
    line "LAYOUT CHECK FAIL: items [lsort -integer $failed_items] failed"
  } else {
    line "LAYOUT CHECK PASS"
  }
  close $report
  exit [expr {$unmeasured ? 2 : [llength $failed_items] > 0}]
}

line "layout check of $database"
line "stage $stage[expr {$broken ne "" ? ", corrupted in memory: $broken" : ""}]"

# The flow reads the libraries of its own threshold voltages. Others follow the cells in
# the database, and must be read before any cell is swapped to them.
set libraries_read $vt_flavours
proc read_flavour_libraries {flavours} {
  global libraries_read vt_flavours
  set vt_flavours {}
  foreach flavour $flavours {
    if {$flavour ni $libraries_read} {
      lappend vt_flavours $flavour
      lappend libraries_read $flavour
    }
  }
  if {[llength $vt_flavours] > 0} {
    read_corner_libraries ss SS
    read_corner_libraries ff FF
  }
}

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

item 0 "database" {
  read_db $database
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl

  set db [ord::get_db]
  set tech [$db getTech]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set m7 [$tech findLayer M7]

  # demonstration faults
  switch -- $broken {
    "" {}
    outline {
      set die [$block getDieArea]
      $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + round(0.1 * $dbu)}] [$die yMax]]
    }
    clock {
      set macro_clock [[$block findInst u_bank_w0/u_ram] findITerm clk]
      set net [$macro_clock getNet]
      lassign [$macro_clock getAvgXY] ok x y
      $macro_clock disconnect
      for {set k 0} {$k < 8} {incr k} {
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] broken_clock_$k]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block broken_clock_$k]
        [$buffer findITerm Y] connect $net
      }
      $macro_clock connect $net
    }
    readclock {
      set readers {}
      foreach iterm [[$block findInst u_bank_w0/u_ram] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [[$load getInst] findITerm CLK] ne "NULL"} {
              lappend readers [[$load getInst] findITerm CLK]
            }
          }
        }
      }
      set net [[lindex $readers 0] getNet]
      lassign [[lindex $readers 0] getAvgXY] ok x y
      for {set k 0} {$k < 8} {incr k} {
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] broken_read_clock_$k]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block broken_read_clock_$k]
        [$buffer findITerm Y] connect $net
      }
      foreach clock_pin $readers {
        $clock_pin disconnect
        $clock_pin connect $net
      }
    }
    slvt {
      if {[$db findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
        read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
      }
      read_flavour_libraries SLVT
      set candidates {}
      set counted 0
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
          incr counted
          set twin [$db findMaster [regsub {_L$} [$master getName] _SL]]
          if {$twin ne "NULL" && $twin ne $master} {
            lappend candidates [list $inst $twin]
          }
        }
      }
      foreach candidate [lrange $candidates 0 [expr {int(0.3 * $counted)}]] {
        lassign $candidate inst twin
        $inst swapMaster $twin
      }
    }
    slices {
      set sites [open [setting CHECK_SLICE_SITES $reports/slice_sites.txt]]
      set name [lindex [split [gets $sites] " "] 0]
      close $sites
      set inst [$block findInst $name]
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + 3 * $dbu}] $y
    }
    m7 {
      plant_camera_bus_faults $block
    }
    pins {
      set pin [$block findBTerm {s_axis_tdata[0]}]
      set y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
      place_pin -pin_name {s_axis_tdata[0]} -layer M4 -location [list [um [[$block getDieArea] xMax]] [um $y]] \
        -pin_size {0.2 0.024} -force_to_die_boundary
    }
    macros {
      set inst [$block findInst u_bank_w1/u_ram]
      $inst setPlacementStatus PLACED
      $inst setOrient MY
    }
    default {
      error "CHECK_BROKEN must be outline, clock, readclock, slvt, slices, m7, pins or macros, not $broken"
    }
  }

  # libraries of the threshold voltages in use
  set flavour_names [dict create L LVT SL SLVT R RVT]
  set flavours [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> suffix]} {
      dict set flavours [dict get $flavour_names $suffix] 1
    }
  }
  read_flavour_libraries [dict keys $flavours]
  figure "[llength [$block getInsts]] instances, [llength [$block getNets]] nets, libraries of $libraries_read at ss and ff"
  verdict 1 "database read"
}

if {$unmeasured} {
  finish
}

item 1 "outline and utilization" {
  # frozen outline, lower left and upper right in um
  set outline [frozen_outline]
  dict with outline {
    set frozen_die [list 0 0 $die_width $die_height]
    set frozen_core [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  }

  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_width [expr {[$die xMax] - [$die xMin]}]
  set core_width [expr {[$core xMax] - [$core xMin]}]
  set core_height [expr {[$core yMax] - [$core yMin]}]

  foreach name {die core} box [list $die $core] frozen [list $frozen_die $frozen_core] {
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set expected [lmap value $frozen {expr {round($value * $dbu)}}]
    verdict [expr {$corners eq $expected}] \
      "$name ([um [$box xMin]] [um [$box yMin]]) ([um [$box xMax]] [um [$box yMax]]) as frozen at ([join [lmap value $frozen {format %.3f $value}] {, }])"
  }

  set aspect [expr {double($core_width) / $core_height}]
  set miss [expr {($core_width - 1.4 * $core_height) / $dbu}]
  verdict [expr {$core_width > $core_height && abs($miss) <= [aspect_tolerance] + 1e-6}] \
    "core aspect [format %.4f $aspect], width off 1.4 x height by [format %.3f $miss] um (at most [format %.3f [aspect_tolerance]], a site and 1.4 rows)"

  set triple [expr {round(0.192 * $dbu)}]
  verdict [expr {$die_width % $triple == 0}] \
    "die width [um $die_width] um, [format %.3f [expr {double($die_width) / $triple}]] M7 triples of 0.192 um"

  # Fill and decap cells (class CORE SPACER) are left out, taps are counted.
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set utilization [expr {($cell_area + $macro_area) / $core_width / $core_height}]
  figure "standard cells and taps [format %.1f [expr {$cell_area / $dbu / $dbu}]] um2, macros [format %.1f [expr {$macro_area / $dbu / $dbu}]] um2"
  figure "utilization [format %.4f $utilization] over the core, fill and decap left out"
}

item 3 "SLVT share" {
  set counts [dict create L 0 SL 0 R 0 SRAM 0]
  set excluded [dict create]
  set unknown {}
  set total 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
      dict incr excluded $type
      continue
    }
    incr total
    if {[regexp {_ASAP7_75t_(L|SL|R|SRAM)$} [$master getName] -> suffix]} {
      dict incr counts $suffix
    } else {
      lappend unknown [$inst getName]
    }
  }
  figure "counted: every cell of LEF class CORE, TIEHIGH, TIELOW or ANTENNACELL, $total in all"
  figure "left out: [join [lmap {type count} $excluded {format "%s %d" $type $count}] {, }]"
  figure "by suffix: [join [lmap {suffix count} $counts {format "_%s %d" $suffix $count}] {, }]"
  verdict [expr {[llength $unknown] == 0}] "every counted cell has a known threshold voltage suffix [lrange $unknown 0 4]"
  set share [expr {$total ? double([dict get $counts SL]) / $total : 1.0}]
  verdict [expr {$total > 0 && $share <= 0.25}] "SLVT (_SL) cells [dict get $counts SL] of $total, [format %.2f [expr {100 * $share}]]%, at most 25%"
}

item 4 "slice registers at their sites" {
  set sites_path [setting CHECK_SLICE_SITES $reports/slice_sites.txt]
  set sites [open $sites_path]
  set count 0
  set missing {}
  set far {}
  set resized 0
  set worst 0.0
  set units [dict create]
  set far_units [dict create]
  while {[gets $sites text] >= 0} {
    if {![regexp {^(\S+) (-?[0-9.]+) (-?[0-9.]+) (\S+) (\S+)$} $text -> name x y orient master]} {
      error "unparsed line in $sites_path: $text"
    }
    incr count

    # At four lanes synthesis flattens the split-word stage into the top, so its
    # registers are named u_lane_feed.<register>, not u_lane_feed/<register>.
    regexp {^(g_lane\[\d+\]\.u_lane|[^/.]+)} [string map {\\ {}} $name] unit
    dict incr units $unit
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend missing $name
      continue
    }
    lassign [$inst getLocation] at_x at_y
    set distance [expr {hypot($at_x / double($dbu) - $x, $at_y / double($dbu) - $y)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > 2.0} {
      lappend far [format "%s %.3f um" $name $distance]
      dict lappend far_units $unit $name
    }
    if {[[$inst getMaster] getName] ni [list $master [regsub {_L$} $master _SL]]} {
      incr resized
    }
  }
  close $sites
  figure "$count recorded sites, largest distance [format %.3f $worst] um, $resized flops of another size than recorded"
  foreach unit [lsort -dictionary [dict keys $units]] {
    set away [expr {[dict exists $far_units $unit] ? [llength [dict get $far_units $unit]] : 0}]
    figure [format "%-18s %5d sited registers, %d more than 2 um away" $unit [dict get $units $unit] $away]
  }

  # Every lane of the design, the split-word stage and the row buffer must have
  # sited registers, and the database must build exactly the design's lanes.
  set lanes [design_setting lanes]
  set built [lsort -unique -dictionary [lmap inst [$block getInsts] {
    expr {[regexp {^(g_lane\[\d+\]\.u_lane)/} [string map {\\ {}} [$inst getName]] -> lane] ? $lane : [continue]}
  }]]
  set expected {}
  for {set k 0} {$k < $lanes} {incr k} {
    lappend expected "g_lane\[$k\].u_lane"
  }
  lappend expected u_lane_feed u_row_buffer
  set unsited [lmap unit $expected {expr {[dict exists $units $unit] ? [continue] : $unit}}]
  if {$built ne [lrange $expected 0 end-2]} {
    lappend unsited "(the database has [llength $built] lanes, the design $lanes)"
  }
  verdict [expr {[llength $unsited] == 0}] "every lane, the split-word stage and the row buffer have sited registers [lrange $unsited 0 4]"
  verdict [expr {$count > 0 && [llength $missing] == 0}] "every recorded slice register exists [lrange $missing 0 4]"
  verdict [expr {$count > 0 && [llength $far] == 0}] "[llength $far] of $count more than 2 um from their sites [lrange $far 0 4]"
}

item 5 "camera bus tracks on M7" {
  set bus [camera_bus $block]
  lassign $bus first pitch keep_out
  figure "reserved track centres at [um $first] + [um $pitch] n um, kept clear by [um $keep_out] um each side (half the M7 width plus its spacing)"

  set grid [$block findTrackGrid $m7]
  set tracks 0
  set reserved 0
  foreach x [$grid getGridX] {
    incr tracks
    if {($x - $first) % $pitch == 0} {
      incr reserved
    }
  }
  verdict [expr {$tracks > 0 && $reserved == 0}] "the M7 track grid of $tracks tracks holds none of the reserved tracks"

  # masters that draw on M7 themselves
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getMaster] 1
  }
  set drawn {}
  foreach master [dict keys $masters] {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $boxes {
      if {[$box getTechLayer] eq $m7} {
        lappend drawn [$master getName]
        break
      }
    }
  }
  verdict [expr {[llength $drawn] == 0}] "no cell or macro draws on M7 [lrange $drawn 0 4]"

  set routed_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      incr routed_nets
    }
  }
  figure "$routed_nets signal and clock nets carry routed wires"
  if {$stage eq "routed"} {
    verdict [expr {$routed_nets > 0}] "the database is routed"
  }

  lassign [camera_bus_offenders $block] kinds offending
  figure "M7 shapes: [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] {, }]"
  set blockages 0
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m7} {
      incr blockages
    }
  }
  figure "M7 routing obstructions, which are not drawn and not judged: $blockages"
  foreach shape [lrange $offending 0 9] {
    figure "on a reserved track: $shape"
  }
  verdict [expr {[llength $offending] == 0}] "[llength $offending] M7 shapes on a reserved track"
}

item 6 "pin edges and macro orientation" {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set misplaced {}
  set pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr pins
    set name [$bterm getName]
    set edge [pin_edge $name]
    set box [$bterm getBBox]
    set layers [lsort -unique [lmap pin_box [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]] \
      {[$pin_box getTechLayer] getName}]]
    set ok [expr {[$bterm getFirstPinPlacementStatus] ni {NONE UNPLACED}}]
    switch $edge {
      west {set ok [expr {$ok && [$box xMin] == [$die xMin] && $layers eq "M4"}]}
      east {set ok [expr {$ok && [$box xMax] == [$die xMax] && $layers eq "M4"}]}
      south {set ok [expr {$ok && [$box yMin] == [$die yMin] && $layers eq "M5"}]}
      default {set ok 0}
    }
    if {!$ok} {
      lappend misplaced "$name ([um [$box xMin]] [um [$box yMin]] $layers)"
    }
  }
  verdict [expr {$pins > 0 && [llength $misplaced] == 0}] \
    "$pins signal pins on their edges, input stream west and output stream east on M4, the rest south on M5 [lrange $misplaced 0 4]"

  # Each chain owns one eighth of the core width, with its two ports inside it.
  set stripe [expr {([$core xMax] - [$core xMin]) / 8.0}]
  set strays {}
  for {set k 0} {$k < 8} {incr k} {
    foreach name [list "scan_in\[$k\]" "scan_out\[$k\]"] {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        lappend strays "$name (missing)"
        continue
      }
      set x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2.0}]
      if {$x < [$core xMin] + $k * $stripe || $x > [$core xMin] + ($k + 1) * $stripe} {
        lappend strays $name
      }
    }
  }
  verdict [expr {[llength $strays] == 0}] "scan ports in the eighth of the core that their chain serves [lrange $strays 0 4]"

  set banks {}
  set staging {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128"} {
      lappend banks [list [$inst getName] [[$inst getBBox] xMin] [$inst getOrient] [macro_pin_side $inst]]
    } elseif {$master eq "fakeregfile_128x64"} {
      lappend staging [list [$inst getName] [[$inst getBBox] xMax] [$inst getOrient] [macro_pin_side $inst]]
    }
  }
  set banks [lsort -integer -index 1 $banks]
  set names [lmap bank $banks {lindex $bank 0}]
  set order [concat [lsort -dictionary [lsearch -all -inline $names *_w*]] [lsort -dictionary [lsearch -all -inline $names *_p*]]]
  set orients [lmap bank $banks {lindex $bank 2}]
  set sides [lmap bank $banks {lindex $bank 3}]
  set expected_orients {}
  set expected_sides {}
  for {set i 0} {$i < [llength $banks]} {incr i} {
    lappend expected_orients [expr {$i % 2 ? "R0" : "MY"}]
    lappend expected_sides [expr {$i % 2 ? "west" : "east"}]
  }
  figure "banks west to east: [join [lmap bank $banks {format "%s %s" [lindex $bank 0] [lindex $bank 2]}] {, }]"
  verdict [expr {[llength $banks] == 7 && $names eq $order && $orients eq $expected_orients && $sides eq $expected_sides}] \
    "banks W0 to W3 then P0 to P2 from west to east, as pairs MY and R0 with their pins facing the shared channel"

  set first_bank [lindex $banks 0 1]
  set strays {}
  foreach entry $staging {
    lassign $entry name east orient side
    if {$orient ne "R0" || $side ne "west" || $east > $first_bank} {
      lappend strays "$name $orient"
    }
  }
  verdict [expr {[llength $staging] == 2 && [llength $strays] == 0}] "staging macros R0 west of the banks with their pins facing west $strays"
}

# The clock item runs last, because extraction drops the router's patches that item 5 reads.
item 2 "clock latency at the macros" {
  set_propagated_clock [all_clocks]

  # The OCV derate is removed, so the figures are nominal insertion delays. The sign-off
  # hold check adds the derate on top of these.
  unset_timing_derate

  if {$stage eq "routed"} {
    set spef [setting CHECK_SPEF "[file rootname $report_path].spef"]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef -corner ss $spef
    read_spef -corner ff $spef
    figure "parasitics extracted by OpenRCX with the platform's rules, written to $spef"

    # The SPEF reader takes a node of a net named like an instance for a pin of that
    # instance, and leaves the net partly annotated. No clock net may be among them.
    # The report lists each such driver with its unannotated loads indented below it.
    set clock_nets [dict create]
    foreach net [sta::find_all_clk_nets] {
      dict set clock_nets [$net getName] 1
    }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set bare {}
    foreach text [split [sta::redirect_string_end] \n] {
      if {[regexp {^Found \d+ .*drivers\.$} $text]} {
        figure $text
      } elseif {[regexp {^  \S+$} $text]} {
        continue
      } elseif {[regexp {^ (\S+)$} $text -> driver]} {
        set divider [string last / $driver]
        set inst [$block findInst [string range $driver 0 [expr {$divider - 1}]]]
        if {$divider < 0} {
          set pin [$block findBTerm $driver]
        } elseif {$inst ne "NULL"} {
          set pin [$inst findITerm [string range $driver [expr {$divider + 1}] end]]
        } else {
          set pin NULL
        }
        if {$pin eq "NULL"} {
          error "unknown driver in the annotation report: $driver"
        }
        set net [$pin getNet]
        if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
          lappend bare [$net getName]
        }
      } elseif {[string trim $text] ne ""} {
        error "unparsed line in the annotation report: $text"
      }
    }
    verdict [expr {[dict size $clock_nets] > 0 && [llength $bare] == 0}] \
      "all [dict size $clock_nets] clock nets carry their whole extracted parasitics [lrange $bare 0 4]"
  } else {
    estimate_parasitics -placement
    figure "parasitics estimated from placement"
  }

  # The report also brings the clock arrivals up to date for the path walk below.
  foreach scene {ss ff} {
    sta::redirect_string_begin
    report_clock_latency -scenes $scene -include_internal_latency -digits 1
    foreach text [split [sta::redirect_string_end] \n] {
      if {[string trim $text] ne ""} {
        figure "$scene  $text"
      }
    }
  }

  set macro_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          lappend macro_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }

  set unclocked {}
  set register_latency [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    if {$name in $macro_pins} {
      continue
    }
    set latency [latencies $pin]
    if {[dict size $latency] != 2} {
      lappend unclocked $name
      continue
    }
    dict set register_latency $name $latency
  }
  figure "[dict size $register_latency] register clock pins and [llength $macro_pins] macro clock pins"

  figure [format "%-6s %10s %10s %10s %10s   (ps, registers)" corner min mean max spread]
  foreach scene {ss ff} {
    set values [lmap {name latency} $register_latency {dict get $latency $scene}]
    if {[llength $values] == 0} {
      error "no register clock pin has a propagated clock"
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    figure [format "%-6s %10.1f %10.1f %10.1f %10.1f" $scene $low $mean $high [expr {$high - $low}]]
  }

  # macro clocks against both of their sides
  # The write side (address, enables, write data) drives the macro's inputs and must
  # clock no earlier than the macro, or its data breaks the 50 ps hold at every macro
  # input. The read data registers take the macro's outputs and must clock before its
  # next read data arrives: the macros' 218 ps clock to output at the 0.90 early derate
  # of their typical view, less the 8 ps hold uncertainty, leaves 188 ps. Both sides are
  # found through the netlist, and a macro with two clock pins is judged from the
  # later of them on the write side and from the earlier on the read side.
  set read_bound [expr {0.90 * 218 - 8}]
  figure [format "bounds: earliest write-side register at least 0 ps and latest read data register at most %.0f ps after the macro clock" $read_bound]
  figure [format "%-22s %-6s %8s %8s %9s %8s %9s" macro corner clock writers "write lag" readers "read lag"]
  set macros {}
  foreach macro_pin $macro_pins {
    set macro [join [lrange [split $macro_pin /] 0 end-1] /]
    dict lappend macros $macro [get_pins $macro_pin]
  }
  set outside {}
  set unsided {}
  dict for {macro pins} $macros {
    set clocks {}
    foreach pin $pins {
      set latency [latencies $pin]
      if {[dict size $latency] != 2} {
        lappend unclocked [get_full_name $pin]
        continue
      }
      lappend clocks $latency
    }
    if {[llength $clocks] != [llength $pins]} {
      continue
    }
    set inputs {}
    set outputs {}
    foreach pin [get_pins $macro/*] {
      if {$pin in $pins} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } elseif {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      }
    }
    set writers [lsort -unique [lmap start [get_fanin -to $inputs -startpoints_only -flat] {
      set name [get_full_name $start]
      expr {[dict exists $register_latency $name] ? $name : [continue]}
    }]]
    set readers [lsort -unique [lmap end [get_fanout -from $outputs -endpoints_only -flat] {
      set name "[get_full_name [$end instance]]/CLK"
      expr {[dict exists $register_latency $name] ? $name : [continue]}
    }]]
    if {[llength $writers] == 0 || [llength $readers] == 0} {
      lappend unsided $macro
      continue
    }
    foreach scene {ss ff} {
      set times [lmap clock $clocks {dict get $clock $scene}]
      set write_lag [expr {[tcl::mathfunc::min {*}[lmap name $writers {dict get $register_latency $name $scene}]] - [tcl::mathfunc::max {*}$times]}]
      set read_lag [expr {[tcl::mathfunc::max {*}[lmap name $readers {dict get $register_latency $name $scene}]] - [tcl::mathfunc::min {*}$times]}]
      figure [format "%-22s %-6s %8.1f %8d %+9.1f %8d %+9.1f" $macro $scene [tcl::mathfunc::min {*}$times] [llength $writers] $write_lag \
        [llength $readers] $read_lag]
      if {$write_lag < 0} {
        lappend outside [format "%s %s write side %+.1f ps" $macro $scene $write_lag]
      }
      if {$read_lag > $read_bound} {
        lappend outside [format "%s %s read side %+.1f ps" $macro $scene $read_lag]
      }
    }
  }
  verdict [expr {[llength $unclocked] == 0}] "every register and macro clock pin has a propagated clock at ss and ff [lrange $unclocked 0 4]"
  verdict [expr {[dict size $macros] == 9 && [llength $unsided] == 0}] "every macro has write-side and read-side registers [lrange $unsided 0 4]"
  verdict [expr {[llength $outside] == 0}] \
    [format "every macro clock at or before its earliest write-side register and at most %.0f ps before its latest read data register, at ss and ff %s" \
    $read_bound [lrange $outside 0 4]]
}

finish
