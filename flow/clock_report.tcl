# inputs
proc input_path {variable type {required 0}} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    if {$required} {
      error "$variable is not set"
    }
    return ""
  }
  set path [file normalize $::env($variable)]
  if {$type eq "folder" ? ![file isdirectory $path] : ![file isfile $path]} {
    error "$variable names no $type $path"
  }
  return $path
}

set database_path [input_path CLOCK_REPORT_DB file 1]
set spef_folder [input_path CLOCK_REPORT_SPEF folder]
set power_path [input_path CLOCK_REPORT_POWER file]
set log_folder [input_path CLOCK_REPORT_LOGS folder]
set netlist_path [input_path CLOCK_REPORT_NETLIST file]
if {![info exists ::env(CLOCK_REPORT_OUT)] || $::env(CLOCK_REPORT_OUT) eq ""} {
  error "CLOCK_REPORT_OUT is not set"
}
set report_path [file normalize $::env(CLOCK_REPORT_OUT)]
file mkdir [file dirname $report_path]
file delete -force $report_path

set corners {ss SS tt TT ff FF}
set spef_files {}
if {$spef_folder ne ""} {
  foreach {corner tag} $corners {
    set path $spef_folder/$tag.spef
    if {![file isfile $path]} {
      error "CLOCK_REPORT_SPEF: no $tag.spef in $spef_folder"
    }
    dict set spef_files $corner $path
  }
}

# stage logs in flow order, a later attempt of an eco round after its first
set stage_logs {}
if {$log_folder ne ""} {
  foreach stage {scan global place cts groute route eco_round1 eco_round2} {
    set path $log_folder/$stage.log
    if {![file isfile $path]} {
      error "CLOCK_REPORT_LOGS: no $stage.log in $log_folder"
    }
    lappend stage_logs $path {*}[lsort [glob -nocomplain $log_folder/${stage}_attempt*.log]]
  }
}

# libraries at three corners
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
set macro_masters {fakeram_256x128 fakeregfile_128x64}
define_corners {*}[dict keys $corners]
foreach {corner tag} $corners {
  foreach vt {LVT SLVT} {
    foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                    SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $family $vt $tag]
    }
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
}

read_db $database_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tree builder escapes the slashes of the net names in its own names, and the
# sign-off extraction writes them plain. A SPEF matches one spelling only: read
# against the escaped names, 3,610 drivers of the three-lane design went without
# parasitics, clock buffers among them. The names are brought to the plain spelling.
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}

proc plain {name} {
  string map {\\ {}} $name
}

# a timing model for every logic master
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] in {CORE BLOCK CORE_TIEHIGH CORE_TIELOW} && ![info exists modelled($master)]} {
    if {[sta::find_liberty_cell $master] eq "NULL"} {
      error "no Liberty cell for $master"
    }
    set modelled($master) 1
  }
}

# constraints with the tree built
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [get_clocks clk]

# parasitics
if {$spef_folder ne ""} {
  dict for {corner path} $spef_files {
    set stream [open $path]
    set divider ""
    while {$divider eq "" && [gets $stream line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
      regexp {^\*DIVIDER\s+(\S)} $line -> divider
    }
    close $stream
    if {$divider eq ""} {
      error "$path has no *DIVIDER line in its header"
    }
    sta::set_path_divider $divider
    read_spef -corner $corner $path
    sta::set_path_divider /
  }
  set parasitics "[join [lmap {corner tag} $corners {string cat $tag.spef " at " $corner}] {, }], from $spef_folder"
} else {
  # clock wires on M5, as the clock tree stage estimates them
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5

  # The global router takes its routes from the guides in the database only when every
  # routed net has guides, so a database with guides on some nets is estimated from placement.
  set routable 0
  set guided 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getITermCount] + [$net getBTermCount] > 1} {
      incr routable
      if {[llength [$net getGuides]] > 0} {
        incr guided
      }
    }
  }
  if {$guided == $routable} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    estimate_parasitics -global_routing
    set parasitics "estimate_parasitics -global_routing, no SPEF given, global route guides on all $routable nets"
  } else {
    estimate_parasitics -placement
    set parasitics "estimate_parasitics -placement, no SPEF given, global route guides on $guided of $routable nets"
  }
}
puts "parasitics: $parasitics"

# power table
set power [dict create]
if {$power_path ne ""} {
  set stream [open $power_path]
  gets $stream header
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "$power_path: unexpected header '$header'"
  }
  set number 1
  while {[gets $stream line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      error "$power_path line $number: unparsed '$line'"
    }
    dict set power [lindex $fields 0] [list [lindex $fields 1] [lindex $fields 5]]
  }
  close $stream
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![dict exists $power $name]} {
      error "$power_path has no row for $name"
    }
    if {[lindex [dict get $power $name] 0] ne [[$inst getMaster] getName]} {
      error "$power_path gives $name as [lindex [dict get $power $name] 0], the database as [[$inst getMaster] getName]"
    }
  }
}

proc power_mw {insts} {
  global power
  if {[dict size $power] == 0} {
    return -
  }
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [lindex [dict get $power [plain [$inst getName]]] 1]}]
  }
  if {$sum > 0 && $sum < 5e-8} {
    return <0.0001
  }
  return [format %.4f [expr {$sum * 1e3}]]
}

