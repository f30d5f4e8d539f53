source flow/design.tcl

# pin edges
proc pin_edge {name} {
  switch -glob -- $name {
    s_axis_* {return west}
    m_axis_* {return east}
    clk - rst_n - irq_done - scan_en - scan_in* - scan_out* {return south}
  }
  return ""
}

# macro pin side
proc macro_pin_side {inst} {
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
  if {$pins == 0} {
    return none
  }
  return [expr {$pins_x / $pins < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
}

# camera bus tracks
# Track n lies at 0.016 + 0.192 n um from the die origin. A shape is clear of it when it
# keeps the M7 minimum spacing to a minimum-width wire centred on the track.
proc camera_bus {block} {
  set m7 [[[ord::get_db] getTech] findLayer M7]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {round(0.016 * $dbu)}] [expr {round(0.192 * $dbu)}] \
    [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]]
}

proc on_camera_bus {bus low high} {
  lassign $bus first pitch keep_out
  set track [expr {($low - $first - $keep_out) / $pitch + 1}]
  return [expr {$first + $track * $pitch - $keep_out < $high}]
}

# M7 shapes
# Each entry is {kind owner xmin ymin xmax ymax} in database units. Routing obstructions
# are left out, because they are not drawn.
proc via_boxes_on {via x y layer} {
  set boxes {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}

proc m7_shapes {block} {
  set m7 [[[ord::get_db] getTech] findLayer M7]
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set name [$net getName]

    # supply wires and vias
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          lassign [$box getViaXY] x y
          foreach via_box [via_boxes_on $via $x $y $m7] {
            lappend shapes [concat special $name $via_box]
          }
        } elseif {[$box getTechLayer] eq $m7} {
          lappend shapes [list special $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }

    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }

    # routed segments and vias, with their extensions and rule widths
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          lassign [$shape getViaXY] x y
          foreach via_box [via_boxes_on $via $x $y $m7] {
            lappend shapes [concat via $name $via_box]
          }
        } elseif {[$shape getTechLayer] eq $m7} {
          lappend shapes [list wire $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }

    # Router patches are RECT entries, which the path iterator skips and whose corners
    # the decoder can't return to Tcl. They are read from the raw wire data instead, as
    # offsets from the last point, in the order the decoder meets them.
    $decoder begin $wire
    set patches {}
    set patch_index 0
    set x 0
    set y 0
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
      } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
        if {$patch_index == 0} {
          for {set entry 0} {$entry < [$wire length]} {incr entry} {
            if {([$wire getOpcode $entry] & 0x1f) == 14} {
              lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$entry + $offset}]}]
            }
          }
        }
        if {$patch_index >= [llength $patches]} {
          error "net $name has more patches decoded than its wire data holds"
        }
        if {[$decoder getLayer] eq $m7} {
          lassign [lindex $patches $patch_index] x0 y0 x1 y1
          lappend shapes [list patch $name [expr {$x + min($x0, $x1)}] [expr {$y + min($y0, $y1)}] \
            [expr {$x + max($x0, $x1)}] [expr {$y + max($y0, $y1)}]]
        }
        incr patch_index
      }
    }
    if {$patch_index != [llength $patches]} {
      error "net $name has [llength $patches] patches in its wire data and $patch_index decoded"
    }
  }

  # pins and fill
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $m7} {
          lappend shapes [list pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach fill [$block getFills] {
    if {[$fill getTechLayer] eq $m7} {
      set rect [$fill getRect]
      lappend shapes [list fill - [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $shapes
}

# reserved track test
# Every M7 shape that comes near a reserved track, with counts of the shapes by kind.
# Both checks judge the layout by this, wrong-way spans and router patches included.
proc camera_bus_offenders {block} {
  set bus [camera_bus $block]
  set dbu [$block getDbUnitsPerMicron]
  set kinds [dict create wire 0 via 0 patch 0 special 0 pin 0 fill 0]
  set offending {}
  foreach shape [m7_shapes $block] {
    lassign $shape kind owner x0 y0 x1 y1
    dict incr kinds $kind
    if {[on_camera_bus $bus $x0 $x1]} {
      lappend offending [format "%s %s (%.3f %.3f) (%.3f %.3f)" $kind $owner \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    }
  }
  return [list $kinds $offending]
}

# planted camera bus faults
# A wire on a reserved track, a wrong-way wire across one, and a patch over one.
# The shapes join the wire of irq_done, because a wire that reaches no terminal
# would give the SPEF an empty connection section, which the reader refuses.
proc plant_camera_bus_faults {block} {
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set m7 [$tech findLayer M7]
  lassign [camera_bus $block] first pitch
  set net [[$block findBTerm irq_done] getNet]
  set encoder [odb::dbWireEncoder]
  if {[$net getWire] eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append [$net getWire]
  }
  $encoder newPath $m7 ROUTED
  $encoder addPoint [expr {$first + 600 * $pitch}] [expr {20 * $dbu}]
  $encoder addPoint [expr {$first + 600 * $pitch}] [expr {30 * $dbu}]
  $encoder newPath $m7 ROUTED
  $encoder addPoint [expr {700 * $pitch + 112}] [expr {40 * $dbu}]
  $encoder addPoint [expr {701 * $pitch + 112}] [expr {40 * $dbu}]
  $encoder newPath [$tech findLayer M6] ROUTED
  $encoder addPoint [expr {800 * $pitch + 112}] [expr {50 * $dbu}]
  $encoder addTechVia [$tech findVia VIA67]
  $encoder addRect -100 -20 -60 20
  $encoder end
}

# frozen outline
# The outline of the design's settings, in um, with the cell and macro area of the
# synthesis that it was frozen on.
proc frozen_outline {} {
  set outline [dict create]
  foreach name {frozen_area margin die_width die_height core_width core_height} {
    dict set outline $name [design_setting $name]
  }
  return $outline
}

# The core is whole sites wide and whole rows tall, so its aspect can miss 1.4 by
# one site in width and one row in height, and its area by as much.
set site_width_um 0.054
set row_height_um 0.270

proc aspect_tolerance {} {
  global site_width_um row_height_um
  return [expr {$site_width_um + 1.4 * $row_height_um}]
}

proc utilization_tolerance {core_width core_height} {
  global site_width_um row_height_um
  return [expr {0.52 * ($site_width_um / $core_width + $row_height_um / $core_height)}]
}

# clock arrival at a pin by corner
# The path tags at a pin name their corner, and nothing else in Tcl tells them apart.
proc latencies {pin} {
  set result [dict create]
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    lassign $tag index scene transition clock edge
    if {$scene ni {ss ff} || $transition ne "^max"} {
      error "unparsed path tag at [get_full_name $pin]: $tag"
    }
    if {$clock eq "clk" && $edge eq "^" && [string match "*(clock prop)*" $tag]} {
      set arrival [expr {[$path arrival] * 1e12}]
      if {![dict exists $result $scene] || $arrival > [dict get $result $scene]} {
        dict set result $scene $arrival
      }
    }
  }
  $paths finish
  return $result
}
