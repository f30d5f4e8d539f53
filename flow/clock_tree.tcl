# clock branches below the trunk
# Every register sits two cells below the trunk: a branch cell (its clock gate, or a
# buffer standing in for one) and a leaf buffer. The tree builder, left to itself,
# gave every gate a branch of BUFx12f down to 15 sinks a leaf and matched the
# ungated registers to those branches with delay buffers.

set register_pin_cap 0.5
set wire_cap_per_um 0.2
set leaf_sizes {20 BUFx4f_ASAP7_75t_L 30 BUFx6f_ASAP7_75t_L 40 BUFx8_ASAP7_75t_L 1e9 BUFx12f_ASAP7_75t_L}
set gate_sizes {7 ICGx1_ASAP7_75t_L 14 ICGx2_ASAP7_75t_L 20 ICGx3_ASAP7_75t_L 26 ICGx4_ASAP7_75t_L 1e9 ICGx5_ASAP7_75t_L}
set stand_in_sizes {6 BUFx2_ASAP7_75t_L 10 BUFx3_ASAP7_75t_L 16 BUFx4f_ASAP7_75t_L 1e9 BUFx6f_ASAP7_75t_L}

# clusters by halving at the median of the longer side
# Items are {object x y} in database units.
proc clusters {items max_count max_span} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / 1000.0}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  if {[llength $items] <= $max_count && $width + $height <= $max_span} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span] \
                 [clusters [lrange $sorted $half end] $max_count $max_span]]
}

proc centre {items} {
  set count [llength $items]
  list [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / double($count))}] \
       [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / double($count))}]
}

# pin load and a Steiner estimate of 0.6 s sqrt(n) + s for n pins over a half-perimeter of s
proc estimated_load {items pin_cap} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  set count [llength $items]
  return [expr {$pin_cap + $::wire_cap_per_um * (0.6 * $span * sqrt($count) + $span)}]
}

proc size_for {sizes load} {
  foreach {limit master} $sizes {
    if {$load <= $limit} {
      return $master
    }
  }
}

proc input_pin_cap {master name} {
  set pin [get_lib_pins -quiet */$master/$name]
  if {[llength $pin] == 0} {
    error "no input pin $name on $master"
  }
  return [get_property [lindex $pin 0] capacitance]
}

proc net_load {net} {
  set items {}
  set pins 0.0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend items [list $iterm $x $y]
    if {![$iterm isOutputSignal]} {
      set pins [expr {$pins + [input_pin_cap [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]}]
    }
  }
  return [estimated_load $items $pins]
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
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $buffer
}

proc register_clock_pins {net} {
  set items {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match SDFH* [[$inst getMaster] getName]]
        && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lassign [$iterm getAvgXY] found x y
      lappend items [list $iterm $x $y]
    }
  }
  return $items
}

# leaves of one branch, all of the size that its largest leaf needs
proc build_leaves {prefix input items max_count max_span} {
  set groups [clusters $items $max_count $max_span]
  set rank 0
  foreach members $groups {
    set master [size_for $::leaf_sizes [estimated_load $members [expr {$::register_pin_cap * [llength $members]}]]]
    set rank [expr {max($rank, [lsearch $::leaf_sizes $master])}]
  }
  set master [lindex $::leaf_sizes $rank]
  set leaves {}
  set index 0
  foreach members $groups {
    set location [centre $members]
    set leaf [new_clock_buffer "${prefix}_leaf$index" $master $location $input [lmap item $members {lindex $item 0}]]
    lappend leaves [list [$leaf findITerm A] {*}$location]
    incr index
  }
  return $leaves
}

proc build_branches {max_count max_span stand_in_fanout stand_in_span} {
  set block [ord::get_db_block]
  set counts [dict create]

  # gated registers
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set items [register_clock_pins $net]
    if {[llength $items] == 0} {
      continue
    }
    set leaves [build_leaves [$inst getName] $net $items $max_count $max_span]
    $inst setLocation {*}[centre $leaves]
    set master [size_for $::gate_sizes [net_load $net]]
    $inst swapMaster [[ord::get_db] findMaster $master]
    dict incr counts $master
    dict incr counts leaves [llength $leaves]
  }

  # ungated registers, a few leaves behind each stand-in buffer
  set root [$block findNet clk]
  set leaves [build_leaves clk_ungated $root [register_clock_pins $root] $max_count $max_span]
  dict incr counts leaves [llength $leaves]
  set index 0
  foreach members [clusters $leaves $stand_in_fanout $stand_in_span] {
    set stand_in [new_clock_buffer clk_branch$index BUFx2_ASAP7_75t_L [centre $members] $root \
      [lmap item $members {lindex $item 0}]]
    set master [size_for $::stand_in_sizes [net_load [[$stand_in findITerm Y] getNet]]]
    $stand_in swapMaster [[ord::get_db] findMaster $master]
    dict incr counts "stand-in $master"
    incr index
  }
  dict for {kind count} $counts {
    puts "branches: $kind $count"
  }
}

