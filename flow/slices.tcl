source flow/common.tcl
read_stage scan

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width 54
set row_height 270

proc unescaped {name} {
  return [string map {\\ {}} $name]
}

proc cell_area {inst} {
  global dbu
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# slice groups
# Each lane and the row buffer get a share of the band in proportion to all their
# cells, and their scan flops fill its columns.
set lane_order {}
foreach inst [$block getInsts] {
  set name [unescaped [$inst getName]]
  if {[regexp {^(g_lane\[(\d+)\]\.u_lane|u_row_buffer)/} $name -> group index]} {
    dict lappend members $group $inst
    if {$index ne ""} {
      dict set lane_order $group $index
    }
  }
}
set lanes [lsort -command {apply {{a b} {
  expr {[dict get $::lane_order $a] - [dict get $::lane_order $b]}
}}} [dict keys $lane_order]]
set middle [expr {[llength $lanes] / 2}]
set groups [concat [lrange $lanes 0 [expr {$middle - 1}]] u_row_buffer [lrange $lanes $middle end]]

# band
# The band spans the bank row and stops one channel width short of it, so the bank
# pins keep the space in front of them.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin]]
  }
}
set banks [lsort -integer -index 0 $banks]
set channel 0
foreach west [lrange $banks 0 end-1] east [lrange $banks 1 end] {
  set channel [expr {max($channel, [lindex $east 0] - [lindex $west 1])}]
}
set band_west [expr {[$core xMin] + ([lindex $banks 0 0] - [$core xMin] + $site_width - 1) / $site_width * $site_width}]
set band_east [lindex $banks end 1]
set band_top [expr {[lindex $banks 0 2] - $channel}]
set band_bottom [expr {[$core yMin] + 10 * $row_height}]
set band_top [expr {[$core yMin] + ($band_top - [$core yMin]) / $row_height * $row_height}]
set band_rows [expr {($band_top - $band_bottom) / $row_height}]

set total_area 0.0
foreach group $groups {
  set area 0.0
  foreach inst [dict get $members $group] {
    set area [expr {$area + [cell_area $inst]}]
  }
  dict set group_area $group $area
  set total_area [expr {$total_area + $area}]
}

# register layout
# Lane registers go in stage order, operands first at the top. The bits of a register
# run in index order along a slice row, and wider registers wrap onto further rows.
set stages {operand multiply level align add normalize out}

proc stage_rank {register} {
  global stages
  set leaf [lindex [split $register /] end]
  set rank [llength $stages]
  foreach stage $stages {
    if {[string match "${stage}*" $leaf]} {
      set rank [lsearch $stages $stage]
      break
    }
  }
  return $rank
}

proc group_registers {group} {
  global members
  set registers [dict create]
  foreach inst [dict get $members $group] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set name [unescaped [$inst getName]]
    set local [string range $name [string length "$group/"] end]
    regsub {\$.*$} $local {} local
    if {[regexp {^(.*)\[(\d+)\]$} $local -> register bit]} {
      dict lappend registers $register [list $bit $inst]
    } else {
      dict lappend registers $local [list 0 $inst]
    }
  }
  set order [lsort -dictionary [dict keys $registers]]
  if {[string match g_lane* $group]} {
    set order [lsort -command {apply {{a b} {
      expr {[stage_rank $a] - [stage_rank $b]}
    }}} $order]
  }
  set result {}
  foreach register $order {
    lappend result [lmap entry [lsort -integer -index 0 [dict get $registers $register]] {lindex $entry 1}]
  }
  return $result
}

proc slots {registers columns} {
  set result {}
  set row 0
  set fill 0
  foreach bits $registers {
    set width [llength $bits]
    if {$fill > 0 && ($fill + $width > $columns || $width >= $columns)} {
      incr row
      set fill 0
    }
    foreach inst $bits {
      lappend result [list $inst $row $fill]
      incr fill
      if {$fill == $columns} {
        incr row
        set fill 0
      }
    }
  }
  return [list [expr {$row + ($fill > 0)}] $result]
}

