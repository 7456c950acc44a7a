# Mission mode
set constraints [file dirname [info script]]
source $constraints/clocks.sdc

# Test controls held low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Unselected clock legs
# The timer's check for registers with several clocks ignores case analysis, so the shift legs
# of the OCC muxes and the test input of the ring clock mux are cut as well.
set_disable_timing -from A1 -to Y [get_cells {u_occ_core.u_mux u_occ_cli.u_mux u_ring_clk_mux.u_mux}]

source $constraints/ports.sdc
source $constraints/interfaces.sdc
source $constraints/crossings.sdc
