# Repair study prune-study-01: hold buffers without a need taken out at the start of
# ECO round 1. Reads a round-1 input database and its extracted SPEF, takes out, one
# at a time and largest slack first, each hold buffer whose output keeps PRUNE_LIMIT
# ps of hold slack in func (and had it in shift before any was taken out), destroys
# the wires of the nets that they joined, starts the incremental global route,
# repairs hold in both modes as the ECO stage does, and ends the incremental route.
# Nothing is routed in detail.
source flow/common.tcl
read_db $::env(TEST_DB)
set_dont_use $::dont_use
set_dont_use $::slvt_cells
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner {ss ff} { read_spef -corner $corner $::env(TEST_SPEF) }
set block [ord::get_db_block]
set limit $::env(PRUNE_LIMIT) ;# ps, the unit of get_property slack_min here

proc hold_insts {} {
  set block [ord::get_db_block]
  return [lmap i [$block getInsts] {expr {[string match hold* [$i getName]] || [string match */hold* [$i getName]] ? $i : [continue]}}]
}
proc figures {tag} {
  puts [format "%s: setup %.1f ps, hold %.1f ps, cells %d, hold buffers %d" $tag \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [llength [[ord::get_db_block] getInsts]] [llength [hold_insts]]]
}
proc slacks {} {
  set s [dict create]
  foreach inst [hold_insts] {
    set pin [get_pins [$inst getName]/Y]
    dict set s [$inst getName] [get_property $pin slack_min]
  }
  return $s
}
proc eco_repair_hold {margin} {
  repair_timing -hold -hold_margin $margin
  unset_case_analysis [get_ports scan_en]
  read_sdc $::env(SHIFT_SDC_FILE)
  puts "shift hold before its repair: [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
  repair_timing -hold -hold_margin $margin
  puts "shift hold after its repair: [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
  read_sdc $::env(SDC_FILE)
}

figures before
set func [slacks]
unset_case_analysis [get_ports scan_en]
read_sdc $::env(SHIFT_SDC_FILE)
set shift [slacks]
read_sdc $::env(SDC_FILE)

set names {}
set pairs {}
foreach name [dict keys $func] {
  if {[dict get $func $name] < $limit || [dict get $shift $name] < $limit} continue
  lappend names [list $name [expr {min([dict get $func $name], [dict get $shift $name])}]]
}
set names [lmap p [lsort -real -decreasing -index 1 $names] {lindex $p 0}]
puts "hold buffers [dict size $func], with $::env(PRUNE_LIMIT) ps in both modes: [llength $names]"

# greedy: each buffer is taken out only if its paths still keep the limit in func
# with the buffers taken out before it gone (incremental timing)
proc take_out_greedy {names limit} {
  set block [ord::get_db_block]
  set map [dict create]
  foreach inst [sta::network_leaf_instances] {
    set n [[sta::sta_to_db_inst $inst] getName]
    if {[string match *hold* $n]} { dict set map $n $inst }
  }
  set out 0
  set skipped 0
  set joined {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set slack [get_property [get_pins -of_objects [dict get $map $name] -filter "direction == output"] slack_min]
    if {$slack < $limit} { incr skipped; continue }
    set in [[$inst findITerm A] getNet]
    set outnet [[$inst findITerm Y] getNet]
    set pair [list [$in getName] [$outnet getName]]
    rsz::remove_buffers_cmd [list [dict get $map $name]]
    if {[$block findInst $name] ne "NULL"} { incr skipped; continue }
    incr out
    lappend joined {*}$pair
  }
  set destroyed 0
  foreach n [lsort -unique $joined] {
    set net [$block findNet $n]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr destroyed }
  }
  puts "taken out: $out, skipped on the way: $skipped, wires destroyed: $destroyed"
}

take_out_greedy $names $limit
global_route -start_incremental
# no estimate_parasitics: unchanged nets keep the extracted parasitics, as in the ECO stage
figures "after taking out (extracted parasitics; joined nets partly annotated)"
eco_repair_hold 5
figures "after hold repair"
global_route -end_incremental
figures "after incremental global route"
write_db $::env(OUT_DB)
