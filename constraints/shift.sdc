# Scan shift
set constraints [file dirname [info script]]
source $constraints/clocks.sdc

# Test mode with scan enabled
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Unselected clock legs
# clk_shift reaches every register through the OCC shift legs and the ring test mux. The timer's
# check for registers with several clocks ignores case analysis, so the fast legs and the
# functional input of the ring clock mux are cut as well.
set_disable_timing -from B1 -to Y [get_cells {u_occ_core.u_mux u_occ_cli.u_mux u_ring_clk_mux.u_mux}]

source $constraints/ports.sdc
source $constraints/tester.sdc
source $constraints/crossings.sdc
