source flow/common.tcl
set ::clock_tree_built 1
read_stage route
source flow/stage_procs.tcl
source flow/macro_clocks.tcl

set block [ord::get_db_block]

# net names
# A net named like an instance (the fanout trees of placement name both alike) is
# misread when the SPEF comes back (STA-1670), so it takes a suffix first.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}
write_db $build/eco_input.odb

# extracted parasitics, in a session of their own
# extract_parasitics leaves the routed wires in a state that the detailed router
# reads as broken (checkConnectivity break and pins not visited on untouched nets,
# then a crash), so the database that the ECO routes is never extracted in memory.
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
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

# flop sizes kept as they are
# A repair that upsizes a slice flop is undone by restore_slice_flops after the
# repair has judged its paths, which cost eco-03 a setup fix (an SLVT flop came
# back as LVT, -50.9 ps after routing). The larger scan flops are barred while the
# ECO repairs, so that flops change only flavour. A dont_touch on the flops would
# also stop buffers ahead of their pins (RSZ-3006).
set held_sizes {}
proc fix_flop_sizes {flag} {
  if {$flag} {
    set ::held_sizes {SDFHx2_* SDFHx3_* SDFHx4_*}
    set_dont_use $::held_sizes
  } else {
    unset_dont_use $::held_sizes
    set ::held_sizes {}
    set_dont_use $::dont_use
    set_dont_use $::slvt_cells
  }
}

# setup repair as in the other stages, with the flop sizes still held
proc repair_setup {args} {
  unset_dont_use $::slvt_cells
  set_dont_use $::dont_use
  if {[llength $::held_sizes] > 0} {
    set_dont_use $::held_sizes
  }
  repair_timing -setup {*}$args
  set_dont_use $::slvt_cells
  puts "SLVT cells after setup repair: [slvt_count]"
}

# one round of repair and incremental route
# A repair judges the nets that it creates without parasitics, so its figures are
# hopeful until the nets are routed. A second round on freshly extracted parasitics
# mends what the first one misjudged.
proc eco_round {round input} {
  global block build reports
  extract_apart $input $build/eco_round${round}.spef
  report_stage_timing $reports/eco_round${round}_before.txt
  puts [exec head -4 $reports/eco_round${round}_before.txt]

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # repair: macro clocks, slew, capacitance and fanout, then setup, then hold
  # Cells that were there before are locked around legalisation, so that only new
  # and resized cells move.
  global_route -start_incremental
  set rewired {}
  if {$round == 1} {
    set rewired [place_macro_clocks $reports/eco_macro_clocks.txt]
  }
  fix_flop_sizes 1
  repair_design -slew_margin 20 -cap_margin 10
  repair_setup -repair_tns 100
  repair_hold_both_modes 10
  fix_flop_sizes 0
  restore_slice_flops
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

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
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

  if {[dict size $touched] > 0} {
    detailed_route -output_drc $reports/eco_drc.rpt -output_maze $build/eco_maze.log \
      -drc_report_iter_step 5 -or_seed 42 -verbose 1
  }

  # antennas of the rerouted nets
  if {[repair_antennas]} {
    detailed_route -output_drc $reports/eco_drc.rpt -output_maze $build/eco_maze.log \
      -drc_report_iter_step 5 -or_seed 42 -verbose 1
  }
  check_antennas -report_file $reports/eco_antennas.txt
  if {![design_is_routed]} {
    error "the design has unrouted nets after eco round $round"
  }
  write_db $build/eco_round${round}.odb
}

eco_round 1 $build/eco_input.odb
eco_round 2 $build/eco_round1.odb
write_stage eco

# timing after the repair
extract_apart $build/eco.odb $build/eco_after.spef
report_stage_timing $reports/eco_after.txt
puts [exec head -30 $reports/eco_after.txt]
