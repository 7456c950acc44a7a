# Timing of the routed design in every mode and corner

source [file join [file dirname [info script]] report stage_timing.tcl]

# Modes
set ::clock_tree_built 1
read_sdc -mode func $::env(POST_CTS_SDC)
read_test_modes [file dirname $::env(POST_CTS_SDC)]

# The stock report reads the extracted parasitics once, which leaves the fast
# corner's hold a few picoseconds off. Each scene reads them again here.
foreach scene [get_scenes] {
  read_spef -corner [get_name $scene] $::env(RESULTS_DIR)/6_final.spef
}

report_stage_timing $::env(REPORTS_DIR)/6_final_timing.rpt "Routed and filled, extracted parasitics"
