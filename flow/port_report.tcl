set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
source flow/design.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set source_db [setting VIEWS_ODB $build/final/$design.final.odb]
set views [setting VIEWS_DIR $build/views]
set spef [setting PORT_REPORT_SPEF $views/$design.spef]
set mode_sdc [dict create func [setting PORT_REPORT_FUNC_SDC constraints/func.sdc] \
  shift [setting PORT_REPORT_SHIFT_SDC constraints/shift.sdc]]
set run [setting PORT_REPORT_RUN ""]
if {$run eq ""} {
  error "PORT_REPORT_RUN names no run for the figures"
}
set corner [setting PORT_REPORT_CORNER ""]
if {![dict exists {ss SS tt TT ff FF} $corner]} {
  error "PORT_REPORT_CORNER is '$corner', not ss, tt or ff"
}
set tag [dict get {ss SS tt TT ff FF} $corner]
set report_path [setting PORT_REPORT_OUT $build/reports/port_report_$corner.txt]
foreach path [list $source_db $spef {*}[dict values $mode_sdc]] {
  if {![file readable $path] || [file size $path] == 0} {
    error "cannot read $path"
  }
}

# interface groups, as in the integration notes (Port budgets)
set groups {
  stream_in        in  {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}
  stream_in_ready  out {s_axis_tready}
  stream_out       out {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}
  stream_out_ready in  {m_axis_tready}
  interrupt        out {irq_done}
  reset_scan_in    in  {rst_n scan_en scan_in[*]}
  scan_out         out {scan_out[*]}
}

file mkdir [file dirname $report_path]
set work [file dirname $report_path]/port_report_work
file mkdir $work
set report [open $report_path.partial w]

proc line {{text ""}} {
  puts $::report $text
}

proc figure {mode group name value} {
  puts $::report [format "figure %-5s %-16s %-18s %s" $mode $group $name $value]
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc signed_ps {seconds} {
  return [format %+.1f [expr {$seconds * 1e12}]]
}

proc slack_text {worst delay} {
  if {[dict exists $worst $delay]} {
    return [signed_ps [dict get $worst $delay]]
  }
  return "no path"
}

proc budget_text {value} {
  return [string trimright [string trimright [format %.3f $value] 0] .]
}

line "port report of run $run, corner $tag"
line "database     $source_db"
line "parasitics   $spef"

# libraries, one corner
# The SRAM views exist at the typical corner only and are read at every corner.
source $platform/liberty_suppressions.tcl
define_corners $corner
set libraries {}
foreach vt {LVT SLVT} {
  foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $family $vt $tag]
  }
}
foreach master {fakeram_256x128 fakeregfile_128x64} {
  lappend libraries $platform/lib/NLDM/$master.lib
}
foreach library $libraries {
  if {![file readable $library]} {
    error "cannot read $library"
  }
  read_liberty $library
}
line "liberty      [llength $libraries] files, [join [lmap library $libraries {file tail $library}] {, }]"

# The SLVT views are read whether or not the layout uses SLVT cells.
suppress_message ORD 2056
read_db $source_db
set block [ord::get_db_block]
read_spef $spef

# annotation
# Every driver with a load must be annotated, or its delays would come from no wire.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
set section ""
set counts {}
set missing {}
foreach text $annotation {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $text -> count partly]} {
    set section [expr {$partly eq "" ? "none" : "partial"}]
    dict set counts $section $count
  } elseif {[regexp {^ (\S+)$} $text -> pin_name]} {
    if {$section eq "partial"} {
      lappend missing $pin_name
      continue
    }
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set term [expr {$inst eq "NULL" ? [$block findBTerm $pin_name] : [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]}]
    if {$term eq "NULL"} {
      error "unannotated driver $pin_name is not in the database"
    }

    # An open output, such as that of a clock tree dummy load, has no net.
    set net [$term getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend missing $pin_name
    }
  }
}
if {![dict exists $counts none] || ![dict exists $counts partial]} {
  error "report_parasitic_annotation gave no counts:\n[join $annotation \n]"
}
line "annotation   [dict get $counts none] drivers without parasitics, [dict get $counts partial] partly annotated,\
  [llength $missing] of them with loads"