set flop_width [[$db findMaster SDFHx1_ASAP7_75t_L] getWidth]

foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

set sites [open $reports/slice_sites.txt w]
set summary {}
set x $band_west
foreach group $groups {
  set width [expr {int(($band_east - $band_west) * [dict get $group_area $group] / $total_area)}]
  set width [expr {$width / $site_width * $site_width}]
  set registers [group_registers $group]

  # The widest slice whose columns still fit a flop and a gap of two sites, and
  # whose rows fit the band, gives the columns.
  set columns 0
  foreach candidate {64 32 16 8} {
    lassign [slots $registers $candidate] rows placement
    if {$width / $candidate >= $flop_width + 2 * $site_width && $rows <= $band_rows} {
      set columns $candidate
      break
    }
  }
  if {$columns == 0} {
    error "$group does not fit a slice of [expr {$width / double($dbu)}] um"
  }
  set column_pitch [expr {$width / $columns / $site_width * $site_width}]
  set row_pitch [expr {max(1, $band_rows / $rows)}]
  set top [expr {$band_bottom + ($rows - 1) * $row_pitch * $row_height}]

  foreach slot $placement {
    lassign $slot inst row column
    set row_index [expr {($top - [$core yMin]) / $row_height - $row * $row_pitch}]
    set y [expr {[$core yMin] + $row_index * $row_height}]
    set site_x [expr {$x + $column * $column_pitch}]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $site_x $y
    $inst setPlacementStatus FIRM
    dict lappend flop_spans $row_index [list $site_x [expr {$site_x + [[$inst getMaster] getWidth]}]]
    puts $sites [format "%s %.3f %.3f %s %s" [$inst getName] [expr {$site_x / double($dbu)}] \
      [expr {$y / double($dbu)}] [$inst getOrient] [[$inst getMaster] getName]]
  }
  lappend summary [format "%-20s %5d flops  %2d columns x %3d rows  pitch %.3f x %.2f um  x %.2f to %.2f um" \
    $group [llength $placement] $columns $rows [expr {$column_pitch / double($dbu)}] \
    [expr {$row_pitch * $row_height / double($dbu)}] [expr {$x / double($dbu)}] [expr {($x + $width) / double($dbu)}]]
  set x [expr {$x + $width}]
}
close $sites

# taps in the slices
# A tap under a slice flop moves to the nearest gap of its row, at most a column
# pitch away, which keeps every cell well within the tap distance.
set taps_moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  set row_index [expr {([$box yMin] - [$core yMin]) / $row_height}]
  if {![dict exists $flop_spans $row_index]} {
    continue
  }
  set spans [dict get $flop_spans $row_index]
  set tap_width [expr {[$box xMax] - [$box xMin]}]
  set best ""
  foreach candidate [concat [list [$box xMin]] [lmap span $spans {lindex $span 1}] \
                            [lmap span $spans {expr {[lindex $span 0] - $tap_width}}]] {
    set clear 1
    foreach span $spans {
      if {$candidate < [lindex $span 1] && $candidate + $tap_width > [lindex $span 0]} {
        set clear 0
        break
      }
    }
    if {$clear && ($best eq "" || abs($candidate - [$box xMin]) < abs($best - [$box xMin]))} {
      set best $candidate
    }
  }
  if {$best != [$box xMin]} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $best [$box yMin]
    $inst setPlacementStatus $status
    incr taps_moved
  }
}

set report [open $reports/slices.txt w]
puts $report [format "band x %.2f to %.2f um, y %.2f to %.2f um, channel %.2f um" \
  [expr {$band_west / double($dbu)}] [expr {$band_east / double($dbu)}] \
  [expr {$band_bottom / double($dbu)}] [expr {$band_top / double($dbu)}] [expr {$channel / double($dbu)}]]
foreach line $summary {
  puts $report $line
}
puts $report "taps moved beside slice flops: $taps_moved"
close $report
puts [exec cat $reports/slices.txt]

write_stage slices
