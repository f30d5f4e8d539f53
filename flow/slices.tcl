source flow/common.tcl
read_stage scan

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width 54
set row_height 270
set positions 4
set entry_bits 32

proc unescaped {name} {
  return [string map {\\ {}} $name]
}

proc cell_area {inst} {
  global dbu
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# sited registers
# A unit that synthesis flattens into the top, as the split-word stage at four lanes,
# keeps its name as a prefix with a dot.
# Every operand, pipeline and result register of the lanes, the split-word stage and
# the row buffer gets a site. Their valid bits and other control registers, the
# clock gates and the row buffer's read select are left to the placer.
set control {*_valid valid_track carry found_* rho_word rho_pending}

proc register_of {local} {
  regsub {\$.*$} $local {} local
  if {[regexp {^(.*)\[(\d+)\]$} $local -> register bit]} {
    return [list $register $bit]
  }
  return [list $local 0]
}

set unit_area [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
  set name [unescaped [$inst getName]]
  if {![regexp {^(g_lane\[\d+\]\.u_lane|u_lane_feed|u_row_buffer)[/.](.*)$} $name -> unit local]} {
    continue
  }
  if {![dict exists $unit_area $unit]} {
    dict set unit_area $unit 0.0
  }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + [cell_area $inst]}]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [register_of $local] register bit
  set skip 0
  foreach pattern $control {
    if {[string match $pattern [lindex [split $register .] end]]} {
      set skip 1
    }
  }
  if {!$skip} {
    dict lappend registers [list $unit $register] [list $bit $inst]
  }
}

# slices
# The row buffer's words and the split-word stage's registers of one entry position
# form a position slice, and each lane with the split-word stage's held results of
# that lane forms a lane slice. The band holds them west to east as position 0,
# lane 0, position 1, lane 1 and so on, so that the row buffer is spread in four
# parts between the lanes rather than packed in one block, where the first global
# route overflowed.
set lanes [lsort -dictionary [lsearch -all -inline [dict keys $unit_area] g_lane*]]
set slice_order {}
for {set p 0} {$p < $positions} {incr p} {
  lappend slice_order "position $p"
  if {$p < [llength $lanes]} {
    lappend slice_order "lane $p"
  }
}

# The row buffer's words and the spill registers are packed arrays, so a position
# and a word follow from the bit index. Registers of no position go to the
# position slice that has the fewest bits so far.
set word_bits [expr {$positions * $entry_bits}]
set spill_positions 0
if {[dict exists $registers {u_lane_feed g_split.spill_a}]} {
  set spill_positions [expr {[llength [dict get $registers {u_lane_feed g_split.spill_a}]] / $entry_bits}]
}
set words [expr {[llength [dict get $registers {u_row_buffer entry}]] / 2 / $word_bits}]

set members [dict create]
set shared {}
dict for {key bits} $registers {
  lassign $key unit register
  foreach entry [lsort -integer -index 0 $bits] {
    lassign $entry index inst
    set bit [expr {$index % $entry_bits}]
    set word [expr {$index / $entry_bits}]
    if {[string match g_lane* $unit]} {
      set slice "lane [lsearch -exact $lanes $unit]"
      set piece [list $unit $register]
      set bit $index
    } elseif {$unit eq "u_lane_feed" && $register eq "held"} {
      set slice "lane $word"
      set piece [list $unit held]
    } elseif {$unit eq "u_lane_feed" && $register eq "l_value"} {
      set slice "position [expr {$word % $positions}]"
      set piece [list $unit "l_value [expr {$index / $word_bits}]"]
    } elseif {$unit eq "u_lane_feed" && $register eq "g_split.spill_mode"} {
      set slice "position [expr {$positions - $spill_positions + $index / 2}]"
      set piece [list $unit $register]
      set bit $index
    } elseif {$unit eq "u_lane_feed" && [string match g_split.spill_* $register] && $register ne "g_split.spill_negate"} {
      set slice "position [expr {$positions - $spill_positions + $word}]"
      set piece [list $unit $register]
    } elseif {$unit eq "u_row_buffer" && $register eq "entry"} {
      set slice "position [expr {$word % $positions}]"
      set piece [list $unit [format "entry %02d %d" [expr {$index / $word_bits % $words}] [expr {$index / $word_bits / $words}]]]
    } elseif {$unit eq "u_row_buffer" && $register eq "word_value"} {
      set slice "position $word"
      set piece [list $unit $register]
    } elseif {$unit eq "u_row_buffer" && [regexp {^g_\w+\[(\d+)\]\.value$} $register -> position]} {
      set slice "position $position"
      set piece [list $unit $register]
    } else {
      lappend shared [list [list $unit "$register $word"] $bit $inst]
      continue
    }
    dict lappend members [list $slice $piece] [list $bit $inst]
  }
}

