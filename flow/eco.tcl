# ECO stage: repair on extracted parasitics and an incremental route, in two rounds
# Round 1 starts from the routed database, gives each macro its own clock buffer,
# moves far clock leaf buffers to their registers and repairs slew, setup and hold; round 2 starts from round 1's routed result, on
# freshly extracted parasitics, and mends what round 1 judged on nets that had no
# parasitics yet (its new buffers, the rewired clock nets). Each round is a session
# of its own (ECO_ROUND = 1 or 2), so that the detailed router's memory of round 1
# is gone before round 2 routes.
source flow/common.tcl
set ::clock_tree_built 1
set round $::env(ECO_ROUND)
if {$round ni {1 2}} {
  error "ECO_ROUND must be 1 or 2, not $round"
}
# Attempt 1 repairs and routes. A detailed route that stops on DRT-1231 or leaves
# violations hands its database on (eco_roundN_retry.odb) to attempt 2, 3 or 4,
# each a session of its own that only routes and finishes the round (Makefile).
# A route run again in the session that an error stopped keeps the first run's
# unfinished wires in the router's memory: in eco-12 round 1 each such attempt
# added the same violations again (664, 1,337, 2,344) and no iteration removed them.
set attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]
if {$attempt ni {1 2 3 4}} {
  error "ECO_ATTEMPT must be 1 to 4, not $attempt"
}
if {$attempt > 1} {
  read_stage eco_round${round}_retry
  file delete $build/eco_round${round}_retry.odb
} else {
  read_stage [expr {$round == 1 ? "route" : "eco_round1"}]
}
source flow/stage_procs.tcl
source flow/macro_clocks.tcl

set block [ord::get_db_block]

# net names
# A net named like an instance (the fanout trees of placement name both alike) is
# misread when the SPEF comes back (STA-1670, STA-1652), so it takes a suffix first.
if {$attempt == 1} {
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
    }
  }
  write_db $build/eco_round${round}_input.odb
}

