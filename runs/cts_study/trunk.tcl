set trunk_sizes {40 BUFx8_ASAP7_75t_L 60 BUFx12f_ASAP7_75t_L 80 BUFx16f_ASAP7_75t_L 1e9 BUFx24_ASAP7_75t_L}
proc quarters {items} {
  set out {}
  foreach half [halves $items] { lappend out {*}[halves $half] }
  return [lmap part $out {expr {[llength $part] ? $part : [continue]}}]
}
proc halves {items} {
  if {[llength $items] < 2} { return [list $items] }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}
proc trunk_level {name items input depth} {
  set location [centre $items]
  set loads [expr {$depth == 0 ? [lmap item $items {lindex $item 0}] : {}}]
  set buffer [new_clock_buffer $name BUFx12f_ASAP7_75t_L $location $input $loads]
  set net [[$buffer findITerm Y] getNet]
  if {$depth > 0} {
    set index 0
    foreach part [quarters $items] { trunk_level ${name}_$index $part $net [expr {$depth - 1}]; incr index }
  }
  $buffer swapMaster [[ord::get_db] findMaster [size_for $::trunk_sizes [net_load $net]]]
}
proc build_trunk {depth} {
  set root [[ord::get_db_block] findNet clk_root_net]
  set items {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend items [list $iterm $x $y]
  }
  trunk_level clk_trunk $items $root $depth
}
