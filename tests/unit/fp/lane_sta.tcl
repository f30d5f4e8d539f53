# worst path into each register stage of the synthesized lane at the SS corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [list \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design fls_lane
read_sdc $::env(SDC)
set_load 1.0 [all_outputs]

set stages {
  operand   operand_*
  multiply  multiply_*
  align     align_*
  add       add_*
  normalize normalize_*
  result    out_result*
}
puts "stage      worst arrival at D (ps)   slack (ps)   endpoint"
foreach {stage pattern} $stages {
  set pins [get_pins -of_objects [get_cells $pattern] -filter "direction == input && name == D"]
  set path [find_timing_paths -to $pins -path_delay max -group_path_count 1]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts [format "%-10s %10.1f %20.1f   %s" $stage $arrival $slack $endpoint]
}
foreach {stage pattern} $stages {
  set pins [get_pins -of_objects [get_cells $pattern] -filter "direction == input && name == D"]
  report_checks -to $pins -path_delay max -format full -digits 1
}
report_tns
report_wns
