set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
source flow/design.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set abstract [setting TOP_SHELL_LEF $build/views/$design.lef]
set work [setting TOP_SHELL_WORK $build/top_shell]
set fault [setting TOP_SHELL_FAULT ""]

# A step that stops is a check that could not run. It ends with exit 2, never with
# the check's own failure (exit 1).
proc stop {message} {
  puts "TOP SHELL ERROR: $message"
  exit 2
}

if {$fault ni {"" offgrid track}} {
  stop "TOP_SHELL_FAULT is $fault, not offgrid or track"
}
if {![file exists $abstract]} {
  stop "no abstract at $abstract"
}
file mkdir $work
source flow/check_common.tcl

set file [open $abstract]
set lines [split [read $file] "\n"]
close $file

# planted fault: closed track
# A 1 um obstruction goes across camera bus track 611, near the middle of the block.
if {$fault eq "track"} {
  set in_obs 0
  set at -1
  foreach line $lines index [lsearch -all $lines *] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && [lrange $words 0 1] eq "LAYER M7"} {
      set at $index
      break
    }
  }
  if {$at < 0} {
    stop "no M7 obstruction in $abstract"
  }
  set centre [expr {0.016 + 611 * 0.192}]
  set lines [linsert $lines [expr {$at + 1}] \
    [format "     RECT  %.3f 80.000 %.3f 81.000 ;" [expr {$centre - 0.048}] [expr {$centre + 0.048}]]]
  puts "camera bus track 611 closed from y = 80 to 81 um"
}

# obstructions around M7
# OpenROAD's global router fills a block's obstructed layers up to a common
# outline, and it rounds each piece of a blockage in a gcell up to whole tracks, so
# the M7 strips would close M7 over the block. The obstructions of M6 to M8 are
# therefore taken out of the abstract. M6 is blocked over the whole top and M8 at
# the block's place before the global route. The M7 strips go back into the block,
# with their rule width, after it, for the detailed router, which judges them
# exactly.
set moved [dict create M6 {} M7 {} M8 {}]
set kept {}
set section ""
set layer ""
set rule_width -1
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  set take [expr {$section eq "obs" && [dict exists $moved $layer]}]
  switch -- [lindex $words 0] {
    OBS {
      set section obs
    }
    LAYER {
      set layer [lindex $words 1]
      set rule_width -1
      if {[lindex $words 2] eq "DESIGNRULEWIDTH"} {
        set rule_width [expr {round([lindex $words 3] * 1000)}]
      }
      if {$section eq "obs" && [dict exists $moved $layer]} {
        continue
      }
    }
    END {
      set section ""
      set layer ""
    }
    RECT {
      if {$take} {
        set rect [lmap value [lrange $words 1 4] {expr {round($value * 1000)}}]
        dict lappend moved $layer [concat $rect $rule_width]
        continue
      }
    }
    POLYGON - PATH {
      if {$take} {
        stop "the $layer obstruction of $abstract has a [lindex $words 0], which this check does not read"
      }
    }
  }
  lappend kept $line
}
set strips [dict get $moved M7]
if {[llength $strips] == 0} {
  stop "no M7 obstruction in $abstract"
}
set shell_lef $work/$design.shell.lef
set file [open $shell_lef w]
puts -nonewline $file [join $kept "\n"]
close $file

# libraries
if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $shell_lef
} message]} {
  stop $message
}

set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster $top]
if {$master eq "NULL" || ![$master isBlock]} {
  stop "$abstract has no block $top"
}
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip ${design}_shell]
set dbu [$block getDbUnitsPerMicron]
if {$dbu != 1000} {
  stop "the shell works in nm, but the database has $dbu units per um"
}
set m7 [$tech findLayer M7]

