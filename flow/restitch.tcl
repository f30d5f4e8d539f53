# scan chains by clock arrival
# Nearly every register sits behind a clock gate, so neighbours in a chain stitched
# by place alone often hang on branches whose arrivals differ by up to 90 ps, and hold
# repair then strings thousands of buffers on the scan inputs. Each chain keeps its
# flops and ports, but is walked again leaf net by leaf net, latest arrival first.
# Each hop between leaves then runs from a later clock to an earlier one, and a hop
# inside a leaf shares the whole clock path.
set block [ord::get_db_block]

set arrival [dict create]
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  dict set arrival [[sta::sta_to_db_inst [$pin instance]] getName] [dict get $corners ss]
}
set mean_arrival [expr {[tcl::mathop::+ {*}[dict values $arrival]] / [dict size $arrival]}]
set end_window 20e-12

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# greedy walk from a point over {item point} pairs
proc nearest_order {items start} {
  set order {}
  set here $start
  while {[llength $items] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $items {
      set d [distance $here [lindex $item 1]]
      if {$d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order [lindex $item 0]
    set here [lindex $item 1]
  }
  return $order
}

# the chains as stitched by place
set chains {}
set listing [open $reports/scan_chains.txt]
while {[gets $listing line] >= 0} {
  if {[regexp {^chain (\d+)} $line -> k]} {
    lappend chains {}
  } elseif {[string trim $line] ne ""} {
    set inst [$block findInst [string trim $line]]
    if {$inst eq "NULL"} {
      error "scan flop [string trim $line] is missing"
    }
    lset chains end [concat [lindex $chains end] [list $inst]]
  }
}
close $listing

# the load that carries a chain's last flop out to its scan_out port
proc chain_tail {k} {
  global block
  set port [$block findBTerm "scan_out\[$k\]"]
  set net [$port getNet]
  set load $port
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan_out\[$k\] has no driver"
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $load
    }
    set load [$inst findITerm A]
    set net [$load getNet]
  }
}

set bin_width 10e-12
set old_scan_nets {}
set new_listing [open $reports/scan_chains_cts.txt w]
set k 0
foreach chain $chains {
  set head [[[lindex $chain 0] findITerm SI] getNet]
  set tail [chain_tail $k]

  # leaf groups, binned by arrival
  set groups [dict create]
  foreach inst $chain {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend groups $leaf $inst
  }
  set bins [dict create]
  dict for {leaf members} $groups {
    set sum 0.0
    set x 0
    set y 0
    foreach inst $members {
      set sum [expr {$sum + [dict get $arrival [$inst getName]]}]
      lassign [location $inst] ix iy
      incr x $ix
      incr y $iy
    }
    set count [llength $members]
    set bin [expr {int(floor($sum / $count / $bin_width))}]
    dict lappend bins $bin [list $leaf [list [expr {$x / $count}] [expr {$y / $count}]]]
  }

  # latest bin first, nearest leaf next within a bin, nearest flop next within a leaf
  set order {}
  set here [location [lindex $chain 0]]
  foreach bin [lsort -integer -decreasing [dict keys $bins]] {
    foreach leaf [nearest_order [dict get $bins $bin] $here] {
      set members [lmap inst [dict get $groups $leaf] {list $inst [location $inst]}]
      foreach inst [nearest_order $members $here] {
        lappend order $inst
        set here [location $inst]
      }
    }
  }

  # chain ends near the mean arrival
  # The first and the last flop of a chain are port registers of scan_in and
  # scan_out, whose clocks must lie within 58.8 ps of the mean register arrival,
  # and the latest-first walk would start at the latest branch of the chain
  # (cts-18 put a head at 381 ps against a mean of 311 ps). Each end is taken
  # from the flops within 20 ps of the mean, the one nearest the end it replaces.
  set ends {}
  foreach end [list [lindex $chain 0] [lindex $chain end]] {
    set best ""
    set best_key ""
    foreach inst $order {
      if {$inst in $ends} {
        continue
      }
      set off [expr {abs([dict get $arrival [$inst getName]] - $mean_arrival)}]
      set key [list [expr {$off > $end_window}] [expr {$off > $end_window ? $off : [distance [location $inst] [location $end]]}]]
      if {$best eq "" || [lindex $key 0] < [lindex $best_key 0]
          || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
        set best $inst
        set best_key $key
      }
    }
    lappend ends $best
  }
  lassign $ends first last
  set order [concat [list $first] [lmap inst $order {expr {$inst in $ends ? [continue] : $inst}}] [list $last]]
  puts [format "chain %d: head %s at %.1f ps, tail %s at %.1f ps, mean %.1f ps" $k [$first getName] \
    [expr {[dict get $arrival [$first getName]] * 1e12}] [$last getName] \
    [expr {[dict get $arrival [$last getName]] * 1e12}] [expr {$mean_arrival * 1e12}]]

  # stitch
  foreach inst $chain {
    lappend old_scan_nets [[$inst findITerm SI] getNet]
  }
  set net $head
  puts $new_listing "chain $k length [llength $order]"
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
    puts $new_listing "  [$inst getName]"
  }
  $tail disconnect
  $tail connect $net
  puts "chain $k: [llength $order] flops on [dict size $groups] leaf nets in [dict size $bins] arrival bins"
  incr k
}
close $new_listing

# buffers left without loads by the new order
proc remove_dead_buffers {net} {
  global block
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

foreach net $old_scan_nets {
  remove_dead_buffers $net
}
