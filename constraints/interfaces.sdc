# Port budgets in mission mode, each against its clock's mean arrival at the registers
source /opt/signoff/sdc.tcl

# Client PCS, west
set outside [at_mean_arrival clk_cli]
set_input_delay {*}$outside -max 620 [get_ports {cli_rx_block[*] cli_rx_valid cli_rx_tag[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cli_rx_block[*] cli_rx_valid cli_rx_tag[*]}]
set_output_delay {*}$outside -max 620 [get_ports {cli_tx_block[*] cli_tx_valid cli_tx_tag[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cli_tx_block[*] cli_tx_valid cli_tx_tag[*]}]

# ODTU multiplexer, east
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 425 [get_ports {line_tx_req[*] line_rx_data[*] line_rx_valid line_rx_tag[*]}]
set_input_delay {*}$outside -min 0 [get_ports {line_tx_req[*] line_rx_data[*] line_rx_valid line_rx_tag[*]}]
set_output_delay {*}$outside -max 425 [get_ports {line_tx_data[*] line_tx_valid line_tx_tag[*]}]
set_output_delay {*}$outside -min 0 [get_ports {line_tx_data[*] line_tx_valid line_tx_tag[*]}]

# Register ring, north in and south out
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 3600 [get_ports {ring_in_valid ring_in_data[*] ring_node_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ring_in_valid ring_in_data[*] ring_node_id[*]}]
set_output_delay {*}$outside -max 3600 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan, south
# In mission mode scan_en holds every chain and test_mode forces scan_out low, so scan_in is a
# static input. It is referred to clk_shift without a budget and bound to one shift period.
set_input_delay 0 -clock clk_shift [get_ports {scan_in[*]}]
set_max_delay -ignore_clock_latency 10000 -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]

set outside [at_mean_arrival clk_shift]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Resets
# A reset pin is asserted asynchronously and in mission mode only reaches its rst_sync, whose
# release is synchronized. The pin is referred to its domain clock without a budget, is bound
# to one period of that clock, and has no removal check.

# Core domain reset
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 941.2 -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# Client domain reset
set_input_delay 0 -clock clk_cli [get_ports rst_cli_n]
set_max_delay -ignore_clock_latency 1551.5 -from [get_ports rst_cli_n]
set_false_path -hold -from [get_ports rst_cli_n]

# Ring domain reset
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]
set_max_delay -ignore_clock_latency 8000 -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]
