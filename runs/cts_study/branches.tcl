set ::ungated_fanout 4
set ::ungated_span 60
set ::leaf_sizes {20 BUFx4f_ASAP7_75t_L 32 BUFx6f_ASAP7_75t_L 40 BUFx8_ASAP7_75t_L 1e9 BUFx12f_ASAP7_75t_L}
# leaf groups below the clock gates and for the ungated registers
proc cluster_points {items max_sinks max_span} {
  # items: {iterm x y}; split at the median of the longer side until small enough
  set xs [lmap i $items {lindex $i 1}]
  set ys [lmap i $items {lindex $i 2}]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / 1000.0}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  if {[llength $items] <= $max_sinks && $width + $height <= $max_span} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cluster_points [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span] \
                 [cluster_points [lrange $sorted $half end] $max_sinks $max_span]]
}

proc group_load {members} {
  set xs [lmap i $members {lindex $i 1}]
  set ys [lmap i $members {lindex $i 2}]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  set n [llength $members]
  # pin load, and a Steiner estimate of sqrt(n * area) with M2/M3 wire at about 0.2 fF/um
  set wire [expr {0.2 * (0.6 * $span * sqrt($n) + $span)}]
  return [expr {0.5 * $n + $wire}]
}

proc leaf_master {load} {
  foreach {limit master} $::leaf_sizes {
    if {$load <= $limit} { return $master }
  }
}

proc new_clock_buffer {name master location input loads} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  foreach iterm $loads { $iterm disconnect; $iterm connect $net }
  return $buffer
}

proc centroid {members} {
  set n [llength $members]
  list [expr {round([tcl::mathop::+ {*}[lmap i $members {lindex $i 1}]] / double($n))}] \
       [expr {round([tcl::mathop::+ {*}[lmap i $members {lindex $i 2}]] / double($n))}]
}

proc register_clock_pins {net} {
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lassign [$iterm getAvgXY] found x y
      lappend items [list $iterm $x $y]
    }
  }
  return $items
}

proc build_leaf_groups {max_sinks max_span ungated_master} {
  set block [ord::get_db_block]
  set leaves 0
  set stats [dict create]
  # gated registers
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set items [register_clock_pins $net]
    if {[llength $items] == 0} continue
    set groups [cluster_points $items $max_sinks $max_span]
    set index 0
    set points {}
    # one leaf size under a gate, the largest that any of its leaves needs
    set rank 0
    foreach members $groups {
      set rank [expr {max($rank, [lsearch $::leaf_sizes [leaf_master [group_load $members]]])}]
    }
    set master [lindex $::leaf_sizes $rank]
    foreach members $groups {
      dict incr stats $master
      set location [centroid $members]
      lappend points [list {} {*}$location]
      new_clock_buffer "[$inst getName]_leaf$index" $master $location $net [lmap i $members {lindex $i 0}]
      incr index
      incr leaves
    }
    # the gate sits at the centre of its leaves, sized for their load
    $inst setLocation {*}[centroid $points]
    set load [gate_load $net]
    set size [gate_master $load]
    if {$size ne [[$inst getMaster] getName]} { $inst swapMaster [[ord::get_db] findMaster $size] }
    dict incr stats $size
  }
  # ungated registers: leaves as below a gate, and a small buffer in the gate's place for each few leaves
  set root [$block findNet clk]
  set items [register_clock_pins $root]
  set groups [cluster_points $items $max_sinks $max_span]
  set index 0
  set leaf_points {}
  foreach members $groups {
    set master [leaf_master [group_load $members]]
    dict incr stats $master
    set location [centroid $members]
    set leaf [new_clock_buffer "clk_ungated_leaf$index" $master $location $root [lmap i $members {lindex $i 0}]]
    lappend leaf_points [list [$leaf findITerm A] {*}$location]
    incr index
    incr leaves
  }
  set index 0
  foreach members [cluster_points $leaf_points $::ungated_fanout $::ungated_span] {
    set stand_in [new_clock_buffer "clk_ungated_gate$index" BUFx2_ASAP7_75t_L [centroid $members] $root [lmap i $members {lindex $i 0}]]
    set load [gate_load [[$stand_in findITerm Y] getNet]]
    foreach {limit size} {6 BUFx2_ASAP7_75t_L 10 BUFx3_ASAP7_75t_L 16 BUFx4f_ASAP7_75t_L 1e9 BUFx6f_ASAP7_75t_L} {
      if {$load <= $limit} break
    }
    $stand_in swapMaster [[ord::get_db] findMaster $size]
    dict incr stats "stand-in $size"
    incr index
  }
  set groups [lrange $groups 0 $index-1]
  puts "leaf groups: $leaves ([llength $groups] ungated), masters $stats"
  # the trunk's sinks: clock gates and ungated gate buffers, cut from their branches
  set ::cut {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm GCLK]
    } elseif {[string match clk_ungated_gate* [$inst getName]]} {
      set iterm [$inst findITerm Y]
    } else {
      continue
    }
    lappend ::cut [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
  puts "trunk sinks cut from their branches: [llength $::cut]"
}