# extracted parasitics, in a session of their own
# extract_parasitics leaves the routed wires in a state that the detailed router
# reads as broken (checkConnectivity break and pins not visited on untouched nets,
# then a crash), so the database that the ECO routes is never extracted in memory.
proc extract_apart {odb spef} {
  global build
  set ::env(EXTRACT_DB) $odb
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    -log $build/logs/[file rootname [file tail $spef]].log flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
if {$attempt == 1} {
  extract_apart $build/eco_round${round}_input.odb $build/eco_round${round}_before.spef
  report_stage_timing $reports/eco_round${round}_before.txt
  puts [exec head -4 $reports/eco_round${round}_before.txt]
}

# hold repair in both modes
# Unlike the earlier stages, the ECO repairs hold only where setup keeps its slack:
# on extracted parasitics the setup figures are the sign-off's, and a hold buffer
# that breaks setup here is not undone by any later stage.
proc eco_repair_hold {margin} {
  repair_timing -hold -hold_margin $margin
  unset_case_analysis [get_ports scan_en]
  read_sdc $::env(SHIFT_SDC_FILE)
  puts "shift hold before its repair: [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
  repair_timing -hold -hold_margin $margin
  puts "shift hold after its repair: [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
  read_sdc $::env(SDC_FILE)
}

# wire ends on a pin at a gcell line
# The detailed router cuts its wires where its regions meet, on gcell lines, and
# in an incremental route a region takes a routed net's pin whenever one of the
# net's wire ends on that pin lies inside it or on its edge. A region that holds
# none of the pin's access points stops the route with DRT-1231. In eco-13 the
# wires of u_egress/entry[9].data[24]/SE and u_row_buffer/entry[1512]/D, untouched
# since the route stage, ended at x = 207.480 and 191.520 um, on region edges, with
# every access point of the pin across the line. Such nets lose their wires before
# each route and are routed again from their guides.
proc nets_ending_on_pins_at_gcell_lines {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set x0 [lindex [$grid getGridX] 0]
  set step_x [expr {[lindex [$grid getGridX] 1] - $x0}]
  set y0 [lindex [$grid getGridY] 0]
  set step_y [expr {[lindex [$grid getGridY] 1] - $y0}]
  set decoder [odb::dbWireDecoder]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL" || [llength [$net getGuides]] == 0} {
      continue
    }

    # pin shapes that a gcell line crosses
    set shapes {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      if {([$box xMax] - $x0) / $step_x == ([$box xMin] - 1 - $x0) / $step_x
          && ([$box yMax] - $y0) / $step_y == ([$box yMin] - 1 - $y0) / $step_y} {
        continue
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {[$layer getType] eq "ROUTING"} {
          lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
    if {[llength $shapes] == 0} {
      continue
    }

    # wire points and vias on a gcell line over one of those shapes
    $decoder begin [$net getWire]
    set layer ""
    set found 0
    while {!$found && [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set layer [[$decoder getLayer] getName]
        continue
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
      } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
      } else {
        continue
      }
      if {($x - $x0) % $step_x != 0 && ($y - $y0) % $step_y != 0} {
        continue
      }
      foreach shape $shapes {
        lassign $shape name xl yl xh yh
        if {$name eq $layer && $x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} {
          set found 1
          break
        }
      }
    }
    if {$found} {
      lappend nets $net
    }
  }
  $decoder -delete
  return $nets
}

# detailed route of the rerouted nets
# A DRT-1231 stop that the step above does not foresee is still caught: the nets of
# that pin's cell lose their wires as well and the route runs again; so do the nets
# of any violations that a route leaves, up to four attempts in all.
proc access_point_misses {text} {
  set pins {}
  foreach {all pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# The router writes its report only when violations are left.
proc route_violations {file} {
  if {![file exists $file]} {
    return 0
  }
  set stream [open $file]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}

# The signal and clock nets named in the router's report.
proc violation_nets {file} {
  set block [ord::get_db_block]
  set stream [open $file]
  set names [regexp -all -inline {net:(\S+)} [read $stream]]
  close $stream
  set nets [dict create]
  foreach {all name} $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "eco detailed route: no net $name from the router's report"
    }
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# Signal and clock nets of every cell within a micron of a violation. Ripping
# only the nets in the report gave the same 20 violations again in eco-10, since
# the router met the same neighbours' wires.
proc nets_near_violations {file} {
  set block [ord::get_db_block]
  set stream [open $file]
  set boxes [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} [read $stream]]
  close $stream
  set windows {}
  foreach {all x0 y0 x1 y1} $boxes {
    lappend windows [list [expr {round(($x0 - 1) * 1000)}] [expr {round(($y0 - 1) * 1000)}] \
      [expr {round(($x1 + 1) * 1000)}] [expr {round(($y1 + 1) * 1000)}]]
  }
  set nets [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set nets [$net getName] $net
          }
        }
        break
      }
    }
  }
  return [dict values $nets]
}

# The log file lags behind the session, so the router's messages
# are caught in a string.
proc route_eco {} {
  global block build reports round attempt
  while {1} {
    set edge_nets [nets_ending_on_pins_at_gcell_lines]
    foreach net $edge_nets {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco detailed route, attempt $attempt: [llength $edge_nets] nets end on a pin at a gcell line and lose their wires"
    file delete -force $reports/eco_drc.rpt
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $reports/eco_drc.rpt -output_maze $build/eco_maze.log \
        -drc_report_iter_step 5 -or_seed [expr {41 + $attempt}] -verbose 1
    } message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      # A route that ends with violations is not a routed database: eco-08's
      # round 1 wrote one with 14 shorts, and round 2 stopped in extraction.
      # In eco-09 round 2's second attempt ended with 20 violations between
      # new repair buffers' nets and their neighbours: the nets in the report
      # and those of the cells around each violation lose their wires, and the
      # route runs again with another seed.
      set violations [route_violations $reports/eco_drc.rpt]
      if {$violations == 0} {
        return
      }
      set nets [violation_nets $reports/eco_drc.rpt]
      if {$attempt >= 4 || [llength $nets] == 0} {
        write_db $build/eco_round${round}_failed.odb
        error "eco detailed route, attempt $attempt: $violations violations left ($reports/eco_drc.rpt)"
      }
      set nets [dict values [dict merge \
        [dict create {*}[concat {*}[lmap net $nets {list [$net getName] $net}]]] \
        [dict create {*}[concat {*}[lmap net [nets_near_violations $reports/eco_drc.rpt] {list [$net getName] $net}]]]]]
      foreach net $nets {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      file copy -force $reports/eco_drc.rpt $reports/eco_drc_attempt$attempt.rpt
      puts "eco detailed route, attempt $attempt: $violations violations left; the [llength $nets] nets in them lose their wires"
      hand_on_route
    }
    set pins [access_point_misses $text]
    if {$attempt >= 4 || [llength $pins] == 0} {
      write_db $build/eco_round${round}_failed.odb
      error "eco detailed route, attempt $attempt: $message"
    }
    set nets 0
    foreach pin $pins {
      set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if {$inst eq "NULL"} {
        error "eco detailed route: no cell for the pin $pin without access point"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr nets
        }
      }
    }
    puts "eco detailed route, attempt $attempt: DRT-1231 on [join $pins {, }]; $nets nets of their cells lose their wires"
    hand_on_route
  }
}

