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
# platform's average clock layer, which is three times as resistive. The branches
# below the trunk are built first and the trunk above them (flow/clock_tree.tcl).
source flow/clock_tree.tcl
set_wire_rc -clock -layer M5
repair_clock_inverters
build_branches 28 40 4 60
root_buffer_at_pin BUFx12f_ASAP7_75t_L
build_trunk 2

# port budgets after the tree
# The SDC is read again with the tree built, so that at_mean_arrival counts the port
# budgets from the registers' mean clock arrival at each corner.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
delay_early_branches 0.35 25 15
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# macro clock pins beside their bank registers
# Each macro takes its clock from the tree a stage above the leaf net of its
# earliest bank register: the next buffer up, or the input of that register's clock
# gate. The macro then sees its clock before every one of its bank registers, so
# hold at its inputs gains at least a stage delay while setup there has hundreds of
# ps to spare, and the read data leaves earlier. Nets below a clock gate, below the
# buffer that stands in for one, or inside the BUFx2 delay stages ahead of either
# never qualify, so no macro ends up behind a gate or on a BUFx2 beside a distant
# gate (signoff-11's u_staging/u_ram_hi, one delay stage up after the ECO, clocked
# 54.7 ps after its write side at SS), and one whose earliest write-side register is
# ungated still clocks a whole branch ahead of it.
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
      if {[string match clk_branch* [$driver getName]] || [regexp {_delay\d+$} [$driver getName]]} {
        set found {}
      }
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

# a clock buffer of each macro's own
# A macro's clock pin loads its tap with 25 fF, which a stand-in or delay buffer
# cannot drive, so each macro gets the BUFx12f beside its pins here, the one that
# the ECO stage moves along the tree.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  set pins [lmap iterm [$inst getITerms] {
    expr {[[$iterm getMTerm] getName] in $clock_pins && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
  }]
  lassign [[lindex $pins 0] getAvgXY] found x y
  new_clock_buffer "[$inst getName]_clock" BUFx12f_ASAP7_75t_L [list $x $y] [[lindex $pins 0] getNet] $pins
}

source flow/restitch.tcl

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
