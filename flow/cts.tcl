source flow/common.tcl
read_stage placed

set db [ord::get_db]
set block [ord::get_db_block]

source flow/stage_procs.tcl

# bank registers of each macro
# These are the flops that drive the macro's inputs, found through any buffers that
# placement put on the way.
proc driving_flops {net} {
  set flops {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] || [string match DFF* $master]} {
        lappend flops $inst
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        lappend pending [[$inst findITerm A] getNet]
      }
    }
  }
  return $flops
}

set clock_pins {clk rclk wclk}
set macro_clocks {}
set bank_flops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  set flops {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] in $clock_pins} {
      lappend macro_clocks $iterm
    } else {
      lappend flops {*}[driving_flops $net]
    }
  }
  # by name, since a sort of handles follows memory addresses and decides ties below
  set names [lsort -unique [lmap flop $flops {$flop getName}]]
  dict set bank_flops [$inst getName] $names
  puts "[$inst getName]: [llength $names] bank registers"
}

# macro clock pins off the tree
# The tree builder would put the nine macros on a tree of their own, clocked well
# before their bank registers. They are taken off here and hung on their bank
# registers' leaf nets once the tree is built, so that the hold at the macro inputs
# starts from equal clocks.
set macro_roots [dict create]
foreach iterm $macro_clocks {
  dict set macro_roots $iterm [[$iterm getNet] getName]
  $iterm disconnect
}

# clock tree
# Clock wires are estimated on M5, which the tree routes on, and not at the
# platform's average clock layer, which is three times as resistive. Nearly every
# register sits behind one of 279 clock gates, and the builder balances the gated
# branches against the few free ones with delay buffers. Three buffer sizes let it
# match them more closely than BUFx12f alone, which left 120 ps of skew on
# sequencer paths.
set_wire_rc -clock -layer M5
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# registers on branch nets
# The builder can leave a register on a branch net among the leaf buffers that the
# net drives. Its clock pin then ends a long trunk wire one stage early, and in
# fls4-signoff-01 two such pins read 78.7 ps of clock slew at TT. Each moves to the
# leaf net of the nearest buffer on the same branch, the depth of its neighbours,
# before the macros' clock pins are chosen from their registers' arrivals.
proc registers_off_branches {} {
  set block [ord::get_db_block]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set registers {}
    set buffers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        continue
      } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend registers $iterm
      } elseif {[string match BUF* $master] && [string match clkbuf_leaf* [$inst getName]]} {
        lappend buffers $inst
      }
    }
    if {[llength $registers] == 0 || [llength $buffers] == 0} {
      continue
    }
    foreach iterm [lsort -command {apply {{a b} {
      string compare [[$a getInst] getName] [[$b getInst] getName]
    }}} $registers] {
      lassign [$iterm getAvgXY] found x y
      set nearest ""
      foreach buffer $buffers {
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$nearest eq "" || $distance < $best} {
          set nearest $buffer
          set best $distance
        }
      }
      set leaf [[$nearest findITerm Y] getNet]
      $iterm disconnect
      $iterm connect $leaf
      puts [format "register off branch %s: %s to %s, %.1f um from its buffer" [$net getName] \
        [[$iterm getInst] getName] [$leaf getName] [expr {$best / 1000.0}]]
      incr moved
    }
  }
  puts "registers moved off branch nets: $moved"
}

registers_off_branches

# port budgets after the tree
# The SDC is read again with the tree built, so that at_mean_arrival counts the port
# budgets from the registers' mean clock arrival at each corner.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# macro clock pins beside their bank registers
# Each macro takes its clock from the tree a stage above the leaf net of its
# earliest bank register: the next buffer up, or the input of that register's clock
# gate. The macro then sees its clock before every one of its bank registers, so
# hold at its inputs gains at least a stage delay while setup there has hundreds of
# ps to spare, and the read data leaves earlier. Nets below a clock gate never
# qualify, so no macro ends up behind a gate.
set register_arrival [dict create]
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  dict set register_arrival [[sta::sta_to_db_inst [$pin instance]] getName] [dict get $corners ss]
}

proc ungated_nets_above {net root} {
  set found {}
  while {[$net getName] ne $root} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
      set found {}
    } else {
      return {}
    }
    lappend found $net
  }
  return $found
}

