set block [ord::get_db_block]
set chain_count 8

# scan flops by place
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]

# Each chain takes one of eight stripes of equal flop count, west to east. It climbs
# the west half of its stripe and comes back down the east half, so both ends lie
# near its ports on the south edge. Rows of 2 um are walked in alternate directions.
set bin [expr {2 * [$block getDbUnitsPerMicron]}]
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  set first [expr {$k * $total / $chain_count}]
  set last [expr {($k + 1) * $total / $chain_count - 1}]
  set stripe [lrange $flops $first $last]
  set half [expr {[llength $stripe] / 2}]
  set order {}
  foreach part [list [lrange $stripe 0 [expr {$half - 1}]] [lrange $stripe $half end]] direction {up down} {
    set rows {}
    foreach flop $part {
      dict lappend rows [expr {[lindex $flop 2] / $bin}] $flop
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set step 0
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $rows $key]]
      if {$step % 2} {
        set row [lreverse $row]
      }
      foreach flop $row {
        lappend order [lindex $flop 0]
      }
      incr step
    }
  }
  lappend chains $order
}

# stitch
foreach entry $flops {
  [[lindex $entry 0] findITerm SI] disconnect
}
set stale {}
for {set k 0} {$k < $chain_count} {incr k} {
  set port [$block findBTerm "scan_out\[$k\]"]
  if {[$port getNet] ne "NULL"} {
    lappend stale [[$port getNet] getName]
    $port disconnect
  }
}

proc output_net {inst} {
  global block
  set pin [$inst findITerm QN]
  if {[$pin getNet] eq "NULL"} {
    $pin connect [odb::dbNet_create $block "[$inst getName]_QN"]
  }
  return [$pin getNet]
}

set listing [open $::reports/scan_chains.txt w]
set k 0
foreach order $chains {
  set port [$block findBTerm "scan_in\[$k\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$k\]"]
    $port connect $net
  }
  puts $listing "chain $k length [llength $order]"
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    puts $listing "  [$inst getName]"
  }
  [$block findBTerm "scan_out\[$k\]"] connect $net
  incr k
}
close $listing

# unloaded drivers
# The buffers that drove only the scan outputs in the RTL have nothing left to drive,
# and once they are gone neither have the tie cells that fed them, so each round
# takes the input nets of the cells that it removed. The nets are taken by name
# because a sort of their handles follows memory addresses, and the order of
# deletion decides which ids later stages reuse.
set removed 0
while {[llength $stale] > 0} {
  set inputs {}
  foreach name [lsort -unique $stale] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    foreach inst $drivers {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [[$iterm getNet] getName]
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    odb::dbNet_destroy $net
  }
  set stale $inputs
}
puts "cells left without loads by the stitch, removed: $removed"

set lengths [lmap order $chains {llength $order}]
puts "scan chains: $chain_count, lengths [lsort -integer -unique $lengths], $total flops"