# The next attempt reads the database in a session of its own.
proc hand_on_route {} {
  global build round attempt
  write_db $build/eco_round${round}_retry.odb
  puts "eco detailed route: attempt [expr {$attempt + 1}] reads eco_round${round}_retry.odb in a new session"
  exit 0
}

# far loads over the slew limit
# repair_design judges a net by its driver, so a long net whose far loads see the
# wire's own degradation stays over the limit: bank_data[488] reached 377.8 ps at
# u_xbar/_3308_/B2 after two rounds, with 231 ps at its driver. Such loads move to a
# buffer halfway between the driver and them. The limit is lowered by 5% while the
# violators are listed.
proc slew_violators {} {
  set_max_transition 304 [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set_max_transition 320 [current_design]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      error "unparsed slew report line: $line"
    }
  }
  return [lsort -unique $pins]
}

proc repair_far_loads {} {
  set block [ord::get_db_block]
  set nets [dict create]
  set sizes {INV {1 2 3 4 5 6 8 11 13} BUF {2 3 4 5 8 10 12}}
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      continue
    }

    # an inverter or buffer over the limit at its own output doubles its drive
    if {[get_property $pin direction] eq "output"} {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(INV|BUF)x(\d+)_ASAP7_75t_(S?L)$} $master -> family drive flavour]} {
        set larger NULL
        foreach size [dict get $sizes $family] {
          if {$size >= 2 * $drive} {
            set larger [[ord::get_db] findMaster ${family}x${size}_ASAP7_75t_$flavour]
            break
          }
        }
        if {$larger ne "NULL"} {
          $inst swapMaster $larger
          puts "far loads: [$inst getName] $master to [$larger getName]"
        }
      }
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    dict lappend nets [$net getName] $iterm
  }
  set added 0
  dict for {name loads} $nets {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
      puts "far loads on $name: no cell drives the net, left alone"
      continue
    }
    lassign [$driver getAvgXY] found x0 y0
    set x 0
    set y 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found xl yl
      set x [expr {$x + $xl / double([llength $loads])}]
      set y [expr {$y + $yl / double([llength $loads])}]
    }
    while {[$block findInst "slew_buffer_$added"] ne "NULL"} {
      incr added
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] "slew_buffer_$added"]
    set output [odb::dbNet_create $block "slew_buffer_${added}_net"]
    $buffer setLocation [expr {round(($x0 + $x) / 2)}] [expr {round(($y0 + $y) / 2)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    puts "far loads on $name: [llength $loads] moved to slew_buffer_$added"
    incr added
  }
  global_connect
}

# clock leaf buffers beside their registers
# The tree builder puts a gated branch's leaf buffers on the tap points of its H-tree,
# and with the few registers of such a branch a tap can lie far from the registers
# that its leaf drives: in cts-12, 296 of 1,882 register leaves had their buffer over
# 10 um from their loads' centre, 27 over 20 um and 7 over 40 um. Such a leaf runs
# its whole length on M2 and M3 into a dozen clock pins; the buffer of
# g_queue[4].entry_clk sat 41 um from its 13 registers, whose pins read 60.3 ps at TT
# in signoff-06 with 14.5 ps at the buffer. A leaf whose worst register clock pin
# reads over limit (ps, slow corner, extracted) and whose buffer lies over distance
# (um) from its loads' centre has the buffer moved beside the load nearest that
# centre, so that the long wire feeds one buffer input in place of the registers. Round 1 moves them, so that
# round 2 judges the result on extracted parasitics; round 2 only lists what is left.
proc clock_leaves_over {limit} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      set name [$net getName]
      if {![dict exists $nets $name] || [dict get $nets $name] < $slew} {
        dict set nets $name $slew
      }
    }
  }
  return $nets
}