proc um {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

# top die
# The top counts its camera bus tracks from its own origin, at 16 + 192 n nm, and
# its M7 grid here holds those tracks alone, across the whole die for the global
# route. The block sits 50 track triples in from the south-west corner.
set triple 192
set first_track 16
set margin [expr {50 * $triple}]
set block_width [$master getWidth]
set block_height [$master getHeight]
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
$block setDieArea [odb::new_Rect 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
odb::dbTrackGrid_destroy [$block findTrackGrid $m7]
set grid [odb::dbTrackGrid_create $block $m7]
$grid addGridPatternX $first_track [expr {($die_width - $first_track) / $triple + 1}] $triple
$grid addGridPatternY $first_track [expr {($die_height - $first_track) / [$m7 getPitchY] + 1}] [$m7 getPitchY]

# block
# The offgrid fault moves it one M7 pitch east, so the top's tracks fall on its
# obstructions.
set block_x $margin
set block_y $margin
if {$fault eq "offgrid"} {
  incr block_x [$m7 getPitchX]
}
set macro [odb::dbInst_create $block $master u_$top]
$macro setOrient R0
$macro setLocation $block_x $block_y
$macro setPlacementStatus FIRM
puts "block $top at ([um $block_x], [um $block_y]) um, R0,\
  [expr {$block_x % $triple}] nm past a track triple of the top"

# top blockages
# The router needs M6 as a second layer, but the bus must not use it.
odb::dbObstruction_create $block [$tech findLayer M6] 0 0 $die_width $die_height
foreach rect [dict get $moved M8] {
  lassign $rect x1 y1 x2 y2
  odb::dbObstruction_create $block [$tech findLayer M8] [expr {$block_x + $x1}] [expr {$block_y + $y1}] \
    [expr {$block_x + $x2}] [expr {$block_y + $y2}]
}
puts "M6 blocked over the top, M8 obstructions of the block laid into the top: [llength [dict get $moved M8]]"

# camera bus
# One net for every camera bus track of the top over the block, from a pin on the
# south edge of the top to one on the north edge.
set wire_width [$m7 getWidth]
set pin_length 400
set tracks {}
for {set x $first_track} {$x < $block_x + $block_width} {incr x $triple} {
  if {$x >= $block_x} {
    lappend tracks $x
  }
}
foreach x $tracks index [lsearch -all $tracks *] {
  set net [odb::dbNet_create $block "camera_bus\[$index\]"]
  $net setSigType SIGNAL
  foreach {side direction y1 y2} [list south INPUT 0 $pin_length north OUTPUT [expr {$die_height - $pin_length}] $die_height] {
    set term [odb::dbBTerm_create $net "camera_bus_$side\[$index\]"]
    $term setIoType $direction
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin $m7 [expr {$x - $wire_width / 2}] $y1 [expr {$x + $wire_width / 2}] $y2
    $pin setPlacementStatus FIRM
  }
}
puts "camera bus nets: [llength $tracks], on tracks x = [um [lindex $tracks 0]] to [um [lindex $tracks end]] um"

# judgement
set failures 0
proc verdict {ok text} {
  global failures
  puts "[expr {$ok ? "pass" : "FAIL"}]  $text"
  if {!$ok} {
    incr failures
  }
}

proc finish {} {
  global failures
  puts [expr {$failures ? "TOP SHELL FAIL: $failures failed" : "TOP SHELL PASS"}]
  exit [expr {$failures > 0}]
}

# windows on the top's tracks
# The abstract opens its windows at 16 + 192 n nm from the block origin, as the
# top counts its tracks from its own, so the origin must fall on a whole triple.
# A track is closed where an M7 obstruction comes within the wire's half width
# and spacing (48 nm) of its centre.
set offset [expr {$block_x % $triple}]
verdict [expr {$offset == 0}] "block origin [um $offset] um off the top's track triple grid"

set keep_out [expr {$wire_width / 2 + [$m7 getSpacing]}]
set closed [dict create]
foreach strip $strips {
  lassign $strip x1 y1 x2 y2
  set low [expr {$block_x + $x1 - $keep_out}]
  set high [expr {$block_x + $x2 + $keep_out}]
  for {set x [expr {$first_track + ($low - $first_track) / $triple * $triple}]} {$x < $high} {incr x $triple} {
    if {$x > $low} {
      dict lappend closed $x "[um $x] at y = [um [expr {$block_y + $y1}]] to [um [expr {$block_y + $y2}]]"
    }
  }
}
verdict [expr {[dict size $closed] == 0}] "[dict size $closed] top tracks closed by an M7 obstruction of the block\
  [lrange [concat {*}[dict values $closed]] 0 2]"

# Off the grid, every net meets an obstruction over the whole block height and the
# detailed router runs for hours without an end, so the routing is not tried.
if {$offset != 0} {
  verdict 0 "detailed route not run, because the block is off the top's track grid"
  finish
}

# route
# A net that cannot stay on its track ends in a violation, and the track items
# below also catch any shape that leaves it. The iterations are capped because a
# shell that fails can keep the router busy for hours.
set_routing_layers -signal M6-M7
if {[catch {
  global_route -allow_congestion -verbose
} message]} {
  stop $message
}

# The detailed router costs its paths with the drawn strip width, so it keeps 72 nm
# from a 96 nm strip although the rule width asks only 32 nm. The two edge nets
# then left the block for the free track beside it and crossed M6 twice. The
# grid is cut down to the tracks over the block so that no such track exists.
# The global router keeps the full grid, because it found no capacity in the
# gcell column of the first track with the cut grid (GRT-0229).
odb::dbTrackGrid_destroy [$block findTrackGrid $m7]
set grid [odb::dbTrackGrid_create $block $m7]
$grid addGridPatternX [lindex $tracks 0] [llength $tracks] $triple
$grid addGridPatternY $first_track [expr {($die_height - $first_track) / [$m7 getPitchY] + 1}] [$m7 getPitchY]

foreach strip $strips {
  lassign $strip x1 y1 x2 y2 rule_width
  set box [odb::dbBox_create $master $m7 $x1 $y1 $x2 $y2]
  if {$rule_width >= 0} {
    $box setDesignRuleWidth $rule_width
  }
}
set widths [lsort -unique -integer [lmap strip $strips {lindex $strip 4}]]
puts "M7 strips back in the block: [llength $strips], rule width\
  [join [lmap width $widths {expr {$width < 0 ? "as drawn" : "$width nm"}}] {, }]"

if {[catch {
  detailed_route -output_drc $work/drc.rpt -droute_end_iter 4 -verbose 1
} message]} {
  stop $message
}
write_db $work/${design}_shell.odb

# detailed route
set violations [detailed_route_num_drvs]
verdict [expr {$violations == 0}] "detailed route: $violations violations"

# tracks
# Every net runs on its own track from pin to pin without a gap, within the window
# that the abstract leaves (the track centre +/- 48 nm), and on M7 alone.
set shapes [dict create]
foreach shape [m7_shapes $block] {
  lassign $shape kind owner x1 y1 x2 y2
  if {$kind in {wire via patch}} {
    dict lappend shapes $owner [list $x1 $y1 $x2 $y2]
  }
}
set off_track {}
set open {}
foreach x $tracks index [lsearch -all $tracks *] {
  set name "camera_bus\[$index\]"
  if {![dict exists $shapes $name]} {
    lappend open $name
    continue
  }
  set reach $pin_length
  foreach rect [lsort -integer -index 1 [dict get $shapes $name]] {
    lassign $rect x1 y1 x2 y2
    if {$x1 < $x - $keep_out || $x2 > $x + $keep_out} {
      lappend off_track "$name ([um $x1] [um $y1]) ([um $x2] [um $y2])"
    }
    if {$y1 <= $reach} {
      set reach [expr {max($reach, $y2)}]
    }
  }
  if {$reach < $die_height - $pin_length} {
    lappend open $name
  }
}
set other_layers 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia] || [$shape getTechLayer] ne $m7} {
        incr other_layers
      }
    }
  }
}
verdict [expr {[llength $open] == 0}] "[expr {[llength $tracks] - [llength $open]}] of [llength $tracks] nets routed from pin to pin without a gap [lrange $open 0 2]"
verdict [expr {[llength $off_track] == 0}] "[llength $off_track] M7 shapes off their track [lrange $off_track 0 2]"
verdict [expr {$other_layers == 0}] "$other_layers shapes on layers other than M7"

# obstructions
# No routed shape may overlap an M7 strip of the block, the planted one included.
set by_triple [dict create]
foreach strip $strips {
  lassign $strip x1 y1 x2 y2
  dict lappend by_triple [expr {($block_x + $x1) / $triple}] \
    [list [expr {$block_x + $x1}] [expr {$block_y + $y1}] [expr {$block_x + $x2}] [expr {$block_y + $y2}]]
}
set overlaps {}
dict for {name rects} $shapes {
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    for {set column [expr {$x1 / $triple - 1}]} {$column <= $x2 / $triple + 1} {incr column} {
      if {![dict exists $by_triple $column]} {
        continue
      }
      foreach strip [dict get $by_triple $column] {
        lassign $strip sx1 sy1 sx2 sy2
        if {$x1 < $sx2 && $x2 > $sx1 && $y1 < $sy2 && $y2 > $sy1} {
          lappend overlaps "$name ([um $x1] [um $y1]) ([um $x2] [um $y2])"
        }
      }
    }
  }
}
verdict [expr {[llength $overlaps] == 0}] "[llength $overlaps] routed shapes over an M7 obstruction of the block [lrange $overlaps 0 2]"

finish
