# At-speed capture
set constraints [file dirname [info script]]
source $constraints/clocks.sdc

# Test mode with scan disabled
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Unselected clock legs
# The OCCs pass their fast pulses and the ring domain stays on clk_shift. The timer's check for
# registers with several clocks ignores case analysis, so the unselected mux inputs are cut too.

# Shift legs of the OCC muxes
set_disable_timing -from A1 -to Y [get_cells {u_occ_core.u_mux u_occ_cli.u_mux}]

# Functional input of the ring clock mux
set_disable_timing -from B1 -to Y [get_cells u_ring_clk_mux.u_mux]

source $constraints/ports.sdc
source $constraints/tester.sdc
source $constraints/crossings.sdc

# Ports against the fast clocks
# The tester sets the inputs one clk_shift cycle before the capture pulses and samples the
# outputs one cycle after, so a port gets the shift period against a fast clock. These override
# the shorter crossing bounds, and the ports keep their hold checks.

# Tester inputs into the fast domains
set_max_delay -ignore_clock_latency 10000 -from [all_inputs -no_clocks] -to [get_clocks {clk_core clk_cli}]

# Fast domains to tester outputs
set_max_delay -ignore_clock_latency 10000 -from [get_clocks {clk_core clk_cli}] -to [all_outputs]