if {[llength $missing]} {
  error "parasitics incomplete in $spef: [llength $missing] loaded drivers [lrange $missing 0 4]"
}

# scan chains
# Each chain is walked back from its scan_out port, through the buffers that hold
# repair added, to its scan_in port.
line ""
line "scan chains (database)"
set chain_lengths {}
set chained 0
set instances [llength [$block getInsts]]
for {set k 0} {$k < 8} {incr k} {
  set port [$block findBTerm "scan_out\[$k\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_out\[$k\] is missing or unconnected"
  }
  set net [$port getNet]
  set length 0
  set steps 0
  while {1} {
    if {[lsearch -exact [lmap term [$net getBTerms] {$term getName}] "scan_in\[$k\]"] >= 0} {
      break
    }
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1} {
      error "chain $k: net [$net getName] has [llength $drivers] drivers"
    }
    set inst [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr length
      set next [$inst findITerm SI]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set next [$inst findITerm A]
    } else {
      error "chain $k: [$inst getName] ($master) is neither a scan flop nor a buffer"
    }
    if {$next eq "NULL" || [$next getNet] eq "NULL"} {
      error "chain $k: [$inst getName] has no scan input net"
    }
    set net [$next getNet]
    if {[incr steps] > $instances} {
      error "chain $k does not end at scan_in\[$k\]"
    }
  }
  lappend chain_lengths $length
  incr chained $length
  line [format "  chain %d  %5d flops" $k $length]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set shortest [tcl::mathfunc::min {*}$chain_lengths]
set longest [tcl::mathfunc::max {*}$chain_lengths]
line "  $chained flops in the chains, $scan_flops scan flops in the design,\
  longest [format %.2f [expr {100.0 * ($longest - $shortest) / $shortest}]]% over the shortest"
figure all chains lengths [join $chain_lengths ,]
figure all chains flops $chained
figure all chains scan_flops $scan_flops

# budgets as read
# write_sdc gives one line for each port and bound, so the budgets are taken from
# the constraints as the timer holds them.
proc read_budgets {path} {
  set budgets {}
  set file [open $path]
  while {[gets $file text] >= 0} {
    if {![regexp {^set_(input|output)_delay\s+(\S+)\s} $text -> direction value]} {
      continue
    }
    if {![regexp {\[get_ports (?:\{([^\}]+)\}|(\S+?))\]\s*$} $text -> braced bare]} {
      error "unparsed line in $path: $text"
    }
    set port [expr {$braced ne "" ? $braced : $bare}]
    set bounds [expr {[regexp {\s-min\s} $text] ? "min" : [regexp {\s-max\s} $text] ? "max" : "min max"}]
    foreach bound $bounds {
      set key [list $port $direction $bound]
      if {![dict exists $budgets $key] || ($bound eq "max" ? $value > [dict get $budgets $key] : $value < [dict get $budgets $key])} {
        dict set budgets $key $value
      }
    }
  }
  close $file
  return $budgets
}

# clock arrival at a clock pin, midway between early and late, as for the budgets
proc arrival {pin} {
  global corner latency
  set name [get_full_name $pin]
  if {[dict exists $latency $name]} {
    return [dict get $latency $name]
  }
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk $corner]} {
    error "no clk arrival at $name"
  }
  return [dict get $found clk $corner]
}

