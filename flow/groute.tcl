source flow/common.tcl
set ::clock_tree_built 1
read_stage cts
source flow/stage_procs.tcl

# mirroring
# optimize_mirroring at the end of the clock tree stage gave a different result
# in each of two runs from the same placed database (24,195 and 24,201 cells), and
# the global route then diverged. On a database read from disk it repeats exactly,
# so it runs here.
optimize_mirroring

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock nets without the double-spacing rule
# The tree builder gives the upper nets of every branch double spacing. With 279
# clock gates, 160 of them in the row buffer's slice columns, 579 such nets crowd
# the slices, and the global router spent over 100 rounds dropping the rule net by
# net without clearing the overflow.
set released 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr released
  }
}
puts "clock nets released from their non-default rule: $released"

# global route
# M4 to M7 keep 15% of their tracks in place of 25%. With 25%, two builds left
# one track of overflow in the same few gcells at x = 146 um, y = 108 um, where
# the read outputs of u_bank_w2 and u_bank_w3 leave their M4 pins, while M4 to
# M7 were only 3 to 33% used over the die.
set_global_routing_layer_adjustment M4-M7 0.15
pin_access
global_route -congestion_iterations 10 -congestion_report_file $reports/groute_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage_timing $reports/groute_before_repair.txt

# electrical, setup and hold repair on global-route parasitics
# The first pass could not repair setup here, because the row buffer's slice
# columns overflowed and the detours left setup 674 ps short. The three-lane
# slice band routes without overflow, so setup is repaired here, where the
# parasitics are close to the routed ones.
# Slew and capacitance keep a margin here, because detailed routing lengthens the
# nets: signoff-02 found 803 pins over the slew limit after a repair without one.
# Setup keeps 15 ps as well: route-04 lost 17.7 ps against groute-12.
repair_design -slew_margin 20 -cap_margin 10
repair_setup -repair_tns 100 -setup_margin 15
repair_hold_both_modes 10
restore_slice_flops
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/groute_congestion_design.rpt
check_placement -verbose
global_connect

# Antennas are repaired after detailed routing, where the wires are final.

write_stage groute

# reports
# The incremental router can leave the global-route parasitics unusable (EST-0005),
# and placement estimates then stand in, as the report says.
if {[catch {estimate_parasitics -global_routing} message]} {
  puts "global-route parasitics unavailable ($message), placement estimates used"
  estimate_parasitics -placement
}
report_stage_timing $reports/groute_timing.txt
puts [exec head -30 $reports/groute_timing.txt]

sta::redirect_file_begin $reports/groute_area.txt
report_design_area
report_cell_usage
sta::redirect_file_end

# congestion picture
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
save_image -area $area -resolution 0.2 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {{Heat Maps/Routing Congestion} true} $reports/congestion.png
