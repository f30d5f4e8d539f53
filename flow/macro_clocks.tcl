# macro clocks inside their window
# A macro must clock no later than its earliest write-side register, or the hold at
# its inputs rests on data delay alone, and at most 188 ps before its latest read
# data register (the layout check's item 2 gives the derivation). The clock tree
# stage taps each macro a stage above its earliest write-side register on placement
# estimates. On extracted parasitics a macro that comes out late moves one buffer up
# the tree, and one that comes out early gets a buffer of its own, each step judged
# on the arrivals at ss and ff with 5 ps to spare. The nets whose pins changed are
# returned for rerouting.
source flow/check_common.tcl

proc macro_window {macro pins} {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $macro/*] {
    if {[get_full_name $pin] in $pins} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
  set writers {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $start direction] eq "input" && [llength [get_ports -quiet [get_full_name $start]]] == 0} {
      lappend writers $start
    }
  }
  set readers {}
  foreach end [get_fanout -from $outputs -endpoints_only -flat] {
    set clock [get_pins -quiet "[get_full_name [$end instance]]/CLK"]
    if {[llength $clock] == 1} {
      lappend readers $clock
    }
  }
  return [list [lsort -unique $writers] [lsort -unique $readers]]
}

proc register_latencies {pins} {
  set result {}
  foreach pin $pins {
    set latency [latencies $pin]
    if {[dict size $latency] == 2} {
      lappend result $latency
    }
  }
  return $result
}

# The path iterator behind latencies reads arrivals as they stand, so timing is
# brought up to date first.
proc macro_lags {pins writers readers} {
  sta::worst_slack_cmd max
  set lags [dict create]
  set clocks [lmap pin $pins {latencies [get_pins $pin]}]
  foreach scene {ss ff} {
    set times [lmap clock $clocks {dict get $clock $scene}]
    set write [tcl::mathfunc::min {*}[lmap latency $writers {dict get $latency $scene}]]
    set read [tcl::mathfunc::max {*}[lmap latency $readers {dict get $latency $scene}]]
    dict set lags $scene [list [expr {$write - [tcl::mathfunc::max {*}$times]}] [expr {$read - [tcl::mathfunc::min {*}$times]}]]
  }
  return $lags
}

proc lags_text {lags} {
  join [lmap scene {ss ff} {format "%s write %+.1f read %+.1f" $scene {*}[dict get $lags $scene]}] ", "
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc insert_clock_buffer {name master net loads location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  # The net takes a suffix: a net named like an instance is misread in a SPEF (STA-1652).
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $buffer
}

proc place_macro_clocks {report_path} {
  set block [ord::get_db_block]
  set margin 5.0
  set bound [expr {0.90 * 218 - 8 - $margin}]
  set rewired [dict create]
  set report [open $report_path w]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro [$inst getName]
    set iterms [lmap iterm [$inst getITerms] {
      expr {[[$iterm getMTerm] getSigType] eq "CLOCK" ? $iterm : [continue]}
    }]
    set pins [lmap iterm $iterms {string cat $macro / [[$iterm getMTerm] getName]}]
    lassign [macro_window $macro $pins] writer_pins reader_pins
    sta::worst_slack_cmd max
    set writers [register_latencies $writer_pins]
    set readers [register_latencies $reader_pins]
    if {[llength $writers] == 0 || [llength $readers] == 0} {
      error "$macro: no write-side or read-side registers with a clock"
    }
    set lags [macro_lags $pins $writers $readers]
    puts $report "$macro: [llength $writers] writers, [llength $readers] readers, before: [lags_text $lags]"

    # a clock buffer of its own
    # Each clock pin of a macro loads its net with 25 fF, fifty times a register's
    # clock pin, which slows every register on that net. The macro's pins move to a
    # buffer beside them, and the buffer's input takes the macro's place in the tree.
    # The clock tree stage already gives each macro this buffer.
    set buffer [$block findInst "${macro}_clock"]
    if {$buffer eq "NULL"} {
      set tap [[lindex $iterms 0] getNet]
      lassign [[lindex $iterms 0] getAvgXY] found x y
      set buffer [insert_clock_buffer "${macro}_clock" BUFx12f_ASAP7_75t_L $tap $iterms [list $x $y]]
    }
    set input [$buffer findITerm A]
    set tap [$input getNet]
    dict set rewired [$tap getName] $tap
    set lags [macro_lags $pins $writers $readers]
    puts $report "  own buffer [$buffer getName] on [$tap getName]: [lags_text $lags]"

    for {set step 1} {$step <= 3} {incr step} {
      set late [expr {min([lindex [dict get $lags ss] 0], [lindex [dict get $lags ff] 0]) < $margin}]
      set early [expr {max([lindex [dict get $lags ss] 1], [lindex [dict get $lags ff] 1]) > $bound}]
      if {!$late && !$early} {
        break
      }
      set tap [$input getNet]
      if {$late} {
        # one buffer up: the macro loses that buffer's delay at both corners
        set driver [driver_of $tap]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
          puts $report "  step $step: late, but [$tap getName] has no buffer above it"
          break
        }
        set above [[$driver findITerm A] getNet]
        set fits 1
        foreach scene {ss ff} {
          set shift [expr {[dict get [latencies [get_pins [$driver getName]/Y]] $scene]
                           - [dict get [latencies [get_pins [$driver getName]/A]] $scene]}]
          if {[lindex [dict get $lags $scene] 1] + $shift > $bound} {
            set fits 0
          }
        }
        if {!$fits} {
          puts $report "  step $step: late, and one buffer up would put the read side past $bound ps"
          break
        }
        $input disconnect
        $input connect $above
        dict set rewired [$tap getName] $tap
        dict set rewired [$above getName] $above
        puts $report "  step $step: input moved from [$tap getName] to [$above getName] above [$driver getName]"
      } else {
        # early: one more buffer ahead of the macro's own
        lassign [$input getAvgXY] found x y
        set delay [insert_clock_buffer "${macro}_clock_delay$step" BUFx4_ASAP7_75t_L $tap [list $input] [list $x $y]]
        dict set rewired [$tap getName] $tap
        puts $report "  step $step: early, [$delay getName] put ahead of the macro's buffer"
      }
      set lags [macro_lags $pins $writers $readers]
      puts $report "  after step $step: [lags_text $lags]"
    }
  }
  close $report
  puts [exec cat $report_path]
  return [dict values $rewired]
}
