# Clocks of lumbyn_gfp (ps and fF, as the ASAP7 libraries)

# Ports
create_clock -name clk_core -period 941.2 [get_ports clk_core]
create_clock -name clk_cli -period 1551.5 [get_ports clk_cli]
create_clock -name clk_ring -period 8000 [get_ports clk_ring]
create_clock -name clk_shift -period 10000 [get_ports clk_shift]

# Uncertainty
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 45 [get_clocks clk_cli]
set_clock_uncertainty -setup 240 [get_clocks clk_ring]
set_clock_uncertainty -setup 300 [get_clocks clk_shift]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# After the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