# fixed-width table, number columns to the right
proc table {stream header rows} {
  set widths [lmap title $header {string length $title}]
  set numeric [lmap title $header {string cat 1}]
  foreach row $rows {
    if {[llength $row] != [llength $header]} {
      error "table row of [llength $row] cells under [llength $header] titles: $row"
    }
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    set numeric [lmap flag $numeric cell $row {expr {$flag && [regexp {^[-+<]?[\d.]+$|^-$} $cell]}}]
  }
  foreach row [linsert $rows 0 $header] {
    set cells [lmap cell $row width $widths flag $numeric {format [expr {$flag ? "%*s" : "%-*s"}] $width $cell}]
    puts $stream [string trimright [join $cells "  "]]
  }
}

proc count_of {dictionary key} {
  expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : 0}
}

proc clock_cell_kind {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return gate
  }
  switch -regexp -- [plain [$inst getName]] {
    {_split\d+$} {return split}
    {(^|/)clkbuf_leaf_} - {_leaf\d+$} {return leaf}
    {(^|/)clkbuf_} - {^clk_root$} - {^clk_trunk} {return tree}
    {_clock$} - {_clock_delay\d+$} {return macro}
    {(^|/)delaybuf_} - {_delay\d+$} {return delay}
    {(^|/)clkload} {return load}
    {^clk_branch\d+$} {return branch}
  }
  return other
}

# routed length of a net's wire, else the half-perimeter of its pins, in database units
set decoder [odb::dbWireDecoder]
proc wire_length {net} {
  global decoder
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    set length 0
    set last ""
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
        set last ""
      } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        if {$last ne ""} {
          incr length [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
        }
        set last [list $x $y]
      }
    }
    return [list routed $length]
  }
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] on [$net getName] has no location"
    }
    lappend points $x $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} {
      error "port [$bterm getName] has no pin location"
    }
    lappend points $x $y
  }
  set xs [lmap {x y} $points {set x}]
  set ys [lmap {x y} $points {set y}]
  return [list hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# register clock pins, as the timer finds them
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![[[$iterm getInst] getMaster] isBlock]} {
    dict set register_pins [$iterm getInst]/[[$iterm getMTerm] getName] $pin
  }
}

# clock network from the port
# Level n holds the nets n cells below the clk port and the cells that drive them.
# A clock gate's CLK pin is a sink at its own level, and the gate drives the next.
# A dummy load is a sink of the net that it hangs on.
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "the database has no clk port with a net"
}
set clock_cells {}
set clock_drivers [list clk]
set register_sinks [dict create]
set macro_sinks {}
set gate_sinks {}
set deepest 0
set pending [list [list [$port getNet] 0 0]]
while {[llength $pending] > 0} {
  set pending [lassign $pending entry]
  lassign $entry net level gated
  if {[info exists reached([$net getName])]} {
    error "clock net [$net getName] is reached twice"
  }
  set reached([$net getName]) 1
  set deepest [expr {max($deepest, $level)}]
  lassign [wire_length $net] source length
  incr tally($level,nets)
  incr tally($level,$source)
  incr tally($level,length) $length
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    set name [plain [$inst getName]]/$pin
    if {[$iterm isOutputSignal]} {
      lappend drivers($level) $inst
      lappend clock_drivers $name
    } elseif {[$master isBlock]} {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
        error "clock net [$net getName] reaches macro pin $name, which is no clock pin"
      }
      lappend macro_sinks $iterm
      incr tally($level,macros)
    } elseif {[dict exists $register_pins $inst/$pin]} {
      dict set register_sinks $inst/$pin $gated
      incr tally($level,registers)
    } elseif {[clock_cell_kind $inst] eq "load"} {
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [llength [[$other getNet] getITerms]] > 1} {
          error "dummy load [plain [$inst getName]] drives [[$other getNet] getName]"
        }
      }
      lappend clock_cells $inst
      incr tally($level,loads)
    } elseif {[string match ICG* [$master getName]] && $pin eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output eq "NULL"} {
        error "clock gate [plain [$inst getName]] has no GCLK net"
      }
      lappend gate_sinks $iterm
      lappend clock_cells $inst
      incr tally($level,gates)
      lappend pending [list $output [expr {$level + 1}] 1]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        error "clock cell [plain [$inst getName]] has no output net"
      }
      lappend clock_cells $inst
      lappend pending [list $output [expr {$level + 1}] $gated]
    } else {
      error "clock net [$net getName] reaches $name ([$master getName]), which fits no group"
    }
  }
}
dict for {key pin} $register_pins {
  if {![dict exists $register_sinks $key]} {
    error "register clock pin [get_full_name $pin] is not reached from the clk port"
  }
}
puts "clock network: [expr {$deepest + 1}] levels, [llength $clock_cells] cells, [dict size $register_sinks] register clock pins"

