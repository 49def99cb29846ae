# are_slice, functional mode (times in ps, loads in fF)

# clk
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their arcs carry 10% in place of 5%, and their
# setup and hold checks grow by 10% on both sides.
set sram_cells [get_lib_cells */fakeram7_*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Functional mode: scan shift is off.
set_case_analysis 0 [get_ports scan_en]

# port drive and load
# The top's port and link buffers drive every input and load each output with about 2 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ingress
# The top gives 350 ps to the world outside its edge and keeps 30 ps for its port buffer
# and the strip wire up to our pins, so 380 ps lie outside the slice.
set_input_delay {*}$outside -max 380 [get_ports {in_valid in_data[*] in_last}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_data[*] in_last}]
set_output_delay {*}$outside -max 380 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# egress
# As for ingress, from the top's 400 ps. out_ready is the one input without a pin flop,
# and it reaches only the egress queue's read select, fill level and out_valid.
set_output_delay {*}$outside -max 430 [get_ports {out_valid out_data[*] out_first out_last out_verdict[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_data[*] out_first out_last out_verdict[*]}]
set_input_delay {*}$outside -max 430 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]

# slice link and reset
# Both ends are registers, and the top clocks its end from our branch of the tree,
# so the 970 ps left after uncertainty are split evenly between the two sides.
set link_inputs [get_ports {rst_n jt_valid jt_index[*] jt_entry[*] tick nack_credit}]
set link_outputs [get_ports {jt_done nack_flit_valid nack_flit[*]}]
set_input_delay {*}$outside -max 485 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 485 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# scan
# The chain ends are ordinary data pins in this mode and take the link budget.
set_input_delay {*}$outside -max 485 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 485 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