proc slice_pieces {slice} {
  global members
  return [dict filter $members script {key bits} {expr {[lindex $key 0] eq $slice}}]
}

proc slice_bits {slice} {
  set count 0
  dict for {key bits} [slice_pieces $slice] {
    incr count [llength $bits]
  }
  return $count
}

set shared_pieces [dict create]
foreach entry $shared {
  lassign $entry piece bit inst
  dict lappend shared_pieces $piece [list $bit $inst]
}
dict for {piece bits} $shared_pieces {
  set target ""
  for {set p 0} {$p < $positions} {incr p} {
    if {$target eq "" || [slice_bits "position $p"] < [slice_bits $target]} {
      set target "position $p"
    }
  }
  dict set members [list $target $piece] $bits
}

# register order in a slice
# Lane registers go in stage order, operands first at the top, and the held results
# last. In a position slice the split-word stage's registers come first, then the
# row buffer's words, both halves of a word together, then its other registers.
set stages {operand multiply add normalize out}

proc piece_rank {piece} {
  global stages
  lassign $piece unit register
  if {[string match g_lane* $unit]} {
    foreach stage $stages {
      if {[string match "${stage}*" $register]} {
        return [format "0 %d %s" [lsearch $stages $stage] $register]
      }
    }
    return "0 9 $register"
  }
  if {$unit eq "u_lane_feed"} {
    return "[expr {$register eq "held" ? 2 : 0}] 0 $register"
  }
  return "1 [expr {[string match entry* $register] ? 0 : 1}] $register"
}

proc slice_registers {slice} {
  set merged [dict create]
  dict for {key bits} [slice_pieces $slice] {
    dict set merged [lindex $key 1] $bits
  }
  set order [lsort -command {apply {{a b} {
    string compare [piece_rank $a] [piece_rank $b]
  }}} [dict keys $merged]]
  set result {}
  foreach piece $order {
    lappend result [lmap entry [lsort -integer -index 0 [dict get $merged $piece]] {lindex $entry 1}]
  }
  return $result
}

# Each register starts a new slice row when it does not fit the rest of the current
# one, and a register wider than a row wraps, so bit k of every register sits in
# column k or k minus a multiple of the column count.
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
set band_height [expr {($band_top - $band_bottom) / double($dbu)}]

# Each slice gets a share of the band in proportion to the cells of its units, a
# unit's cells being divided among its slices by their sited registers.
set unit_bits [dict create]
dict for {key bits} $members {
  dict incr unit_bits [lindex $key 1 0] [llength $bits]
}
set total_area 0.0
foreach slice $slice_order {
  set area 0.0
  set flop_area 0.0
  dict for {key bits} [slice_pieces $slice] {
    set unit [lindex $key 1 0]
    set bits [lmap entry $bits {lindex $entry 1}]
    set area [expr {$area + [dict get $unit_area $unit] * [llength $bits] / double([dict get $unit_bits $unit])}]
    foreach inst $bits {
      set flop_area [expr {$flop_area + [cell_area $inst]}]
    }
  }
  dict set slice_area $slice $area
  dict set slice_flop_area $slice $flop_area
  set total_area [expr {$total_area + $area}]
}

set flop_width [[$db findMaster SDFHx1_ASAP7_75t_L] getWidth]

foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# slice widths
# Every slice has the design's column count, and a column holds a flop and a gap of
# two sites. A slice whose share of the band is narrower than that is widened, and
# the others give up the width in proportion to their shares.
set columns [design_setting slice_columns]
set least_width [expr {$columns * ($flop_width + 2 * $site_width)}]
set band_width [expr {$band_east - $band_west}]
set narrow {}
while 1 {
  set free_width [expr {$band_width - [llength $narrow] * $least_width}]
  set free_area 0.0
  foreach slice $slice_order {
    if {$slice ni $narrow} {
      set free_area [expr {$free_area + [dict get $slice_area $slice]}]
    }
  }
  set added 0
  foreach slice $slice_order {
    if {$slice in $narrow} {
      dict set slice_width $slice $least_width
      continue
    }
    set width [expr {int($free_width * [dict get $slice_area $slice] / $free_area)}]
    set width [expr {$width / $site_width * $site_width}]
    if {$width < $least_width} {
      lappend narrow $slice
      set added 1
    }
    dict set slice_width $slice $width
  }
  if {!$added} {
    break
  }
}

# At four lanes eight slices of the least width are wider than the bank row, so the
# band runs on past the last bank into the free east end of the core.
set slices_width 0
foreach slice $slice_order {
  incr slices_width [dict get $slice_width $slice]
}
set band_widened [expr {max(0, $band_west + $slices_width - $band_east)}]
set band_east [expr {$band_east + $band_widened}]
if {$band_east > [$core xMax]} {
  error "slices of $columns columns need [format %.2f [expr {$slices_width / double($dbu)}]] um, more than the core holds"
}

# site layout
# Slice rows are spread evenly over the band height, so the registers of a slice
# never pack into a block of their own.
set sites [open $reports/slice_sites.txt w]
set summary {}
set unit_counts [dict create]
set x $band_west
foreach slice $slice_order {
  set width [dict get $slice_width $slice]
  lassign [slots [slice_registers $slice] $columns] rows placement
  if {$width < $least_width || $rows > $band_rows} {
    error "$slice does not fit [format %.2f [expr {$width / double($dbu)}]] um at $columns columns"
  }
  set column_pitch [expr {$width / $columns / $site_width * $site_width}]

  foreach slot $placement {
    lassign $slot inst row column
    set row_index [expr {($band_top - [$core yMin]) / $row_height - 1 - $row * $band_rows / $rows}]
    set y [expr {[$core yMin] + $row_index * $row_height}]
    set site_x [expr {$x + $column * $column_pitch}]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $site_x $y
    $inst setPlacementStatus FIRM
    dict lappend flop_spans $row_index [list $site_x [expr {$site_x + [[$inst getMaster] getWidth]}]]
    puts $sites [format "%s %.3f %.3f %s %s" [$inst getName] [expr {$site_x / double($dbu)}] \
      [expr {$y / double($dbu)}] [$inst getOrient] [[$inst getMaster] getName]]
    regexp {^(g_lane\[\d+\]\.u_lane|[^/.]+)} [unescaped [$inst getName]] unit
    dict incr unit_counts $unit
  }
  set slice_um2 [expr {$width / double($dbu) * $band_height}]
  lappend summary [format "%-11s %5d flops  %2d columns x %3d rows  pitch %.3f x %.2f um  x %6.2f to %6.2f um  flops %4.1f%%  own cells %4.1f%%" \
    $slice [llength $placement] $columns $rows [expr {$column_pitch / double($dbu)}] \
    [expr {$band_height / $rows}] [expr {$x / double($dbu)}] [expr {($x + $width) / double($dbu)}] \
    [expr {100 * [dict get $slice_flop_area $slice] / $slice_um2}] [expr {100 * [dict get $slice_area $slice] / $slice_um2}]]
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
puts $report [format "band x %.2f to %.2f um, y %.2f to %.2f um, channel %.2f um, widened past the last bank by %.2f um" \
  [expr {$band_west / double($dbu)}] [expr {$band_east / double($dbu)}] \
  [expr {$band_bottom / double($dbu)}] [expr {$band_top / double($dbu)}] [expr {$channel / double($dbu)}] \
  [expr {$band_widened / double($dbu)}]]
foreach line $summary {
  puts $report $line
}
puts $report "sited registers by unit: [join [lmap {unit count} $unit_counts {format "%s %d" $unit $count}] {, }]"
puts $report "taps moved beside slice flops: $taps_moved"
close $report
puts [exec cat $reports/slices.txt]

write_stage slices
