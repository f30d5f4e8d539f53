source flow/common.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
read_verilog $build/synth/$design.synth.v
link_design $top
read_sdc $::env(SDC_FILE)
set_dont_use $dont_use
set_dont_use $slvt_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesized area
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# outline
# The outline comes from the design's settings. The die width is a whole number of
# M7 track triples, so the reserved camera bus tracks repeat wherever the top places
# the block on its own triple grid.
foreach name {frozen_area margin die_width die_height core_width core_height} {
  set $name [design_setting $name]
}
set site_width 0.054
set row_height 0.27
set m7_pitch 0.064
set m7_triple [expr {3 * $m7_pitch}]

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# routing tracks
source $platform/openRoad/make_tracks.tcl

# camera bus tracks
# Every third M7 track from the die origin (offset 0.016) is taken out of the grid,
# so that the router and the global router's capacity see only tracks 1 and 2 of each triple.
set m7 [[$db getTech] findLayer M7]
set m7_grid [$block findTrackGrid $m7]
odb::dbTrackGrid_destroy $m7_grid
set m7_grid [odb::dbTrackGrid_create $block $m7]
set triples [expr {int($die_width / $m7_triple)}]
foreach offset {0.080 0.144} {
  $m7_grid addGridPatternX [expr {round($offset * $dbu)}] $triples [expr {round($m7_triple * $dbu)}]
}
$m7_grid addGridPatternY [expr {round(0.016 * $dbu)}] [expr {int(($die_height - 0.016) / $m7_pitch) + 1}] \
  [expr {round($m7_pitch * $dbu)}]

# macro row
# Banks go west to east as W0 to W3 and P0 to P2, found by master. Pins sit on the
# west edge of an unmirrored fakeram, so the first of each pair is mirrored (MY) and
# the pair faces one channel. The bank registers and their hold buffers live there.
set halo_x 1.08
set halo_y 2.16
set channel_density 0.5
set hold_buffers_per_input 5
set hold_buffer_area [expr {[[$db findMaster BUFx2_ASAP7_75t_L] getWidth] * \
  [[$db findMaster BUFx2_ASAP7_75t_L] getHeight] / double($dbu * $dbu)}]

set banks {}
set staging {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128"} {
    lappend banks [$inst getName]
  } elseif {$master eq "fakeregfile_128x64"} {
    lappend staging [$inst getName]
  }
}
set banks [concat [lsort -dictionary [lsearch -all -inline $banks *_w*]] \
                  [lsort -dictionary [lsearch -all -inline $banks *_p*]]]
set staging [lsort -dictionary $staging]