# extracted parasitics on every clock net at every corner
if {$spef_folder ne ""} {
  set clock_driver_names [dict create]
  foreach name $clock_drivers {
    dict set clock_driver_names $name 1
  }
  set unannotated {}
  foreach corner [dict keys $corners] {
    sta::set_cmd_scene $corner
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set lines [split [sta::redirect_string_end] \n]
    if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $lines 0] -> count]} {
      error "unparsed parasitic annotation line '[lindex $lines 0]' at $corner"
    }
    foreach line [lrange $lines 1 end] {
      if {[regexp {^ (\S+)$} $line -> driver] && [dict exists $clock_driver_names [plain $driver]]} {
        error "clock driver [plain $driver] has no parasitics at $corner"
      }
    }
    lappend unannotated "$count at $corner"
  }
  sta::set_cmd_scene [lindex $corners 0]
  append parasitics "; every clock net annotated, drivers without parasitics (dummy load outputs and the like): [join $unannotated {, }]"
}

# report inputs
# The report is written under a temporary name, so that a run that stops leaves no
# report that looks whole.
set report [open $report_path.partial w]
puts $report "Clock report of [$block getName] in [file tail $database_path], written by flow/clock_report.tcl"
puts $report ""
table $report {input source} [list \
  [list database $database_path] \
  [list parasitics $parasitics] \
  [list power [expr {$power_path eq "" ? "not given, so power columns show -" : "$power_path, TT, workload activity"}]] \
  [list logs [expr {$log_folder eq "" ? "not given" : $log_folder}]] \
  [list netlist [expr {$netlist_path eq "" ? "not given" : $netlist_path}]]]

# section 1
puts $report ""
puts $report "1. Clock network by level from the clk port"
puts $report ""
set kinds {tree branch leaf split delay gate macro other}
set rows {}
set nets 0
set routed 0
set length 0
for {set level 0} {$level <= $deepest} {incr level} {
  set insts [expr {[info exists drivers($level)] ? $drivers($level) : {}}]
  set kind_count [dict create]
  set master_count [dict create]
  foreach inst $insts {
    dict incr kind_count [clock_cell_kind $inst]
    dict incr master_count [[$inst getMaster] getName]
  }
  if {[dict exists $kind_count load]} {
    error "a dummy load drives a clock net at level $level"
  }
  set level_tally [dict create]
  foreach key {nets routed hpwl length registers macros gates loads} {
    dict set level_tally $key [expr {[info exists tally($level,$key)] ? $tally($level,$key) : 0}]
  }
  set wire "[dict get $level_tally routed] routed, [dict get $level_tally hpwl] hpwl"
  if {[dict get $level_tally hpwl] == 0} {
    set wire routed
  } elseif {[dict get $level_tally routed] == 0} {
    set wire hpwl
  }
  incr nets [dict get $level_tally nets]
  incr routed [dict get $level_tally routed]
  incr length [dict get $level_tally length]
  set row [list $level [expr {$level == 0 ? "-" : [llength $insts]}]]
  foreach kind $kinds {
    lappend row [count_of $kind_count $kind]
  }
  foreach key {registers macros gates loads nets} {
    lappend row [dict get $level_tally $key]
  }
  lappend row [format %.1f [expr {[dict get $level_tally length] / double($dbu)}]] $wire \
    [if {$level == 0} {string cat -} else {power_mw $insts}] \
    [join [lmap {master count} [lsort -stride 2 -index 0 $master_count] {string cat $master " " $count}] ", "]
  lappend rows $row
}
table $report {level cells tree branch leaf split delay gate macro other registers macros gates loads nets wire_um wire power_mw masters} $rows
puts $report ""
puts $report "Level 0 is the net of the clk port. Cells are the drivers of the level's nets, by kind:"
puts $report "tree (clkbuf_*, clk_root, clk_trunk*), branch (stand-ins clk_branch*), leaf (clkbuf_leaf_*, *_leaf<n>),"
puts $report "split (leaf copies *_split*), delay (delaybuf_*, *_delay<n>),"
puts $report "gate (ICG*), macro (*_clock, *_clock_delay*). The sinks on the level's nets are register"
puts $report "clock pins, macro clock pins, clock gate CLK pins and dummy loads (clkload*). Wire is the"
puts $report "routed length of a net's wire (routed), else the half-perimeter of its pins (hpwl)."
puts $report "Power is that of the level's drivers."
puts $report ""

set by_master [dict create]
foreach inst $clock_cells {
  dict lappend by_master [[$inst getMaster] getName] $inst
}
set rows {}
set kind_total [dict create]
foreach master [lsort [dict keys $by_master]] {
  set insts [dict get $by_master $master]
  set kind_count [dict create]
  foreach inst $insts {
    dict incr kind_count [clock_cell_kind $inst]
    dict incr kind_total [clock_cell_kind $inst]
  }
  lappend rows [list $master {*}[lmap kind [concat $kinds load] {count_of $kind_count $kind}] [llength $insts] [power_mw $insts]]
}
lappend rows [list total {*}[lmap kind [concat $kinds load] {count_of $kind_total $kind}] [llength $clock_cells] [power_mw $clock_cells]]
table $report {master tree branch leaf split delay gate macro other load cells power_mw} $rows
puts $report ""
set loads [lmap inst $clock_cells {expr {[clock_cell_kind $inst] eq "load" ? $inst : [continue]}}]
puts $report [format "clock wire length  %.1f um on %d nets, %d of them routed" [expr {$length / double($dbu)}] $nets $routed]
if {[dict size $power] == 0} {
  puts $report "clock power        not measured, no power table given"
} else {
  puts $report "clock power        [power_mw $clock_cells] mW in [llength $clock_cells] cells, the clock gates and [llength $loads] dummy loads ([power_mw $loads] mW) among them"
}

