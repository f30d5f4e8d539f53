current_design fls_lane

set clock_period 1176
create_clock -name clk -period $clock_period [get_ports clk]

set_input_delay [expr {$clock_period * 0.2}] -clock clk [all_inputs -no_clocks]
set_output_delay [expr {$clock_period * 0.2}] -clock clk [all_outputs]
