source flow/common.tcl
set ::clock_tree_built 1
read_stage groute
source flow/stage_procs.tcl

# overflow left by the global router
set overflow 0
set congestion $reports/groute_congestion_design.rpt
if {[file exists $congestion]} {
  set report [open $congestion]
  set overflow [regexp -all {violation type} [read $report]]
  close $report
}
puts "global route overflow regions: $overflow"

# The blockages go in for the detailed router only. The global router already sees
# the reserved tracks out of the grid, and it would also count the blockages'
# spacing against the neighbouring tracks, a third of the layer.
block_camera_tracks

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -output_maze $build/route_maze.log \
  -drc_report_iter_step 5 -or_seed 42 -verbose 1

# antennas
if {[repair_antennas]} {
  detailed_route -output_drc $reports/route_drc.rpt -output_maze $build/route_maze.log \
    -drc_report_iter_step 5 -or_seed 42 -verbose 1
}
check_antennas -report_file $reports/route_antennas.txt

if {![design_is_routed]} {
  error "the design has unrouted nets"
}

write_stage route
