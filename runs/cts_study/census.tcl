# repair cells without a need on a routed database: hold buffers with slack in both modes, buffers in series, and large cells on paths with setup slack
source flow/common.tcl
read_db $::env(CENSUS_DB)
read_sdc $::env(SDC_FILE)
set_dont_use $::dont_use
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach {corner tag} {ss SS ff FF} {
  read_spef -corner $corner $::env(CENSUS_SPEF)/$tag.spef
}
set block [ord::get_db_block]
proc slacks {pattern} {
  set result [dict create]
  foreach inst [concat [get_cells -quiet $pattern] [get_cells -quiet */$pattern]] {
    set pin [get_pins -quiet [get_full_name $inst]/Y]
    if {[llength $pin]} { dict set result [get_full_name $inst] [list [get_property $pin slack_min] [get_property $pin slack_max]] }
  }
  return $result
}
set func [slacks hold*]
unset_case_analysis [get_ports scan_en]
read_sdc $::env(SHIFT_SDC_FILE)
set shift [slacks hold*]
read_sdc $::env(SDC_FILE)
foreach limit {20 30 40 60} {
  set n 0
  dict for {name s} $func {
    if {[lindex $s 0] >= $limit && [dict exists $shift $name] && [lindex [dict get $shift $name] 0] >= $limit} { incr n }
  }
  puts "hold buffers with at least $limit ps of hold slack in both modes: $n of [dict size $func]"
}
# buffers whose output drives exactly one buffer input
set chains 0
set buffers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] || [[$inst findITerm Y] getNet] eq "NULL"} continue
  set net [[$inst findITerm Y] getNet]
  if {[$net getSigType] ne "SIGNAL"} continue
  incr buffers
  set loads [lmap it [$net getITerms] {expr {[$it isOutputSignal] ? [continue] : $it}}]
  if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} { incr chains }
}
puts "signal buffers: $buffers, driving a single buffer and nothing else: $chains"
# cells larger than x1 or x2 on paths with at least 100 ps of setup slack
set big 0
foreach inst [get_cells -quiet *] {
  set cell [get_property $inst ref_name]
  if {![regexp {x([0-9]+)[pf]?[0-9]*_ASAP7} $cell -> drive] || $drive < 3 || [string match SDF* $cell] || [string match ICG* $cell]} continue
  set pins [get_pins -quiet [get_full_name $inst]/Y]
  if {[llength $pins] && [get_property [lindex $pins 0] slack_max] > 100} { incr big }
}
puts "cells of drive 3 or more with over 100 ps of setup slack: $big"
