# BRC functional mode

# core clock
create_clock -name clk -period 9.43 [get_ports clk]

# Define the divided clock on the buffer after the divider register, because a
# clock on the register output itself stops the tree builder.
set out_clk_buffer [get_pins -of_objects [get_cells -hierarchical *u_out_clk_buffer*] -filter "direction == output"]
create_generated_clock -name clk_div2 -source [get_ports clk] -divide_by 2 $out_clk_buffer
create_generated_clock -name out_clk -source $out_clk_buffer -divide_by 1 [get_ports out_clk]

# input port clock
create_clock -name in_clk -period 18.86 [get_ports in_clk]

# register ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# Apply the board driver and load to every pad
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Limit fanout to the kit's value, clock nets included
set_max_fanout 8 [current_design]

# Set margins on every clock
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Apply on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold the test controls inactive
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Disable the clk leg of the in_clk and ring_clk multiplexers. test_mode keeps
# them on their own clocks here, but the kit's mux arcs carry no condition, so
# clk would otherwise clock those domains as well.
set_disable_timing -from A1 -to X [get_cells -hierarchical *mux_cell]

# Time pad ports against their clock at the package pin, which is where the
# host and the engine controller see it, so no reference register is used.

# input port
set in_inputs [get_ports {in_valid in_data[*]}]
set_input_delay -clock in_clk -max 8.5 $in_inputs
set_input_delay -clock in_clk -min 0.0 $in_inputs
set_output_delay -clock in_clk -max 8.5 [get_ports in_ready]
set_output_delay -clock in_clk -min 0.0 [get_ports in_ready]

# output port
set out_outputs [get_ports {out_valid out_data[*]}]
set_output_delay -clock out_clk -max 8.5 $out_outputs
set_output_delay -clock out_clk -min 0.0 $out_outputs
set_input_delay -clock out_clk -max 8.5 [get_ports out_ready]
set_input_delay -clock out_clk -min 0.0 [get_ports out_ready]

# Launch out_valid and out_data two clk cycles before the out_clk edge that
# takes them, because they change only on the clk edge that raises out_clk.
# The bench's output receiver fails any change of them while out_clk is low.
set_multicycle_path -setup -start 2 -to $out_outputs
set_multicycle_path -hold -start 1 -to $out_outputs

# Capture out_ready two clk cycles after the out_clk edge that launches it,
# because it is sampled only on the clk edge that raises out_clk. The bench
# changes out_ready on the falling out_clk edge, so a sample on any other clk
# edge would take or drop a word against its scoreboard.
set_multicycle_path -setup -end 2 -from [get_ports out_ready]
set_multicycle_path -hold -end 1 -from [get_ports out_ready]

# register ring and status
set ring_inputs [get_ports {ring_sync_in ring_data_in}]
set ring_outputs [get_ports {ring_sync_out ring_data_out irq bist_done bist_fail}]
set_input_delay -clock ring_clk -max 16.0 $ring_inputs
set_input_delay -clock ring_clk -min 0.0 $ring_inputs
set_output_delay -clock ring_clk -max 16.0 $ring_outputs
set_output_delay -clock ring_clk -min 0.0 $ring_outputs

# scan ports
# Scan insertion gates scan_in and scan_out with test_mode, so with test_mode
# held low here no path reaches them. The delays keep both ports constrained.
set_input_delay -clock clk -max 1.0 [get_ports {scan_in[*]}]
set_input_delay -clock clk -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock clk -max 1.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]

# Bound the chip reset to one core period and drop its hold check, because it
# is asynchronous to every clock and is released through reset synchronizers.
set_max_delay -ignore_clock_latency 9.43 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Bound the input FIFO pointers and resets to one clk period, because in_clk
# is asynchronous to clk and every crossing ends in a synchronizer. A Gray
# pointer can step on consecutive edges of the clock that moves it, so the
# read pointer into in_clk takes the clk period rather than the in_clk one.
set_max_delay -ignore_clock_latency 9.43 -from [get_clocks in_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks in_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 9.43 -from [get_clocks clk] -to [get_clocks in_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks in_clk]

# Bound the ring handshake and its held data to one destination period,
# because ring_clk is asynchronous to clk.
set_max_delay -ignore_clock_latency 9.43 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