proc reconnect_branches {} {
  foreach entry $::cut {
    lassign $entry iterm net
    $iterm connect $net
  }
  puts "branches joined again: [llength $::cut]"
}

proc gate_load {net} {
  set pins 0.0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    set pins [expr {$pins + [dict get {BUFx4f_ASAP7_75t_L 1.03 BUFx6f_ASAP7_75t_L 1.25 BUFx8_ASAP7_75t_L 0.88 BUFx12f_ASAP7_75t_L 2.44 BUFx2_ASAP7_75t_L 0.55 BUFx3_ASAP7_75t_L 0.65 BUFx4_ASAP7_75t_L 0.55} [$master getName]]}]
  }
  set k [expr {[llength $xs] - 1}]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  return [expr {$pins + 0.2 * (0.6 * $span * sqrt($k) + $span)}]
}

proc gate_master {load} {
  foreach {limit master} {8 ICGx1_ASAP7_75t_L 15 ICGx2_ASAP7_75t_L 20 ICGx3_ASAP7_75t_L 26 ICGx4_ASAP7_75t_L 1e9 ICGx5_ASAP7_75t_L} {
    if {$load <= $limit} { return $master }
  }
}

# root buffer at the clock pin
proc root_buffer_at_pin {master} {
  set block [ord::get_db_block]
  set net [$block findNet clk]
  set bterm [$block findBTerm clk]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {max([$box yMin], [$block getCoreArea] ne "" ? [[$block getCoreArea] yMin] : [$box yMin])}]
  set loads {}
  foreach iterm [$net getITerms] { lappend loads $iterm }
  set buffer [new_clock_buffer clk_root $master [list $x $y] $net $loads]
  puts "root buffer [$buffer getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}] drives [llength $loads] sinks"
}

# late branches tapped one trunk stage higher
proc branch_means {} {
  set block [ord::get_db_block]
  set lat [dict get [::clock_arrival::latencies {fakeram_256x128 fakeregfile_128x64}] clk]
  set regs [dict create]
  dict for {pin corners} $lat { dict set regs [[sta::sta_to_db_inst [$pin instance]] getName] [dict get $corners ss] }
  set means [dict create]
  foreach entry $::cut {
    lassign $entry iterm net
    set sum 0.0
    set n 0
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} continue
      foreach r [[[[$it getInst] findITerm Y] getNet] getITerms] {
        set name [[$r getInst] getName]
        if {![$r isOutputSignal] && [dict exists $regs $name]} { set sum [expr {$sum + [dict get $regs $name]}]; incr n }
      }
    }
    if {$n} { dict set means [$iterm getInst] [expr {$sum / $n * 1e12}] }
  }
  return $means
}

proc raise_late_branches {passes excess} {
  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_parasitics -placement
    set means [branch_means]
    set sorted [lsort -real [dict values $means]]
    set goal [lindex $sorted [expr {[llength $sorted] / 4}]]
    set moved 0
    dict for {inst mean} $means {
      if {$mean <= $goal + $excess} continue
      set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
      set net [$input getNet]
      set driver ""
      foreach it [$net getITerms] { if {[$it isOutputSignal]} { set driver [$it getInst] } }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [$driver getName] eq "clk_root"} continue
      set above [[$driver findITerm A] getNet]
      if {[$above getName] in {clk clk_root_net}} continue
      $input disconnect
      $input connect $above
      incr moved
    }
    puts [format "branch pass %d: goal %.1f ps, %d branches moved up" $pass $goal $moved]
  }
}

# early branches delayed with BUFx2 stages ahead of their branch cell
proc delay_early_branches {quantile stage tolerance} {
  estimate_parasitics -placement
  set means [branch_means]
  set values {}
  foreach entry $::cut {
    lassign $entry iterm net
    set inst [$iterm getInst]
    if {![dict exists $means $inst]} continue
    set count 0
    foreach it [$net getITerms] { if {![$it isOutputSignal]} { incr count [llength [[[[$it getInst] findITerm Y] getNet] getITerms]] } }
    for {set i 0} {$i < $count} {incr i} { lappend values [dict get $means $inst] }
  }
  set sorted [lsort -real $values]
  set goal [lindex $sorted [expr {int($quantile * [llength $sorted])}]]
  set added 0
  set delayed 0
  dict for {inst mean} $means {
    set stages [expr {int(floor(($goal - $mean - $tolerance) / $stage)) + 1}]
    if {$mean >= $goal - $tolerance || $stages < 1} continue
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
    lassign [$input getAvgXY] found x y
    for {set i 0} {$i < $stages} {incr i} {
      set net [$input getNet]
      new_clock_buffer "[$inst getName]_delay$i" BUFx2_ASAP7_75t_L [list $x $y] $net [list $input]
      set input [[$::block findInst "[$inst getName]_delay$i"] findITerm A]
      incr added
    }
    incr delayed
  }
  puts [format "branch delay: goal %.1f ps, %d branches delayed with %d buffers" $goal $delayed $added]
}