proc port_paths {port direction delay} {
  if {$direction eq "in"} {
    return [find_timing_paths -from $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
  }
  return [find_timing_paths -to $port -path_delay $delay -group_path_count 1000 -endpoint_path_count 1000]
}

# the clock pin of the register at the block's end of a port path
proc port_register {path_end direction} {
  if {$direction eq "in"} {
    set capture [$path_end target_clk_path]
    if {$capture eq "NULL"} {
      error "the path from [get_full_name [get_property $path_end startpoint]] ends at no register"
    }
    return [$capture pin]
  }
  set start [get_full_name [get_property $path_end startpoint]]
  set pins [[$path_end path] pins]
  set index [lsearch -exact [lmap pin $pins {get_full_name $pin}] $start]
  set clock_pin [lindex $pins [expr {$index + 1}]]
  if {$index < 0 || $clock_pin eq "" || [file dirname [get_full_name $clock_pin]] ne [file dirname $start]} {
    error "no launching clock pin before $start"
  }
  return $clock_pin
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Flops are the registers of the tree, as for the mean arrival. Clock gates and
# macros are counted apart, because their clock pins sit elsewhere on the tree.
proc clock_pin_kind {pin} {
  global latency
  set cell [[$pin instance] cell]
  if {[dict exists $latency [get_full_name $pin]]} {
    return flop
  }
  if {[$cell name] in [::clock_arrival::macros]} {
    return macro
  }
  if {[string match ICG* [$cell name]]} {
    return clock_gate
  }
  error "[get_full_name $pin] ([$cell name]) at a port is neither a flop, a clock gate nor a macro"
}

proc arrival_figures {mode group kind pins} {
  figure $mode $group ${kind}s [llength $pins]
  if {[llength $pins]} {
    set arrivals [lmap pin $pins {arrival $pin}]
    figure $mode $group ${kind}_latency_min_ps [ps [tcl::mathfunc::min {*}$arrivals]]
    figure $mode $group ${kind}_latency_max_ps [ps [tcl::mathfunc::max {*}$arrivals]]
  }
}

proc measure {mode sdc} {
  global groups corner work latency
  set clock [sta::find_clock clk]
  if {$clock eq "NULL"} {
    error "$sdc creates no clock clk"
  }
  set written $work/${corner}_$mode.sdc
  write_sdc -no_timestamp $written
  set budgets [read_budgets $written]
  line ""
  line "mode $mode, $sdc, clk period [ps [$clock period]] ps"
  figure $mode clock period_ps [ps [$clock period]]

  # insertion delay at every register
  set latency {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set latency [get_full_name $pin] [dict get $corners $corner]
  }
  set values [dict values $latency]
  set register_mean [mean $values]
  set chosen [array names ::clock_arrival::chosen clk,*]
  if {[llength $chosen] != 1} {
    error "the port budgets in $sdc refer to [llength $chosen] registers, not to one at the mean clock arrival"
  }
  set reference $::clock_arrival::chosen([lindex $chosen 0])
  line "clock insertion delay at [llength $values] registers: min [ps [tcl::mathfunc::min {*}$values]],\
    mean [ps $register_mean], max [ps [tcl::mathfunc::max {*}$values]] ps"
  line "budget reference [get_full_name $reference] at [ps [arrival $reference]] ps"
  figure $mode clock registers [llength $values]
  figure $mode clock latency_min_ps [ps [tcl::mathfunc::min {*}$values]]
  figure $mode clock latency_mean_ps [ps $register_mean]
  figure $mode clock latency_max_ps [ps [tcl::mathfunc::max {*}$values]]
  figure $mode clock reference_ps [ps [arrival $reference]]

  line ""
  line [format "%-24s %-4s %8s %8s %9s %9s  %s" port dir "max, ps" "min, ps" "setup" "hold" "port registers and their clock arrival, ps"]
  set all_port_registers {}
  foreach {group direction patterns} $groups {
    set setup {}
    set hold {}
    set group_registers {}
    set budget_values {}
    set kind [expr {$direction eq "in" ? "input" : "output"}]
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      foreach bound {max min} {
        if {![dict exists $budgets [list $name $kind $bound]]} {
          error "$sdc sets no $bound $kind delay on $name"
        }
        dict lappend budget_values $bound [dict get $budgets [list $name $kind $bound]]
      }
      set worst {}
      set registers {}
      foreach delay {max min} {
        foreach path_end [port_paths $port $direction $delay] {
          set slack [$path_end slack]
          if {![dict exists $worst $delay] || $slack < [dict get $worst $delay]} {
            dict set worst $delay $slack
          }
          set clock_pin [port_register $path_end $direction]
          dict set registers [get_full_name $clock_pin] $clock_pin
        }
      }
      set shown {}
      dict for {pin_name pin} $registers {
        if {[llength $shown] == 6} {
          lappend shown "and [expr {[dict size $registers] - 6}] more"
          break
        }
        set label [dict get {flop "" clock_gate " (clock gate)" macro " (macro)"} [clock_pin_kind $pin]]
        lappend shown "[file dirname $pin_name]$label [ps [arrival $pin]]"
      }
      line [format "%-24s %-4s %8s %8s %9s %9s  %s" $name $direction \
        [budget_text [dict get $budgets [list $name $kind max]]] [budget_text [dict get $budgets [list $name $kind min]]] \
        [slack_text $worst max] [slack_text $worst min] [join $shown {, }]]
      if {[dict exists $worst max]} {
        lappend setup [list [dict get $worst max] $name]
      }
      if {[dict exists $worst min]} {
        lappend hold [list [dict get $worst min] $name]
      }
      set group_registers [dict merge $group_registers $registers]
      set all_port_registers [dict merge $all_port_registers $registers]
    }

    # group figures
    foreach bound {max min} {
      figure $mode $group budget_${bound}_ps [join [lmap value [lsort -real -unique [dict get $budget_values $bound]] {budget_text $value}] ,]
    }
    foreach {name slacks} [list setup $setup hold $hold] {
      if {[llength $slacks]} {
        lassign [lindex [lsort -real -index 0 $slacks] 0] slack port
        figure $mode $group ${name}_ps [signed_ps $slack]
        figure $mode $group ${name}_port $port
      } else {
        figure $mode $group ${name}_ps none
      }
    }
    foreach kind {flop clock_gate macro} {
      arrival_figures $mode $group $kind [lmap pin [dict values $group_registers] {
        expr {[clock_pin_kind $pin] eq $kind ? $pin : [continue]}
      }]
    }
  }

  # port registers
  # The skew is the largest distance of a port register's arrival from the mean
  # arrival at every register, against which the budgets are set.
  set arrivals [lmap pin [dict values $all_port_registers] {
    expr {[clock_pin_kind $pin] eq "flop" ? [arrival $pin] : [continue]}
  }]
  if {![llength $arrivals]} {
    error "no port register in $mode"
  }
  set gates [lmap pin [dict values $all_port_registers] {
    expr {[clock_pin_kind $pin] eq "clock_gate" ? $pin : [continue]}
  }]
  arrival_figures $mode port_registers clock_gate $gates
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set skew [expr {max($high - $register_mean, $register_mean - $low)}]
  line ""
  line "port registers: [llength $arrivals] flops, clock arrival min [ps $low], mean [ps [mean $arrivals]], max [ps $high] ps,\
    at most [ps $skew] ps from the mean at every register"
  if {[llength $gates]} {
    set gate_arrivals [lmap pin $gates {arrival $pin}]
    line "port clock gates: [llength $gates], clock arrival min [ps [tcl::mathfunc::min {*}$gate_arrivals]],\
      max [ps [tcl::mathfunc::max {*}$gate_arrivals]] ps"
  }
  figure $mode port_registers flops [llength $arrivals]
  figure $mode port_registers latency_min_ps [ps $low]
  figure $mode port_registers latency_mean_ps [ps [mean $arrivals]]
  figure $mode port_registers latency_max_ps [ps $high]
  figure $mode port_registers skew_ps [ps $skew]
}

# functional mode
# The port budgets refer to the mean clock arrival, which exists only once the
# tree is built and propagated.
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc func]
measure func [dict get $mode_sdc func]

# shift mode
# shift sets the clock and every port again, so it is read over func once the
# case analysis on scan_en is taken off, as in the flow's hold repair.
unset_case_analysis [get_ports scan_en]
array unset ::clock_arrival::chosen
read_sdc [dict get $mode_sdc shift]
measure shift [dict get $mode_sdc shift]

close $report
file rename -force $report_path.partial $report_path
puts "port report written to $report_path"