proc branch_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] || [string match clk_branch* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc branch_output {inst} {
  expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm GCLK] : [$inst findITerm Y]}
}

proc branch_input {inst} {
  expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}
}

# root buffer at the clock pin
# The port's driving cell then sees one input pin instead of the wire to the
# middle of the die.
proc root_buffer_at_pin {master} {
  set block [ord::get_db_block]
  set net [$block findNet clk]
  set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
  set loads [lmap iterm [$net getITerms] {set iterm}]
  new_clock_buffer clk_root $master [list $x $y] $net $loads
  puts "root buffer at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um, [llength $loads] branch cells below"
}

# mean arrival at SS of each branch's registers, in ps
proc branch_arrivals {} {
  set arrivals [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies $::macro_masters] clk] {
    dict set arrivals [[sta::sta_to_db_inst [$pin instance]] getName] [dict get $corners ss]
  }
  set means [dict create]
  foreach inst [branch_cells] {
    set sum 0.0
    set count 0
    foreach leaf [[[branch_output $inst] getNet] getITerms] {
      if {[$leaf isOutputSignal]} {
        continue
      }
      foreach iterm [[[[$leaf getInst] findITerm Y] getNet] getITerms] {
        set name [[$iterm getInst] getName]
        if {![$iterm isOutputSignal] && [dict exists $arrivals $name]} {
          set sum [expr {$sum + [dict get $arrivals $name]}]
          incr count
        }
      }
    }
    if {$count} {
      dict set means $inst [list [expr {$sum / $count * 1e12}] $count]
    }
  }
  return $means
}

# early branches delayed with BUFx2 stages ahead of their branch cell
# The goal is the arrival at the given share of the registers, so the later
# branches are left alone and the mean grows little.
proc delay_early_branches {share stage tolerance} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set means [branch_arrivals]
  set weighted {}
  dict for {inst entry} $means {
    lassign $entry mean count
    lappend weighted [list $mean $count]
  }
  set total [tcl::mathop::+ {*}[lmap entry $weighted {lindex $entry 1}]]
  set seen 0
  foreach entry [lsort -real -index 0 $weighted] {
    incr seen [lindex $entry 1]
    if {$seen >= $share * $total} {
      set goal [lindex $entry 0]
      break
    }
  }
  set delayed 0
  set added 0
  dict for {inst entry} $means {
    lassign $entry mean count
    if {$mean >= $goal - $tolerance} {
      continue
    }
    set stages [expr {int(floor(($goal - $mean - $tolerance) / $stage)) + 1}]
    set input [branch_input $inst]
    lassign [$input getAvgXY] found x y
    for {set index 0} {$index < $stages} {incr index} {
      set buffer [new_clock_buffer "[$inst getName]_delay$index" BUFx2_ASAP7_75t_L [list $x $y] \
        [$input getNet] [list $input]]
      set input [$buffer findITerm A]
      incr added
    }
    incr delayed
  }
  puts [format "branch delay: goal %.1f ps at SS, %d branches delayed with %d BUFx2" $goal $delayed $added]
}

# trunk of fixed depth
# Each level splits its branch cells in four at the medians, so that every branch
# cell is the same number of buffers below the root. The tree builder's H-tree over
# the same 193 cells was five levels deep, with 240 um of wire to the average cell.
set trunk_sizes {40 BUFx8_ASAP7_75t_L 60 BUFx12f_ASAP7_75t_L 80 BUFx16f_ASAP7_75t_L 1e9 BUFx24_ASAP7_75t_L}

proc halves {items} {
  if {[llength $items] < 2} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc trunk_level {name items input depth} {
  set loads [expr {$depth == 0 ? [lmap item $items {lindex $item 0}] : {}}]
  set buffer [new_clock_buffer $name BUFx12f_ASAP7_75t_L [centre $items] $input $loads]
  set net [[$buffer findITerm Y] getNet]
  if {$depth > 0} {
    set index 0
    foreach half [halves $items] {
      foreach part [halves $half] {
        if {[llength $part]} {
          trunk_level ${name}_$index $part $net [expr {$depth - 1}]
          incr index
        }
      }
    }
  }
  set master [size_for $::trunk_sizes [net_load $net]]
  $buffer swapMaster [[ord::get_db] findMaster $master]
  dict incr ::trunk_counts $master
}

proc build_trunk {depth} {
  set root [[ord::get_db_block] findNet clk_root_net]
  set items {}
  foreach iterm [$root getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend items [list $iterm $x $y]
    }
  }
  set ::trunk_counts [dict create]
  trunk_level clk_trunk $items $root $depth
  puts "trunk over [llength $items] branch cells, $depth levels below its first buffer: $::trunk_counts"
}
