# Twinspot-PLB functional ports

set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Request lanes, west edge
set lane_inputs [get_ports {rx*_valid rx*_desc[*]}]
set_input_delay {*}$core_outside -max 320 $lane_inputs
set_input_delay {*}$core_outside -min 0 $lane_inputs
set lane_outputs [get_ports {rx*_ready}]
set_output_delay {*}$core_outside -max 320 $lane_outputs
set_output_delay {*}$core_outside -min 0 $lane_outputs

# Responder outputs, east edge
set responder_outputs [get_ports {rsp?_valid rsp*_desc[*] rsp*_pool[*] rsp*_marker}]
set_output_delay {*}$core_outside -max 450 $responder_outputs
set_output_delay {*}$core_outside -min 0 $responder_outputs

# Credit and marker returns, east edge
set responder_inputs [get_ports {rsp*_credit rsp*_mret_valid rsp*_mret_tag[*]}]
set_input_delay {*}$core_outside -max 480 $responder_inputs
set_input_delay {*}$core_outside -min 0 $responder_inputs

# Register ring, north edge
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -max 1600 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -max 1600 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Crossings between core_clk and ring_clk
# Bound the ring handshake both ways and drop its hold check, because the clocks are asynchronous and every
# crossing goes through a two-flop synchronizer or carries data held stable for the whole handshake.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Asynchronous resets
# Bound each reset input and drop its hold check, because it is asynchronous to both clocks and feeds only its
# own two-flop synchronizer, which releases it on the clock in every mode.
set reset_inputs [get_ports {core_rst_n ring_rst_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
