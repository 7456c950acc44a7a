# Crossings between the four asynchronous clocks
# Every path between two clocks is a Gray pointer or flag into a sync_cell, or data that a
# handshake holds still while it is read. Each gets a bound of the shorter period, latency
# aside, and no hold check.

# Client to core: FIFO pointers and words
set_max_delay -ignore_clock_latency 941.2 -from [get_clocks clk_cli] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_cli] -to [get_clocks clk_core]

# Core to client: FIFO pointers and words
set_max_delay -ignore_clock_latency 941.2 -from [get_clocks clk_core] -to [get_clocks clk_cli]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cli]

# Ring to core: configuration and snapshot requests
set_max_delay -ignore_clock_latency 941.2 -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Core to ring: status, reset state and counter snapshots
set_max_delay -ignore_clock_latency 941.2 -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# Ring to client: configuration and snapshot requests
set_max_delay -ignore_clock_latency 1551.5 -from [get_clocks clk_ring] -to [get_clocks clk_cli]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_cli]

# Client to ring: reset state and counter snapshots
set_max_delay -ignore_clock_latency 1551.5 -from [get_clocks clk_cli] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_cli] -to [get_clocks clk_ring]

# Shift clock and the fast clocks
# The OCC count register feeds the pulse counters, and in the test modes the ring domain runs on
# clk_shift. Hold is released between registers only, because a port on clk_shift keeps its
# hold check in capture.

# Shift to core: OCC count and ring domain in test modes
set_max_delay -ignore_clock_latency 941.2 -from [get_clocks clk_shift] -to [get_clocks clk_core]
set_false_path -hold -from [all_registers -clock clk_shift] -to [get_clocks clk_core]

# Core to shift: ring domain in test modes
set_max_delay -ignore_clock_latency 941.2 -from [get_clocks clk_core] -to [get_clocks clk_shift]
set_false_path -hold -from [get_clocks clk_core] -to [all_registers -clock clk_shift]

# Shift to client: OCC count and ring domain in test modes
set_max_delay -ignore_clock_latency 1551.5 -from [get_clocks clk_shift] -to [get_clocks clk_cli]
set_false_path -hold -from [all_registers -clock clk_shift] -to [get_clocks clk_cli]

# Client to shift: ring domain in test modes
set_max_delay -ignore_clock_latency 1551.5 -from [get_clocks clk_cli] -to [get_clocks clk_shift]
set_false_path -hold -from [get_clocks clk_cli] -to [all_registers -clock clk_shift]
