# one clock tree variant on a placed database, and its timing, power and insertion delay
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/design.tcl
set macro_masters {fakeram_256x128 fakeregfile_128x64}
source $platform/liberty_suppressions.tcl
define_corners ss tt ff
foreach {corner tag} {ss SS tt TT ff FF} {
  foreach vt {LVT SLVT} {
    foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                    SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $family $vt $tag]
    }
  }
  foreach master $macro_masters { read_liberty -corner $corner $platform/lib/NLDM/$master.lib }
}
read_db $::env(STUDY_DB)
read_sdc $::env(SDC_FILE)
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFL* SDFL* DFFASRHQN* SDFHx2_* SDFHx3_* SDFHx4_* *_ASAP7_75t_SL}
set_dont_use $dont_use
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set variant $::env(STUDY_VARIANT)
set out $::env(STUDY_OUT)
file mkdir $out

if {![info exists ::env(STUDY_NO_CTS)]} {
  # macro clock pins off the tree, as the clock tree stage does
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} { $iterm disconnect }
    }
  }
  set_wire_rc -clock -layer M5
  repair_clock_inverters
  source $::env(STUDY_SCRIPT)
  write_db $out/cts.odb
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [get_clocks clk]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# clock cells
set masters [dict create]
set kinds [dict create]
foreach inst [$block getInsts] {
  set out_iterm ""
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set out_iterm $iterm } }
  if {$out_iterm eq "" || [$out_iterm getNet] eq "NULL"} continue
  if {[[$out_iterm getNet] getSigType] ne "CLOCK"} continue
  set m [[$inst getMaster] getName]
  dict incr masters $m
  set kind other; regexp {^([a-z_]+?)(_[0-9]|[0-9]|$)} [lindex [split [$inst getName] /] end] -> kind
  dict incr kinds $kind
}
set f [open $out/summary.txt w]
puts $f "variant $variant"
dict for {m n} $masters { puts $f [format "master %-24s %5d" $m $n] }
dict for {k n} $kinds { puts $f [format "kind %-24s %5d" $k $n] }
set dummies 0
foreach inst [$block getInsts] { if {[string match clkload* [$inst getName]]} { incr dummies } }
puts $f "dummy loads $dummies"

# latency by corner
set lat [dict get [::clock_arrival::latencies {fakeram_256x128 fakeregfile_128x64}] clk]
foreach corner {ss tt ff} {
  set vals {}
  dict for {pin corners} $lat { lappend vals [expr {[dict get $corners $corner]*1e12}] }
  set n [llength $vals]
  set mean [expr {[tcl::mathop::+ {*}$vals]/$n}]
  puts $f [format "latency %s mean %.1f min %.1f max %.1f n %d" $corner $mean [tcl::mathfunc::min {*}$vals] [tcl::mathfunc::max {*}$vals] $n]
}
# latency by gate
set bygate [dict create]
dict for {pin corners} $lat {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set net [[$inst findITerm CLK] getNet]
  set gate ungated_direct
  for {set i 0} {$i < 3} {incr i} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} break
    if {[string match ICG* [[$driver getMaster] getName]] || [string match clk_ungated_gate* [$driver getName]]} { set gate [$driver getName]; break }
    set a [$driver findITerm A]
    if {$a eq "NULL"} break
    set net [$a getNet]
  }
  if {[string match clk_ungated_gate* $gate]} { set gate ungated }
  dict lappend bygate $gate [expr {[dict get $corners ss]*1e12}]
}
set g [open $out/gates.txt w]
dict for {gate vals} $bygate {
  puts $g [format "%-60s %5d mean %6.1f min %6.1f max %6.1f" $gate [llength $vals] [expr {[tcl::mathop::+ {*}$vals]/[llength $vals]}] [tcl::mathfunc::min {*}$vals] [tcl::mathfunc::max {*}$vals]]
}
close $g
puts $f "setup ss [format %.1f [expr {[sta::worst_slack_cmd max]*1e12}]] tns [format %.1f [expr {[sta::total_negative_slack_cmd max]*1e12}]]"
puts $f "hold [format %.1f [expr {[sta::worst_slack_cmd min]*1e12}]] tns [format %.1f [expr {[sta::total_negative_slack_cmd min]*1e12}]]"
close $f
sta::redirect_file_begin $out/skew.txt
report_clock_skew -digits 1
report_check_types -max_slew -violators
sta::redirect_file_end

# power at TT on the workload activity
namespace eval ::so {}
source $::env(STUDY_ACTIVITY)
# clock cells that the variant made have no annotation: they take their gate's activity
proc upstream_activity {net} {
  for {set i 0} {$i < 40} {incr i} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return $::so::activity(clk) }
    set name [string map {/ .} "[[$driver getInst] getName].[[$driver getMTerm] getName]"]
    if {[info exists ::so::activity($name)]} { return $::so::activity($name) }
    set inst [$driver getInst]
    set a [$inst findITerm A]
    if {$a eq "NULL"} { set a [$inst findITerm CLK] }
    if {$a eq "NULL"} { return $::so::activity(clk) }
    set net [$a getNet]
  }
  return $::so::activity(clk)
}
set set_count 0
foreach inst [$block getInsts] {
  set y [$inst findITerm Y]
  if {$y eq "NULL" || [$y getNet] eq "NULL" || [[$y getNet] getSigType] ne "CLOCK"} continue
  set act [upstream_activity [$y getNet]]
  foreach p {A Y} {
    set pin [get_pins -quiet [$inst getName]/$p]
    if {[llength $pin]} { sta::set_power_pin_activity $pin {*}$act }
  }
  incr set_count
}
sta::redirect_file_begin $out/power.txt
puts "clock cells given their gate's activity: $set_count"
report_power -scene tt -digits 4
report_power -scene tt -highest_power_instances 40 -digits 6
sta::redirect_file_end
puts [exec cat $out/summary.txt]
puts [exec grep -A12 Group $out/power.txt]
set f [open $out/slews.txt w]
foreach pin [sta::all_registers -clock_pins] {
  if {[catch {puts $f "[get_full_name $pin] [get_property $pin slew_max_rise]"} msg]} { puts $f "ERR $msg"; break }
}
close $f