# section 2
# Registers are measured by ::clock_arrival::latencies, as the sign-off measures them,
# which leaves the macros out. Macro and gate clock pins take the same midway of the
# early and late arrival, at the rising edge.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {[dict keys $latencies] ne "clk"} {
  error "clock latencies name the clocks [dict keys $latencies], not clk alone"
}
set groups [dict create ungated {} gated {} macros {} gates {}]
set measured [dict create]
dict for {pin times} [dict get $latencies clk] {
  set iterm [sta::sta_to_db_pin $pin]
  set key [$iterm getInst]/[[$iterm getMTerm] getName]
  if {![dict exists $register_sinks $key]} {
    error "a latency at [get_full_name $pin], which is not reached from the clk port"
  }
  dict set measured $key 1
  dict lappend groups [expr {[dict get $register_sinks $key] ? "gated" : "ungated"}] $times
}
dict for {key gated} $register_sinks {
  if {![dict exists $measured $key]} {
    error "no latency at register clock pin [get_full_name [dict get $register_pins $key]]"
  }
}
foreach {group sinks} [list macros $macro_sinks gates $gate_sinks] {
  foreach iterm $sinks {
    set inst_name [[$iterm getInst] getName]
    set pin [[sta::find_instance $inst_name] find_pin [[$iterm getMTerm] getName]]
    if {$pin eq "NULL"} {
      error "the timer has no pin [plain $inst_name]/[[$iterm getMTerm] getName]"
    }
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $found clk]} {
      error "no clk arrival at [plain $inst_name]/[[$iterm getMTerm] getName]"
    }
    dict lappend groups $group [dict get $found clk]
  }
}