proc place_leaf_buffers_at_loads {limit distance move} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  dict for {name slew} [clock_leaves_over $limit] {
    set net [$block findNet $name]
    set driver ""
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set dx $x
        set dy $y
      } else {
        lappend xs $x
        lappend ys $y
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      puts [format "clock leaf %s: %.1f ps, not driven by a buffer, left alone" $name $slew]
      continue
    }
    set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set off [expr {(abs($dx - $cx) + abs($dy - $cy)) / double($dbu)}]
    if {!$move || $off <= $distance} {
      puts [format "clock leaf %s: %.1f ps, buffer %.1f um from its %d loads, left alone" $name $slew $off [llength $xs]]
      continue
    }
    # The buffer goes to the load pin nearest the loads' centre, not to the centre
    # itself: the write registers of a bank lie on both sides of its macro, and in
    # eco-08 the centre put two buffers on the macro, where the legaliser left them.
    set tx ""
    foreach x $xs y $ys {
      set d [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$tx eq "" || $d < $best} {
        set best $d
        set tx $x
        set ty $y
      }
    }
    lassign [$driver getLocation] x0 y0
    $driver setLocation [expr {round($x0 + $tx - $dx)}] [expr {round($y0 + $ty - $dy)}]
    puts [format "clock leaf %s: %.1f ps, %s moved %.1f um, beside the load nearest the centre of its %d loads" \
      $name $slew [$driver getName] [expr {(abs($dx - $tx) + abs($dy - $ty)) / double($dbu)}] [llength $xs]]
    incr moved
  }
  puts "clock leaf buffers moved: $moved"
}

# repair, placement and the incremental global route, in attempt 1 only
if {$attempt == 1} {
  # cells before the repair
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # repair: macro clocks and clock leaf buffers (round 1), slew, capacitance and
  # fanout, setup, then hold
  global_route -start_incremental
  set rewired {}
  if {$round == 1} {
    set rewired [place_macro_clocks $reports/eco_macro_clocks.txt]
  }
  place_leaf_buffers_at_loads 48 10 [expr {$round == 1}]
  repair_design -slew_margin 10 -cap_margin 5
  repair_far_loads
  repair_setup -repair_tns 100 -setup_margin 5
  eco_repair_hold 5
  restore_slice_flops

  # Cells that were there before, at their old size and place, are locked around
  # legalisation, so that only new, resized and moved cells move. A resized cell left
  # locked overlapped its neighbour in eco-03, and in eco-08 the moved clock leaf
  # buffers, locked off their sites, were never legalised.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # New cells keep a site free on each side. In eco-10 round 2 the hold buffers,
  # abutted to routed neighbours, left 20 shorts at their pins that no reroute of
  # the nets in them cleared.
  set added [lmap inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    set inst
  }]
  foreach inst $added {
    dpl::set_padding_inst $inst 1 1
  }
  detailed_placement
  foreach inst $added {
    dpl::set_padding_inst $inst 0 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # nets of new, resized or moved cells lose their wires
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net $rewired {
    dict set touched [$net getName] $net
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco round $round: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets rerouted"
  global_route -end_incremental -congestion_report_file $reports/eco_round${round}_congestion.rpt
}

# The detailed router of a later attempt takes its guides from the database, where
# the global route of attempt 1 left them.
if {$attempt > 1} {
  set unguided 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getITermCount] + [$net getBTermCount] > 1
        && [$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
      incr unguided
    }
  }
  if {$unguided > 0} {
    error "eco detailed route, attempt $attempt: $unguided nets have neither wires nor guides"
  }
}

if {$attempt > 1 || [dict size $touched] > 0} {
  route_eco
}

# antennas of the rerouted nets
if {[repair_antennas]} {
  route_eco
}
check_antennas -report_file $reports/eco_round${round}_antennas.txt
if {![design_is_routed]} {
  error "the design has unrouted nets after eco round $round"
}

if {$round == 1} {
  write_db $build/eco_round1.odb
} else {
  write_stage eco
  # timing after the repair
  extract_apart $build/eco.odb $build/eco_after.spef
  report_stage_timing $reports/eco_after.txt
  puts [exec head -30 $reports/eco_after.txt]
}
