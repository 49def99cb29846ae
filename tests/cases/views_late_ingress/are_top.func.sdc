# are_top of the late-ingress case, functional mode (times in ps, loads in fF)

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

if {![info exists ::sdc_corner]} { set ::sdc_corner slow }
set clk_arrival [dict get {slow 300.0} $::sdc_corner]

set_input_delay -clock clk -max [expr {$clk_arrival + 350}] [get_ports s0_in_valid]
set_input_delay -clock clk -min [expr {$clk_arrival + 0}] [get_ports s0_in_valid]
