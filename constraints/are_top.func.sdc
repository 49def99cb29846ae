# are_top, functional mode (times in ps, loads in fF)

# clk
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ref_clk
create_clock -name ref_clk -period 6400 [get_ports ref_clk]
set_clock_uncertainty -setup 30 [get_clocks ref_clk]
set_clock_uncertainty -hold 8 [get_clocks ref_clk]

# on-chip variation
# The slices' views were written with the SRAMs' 10% derate inside them, and no instance
# of the top has a typical view only, so every cell here takes 5%.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Functional mode: scan shift is off.
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set reference_outside [at_mean_arrival ref_clk]

# ingress
set ingress_inputs [get_ports {s*_in_valid s*_in_data[*] s*_in_last}]
set_input_delay {*}$outside -max 350 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max 350 [get_ports s*_in_ready]
set_output_delay {*}$outside -min 0 [get_ports s*_in_ready]

# egress
set egress_outputs [get_ports {s*_out_valid s*_out_data[*] s*_out_first s*_out_last s*_out_verdict[*]}]
set_output_delay {*}$outside -max 400 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs
set_input_delay {*}$outside -max 400 [get_ports s*_out_ready]
set_input_delay {*}$outside -min 0 [get_ports s*_out_ready]

# configuration
set configuration_inputs [get_ports {cfg_valid cfg_data[*] cfg_last cfg_rsp_ready}]
set configuration_outputs [get_ports {cfg_ready cfg_rsp_valid cfg_rsp_data[*] cfg_rsp_last}]
set_input_delay {*}$outside -max 550 $configuration_inputs
set_input_delay {*}$outside -min 0 $configuration_inputs
set_output_delay {*}$outside -max 550 $configuration_outputs
set_output_delay {*}$outside -min 0 $configuration_outputs

# NACK
set nack_outputs [get_ports {nack_valid nack_slice[*] nack_job[*] nack_epoch[*] nack_psn[*] nack_rank[*] nack_cause[*]}]
set_output_delay {*}$outside -max 550 $nack_outputs
set_output_delay {*}$outside -min 0 $nack_outputs
set_input_delay {*}$outside -max 550 [get_ports nack_ready]
set_input_delay {*}$outside -min 0 [get_ports nack_ready]

# scan
# The chain ends carry no function in this mode, and the tester reads them in shift mode
# only. They keep a nominal 100 ps outside, because the wires from the slices' inner edges
# to their ports on the long edges run round the slices. Chain 2 runs on ref_clk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] s*_scan_in[*]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] s*_scan_out[*]}]
set_input_delay {*}$outside -max 100 $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max 100 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs
set_input_delay {*}$reference_outside -max 100 [get_ports {scan_in[2]}]
set_input_delay {*}$reference_outside -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$reference_outside -max 100 [get_ports {scan_out[2]}]
set_output_delay {*}$reference_outside -min 0 [get_ports {scan_out[2]}]

# resets
# rst_n and ref_rst_n are asynchronous and go straight to the first stages of their
# synchronizers. They keep a bound of one clk period from the pin so that the wire stays
# short, and no hold check, since the synchronizers absorb any arrival.
set reset_ports [get_ports {rst_n ref_rst_n}]
set_input_delay {*}$outside 0 $reset_ports
set_max_delay -ignore_clock_latency 1000 -from $reset_ports
set_false_path -hold -from $reset_ports

# ref_clk to clk
# The timebase toggle is the one register on ref_clk that clk reads, through a two-stage
# synchronizer. The crossing is bounded to one clk period with its clock latencies left out,
# and it has no hold check because the two clocks have no phase relation.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ref_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks clk]
