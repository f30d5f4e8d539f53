# power recovery on a globally routed database: power and timing before and after, or power and insertion delay alone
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


set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [get_clocks clk]
set_wire_rc -clock -layer M5
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M4-M7 0.15
estimate_parasitics -global_routing
namespace eval ::so {}
source $::env(STUDY_ACTIVITY)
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
foreach inst [$block getInsts] {
  set y [$inst findITerm Y]
  if {$y eq "NULL" || [$y getNet] eq "NULL" || [[$y getNet] getSigType] ne "CLOCK"} continue
  set act [upstream_activity [$y getNet]]
  foreach p {A Y} {
    set pin [get_pins -quiet [$inst getName]/$p]
    if {[llength $pin]} { sta::set_power_pin_activity $pin {*}$act }
  }
}
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
sta::redirect_file_begin $out/power_before.txt
report_power -scene tt -digits 4
puts "setup [sta::worst_slack_cmd max] hold [sta::worst_slack_cmd min]"
sta::redirect_file_end
if {[info exists ::env(STUDY_POWER_ONLY)]} {
  set lat [dict get [::clock_arrival::latencies {fakeram_256x128 fakeregfile_128x64}] clk]
  set f [open $out/latency.txt w]
  foreach corner {ss tt ff} {
    set vals {}
    dict for {pin corners} $lat { lappend vals [expr {[dict get $corners $corner]*1e12}] }
    puts $f [format "latency %s mean %.1f min %.1f max %.1f" $corner [expr {[tcl::mathop::+ {*}$vals]/[llength $vals]}] [tcl::mathfunc::min {*}$vals] [tcl::mathfunc::max {*}$vals]]
  }
  close $f
  exit
}
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use
repair_timing -recover_power $::env(STUDY_RECOVER) -setup_margin 15 -verbose
sta::redirect_file_begin $out/power_after.txt
report_power -scene tt -digits 4
puts "setup [sta::worst_slack_cmd max] hold [sta::worst_slack_cmd min]"
set changed 0
foreach inst [$block getInsts] { if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} { incr changed } }
puts "cells resized: $changed"
sta::redirect_file_end