set report [open $reports/cts_macro_clocks.txt w]
foreach iterm $macro_clocks {
  set name [[$iterm getInst] getName]
  set root [dict get $macro_roots $iterm]
  set earliest ""
  foreach flop_name [dict get $bank_flops $name] {
    set arrival [dict get $register_arrival $flop_name]
    if {$earliest eq "" || $arrival < [dict get $register_arrival [$earliest getName]]} {
      set earliest [$block findInst $flop_name]
    }
  }
  if {$earliest eq ""} {
    error "$name has no bank registers"
  }
  set leaf [[$earliest findITerm CLK] getNet]
  set path [ungated_nets_above $leaf $root]
  if {[llength $path] == 0} {
    error "$name: no ungated clock net above [$leaf getName]"
  }
  set tap [lindex $path 0]
  $iterm connect $tap
  puts $report [format "%-22s %-5s on %-32s above %-40s (earliest bank register %.1f ps)" \
    $name [[$iterm getMTerm] getName] [$tap getName] [$leaf getName] \
    [expr {[dict get $register_arrival [$earliest getName]] * 1e12}]]
}
close $report
puts [exec cat $reports/cts_macro_clocks.txt]

source flow/restitch.tcl

# long clock leaves split between copies of their buffer
# The builder clusters sinks only on nets of 200 sinks or more, so a small gated
# branch can end in a leaf net whose registers lie 135 um apart, and its far pins
# then break the clock slew limit after routing. Its sinks are grouped along the
# net's longer side, and each further group gets a copy of the leaf buffer on the
# same input, placed at the group's centre, so that no register gains a stage. The
# split comes after the chains are walked again, so that they follow the leaves as
# the builder made them.
proc split_long_leaves {limit} {
  set block [ord::get_db_block]
  set split 0
  set copies 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {([[$iterm getMTerm] getSigType] eq "CLOCK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]])
                || [string match clkload* [[$iterm getInst] getName]]} {
        lappend sinks $iterm
      } else {
        set sinks {}
        break
      }
    }
    if {$driver eq "" || [llength $sinks] < 2 || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set points [lmap iterm $sinks {lrange [$iterm getAvgXY] 1 2}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / 1000.0}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    if {$width + $height <= $limit} {
      continue
    }
    set groups [expr {int(ceil(($width + $height) / $limit))}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set order [lsort -integer -index [expr {$axis + 1}] [lmap iterm $sinks point $points {list $iterm {*}$point}]]
    set size [expr {int(ceil([llength $order] / double($groups)))}]
    set input [[$driver findITerm A] getNet]
    for {set group 0} {$group * $size < [llength $order]} {incr group} {
      set members [lrange $order [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set cx [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members]))}]
      set cy [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / double([llength $members]))}]
      if {$group == 0} {
        $driver setLocation $cx $cy
        continue
      }
      set name "[$driver getName]_split$group"
      set copy [odb::dbInst_create $block [$driver getMaster] $name]
      $copy setLocation $cx $cy
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect $input
      set leaf [odb::dbNet_create $block "[$net getName]_split$group"]
      $leaf setSigType CLOCK
      [$copy findITerm Y] connect $leaf
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $leaf
      }
      incr copies
    }
    incr split
  }
  puts "clock leaves split: $split, with $copies buffer copies"
}

split_long_leaves 40
detailed_placement
restore_slice_flops
estimate_parasitics -placement

report_stage_timing $reports/cts_before_repair.txt

# setup and hold repair at both corners
set cells_before [llength [$block getInsts]]
estimate_parasitics -placement
repair_setup -repair_tns 100
repair_hold_both_modes 10
repair_setup -repair_tns 100
repair_design
restore_slice_flops
detailed_placement
check_placement -verbose
global_connect

# hold buffers at the macro inputs
set hold_buffers 0
set macro_hold_buffers 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr hold_buffers
  set net [[$inst findITerm Y] getNet]
  foreach load [$net getITerms] {
    if {[[[$load getInst] getMaster] getName] in $macro_masters} {
      incr macro_hold_buffers
      break
    }
  }
}

# reports
estimate_parasitics -placement
report_stage_timing $reports/cts_timing.txt
set summary [open $reports/cts_summary.txt w]
puts $summary "cells before repair      $cells_before"
puts $summary "cells after repair       [llength [$block getInsts]]"
puts $summary "hold buffers             $hold_buffers"
puts $summary "hold buffers at macros   $macro_hold_buffers"
close $summary
puts [exec cat $reports/cts_summary.txt]
puts [exec head -30 $reports/cts_timing.txt]

sta::redirect_file_begin $reports/cts_area.txt
report_design_area
report_cell_usage
sta::redirect_file_end

write_stage cts
