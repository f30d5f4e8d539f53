source flow/common.tcl
set ::clock_tree_built 1
read_stage route
source flow/stage_procs.tcl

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
extract_apart $build/eco_input.odb $build/eco_before.spef
report_stage_timing $reports/eco_before.txt

# cells before the repair
set locked {}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair on extracted parasitics: slew, capacitance and fanout, then setup, then hold
# Cells that were there before are locked around legalisation, so that only new
# and resized cells move. A resized cell left locked overlapped its neighbour in
# eco-03.
global_route -start_incremental
source flow/macro_clocks.tcl
set rewired [place_macro_clocks $reports/eco_macro_clocks.txt]
repair_design -slew_margin 10 -cap_margin 5
repair_setup -repair_tns 100
repair_hold_both_modes 5
restore_slice_flops
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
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
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets rerouted"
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
  error "the design has unrouted nets after the eco"
}

write_stage eco

# timing after the repair
extract_apart $build/eco.odb $build/eco_after.spef
report_stage_timing $reports/eco_after.txt
puts [exec head -30 $reports/eco_after.txt]
