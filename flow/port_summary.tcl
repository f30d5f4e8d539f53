set summary_path [lindex $argv 0]
set corner_reports [lrange $argv 1 end]
if {$summary_path eq "" || [llength $corner_reports] == 0} {
  puts stderr "usage: tclsh flow/port_summary.tcl SUMMARY PORT_REPORT..."
  exit 2
}

set groups {
  stream_in        in  "s_axis_tdata, s_axis_tvalid, s_axis_tlast"
  stream_in_ready  out "s_axis_tready"
  stream_out       out "m_axis_tdata, m_axis_tvalid, m_axis_tlast"
  stream_out_ready in  "m_axis_tready"
  interrupt        out "irq_done"
  reset_scan_in    in  "rst_n, scan_en, scan_in"
  scan_out         out "scan_out"
}

# corner reports
set figures {}
set corners {}
set runs {}
set databases {}
foreach path $corner_reports {
  set file [open $path]
  set header [gets $file]
  if {![regexp {^port report of run (.+), corner (\S+)$} $header -> run corner]} {
    error "$path does not begin as a port report: $header"
  }
  lappend corners $corner
  dict set runs $run 1
  while {[gets $file text] >= 0} {
    if {[regexp {^database\s+(\S+)} $text -> database]} {
      dict set databases $database 1
    } elseif {[regexp {^figure\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $text -> mode group name value]} {
      dict set figures $corner $mode $group $name $value
    } elseif {[string match figure* $text]} {
      error "unparsed line in $path: $text"
    }
  }
  close $file
}
if {[dict size $runs] != 1 || [dict size $databases] != 1} {
  error "the reports come from [dict size $runs] runs and [dict size $databases] databases, not from one"
}

proc value {corner mode group name} {
  global figures
  if {![dict exists $figures $corner $mode $group $name]} {
    error "the $corner report has no $name for $group in $mode"
  }
  return [dict get $figures $corner $mode $group $name]
}

set out [open $summary_path.partial w]
puts $out "port summary of run [lindex [dict keys $runs] 0], database [lindex [dict keys $databases] 0]"
puts $out "corners [join $corners {, }], slacks and clock arrivals in ps"

# budgets and slack
foreach mode {func shift} {
  puts $out ""
  puts $out "mode $mode, period [value [lindex $corners 0] $mode clock period_ps] ps"
  set heading [format "%-44s %-4s %7s" ports dir budget]
  foreach corner $corners {
    append heading [format " %9s" "setup $corner"]
  }
  foreach corner $corners {
    append heading [format " %9s" "hold $corner"]
  }
  puts $out $heading
  foreach {group direction ports} $groups {
    set row [format "%-44s %-4s %7s" $ports $direction [value [lindex $corners 0] $mode $group budget_max_ps]]
    foreach name {setup_ps hold_ps} {
      foreach corner $corners {
        append row [format " %9s" [value $corner $mode $group $name]]
      }
    }
    puts $out $row
  }
  set row [format "%-44s %-4s %7s" "every port" "" ""]
  foreach name {setup_ps hold_ps} {
    foreach corner $corners {
      set slacks [lmap {group direction ports} $groups {
        expr {[value $corner $mode $group $name] eq "none" ? [continue] : [value $corner $mode $group $name]}
      }]
      append row [format " %9s" [format %+.1f [tcl::mathfunc::min {*}$slacks]]]
    }
  }
  puts $out $row
}

# clock
puts $out ""
puts $out "clock in func"
puts $out [format "%-44s %s" "" [join [lmap corner $corners {format %9s $corner}] ""]]
foreach {label group name} {
  "insertion delay, every register, min" clock latency_min_ps
  "insertion delay, every register, mean" clock latency_mean_ps
  "insertion delay, every register, max" clock latency_max_ps
  "insertion delay, port registers, min" port_registers latency_min_ps
  "insertion delay, port registers, mean" port_registers latency_mean_ps
  "insertion delay, port registers, max" port_registers latency_max_ps
  "port registers, largest distance from mean" port_registers skew_ps
  "port clock gates, min" port_registers clock_gate_latency_min_ps
  "port clock gates, max" port_registers clock_gate_latency_max_ps
} {
  puts $out [format "%-44s %s" $label [join [lmap corner $corners {format %9s [value $corner func $group $name]}] ""]]
}
foreach {label group name} {
  "flops on the tree" clock registers
  "port registers (flops)" port_registers flops
  "port clock gates" port_registers clock_gates
} {
  puts $out [format "%-44s %s" $label [join [lmap corner $corners {format %9s [value $corner func $group $name]}] ""]]
}

# scan chains
puts $out ""
puts $out "scan chains: lengths [value [lindex $corners 0] all chains lengths],\
  [value [lindex $corners 0] all chains flops] flops of [value [lindex $corners 0] all chains scan_flops] scan flops"
close $out
file rename -force $summary_path.partial $summary_path
puts "port summary written to $summary_path"