# mean, min and max in ps at one corner
proc corner_statistics {entries corner} {
  set values {}
  foreach times $entries {
    if {![dict exists $times $corner]} {
      error "a clock pin has no arrival at $corner"
    }
    lappend values [expr {[dict get $times $corner] * 1e12}]
  }
  if {[llength $values] == 0} {
    return {- - -}
  }
  return [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

puts $report ""
puts $report "2. Insertion delay by group, ps"
puts $report ""
set registers [concat [dict get $groups ungated] [dict get $groups gated]]
set rows {}
foreach {title entries} [list \
  "ungated register clock pins" [dict get $groups ungated] \
  "gated register clock pins" [dict get $groups gated] \
  "macro clock pins" [dict get $groups macros] \
  "clock gate CLK pins" [dict get $groups gates] \
  "all register clock pins" $registers] {
  set row [list $title [llength $entries]]
  foreach corner [dict keys $corners] {
    lappend row {*}[lmap value [corner_statistics $entries $corner] {
      if {$value eq "-"} {string cat -} else {format %.1f $value}
    }]
  }
  lappend rows $row
}
table $report [concat {group pins} {*}[lmap corner [dict keys $corners] {list ${corner}_mean ${corner}_min ${corner}_max}]] $rows
puts $report ""
puts $report "Each figure is midway between the early and the late arrival of the rising edge. A"
puts $report "register is gated when a clock gate lies between the clk port and its clock pin. The mean"
puts $report "over all register clock pins, which the sign-off reports as the clock arrival, is"
puts $report "[join [lmap corner [dict keys $corners] {format "%.2f ps at %s" [lindex [corner_statistics $registers $corner] 0] $corner}] {, }]."

# log lines to read
# Each entry names a kind of line, a pattern that marks a line of that kind, and the
# pattern that a marked line must match. A marked line that does not match stops the
# report, and so does a tool message of a kind that it does not know.
set log_patterns {
  rsz {^\[INFO RSZ-\d+\]} {^\[INFO RSZ-(\d+)\] (.*)$}
  cts {^\[INFO CTS-\d+\].*(\mbuffers?\M|\minserted\M|\mCreated\M|\mDummy\M|\mSinks\M|\mTritonCTS\M|\mfor (macros|registers)\M)} {^\[INFO CTS-(\d+)\]\s+(.*)$}
  antenna {^\[INFO ANT-\d+\] Found} {^\[INFO ANT-(0001|0002)\] Found \d+ (net|pin) violations\.$}
  header {^\s*(Iteration|Iter)\s+\|} {^\s*(Iteration|Iter)\s+\|}
  final {^\s*final\s+\|} {^\s*final\s+(\|[^|]*)+$}
  tree {^\S+ tree level \d+:} {^\S+ tree level (\d+): (\d+) buffers$}
  split {^clock leaves split:} {^clock leaves split: (\d+), with (\d+) buffer copies$}
  branch {^registers moved off branch nets:} {^registers moved off branch nets: (\d+)$}
  leaf {^clock leaf buffers moved:} {^clock leaf buffers moved: (\d+)$}
  far {^far loads on } {^far loads on \S+: (?:(\d+) moved to slew_buffer_\d+|no cell drives the net, left alone)$}
  round {^eco round \d+:} {^eco round \d+: \d+ cells added, \d+ nets rerouted$}
  slvt {^SLVT cells after setup repair:} {^SLVT cells after setup repair: \d+ of \d+ \([\d.]+%\)$}
  own {^  own buffer } {^  own buffer \S+ on \S+: .*$}
  early {^  step \d+: early} {^  step \d+: early, \S+ put ahead of the macro's buffer$}
  scan {^(flops swapped to SDFH|scan flops|clock gates on scan_en) } {^(flops swapped to SDFH|scan flops|clock gates on scan_en)\s+\d+$}
  summary {^(cells before repair|cells after repair|hold buffers|hold buffers at macros) } {^(cells before repair|cells after repair|hold buffers|hold buffers at macros)\s+\d+$}
}

# format of each RSZ and CTS message, and the kind of cell that its count adds to
set tool_messages {
  RSZ-0026 {^Removed (\d+) buffers\.$} -
  RSZ-0027 {^Inserted (\d+) \S+ input buffers\.$} port
  RSZ-0028 {^Inserted (\d+) \S+ output buffers\.$} port
  RSZ-0032 {^Inserted (\d+) hold buffers\.$} hold
  RSZ-0033 {^No hold violations found\.$} -
  RSZ-0034 {^Found (\d+) slew violations\.$} -
  RSZ-0035 {^Found (\d+) fanout violations\.$} -
  RSZ-0036 {^Found (\d+) capacitance violations\.$} -
  RSZ-0037 {^Found (\d+) long wires\.$} -
  RSZ-0038 {^Inserted (\d+) buffers in \d+ nets\.$} electrical
  RSZ-0039 {^Resized (\d+) instances\.$} -
  RSZ-0040 {^Inserted (\d+) buffers\.$} setup
  RSZ-0042 {^Inserted (\d+) tie \S+ instances\.$} tie
  RSZ-0043 {^Swapped pins on (\d+) instances\.$} -
  RSZ-0045 {^Inserted (\d+) buffers, \d+ to split loads\.$} setup
  RSZ-0046 {^Found (\d+) endpoints with hold violations\.$} -
  RSZ-0049 {^Cloned (\d+) instances\.$} clone
  RSZ-0051 {^Resized (\d+) instances: \d+ up, \d+ up match, \d+ down, \d+ VT$} -
  RSZ-0094 {^Found (\d+) endpoints with setup violations\.$} -
  RSZ-0098 {^No setup violations found$} -
  RSZ-0099 {^Repairing (\d+) out of \d+ \([\d.]+%\) violating endpoints\.\.\.$} -
  RSZ-0100 {^Repair move sequence: .*$} skip
  CTS-0008 {^TritonCTS found (\d+) clock nets\.$} -
  CTS-0010 {^Clock net ".*" has (\d+) sinks\.$} skip
  CTS-0011 {^Clock net ".*" for (macros|registers) has \d+ sinks\.$} parted
  CTS-0012 {^Minimum number of buffers in the clock path: (\d+)\.$} range
  CTS-0013 {^Maximum number of buffers in the clock path: (\d+)\.$} range
  CTS-0015 {^Created (\d+) clock nets\.$} sum
  CTS-0018 {^Created (\d+) clock buffers\.$} clock_buffers
  CTS-0036 {^inserted (\d+) delay buffers$} -
  CTS-0037 {^Total number of delay buffers: (\d+)$} delay
  CTS-0049 {^Characterization buffer is \S+\.$} skip
  CTS-0050 {^Root buffer is \S+\.$} -
  CTS-0051 {^Sink buffer is \S+\.$} -
  CTS-0052 {^The following clock buffers will be used for CTS:$} skip
  CTS-0090 {^Sinks will be clustered based on buffer max cap\.$} skip
  CTS-0097 {^Characterization used (\d+) buffer\(s\) types\.$} skip
  CTS-0099 {^Sinks (\d+)$} sum
  CTS-0100 {^Leaf buffers (\d+)$} leaf
  CTS-0207 {^Dummy loads inserted (\d+)$} load
}
set tool_formats [dict create]
foreach {id format use} $tool_messages {
  dict set tool_formats $id [list $format $use]
}
set table_headers {
  {^Iteration \|\s+Area\s+\| Resized \| Buffers \| Nets repaired \| Remaining$} repair_design 6
  {^\s+Iter\s+\| Removed \| Resized \| Inserted \| Cloned \|\s+Pin\s+\|\s+Area\s+\|\s+WNS\s+\|\s+StTNS\s+\|\s+EnTNS\s+\|\s+Viol\s+\|\s+Worst$} {repair_timing -setup} 12
  {^Iteration \| Resized \| Buffers \| Cloned Gates \|\s+Area\s+\|\s+WNS\s+\|\s+TNS\s+\| Endpoint$} {repair_timing -hold} 8
  {^\s+Iter\s+\|\s+Area\s+\| Removed \| Inserted \|\s+Pins$} {timing-driven global_placement rebuffering} 5
  {^Iteration \| Overflow \|\s+HPWL \(um\) \|\s+HPWL\(%\) \|\s+Penalty \| Group$} global_placement 6
}

# The per-net messages of the tree builder and the fanout tree lines are summed,
# or given as a range, one line for each log.
proc add_to_sum {log id text count how} {
  global sums
  if {![dict exists $sums $log $id]} {
    dict set sums $log $id [dict create text $text lines 0 total 0 min $count max $count how $how]
  }
  dict with sums $log $id {
    incr lines
    incr total $count
    set min [expr {min($min, $count)}]
    set max [expr {max($max, $count)}]
  }
}

set quoted {}
set made [dict create]
set sums [dict create]
foreach path $stage_logs {
  set log [file tail $path]
  set stream [open $path]
  set number 0
  set table_kind ""
  while {[gets $stream line] >= 0} {
    incr number
    set line [string trimright $line]
    foreach {key mark pattern} $log_patterns {
      if {![regexp $mark $line]} {
        continue
      }
      set fields [regexp -inline $pattern $line]
      if {[llength $fields] == 0} {
        error "$path line $number: unparsed $key line '$line'"
      }
      switch $key {
        rsz - cts {
          set id [string toupper $key]-[lindex $fields 1]
          if {![dict exists $tool_formats $id]} {
            error "$path line $number: unknown message $id '$line'"
          }
          lassign [dict get $tool_formats $id] format use
          if {![regexp $format [lindex $fields 2] -> count]} {
            error "$path line $number: unparsed $id line '$line'"
          }
          switch $use {
            skip {}
            parted {
              if {$count eq "registers"} {
                dict incr made register_root
              }
            }
            sum - range - clock_buffers - leaf - load {
              add_to_sum $log $id [regsub {\d+} [lindex $fields 2] N] $count [expr {$use eq "range" ? "range" : "sum"}]
              if {$use ni {sum range}} {
                dict incr made $use $count
              }
            }
            default {
              if {$use ne "-"} {
                dict incr made $use $count
              }
              lappend quoted [list $log $line]
            }
          }
        }
        header {
          set table_kind ""
          foreach {header kind columns} $table_headers {
            if {[regexp $header $line]} {
              set table_kind [list $kind $columns]
            }
          }
          if {$table_kind eq ""} {
            error "$path line $number: unknown table header '$line'"
          }
        }
        final {
          if {$table_kind eq ""} {
            error "$path line $number: final row under no known table header '$line'"
          }
          lassign $table_kind kind columns
          if {[llength [split $line |]] != $columns} {
            error "$path line $number: final row of $kind with [llength [split $line |]] columns, not $columns"
          }
          lappend quoted [list $log "$kind [string trim $line]"]
          set table_kind ""
        }
        tree {
          add_to_sum $log build_fanout_tree "NET tree level L: N buffers" [lindex $fields 2] sum
          dict incr made fanout [lindex $fields 2]
        }
        split {
          dict incr made split [lindex $fields 2]
          lappend quoted [list $log $line]
        }
        far {
          if {[lindex $fields 1] ne ""} {
            dict incr made far
          }
          lappend quoted [list $log $line]
        }
        own - early {
          dict incr made [expr {$key eq "own" ? "macro" : "macro_delay"}]
          lappend quoted [list $log [string trim $line]]
        }
        default {
          lappend quoted [list $log $line]
        }
      }
    }
  }
  close $stream
  if {[dict exists $sums $log]} {
    dict for {id entry} [dict get $sums $log] {
      dict with entry {
        set figure [expr {$how eq "sum" ? "sum $total" : "$min to $max"}]
        lappend quoted [list $log "$id '$text' on $lines lines, N $figure"]
      }
    }
  }
}

# synthesized netlist, flattened to its leaf instances
set synthesized [dict create]
if {$netlist_path ne ""} {
  set stream [open $netlist_path]
  set modules [dict create]
  set module ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^module\s+(\\\S+|[^\s(]+)} $line -> name]} {
      set module [string trimleft $name \\]
      dict set modules $module {}
    } elseif {[regexp {^endmodule} $line]} {
      set module ""
    } elseif {$module ne "" && [regexp {^\s+(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\($} $line -> type name]} {
      dict lappend modules $module [list [string trimleft $type \\] [string trimleft $name \\]]
    }
  }
  close $stream
  if {![dict exists $modules [$block getName]]} {
    error "$netlist_path has no module [$block getName]"
  }
  set pending [list [list [$block getName] ""]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry module prefix
    foreach instance [dict get $modules $module] {
      lassign $instance type name
      if {[dict exists $modules $type]} {
        lappend pending [list $type $prefix$name/]
      } else {
        dict set synthesized $prefix$name $type
      }
    }
  }
  puts "synthesized netlist: [dict size $synthesized] leaf instances"
}

# added cells by kind, in flow order
# Each kind has its title, the names that mark it, the command that makes it, and the
# count that the logs give of its making.
set added_kinds {
  tie         {tie cells}                      {TIEHI*, TIELO* masters}  {repair_tie_fanout, global placement stage}  tie
  port        {port buffers}                   {input*, output*}         {buffer_ports, placement stage}              port
  fanout      {fanout tree buffers}            {*_tree_<level>_<index>}  {build_fanout_tree, placement stage}         fanout
  load_slew   {electrical repair, load slew}   {load_slew*}              repair_design                                -
  max_cap     {electrical repair, capacitance} {max_cap*}                repair_design                                -
  max_length  {electrical repair, length}      {max_length*}             repair_design                                -
  wire        {electrical repair, long wire}   {wire*}                   repair_design                                -
  fanout_rsz  {electrical repair, fanout}      {fanout*}                 repair_design                                -
  electrical  {electrical repair, all}         {the five above}          repair_design                                electrical
  setup       {setup repair buffers}           {rebuffer*, split*}       {repair_timing -setup}                       setup
  clone       {setup repair clones}            {clone*}                  {repair_timing -setup}                       clone
  hold        {hold repair buffers}            {hold*}                   {repair_timing -hold}                        hold
  tree        {clock tree buffers}             {clkbuf_*, clk_root, clk_trunk*} {clock_tree_synthesis, build_trunk}     tree
  branch      {clock branch stand-ins}         {clk_branch<n>}           {build_branches, clock tree stage}           -
  leaf        {clock leaf buffers}             {clkbuf_leaf_*, *_leaf<n>} {clock_tree_synthesis, build_branches}     leaf
  delay       {clock delay buffers}            {delaybuf_*, *_delay<n>}  {clock_tree_synthesis, delay_early_branches} delay
  load        {clock dummy loads}              {clkload*}                {clock_tree_synthesis}                       load
  split       {clock leaf copies}              {clkbuf_*_split<n>}       {split_long_leaves, clock tree stage}        split
  macro       {macro clock buffers}            {*_clock}                 {place_macro_clocks, eco round 1}            macro
  macro_delay {macro clock delay buffers}      {*_clock_delay<n>}        {place_macro_clocks, eco round 1}            macro_delay
  far         {far-load slew buffers}          {slew_buffer_*}           {repair_far_loads, eco rounds}               far
  gate        {clock gates}                    {ICG* masters}            {none after synthesis}                       -
  other       {other}                          {none of the above}       unknown                                      -
}

proc added_kind {inst} {
  if {[[$inst getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
    return tie
  }
  set name [plain [$inst getName]]
  set kind [clock_cell_kind $inst]
  if {$kind eq "macro"} {
    return [expr {[regexp {_clock_delay\d+$} $name] ? "macro_delay" : "macro"}]
  } elseif {$kind ne "other"} {
    return $kind
  }
  switch -regexp -- [lindex [split $name /] end] {
    {^(input|output)\d+$} {return port}
    {_tree_\d+_\d+$} {return fanout}
    {^load_slew\d+$} {return load_slew}
    {^max_cap\d+$} {return max_cap}
    {^max_length\d+$} {return max_length}
    {^wire\d+$} {return wire}
    {^fanout\d+$} {return fanout_rsz}
    {^(rebuffer|split)\d+$} {return setup}
    {^clone\d+$} {return clone}
    {^hold\d+$} {return hold}
    {^slew_buffer_\d+$} {return far}
  }
  return other
}

# family, drive, variant and flavour of a master, from its name
proc master_parts {master} {
  if {![regexp {^([A-Z][A-Za-z0-9]*?)x(p?\d+(?:p\d+)?)([a-z]*)_ASAP7_75t_(L|SL|R)$} $master -> family drive variant flavour]} {
    error "master $master has no family, drive and flavour in its name"
  }
  return [list $family [string map {p .} [regsub {^p} $drive 0p]] $variant $flavour]
}

proc slvt_count {insts} {
  llength [lmap inst $insts {expr {[string match *_SL [[$inst getMaster] getName]] ? $inst : [continue]}}]
}

# flavour changes since synthesis
proc flavour_counts {insts} {
  global synthesized
  set to_slvt 0
  set to_lvt 0
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    set before [dict get $synthesized [plain [$inst getName]]]
    if {[string match *_SL $master] && ![string match *_SL $before]} {
      incr to_slvt
    } elseif {[string match *_L $master] && ![string match *_L $before]} {
      incr to_lvt
    }
  }
  return [list $to_slvt $to_lvt [slvt_count $insts]]
}

# section 3
puts $report ""
puts $report "3. Cells added after synthesis"
puts $report ""
if {$netlist_path eq ""} {
  puts $report "No synthesized netlist given, so added and resized cells are not counted."
} else {
  set physical [dict create]
  set added [dict create]
  set kept [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set type [[$inst getMaster] getType]
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
      switch -glob -- $master {
        FILLER* {dict incr physical fill}
        DECAP* {dict incr physical decap}
        TAPCELL* {dict incr physical tap}
        default {dict incr physical $master}
      }
      continue
    }
    set name [plain [$inst getName]]
    if {[dict exists $synthesized $name]} {
      dict lappend kept [dict get $synthesized $name] $inst
      set present($name) 1
    } else {
      dict lappend added [added_kind $inst] $inst
    }
  }
  if {[dict exists $added gate]} {
    error "clock gates added after synthesis: [join [lmap inst [dict get $added gate] {plain [$inst getName]}] {, }]"
  }

  set rows {}
  set all_added {}
  foreach {kind title names command source} $added_kinds {
    if {$kind eq "electrical"} {
      set insts [concat {*}[lmap part {load_slew max_cap max_length wire fanout_rsz} {
        expr {[dict exists $added $part] ? [dict get $added $part] : [continue]}
      }]]
    } else {
      set insts [expr {[dict exists $added $kind] ? [dict get $added $kind] : {}}]
      if {[llength $insts] == 0 && $kind in {gate other}} {
        continue
      }
      lappend all_added {*}$insts
    }
    set logged -
    if {$source ne "-" && [llength $stage_logs] > 0} {
      set logged [count_of $made $source]
      if {$kind eq "tree"} {
        set logged [expr {[count_of $made clock_buffers] - [count_of $made leaf] + [count_of $made register_root]}]
      }
    }
    set note ""
    if {$logged ne "-" && [llength $insts] > $logged} {
      set note "more than logged"
    }
    lappend rows [list $title $names $command [llength $insts] [slvt_count $insts] [power_mw $insts] $logged $note]
  }
  lappend rows [list "all added cells" - - [llength $all_added] [slvt_count $all_added] [power_mw $all_added] - ""]
  table $report {kind names made_by cells slvt power_mw made_in_logs note} $rows
  puts $report ""
  puts $report "Added cells are those whose names the synthesized netlist lacks. Made in logs is what"
  puts $report "the stage logs give as made: RSZ-0042, RSZ-0027 and RSZ-0028, RSZ-0038 for all"
  puts $report "repair_design prefixes together, RSZ-0040 and RSZ-0045, RSZ-0049, RSZ-0032, CTS-0018 less CTS-0100"
  puts $report "for tree buffers, CTS-0100, CTS-0037, CTS-0207, and the flow's own lines for fanout trees,"
  puts $report "leaf copies, macro clock buffers and far-load buffers. Tree buffers add one for each"
  puts $report "CTS-0011 line that parts a net's registers from its macros and gates (clkbuf_regs_*),"
  puts $report "which CTS-0018 does not count. Later stages remove some of these cells again, so a count"
  puts $report "above the logged one means that a log understates what its command made. RSZ-0032 can,"
  puts $report "because the hold repair sets its buffer count back to zero whenever it takes a buffer"
  puts $report "back for slew or setup, and reports only what it counted after that."
  puts $report "The scan stage swaps flops in place under their own names, so its cells are resized ones."
  if {[dict exists $added other]} {
    puts $report "Other cells: [join [lmap inst [lrange [dict get $added other] 0 19] {plain [$inst getName]}] {, }]"
  }
  puts $report ""

  # synthesized cells kept, resized or removed
  set changes [dict create]
  dict for {synthesis_master insts} $kept {
    foreach inst $insts {
      set master [[$inst getMaster] getName]
      if {$master eq $synthesis_master} {
        dict lappend changes unchanged $inst
        continue
      }
      lassign [master_parts $synthesis_master] family drive variant
      lassign [master_parts $master] new_family new_drive new_variant
      set change {}
      if {$family eq "DFFHQN" && $new_family eq "SDFH"} {
        lappend change "scan swap DFFHQN to SDFH"
      } elseif {$new_family ne $family} {
        lappend change "function $family to $new_family"
      }
      if {$new_drive > $drive} {
        lappend change "drive up"
      } elseif {$new_drive < $drive} {
        lappend change "drive down"
      } elseif {$new_variant ne $variant} {
        lappend change "variant x$drive$variant to x$drive$new_variant"
      } elseif {[llength $change] == 0} {
        lappend change "flavour only"
      } else {
        lappend change "same drive"
      }
      dict lappend changes [join $change ", "] $inst
    }
  }
  set removed [dict create]
  dict for {name master} $synthesized {
    if {![info exists present($name)]} {
      dict incr removed [expr {$master in $macro_masters ? $master : [lindex [master_parts $master] 0]}]
    }
  }
  set rows {}
  foreach change [lsort [dict keys $changes]] {
    set insts [dict get $changes $change]
    lappend rows [list $change [llength $insts] {*}[flavour_counts $insts] [power_mw $insts]]
  }
  set all_kept [concat {*}[dict values $kept]]
  lappend rows [list "all synthesized cells kept" [llength $all_kept] {*}[flavour_counts $all_kept] [power_mw $all_kept]]
  lappend rows [list "removed after synthesis" [tcl::mathop::+ 0 {*}[dict values $removed]] - - - -]
  table $report {synthesized_cells cells to_slvt to_lvt slvt power_mw} $rows
  puts $report ""
  puts $report "removed by family   [join [lmap {family count} [lsort -stride 2 -index 0 $removed] {string cat $family " " $count}] {, }]"
  set logic [concat $all_added $all_kept]
  puts $report [format "SLVT cells          %d of %d (%.2f%%), macros and physical cells left out" \
    [slvt_count $logic] [llength $logic] [expr {100.0 * [slvt_count $logic] / [llength $logic]}]]
  puts $report "physical cells      [join [lmap {kind count} [lsort -stride 2 -index 0 $physical] {string cat $kind " " $count}] {, }], counted in no table above"
}

# log lines
puts $report ""
puts $report "Summary lines of the stage logs"
puts $report ""
if {[llength $stage_logs] == 0} {
  puts $report "No stage logs given."
} else {
  table $report {log line} $quoted
  puts $report ""
  puts $report "Lines are quoted as the logs give them, a repair table's final row after the command that"
  puts $report "printed it. The tree builder's messages for each clock net, and the fanout tree lines of"
  puts $report "the placement stage, are summed over the log, or given as a range."
}
close $report
file rename -force $report_path.partial $report_path
puts "clock report written to $report_path"
