# worst register-to-register path of the synthesized reciprocal unit at the SS corner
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
link_design fls_recip
read_sdc $::env(SDC)
set_load 1.0 [all_outputs]

set path [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max]
set arrival [get_property [lindex [get_property $path points] end] arrival]
puts [format "recip worst register path: arrival %.1f ps, slack %.1f ps, endpoint %s" \
  $arrival [get_property $path slack] [get_full_name [get_property $path endpoint]]]
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max -digits 1