# channel widths from the wrappers' cells
proc wrapper_cell_area {wrapper} {
  global block dbu
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string first "$wrapper/" [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

proc macro_inputs {name} {
  global block
  set count 0
  foreach term [[[$block findInst $name] getMaster] getMTerms] {
    if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

proc channel_width {macros height} {
  global channel_density hold_buffers_per_input hold_buffer_area halo_x
  set area 0.0
  foreach name $macros {
    set wrapper [join [lrange [split $name /] 0 end-1] /]
    set area [expr {$area + [wrapper_cell_area $wrapper] + \
      [macro_inputs $name] * $hold_buffers_per_input * $hold_buffer_area}]
  }
  set width [expr {$area / $channel_density / $height + 2 * $halo_x}]
  return [expr {max(10.0, ceil($width / 0.054) * 0.054)}]
}

set bank_master [$db findMaster fakeram_256x128]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set staging_master [$db findMaster fakeregfile_128x64]
set staging_width [expr {[$staging_master getWidth] / double($dbu)}]
set staging_height [expr {[$staging_master getHeight] / double($dbu)}]

set pairs {}
for {set i 0} {$i < [llength $banks]} {incr i 2} {
  lappend pairs [lrange $banks $i [expr {$i + 1}]]
}
set staging_channel [channel_width $staging [expr {[llength $staging] * $staging_height}]]
set channels {}
foreach pair $pairs {
  lappend channels [channel_width $pair $bank_height]
}

# Back-to-back edges carry no pins, so they need only the two halos. What is left
# of the core width widens the bank channels and the east end equally.
set gap [expr {2 * $halo_x}]
set used [expr {$staging_channel + $staging_width + [llength $banks] * $bank_width + [llength $pairs] * $gap}]
foreach channel $channels {
  set used [expr {$used + $channel}]
}
set slack [expr {$core_width - $used}]
if {$slack < 0} {
  error "macro row needs [format %.2f $used] um of a [format %.2f $core_width] um core"
}
set spare [expr {floor($slack / ([llength $channels] + 1) / $site_width) * $site_width}]
set widened {}
foreach channel $channels {
  lappend widened [expr {$channel + $spare}]
}
set channels $widened

# The macro origin sits on a row boundary and on the M4 track grid (0.048), so the
# bank pins, 0.288 apart, land on M4 tracks.
set row_top [expr {$core_ury - $bank_height}]
set macro_y [expr {$core_lly + floor(($row_top - $core_lly) / $row_height) * $row_height}]
while {fmod(round($macro_y * 1000), 48) != 0} {
  set macro_y [expr {$macro_y - $row_height}]
}

set x [expr {$core_llx + $staging_channel}]
set y [expr {$macro_y + $bank_height}]
foreach name $staging {
  set y [expr {$y - $staging_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0
}
set x [expr {$x + $staging_width + $gap}]

set bank_report {}
foreach pair $pairs channel $channels {
  if {[llength $pair] == 2} {
    lassign $pair west east
    place_macro -macro_name $west -location [list $x $macro_y] -orientation MY
    set x [expr {$x + $bank_width + $channel}]
    place_macro -macro_name $east -location [list $x $macro_y] -orientation R0
    set x [expr {$x + $bank_width + $gap}]
  } else {
    place_macro -macro_name [lindex $pair 0] -location [list $x $macro_y] -orientation MY
    set x [expr {$x + $bank_width + $channel + $gap}]
  }
  lappend bank_report "[join $pair { | }]: channel [format %.2f $channel] um"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# tap cells
# Rows within the halo of a macro are cut, which is the keep-out around each macro.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# pins
# West and east pins are on M4, south pins on M5, each on its layer's track grid.
proc place_edge_pins {names edge from to} {
  global die_width
  set count [llength $names]
  set step [expr {($to - $from) / max(1, $count - 1)}]
  set position $from
  foreach name $names {
    if {$edge eq "south"} {
      set x [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
      place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.2} -force_to_die_boundary
    } else {
      set y [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
      set x [expr {$edge eq "west" ? 0 : $die_width}]
      place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.2 0.024} -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
}

proc bus_bits {bus width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$bus\[$i\]"
  }
  return $bits
}

place_edge_pins [concat [bus_bits s_axis_tdata 128] s_axis_tvalid s_axis_tlast s_axis_tready] \
  west [expr {$core_lly + 4}] [expr {$core_ury - 4}]
place_edge_pins [concat [bus_bits m_axis_tdata 128] m_axis_tvalid m_axis_tlast m_axis_tready] \
  east [expr {$core_lly + 4}] [expr {$core_ury - 4}]

# Each scan chain works one eighth of the core width, with its ports at the middle of it.
set stripe [expr {$core_width / 8}]
for {set k 0} {$k < 8} {incr k} {
  set middle [expr {$core_llx + ($k + 0.5) * $stripe}]
  place_edge_pins [list "scan_in\[$k\]" "scan_out\[$k\]"] south [expr {$middle - 0.48}] [expr {$middle + 0.48}]
}
set middle [expr {$die_width / 2}]
place_edge_pins {scan_en rst_n clk irq_done} south [expr {$middle - 1.44}] [expr {$middle + 1.44}]

# report
set report [open $reports/floorplan.txt w]
puts $report "synthesized cells        $cell_count"
puts $report "cell area                [format %.1f $cell_area] um2"
puts $report "macro area               [format %.1f $macro_area] um2"
puts $report "die                      [format %.3f $die_width] x [format %.3f $die_height] um"
puts $report "core                     [format %.3f [expr {$core_urx - $core_llx}]] x [format %.3f [expr {$core_ury - $core_lly}]] um"
puts $report "core aspect              [format %.4f [expr {($core_urx - $core_llx) / ($core_ury - $core_lly)}]]"
puts $report "starting utilization     [format %.4f [expr {($cell_area + $macro_area) / ($core_urx - $core_llx) / ($core_ury - $core_lly)}]]"
puts $report "at the frozen synthesis  [format %.4f [expr {$frozen_area / ($core_urx - $core_llx) / ($core_ury - $core_lly)}]]"
puts $report "die width / M7 triple    [format %.4f [expr {$die_width / $m7_triple}]]"
puts $report "macro row y              [format %.3f $macro_y] um"
puts $report "staging channel          [format %.2f $staging_channel] um"
foreach line $bank_report {
  puts $report $line
}
puts $report "added to each channel    [format %.2f $spare] um"
close $report
puts [exec cat $reports/floorplan.txt]

write_stage floorplan
