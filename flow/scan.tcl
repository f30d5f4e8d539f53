source flow/common.tcl
read_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan swap
# scan_replace fails on ASAP7, so every DFFHQN becomes the SDFH of the same drive by
# hand. Both have only QN, with QN = !D in capture, so the logic is unchanged. In shift
# QN = !SI, so the chains invert at every stage.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master] && ![string match SDF* $master]} {
    continue
  }
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    if {[string match SDFH* $master]} {
      continue
    }
    error "[$inst getName] is a $master, which has no scan twin"
  }
  set name [$inst getName]
  set pins {}
  foreach term {D CLK QN} {
    set net [[$inst findITerm $term] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_$term"]
    }
    lappend pins $term $net
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$flavour] $name]
  foreach {term net} $pins {
    [$scan_flop findITerm $term] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  # The chain input waits on the flop's own output until the chains are stitched by placement.
  [$scan_flop findITerm SI] connect [dict get $pins QN]
  incr swapped
}
global_connect

# clock gate test enables
proc driving_port {net} {
  global block
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [driving_port $net] ne "scan_en"} {
      error "clock gate [$inst getName] has no test enable from scan_en"
    }
    incr gates
  }
}

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
set report [open $reports/scan.txt w]
puts $report "flops swapped to SDFH      $swapped"
puts $report "scan flops                 $flops"
puts $report "clock gates on scan_en     $gates"
close $report
puts [exec cat $reports/scan.txt]

write_stage scan
